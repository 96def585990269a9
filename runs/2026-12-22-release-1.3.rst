Release 1.3 runs
================

Release 1.3 is to hand over the top with the TAP beside its pins and the capture mode at both levels
(``runs/2026-12-22-tap-and-capture.rst``), on the partition of release 1.2. This record gives the three ``make signoff``
runs from an empty ``build/``, the change that made the top's build repeat, the release runs, ``make views-check`` and
the margins against release 1.2. The first two runs failed the top's [[rebuilt]], because two builds of the top from an
empty ``build/`` did not give the same routed layout. With the top's cell ECO moved to the fill step and the models'
timing groups sorted, the third run, at 055a516, ended in SIGNOFF PASS at both levels, and ``release-1.3`` was set
after the release runs below.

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

The cell ECO in the fill step
-----------------------------

4134394 moves the top's cell ECO out of the detailed route step into the start of the fill step
(``flow/hornby_bira/pre_fillcell.tcl``, the ``PRE_FILLCELL_TCL`` hook), where it starts from ``5_2_route.odb`` as the
step reads it from its file, before any of the router's threads have run in that session. The partition keeps its ECO
inside its route step, since its builds repeat.

Read from a working build (both levels built from an empty ``build/`` at 4134394, and the top's fill step run again
with the script of each fix below), and from a copy of its routed database:

* The first try stopped in the ECO's ``repair_design``:
  ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_ring_out/_3512_/Y' and net 'u_ring_out/_1331_'
  at grid (18525, 65265): found route to 1 pins, expected 2``. The net's three pins and three guides are in the
  routed database.
* ``global_route`` on the routed database, in a test session: ``Total wirelength: 0 um``, ``Routed nets: 0``. The global
  router leaves every net that has wires alone. With the global route step's guides read back by ``read_guides`` from
  ``route.guide``, ``repair_design`` stopped with RSZ-0074 again, on ``u_tap_clk/net988`` (route to 3 of 42 pins).
* 8724d54 destroys the wires of every signal net (9,574) before the global router starts, so that it starts from the
  global route step's guides as it does in the route step, and the router then routes the whole block again from the
  edited placement. The ECO then ran through: worst setup 96.7 ps before, 101.7 ps after the setup swaps and sizing;
  39 hold buffers, worst hold 4.2 ps to 12.0 ps; 5 slew misses to 0 after ``repair_design``; 51 instances new or
  changed. The router ended with 0 violations and 65,822 um of wire, and the fill step took 454 s at 8 threads.
* The fill step ran twice on one routed database, once in the working build and once in a copy, side by side: the two
  ``5_3_eco_cells_placed.odb`` and the two ``5_3_fillcell.odb`` are the same bytes (``cmp``).

588217d sorts the timing groups of each pin in the written models by related pin, timing type and text
(``flow/views/sort_timing.py``), so that ``trst_n``'s groups against clk and tck keep one order. ``make views-abstract``
on the working build wrote the sixteen models that 055a516 commits; the LEF is unchanged.

Third make signoff, at 055a516
------------------------------

Run: ``make signoff SIGNOFF_FLAGS=--record`` at 055a516, in a fresh clone with an empty ``build/`` and the locked
limits beside it, from 22:42 to 01:11 (8,941 s). The sign-off runs of the working build, at 055a516, ran beside it
until 23:37, and the partition's release run from 00:54.

.. code-block:: text

   PASS ra-final 6364 s
   PASS top-final 1518 s
   PASS signoff-ra 1175 s
   PASS signoff-top 1059 s
   PASS flat-timing 195 s
   PASS final-checks 594 s

.. code-block:: text

   SIGNOFF PASS bira_ra: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS hornby_bira: 30 passed; not applicable: frozen, antenna, faults, record

[[rebuilt]] passed at the top: the LEF equals the committed one, and 0 entries differ in each of the sixteen models.
``--record`` left the partition's rows of ``runs/signoff.csv`` as they were and changed five of the top's (cell area
1191.84 um2, hold 0.010085 ns, power 82.516 mW, setup 0.101076 ns, wire 65,822.5 um); ff06515 commits them.

The build repeats the working build, whose fill step ran the script of 8724d54 (``cmp``): the partition's synthesis netlist, final DEF and final
netlist, and the top's synthesis netlist, ``3_place.def``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``,
``5_3_eco_cells_placed.odb``, ``5_3_fillcell.odb``, ``6_final.odb``, ``6_final.def`` and ``6_final.v`` are the same
bytes; both levels' final SPEF differ only in their date lines. The top's final GDS has the same size and differs in
the date fields of its library and 251 structure headers only. ``make flat-timing`` printed the same table on both
builds, and ``make views-check`` the same 140 lines.

Figures of the third run
------------------------

``bira_ra``: every figure equals the second run's below.

``hornby_bira``:

.. code-block:: text

   setup/func/SS       0.10108 ns, in_valid[7] to u_ra/in_valid[7]; ra_off the same
   hold/func/FF        0.010085 ns, u_ring_out/g_ring[3].solution[9]$_DFFE_PP_/QN to u_ring_out/g_ring[6].update_flop$_SDFF_PN0_/SI; every mode the same
   hold/func/SS        0.037479 ns
   setup/capture/SS    4.9735 ns, cfg_addr[7] to u_cfg/bridge_wdata[23]$_DFFE_PP_/D (shift the same)
   output_setup/capture/SS  1.775 ns, u_tap/tdo$_DFF_NN0_/QN to tdo (shift the same)
   drop/VDD            1.0669 %, drop/VSS 1.9313 %, drop/VDD_RA 0.33729 % (at most 2)
   port_skew/func/SS/clk  0.046852 ns, 0 of 152 port registers over
   power total         82.52 mW at TT
   wire                65,822.5 um

``make flat-timing`` (ps, setup/hold):

.. code-block:: text

   mode    corner     setup   hold  registers   into u_ra    out of u_ra   inside u_ra
   func    slow       27.9    23.0  11018/0     54.5/60.3    137.0/79.1    27.9/23.0
   func    fast      222.2     8.4  11018/0    222.2/17.8    253.8/14.2   549.3/8.4
   shift   slow     1775.0    23.0  11018/0   5634.7/67.2   5681.6/79.1  8777.9/23.0
   shift   fast     1869.2     8.4  11018/0   5802.9/25.4   5816.0/14.2  9299.3/8.4
   capture slow     1775.0    23.0  11018/0   5634.7/67.2   5681.6/79.1  8777.9/23.0
   capture fast     1869.2     8.4  11018/0   5802.9/25.4   5816.0/14.2  9299.3/8.4

``make final-checks`` PASS: utilization 51.0%, SLVT 19.9% (16,444 of 82,451 cells), ``tap_inputs`` ``tck`` 1.2 um,
``tms``, ``tdi`` and ``trst_n`` 1.3 um, ``tap_cells`` 771 cells within 36.8 um; isolation, UPF, four-state and scan
shift passed.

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

Release runs
------------

``signoff run signoff/bira_ra.toml -j 3 --release``, each with its own ``--out``:

* in a clone at f1efbd2 on the databases of the first ``make signoff`` (16:19 to 17:16): ``SIGNOFF PASS bira_ra: 28
  passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults``.
* in a clone at 79960c2 on the databases of the second, from 18:29 to 19:10: ``SIGNOFF PASS bira_ra:
  28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults``.
* in a clone at 055a516 on the databases of the third, from 00:54 to 01:41 (the partition's rows of
  ``runs/signoff.csv`` are the same at 055a516 and ff06515): ``SIGNOFF PASS bira_ra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults``.

No release run of the top was made on the first two layouts, since their [[rebuilt]] failed. On the third,
``signoff run signoff/hornby_bira.toml -j 6 --release`` in a clone at ff06515, which holds that run's figures in
``runs/signoff.csv``, from 01:11 to 01:28: ``SIGNOFF PASS hornby_bira: 31 passed; not applicable: frozen, antenna, faults``. ``release-1.3`` is set at ff06515.

Timing models
-------------

``make views-check`` compares the models that a build writes with the top's sign-off timing of the same build. On
each of the first two builds, and on the third: PASS, 140 of 140 comparisons (104 of the other modes and 36 of
capture), every one within 3.4 ps (on the third, ``in_ready[0]`` and ``ring_data[5]`` output hold at SS). The TAP reads
within 1.4 ps at every mode and corner (``tdo`` output hold at SS), where release 1.2 failed 12 comparisons on it by up
to 7.6 ps. The TAP's port nets in the third run's final SPEF: ``tck`` 0.124 fF, ``tms`` and ``trst_n`` 0.115 fF,
``tdi`` 0.106 fF, ``tdo`` 0.420 fF, against 8.3 fF for ``tck`` and 8.1 fF for ``tdi`` in release 1.2.

Margins
-------

Release 1.2 against the third run, which release 1.3 hands over:

.. list-table::
   :header-rows: 1

   * - Margin
     - Release 1.2
     - Release 1.3
   * - top VSS static IR at the image SRAM (limit 2.0%)
     - 1.93%
     - 1.93%
   * - top hold at FF
     - +9.5 ps
     - +10.1 ps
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
     - 46.9 ps

The top's wire grows from 54,426 um to 65,823 um, because the TAP now sits at its pins and reaches the image access
logic 100 um south through the image word and address.

Open
----

* Which call of the in-route ECO gave another figure on the same database was not found; the top no longer runs its
  ECO there. The partition still does, and its builds repeat.
* The top's fill step now routes the whole block again from the edited placement (454 s at 8 threads in the working
  build), where the in-route ECO routed only the changed nets.
* The capture slacks at both levels equal the shift slacks. That they come from the same paths was read from the
  reports, not proven.
* ``duplicates`` lists one pair: ``flow/hornby_bira/pre_fillcell.tcl`` and ``flow/bira_ra/post_detail_route.tcl`` set
  the same ECO settings with each level's values. They were left as two files.
