make signoff from an empty build folder
=======================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` at 26057af, in a fresh clone of the repository with an empty ``build/``
(a link to an empty folder), on this 15-core machine. The partition's flow ran at twelve threads (``RA_THREADS``), the
top's at eight, each sign-off run at eight jobs. Between 15:45 and 16:10 the top's whole run of the third layout and,
until 18:30, the release runs at three jobs ran beside it in another build folder. The clone has no locked limits beside
it, so each run's lock check was not applicable there. ``signoff lock`` in the clone, after the run, with the locked
limits copied beside it, gave ``LOCK PASS`` (0 of 2 locked files missing or changed).

Steps, from the summary that ``make signoff`` prints:

.. code-block:: text

   PASS ra-final 12465 s
   PASS top-final 2412 s
   PASS signoff-ra 2218 s
   FAIL signoff-top 1955 s
   PASS flat-timing 277 s
   PASS final-checks 962 s
   signoff: FAIL 1 of 6 steps failed

The top's build ran beside the partition's sign-off run, and the flat timing and final checks beside the top's
sign-off run (5a6c4b7). In all 4 h 41 min (16,832 s), where the six steps one after the other add to 5 h 38 min.

Partition
---------

The flow repeats at a fixed thread count. Where this run's partition was compared with the third layout's, it
agrees: the synthesis netlist is the same file, the tree's hook lines are the same, the detailed router's first nine
passes read the same violations (28,002 after the first, none after the ninth), and the route step's cell ECO started
from the same state (worst setup 1.0 ps, hold 3.2 ps, six slew misses). The ECO made the same edits, except that
``repair_design`` now keeps to the flow's cells (7990079): 23 buffers in 18 nets and 2 cells resized, and no HB1xp67
cell (the third layout holds ten). The router's second pass started from 2,723 violations and ended with none. The
fill step's swaps read no slew miss (three on the third layout) and moved 10 cells to the slow flavor; worst hold
there 8.7 ps.

``signoff run signoff/bira_ra.toml -j 8 --record``:

.. code-block:: text

   SIGNOFF PASS bira_ra: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   setup/func/SS   0.01383 ns (at least 0), rst_n to g_bank[4].u_bank/u_clock_gate/u_icg/ENA
   hold/func/SS    0.022964 ns (at least 0), g_bank[5].u_bank/fetch_rdata[42]$_DFF_P_/QN to u_dispatch/load_word[119]$_DFF_P_/SI
   hold/func/FF    0.00836 ns (at least 0), u_dispatch/load_word[67]$_DFF_P_/QN to g_engine[1].u_engine/cell_column[4][3]$_DFFE_PP_/D
   slew/func/SS    0 pins over; worst u_dispatch/_4269_/B 0.2851 ns (at most 0.32)
   drop/VDD_RA     0.38943 % (at most 0.4), 2.73 mV at clkbuf_2_3_0_g_bank[3].u_bank/gated_clk (191.592, 114.21)
   drop/VSS        0.38171 % (at most 0.4), 2.67 mV at clkbuf_2_3_0_g_bank[7].u_bank/gated_clk (179.064, 56.7)
   port_skew/func/SS/clk  0.06218 ns (at most 0.0625), g_ingress[4].u_ingress/first_step[7]$_SDFFE_PP0P_/CLK; 0 of 1974 over
   power           75.62 mW; deck clean on 87 of 432 windows; 0 of 76,192 nets open; mutants 30 of 30, 20 of 20

Against the third layout: setup +13.8 ps (+9.6), hold +8.4 ps at FF (+8.0), worst slew 0.285 ns (0.314); IR and port
skew are the same to 0.01 points and 0.1 ps.

Top
---

``make top-final`` built the top from synthesis on this partition's views (40 min beside the partition's sign-off
run, 0 router violations). ``signoff run signoff/hornby_bira.toml -j 8 --record`` failed on one check only:

.. code-block:: text

   FAIL  rebuilt      1 of 13 items passed, 20 s
           fail views/hornby_bira/hornby_bira_func_fast.lib: 1059 entries differ from build/views/lib/hornby_bira_func_fast.lib:
                hornby_bira/cfg_ack/capacitance (0.4049 against 0.2663), ...
   SIGNOFF FAIL hornby_bira (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, faults, record

The committed LEF equals the one built; the twelve committed models were those of the third layout's top, and a top
routed again on different partition views differs from it in its port wires (``cfg_ack`` 0.40 fF against 0.27 fF) and
so in most arcs. Every other check passed: setup +98.2 ps at SS, hold +9.5 ps at FF, power 82.49 mW, deck clean,
mutants, levels (the partition's run above).

``make flat-timing``: PASS. Setup +27.9 ps at SS, hold +8.4 ps at FF (func) and +9.1 ps (shift); inside ``u_ra``
hold +8.4 ps at FF; across the boundary hold +19.0 ps into and +14.6 ps out of ``u_ra``.

``make final-checks``: PASS. Utilization 51.0% of the top's core with the partition's contents counted (cells 11,187
um2, macros 13,901 um2, core 49,219 um2); SLVT 20.1% (16,529 of 82,418 cells).

Views committed from this run
-----------------------------

7904d2a commits the LEF and the twelve models that this run's ``views-abstract`` wrote, with this run's
``runs/signoff.csv``. Nothing that the flow reads changed, so ``make signoff`` at 7904d2a builds these same databases
(the partition above agreed with the third layout wherever compared up to the first change of the flow). The top's
sign-off was then run again in the same folder, at 7904d2a, on the databases of this run:

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 13 s
   PASS  ir           3 of 3 items passed, 732 s
   PASS  drc          3 of 3 items passed, 1314 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS hornby_bira: 29 passed; not applicable: lock, frozen, antenna, faults, record

   setup/func/SS   0.098173 ns (at least 0), in_valid[7] to u_ra/in_valid[7]
   hold/func/FF    0.009507 ns (at least 0), u_fuse_load/write_data[4]$_DFFE_PP_/QN to u_image/u_ram/u_ram/wd_in[4]
   slew/func/SS    0 pins over; worst u_ring_out/_4765_/A2 0.2912 ns (at most 0.32)
   drop/VDD        1.0771 % (at most 2), 7.54 mV at clkbuf_3_2_0_clk (30.672, 62.91)
   drop/VSS        1.9313 % (at most 2), 13.5 mV at u_image/u_ram/u_ram (9.44, 21.888)
   drop/VDD_RA     0.33729 % (at most 2), 2.36 mV at u_ra (153.483, 84.788)
   port_skew/func/SS/clk  0.05 ns (at most 0.0625); 0 of 152 over
   power           82.49 mW; deck clean on 107 of 532 windows; 0 of 9,598 nets open; mutants 29 of 30, 19 of 20

Its figures equal those of the run inside ``make signoff``, and ``--record`` left ``runs/signoff.csv`` as 7904d2a
committed it. 22 min at fourteen jobs.

Views
-----

``make views`` and then ``make views-check`` in the same clone at 7904d2a, after the top's run there: views PASS in
517 s; views-check FAIL on the TAP at SS only, as on the third layout, and within 4.2 ps everywhere else (92 of 104
comparisons pass):

.. code-block:: text

   FAIL ra_off slow TAP           hold            2 ports, worst tms: slack sign-off     49.5 ps, model     43.8 ps, difference   -5.7 ps
   FAIL ra_off slow TAP           output hold     2 ports, worst tdo: slack sign-off  20169.0 ps, model  20176.6 ps, difference   +7.6 ps
   FAIL ra_off slow TAP           output setup    2 ports, worst tdo: slack sign-off   1759.4 ps, model   1752.6 ps, difference   -6.9 ps
   FAIL ra_off slow TAP           setup           2 ports, worst tms: slack sign-off  21715.0 ps, model  21720.7 ps, difference   +5.7 ps

func and shift read the same. The cause is the ``tck`` port net's RC delay (``runs/2026-12-21-third-layout.rst``).

Not done
--------

* A ``make signoff`` that passes in one piece at one commit from an empty ``build/``. The run above is in one piece
  at 26057af, and the top's sign-off alone was made again at 7904d2a. Building again at 7904d2a takes 4 h 41 min.
* ``signoff run --release`` on this layout. Release 1.1 is the third layout (``runs/2026-12-21-release-1.1.rst``).

Both were done afterwards: ``make signoff`` passed every step in one piece at eedc4e0
(``runs/2026-12-22-make-signoff.rst``), and release 1.2 is this layout under ``--release``
(``runs/2026-12-21-release-1.2.rst``).

Margins that stay thin, as on the third layout: static IR on both partition rails (0.39% and 0.38% against 0.4%) and
the partition's port skew (62.2 ps against 62.5 ps).
