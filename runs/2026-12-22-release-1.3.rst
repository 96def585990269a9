Release 1.3 runs
================

Release 1.3 is to hand over the top with the TAP beside its pins and the capture mode at both levels
(``runs/2026-12-22-tap-and-capture.rst``), on the partition of release 1.2. This record gives the two ``make signoff``
runs from an empty ``build/``, the partition's release runs, ``make views-check`` and the margins against release 1.2.
**Release 1.3 is not signed off**: the top fails [[rebuilt]] in both runs, because two builds of the top from an
empty ``build/`` do not give the same routed layout. No ``release-1.3`` tag was set.

First make signoff, at 3ae3316
------------------------------

Run: ``make signoff SIGNOFF_FLAGS=--record`` at 3ae3316, in a fresh clone with an empty ``build/`` and the locked
limits beside the clone, from 13:57 to 16:27, with nothing beside it until 16:19. Its views were those that fd8af74
committed from a working build of the layout of 898e00f.

.. code-block:: text

   PASS ra-final 5962 s
   PASS top-final 1824 s
   PASS signoff-ra 1430 s
   FAIL signoff-top 1194 s
   PASS flat-timing 183 s
   PASS final-checks 581 s
   signoff: FAIL 1 of 6 steps failed

The partition passed (``SIGNOFF PASS bira_ra: 27 passed``), and ``--record`` changed two of its rows in
``runs/signoff.csv``: the capture mode adds two exceptions and 21,669 timed endpoints (43,338 to 65,007). Every other
figure of the partition repeats release 1.2's. f1efbd2 commits those two rows.

The top failed only [[rebuilt]] (``29 passed; failed: rebuilt``). The LEF that it built equals the committed one, but
every one of the sixteen models differs in 13 to 25 entries, the most at ``fuse_valid``'s setup at FF (45.3 ps in the
committed models, 65.2 ps in the built ones) and the order of ``trst_n``'s two timing groups (clk and tck); the rest
are under 1 ps. The working build of 898e00f was not built from an empty ``build/`` in one piece, and its databases
were lost with the machine that held them, so the cause of the difference was not traced further. The layout that
``make`` builds is the one that counts: 79960c2 commits the sixteen models that this run built (``make views-update``
on its ``build/views``), and the second ``make signoff`` below ran at that commit.

The same run gave ``make views-check`` PASS on this layout: 140 of 140 comparisons within 5 ps.

Second make signoff, at 79960c2
-------------------------------

Run: ``make signoff SIGNOFF_FLAGS=--record`` at 79960c2, in a second fresh clone with an empty ``build/`` and the
locked limits beside it, from 16:41 to 19:05. The first partition release run below ran beside it until 17:16, and the
second from 18:29.

.. code-block:: text

   PASS ra-final 6428 s
   PASS top-final 1381 s
   PASS signoff-ra 1080 s
   FAIL signoff-top 860 s
   PASS flat-timing 142 s
   PASS final-checks 434 s
   signoff: FAIL 1 of 6 steps failed

.. code-block:: text

   SIGNOFF PASS bira_ra: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL hornby_bira (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, faults, record

The partition repeats: its synthesis netlist, final DEF and final netlist are the same bytes as those of the first
run (``cmp``), and its SPEF differs only in its date line. ``--record`` left the partition's rows as f1efbd2 commits
them, and wrote the top's rows that the commit after 79960c2 holds.

The top's [[rebuilt]] failed again, now against the models of the first run: 27 to 42 entries differ in each model,
the most at ``fuse_valid``'s setup at FF (65.2 ps against 47.3 ps) and ``cfg_req``'s setup (5.8 ps at SS), and
``trst_n``'s two timing groups are again in the other order. The LEF is equal.

Why the top does not repeat
---------------------------

Read from the two builds' databases and logs. Up to the end of global routing the top repeats: the synthesis netlist,
``3_place.def``, ``4_cts.odb`` and ``5_1_grt.odb`` are the same bytes, and so is ``5_2_route_before_eco.odb``, the
routed database that the detailed route step hands to its cell ECO. The ECO (``flow/scripts/eco_cells.tcl``) reads it
with the SPEF of a separate extraction run, which differs only in its date line, and yet the two logs part at its 25th
hold buffer:

.. code-block:: text

   first run:   eco_cells: eco_hold_25 before u_ring_out/g_ring[3].cursor[4]$_DFFE_PP_/SI: hold 10.9 to 23.3 ps, setup 1037.4 ps
   second run:  eco_cells: eco_hold_25 before u_ring_out/g_ring[3].cursor[4]$_DFFE_PP_/SI: hold 10.9 to 23.4 ps, setup 1037.3 ps

From there the router's reroute of the changed nets starts from 89,590 and 89,594 guides, ends with other wires, and
the final DEF differs (15,344 lines of ``diff``), though the final netlists are the same bytes. Which call of the ECO
gives a different figure on the same database was not found in this run. The sign-off figures of the two layouts agree
within 0.1 ps (below), but the models do not meet [[rebuilt]]'s 0.5 ps or 1%. The order of ``trst_n``'s two timing groups
in the written models also changed from build to build (clk first in the working build's models, tck first in the
first run's, clk first in the second's), which [[rebuilt]] reads as a difference on its own; why was not found.

Figures of the second run
-------------------------

``bira_ra`` (equal to the first run's and to release 1.2's):

.. code-block:: text

   setup/func/SS       0.01383 ns, rst_n to g_bank[4].u_bank/u_clock_gate/u_icg/ENA
   hold/func/FF        0.00836 ns, u_dispatch/load_word[67]$_DFF_P_/QN to g_engine[1].u_engine/cell_column[4][3]$_DFFE_PP_/D
   hold/func/SS        0.022964 ns
   setup/capture/SS    5.6743 ns, scan_in[14] to g_ingress[0].u_ingress/tail_cell[2]$_DFFE_PN_/SI (shift the same)
   hold/capture/FF     0.00836 ns, hold/capture/SS 0.022964 ns (shift the same)
   drop/VDD_RA         0.38943 %, drop/VSS 0.38171 % (at most 0.4)
   port_skew/func/SS/clk  0.06218 ns (at most 0.0625), 0 of 1974 port registers over

``hornby_bira`` (first run's figure in brackets where it differs):

.. code-block:: text

   setup/func/SS       0.10106 ns (0.10105), in_valid[7] to u_ra/in_valid[7]; ra_off the same
   hold/func/FF        0.010252 ns (0.01021), u_ring_out/g_ring[3].solution[9]$_DFFE_PP_/QN to u_ring_out/g_ring[6].update_flop$_SDFF_PN0_/SI; every mode the same
   hold/func/SS        0.0386 ns (0.038613)
   setup/capture/SS    4.9791 ns (4.9743), cfg_addr[6] to u_cfg/bridge_wdata[23]$_DFFE_PP_/D (shift the same)
   output_setup/capture/SS  1.7742 ns, u_tap/tdo$_DFF_NN0_/QN to tdo (shift the same)
   drop/VDD            1.0656 % (1.066), drop/VSS 1.9313 %, drop/VDD_RA 0.33729 % (at most 2)
   port_skew/func/SS/clk  0.046439 ns (0.046426), 0 of 152 port registers over
   power total         82.52 mW at TT

``make flat-timing`` (ps, setup/hold; both runs alike but for 12.8 against 12.9 out of ``u_ra``):

.. code-block:: text

   mode    corner     setup   hold  registers   into u_ra    out of u_ra   inside u_ra
   func    slow       27.9    23.0  11018/0     54.5/60.4    137.0/77.9    27.9/23.0
   func    fast      222.2     8.4  11018/0    222.2/17.8    253.8/12.9   549.3/8.4
   shift   slow     1774.2    23.0  11018/0   5634.7/67.3   5683.8/77.9  8777.9/23.0
   shift   fast     1868.6     8.4  11018/0   5802.8/25.4   5816.0/12.9  9299.3/8.4
   capture slow     1774.2    23.0  11018/0   5634.7/67.3   5683.8/77.9  8777.9/23.0
   capture fast     1868.6     8.4  11018/0   5802.8/25.4   5816.0/12.9  9299.3/8.4

``make final-checks`` PASS in both runs: utilization 51.0%, SLVT 19.9% (16,444 of 82,450 cells), ``tap_inputs``
``tck`` 1.2 um, ``tms``, ``tdi`` and ``trst_n`` 1.3 um, ``tap_cells`` 771 cells within 36.8 um; isolation, UPF,
four-state and scan shift passed.

Partition release runs
----------------------

``signoff run signoff/bira_ra.toml -j 3 --release``, each with its own ``--out``:

* in a clone at f1efbd2 on the databases of the first ``make signoff`` (16:19 to 17:16): ``SIGNOFF PASS bira_ra: 28
  passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults``.
* in a clone at 79960c2 on the databases of the second, from 18:29 to 19:10: ``SIGNOFF PASS bira_ra:
  28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults``.

No release run of the top was made, since its [[rebuilt]] fails.

Timing models
-------------

``make views-check`` compares the models that a build writes with the top's sign-off timing of the same build. On
each of the two builds: PASS, 140 of 140 comparisons (104 of the other modes and 36 of capture), every one within
3.4 ps (``in_ready[0]`` output hold at SS). The TAP reads within 1.4 ps at every mode and corner (``tdo`` output hold at
SS), where release 1.2 failed 12 comparisons on it by up to 7.6 ps. The TAP's port nets in the final SPEF: ``tck``
0.12 fF, ``tms``, ``tdi`` and ``trst_n`` 0.11 fF, ``tdo`` 0.42 fF, against 8.3 fF for ``tck`` and 8.1 fF for ``tdi``
in release 1.2.

Margins
-------

Release 1.2 against the second run of the new layout:

.. list-table::
   :header-rows: 1

   * - Margin
     - Release 1.2
     - New layout
   * - top VSS static IR at the image SRAM (limit 2.0%)
     - 1.93%
     - 1.93%
   * - top hold at FF
     - +9.5 ps
     - +10.3 ps
   * - top setup at SS
     - +98.2 ps
     - +101.1 ps
   * - flat hold at FF
     - +8.4 ps
     - +8.4 ps
   * - partition static IR, VDD_RA and VSS (limit 0.4%)
     - 0.39%, 0.38%
     - 0.39%, 0.38%
   * - partition port skew (limit 62.5 ps)
     - 62.2 ps
     - 62.2 ps
   * - top port skew, clk at SS (limit 62.5 ps)
     - 50.0 ps
     - 46.4 ps

The top's wire grows from 54,426 um to 65,843 um, because the TAP now sits at its pins and reaches the image access
logic 100 um south through the image word and address.

Open
----

* The top's route step does not repeat from an empty ``build/``, so [[rebuilt]] fails and release 1.3 is not signed
  off. The next step is to find the call in the route step's ECO that gives another figure on the same database, and
  to make the models' group order fixed, then to build, commit the models and run ``make signoff`` again.
