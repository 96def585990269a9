Release 1.5 runs
================

Release 1.5 mends three faults in the top-level RTL and lays out the top again on release 1.4's partition. This
record gives the tests that found each fault, the working build of the new top and the ``make signoff`` of the
release.

Tests against the RTL of release 1.4
------------------------------------

Each test was added to the top's testbench and run on the RTL of release 1.4 (9555984) and on the mended RTL of
7a728ba, with Verilator as ``signoff run --only bench`` builds it.

.. list-table::
   :header-rows: 1

   * - Run and case
     - RTL of release 1.4
     - Mended RTL
   * - ``reset_clk``: FUSE read of word A finished, then ``rst_n`` alone for 4 to 12 cycles, six cases
     - 6 of 6 capture data 0 (``FUSE read of word 0 finished before a 4-cycle rst_n: capture 0000000000000000000,
       expected 0000123456789abcdef``)
     - 6 of 6 capture the word
   * - ``reset_clk``: TOP_STATUS read (0x9) with the ``rst_n`` pin falling 0 to 32 clk edges after the request edge
     - 11 return 0x9, 22 return 0 (up to offset 21)
     - 31 return 0x9, 2 return 0 (offsets 0 and 1)
   * - ``reset_cfg``: IDENT read raised after edge 3 to 9 after the ``cfg_rst_n`` release; CTRL reads and writes
     - acknowledged after 6 5 4 3 2 2 2 cycles
     - 2 in every case
   * - ``capacity``: boot image with rings 0 to 3 holding positions 1 to 63
     - rings 0 to 3: 2,424 cycles from the first bit to ``ring_update``, 248 of them with ``ring_shift`` at 0
     - 2,176 cycles without a pause on every ring
   * - ``capacity``: all eight rings with 31 words from position 0, after a RELOAD
     - every ring: 2,296 cycles, 120 paused
     - 2,176 cycles without a pause on every ring

First bits of rings 0 to 7 in clk cycles from ring 0's: 0 4 8 12 -4 -4 -4 -4 (first image) and 0 4 8 ... 28
(second) on release 1.4's RTL, 0 3 6 9 -4 -4 -4 -4 and 0 3 6 ... 21 on the mended RTL. The cut-off FUSE reads and
the ``trst_n`` case pass on both. The lengthening of a shift while the compressor, the fuse loader or the TAP hold the
image port is argued in the specification (Repair rings) and was not simulated.

A first trial of the FUSE mend zeroed the word on any hold that moved the acknowledge toggle. It failed the
existing ``reset_tap`` step 'trst_n pulses between two clk edges' (``FUSE capture after a short trst_n pulse holds
0000000000000000, not the last read's 8000000000000001``), because the toggle that ``trst_n`` clears reaches clk
after the TAP reset indication has gone, inside the four-cycle window. The mend marks the hold that follows a clk
reset and ends the mark with a TAP reset.

The faster acknowledge after ``cfg_rst_n`` made the existing step 'cfg_rst_n in test mode' fail (``register port
handshake while the cfg_clk domain is in reset (edge 2 after the reset pin rose)``): the step turned ``test_mode`` off
in the time step of the edge that took the acknowledge, so the monitor judged that edge outside test mode. The step
now leaves test mode at the next falling cfg_clk edge.

``signoff run --only lock,design,bench,coverage,mutants`` at 7a728ba: PASS (bench 16 of 16, coverage 6 of 6,
mutants 2 of 2). CI on a clean clone at 7a728ba passed in 674 s, with the partition's working build beside it.

The four-state simulation found a fourth fault
----------------------------------------------

The first working build (7a728ba, views committed at 77e368c) passed the top's whole ``signoff run`` apart from
[[rebuilt]] and record, whose committed figures were release 1.4's. Its ``make final-checks`` failed in the four-state
netlist simulation:

.. code-block:: text

   fourstate: 6051 ns: flop u_tap.tdo$_DFF_NN0_ turned unknown
   fourstate: 6051 ns: tdo=x unknown
   FAIL outputs: 2048 cycles with an unknown output, first at 6051 ns: tdo=x
   FAIL flops while isolated: 2048 cycles in which a flop known at power-off was unknown

The mend had left the FUSE read word without any load outside an acknowledged access, so after power-on it was
unknown until the first FUSE access ended, and the Capture-DR of the first FUSE scan shifted it out on ``tdo``. 9dd8669
clears the word while ``rst_n`` and the TAP reset are both asserted, as at power-on, when ``trst_n`` holds the TAP in
Test-Logic-Reset and no Capture-DR can come for three TCK edges after its release. Run ``tap`` now expects data 0 in
the first FUSE capture after power-on. The four-state simulation on the new synthesis netlist passed (25 of 25). That
build's record run, started at 77e368c, was stopped in the partition's flow.

Working build at 9dd8669
------------------------

``make ra-final`` at RA_THREADS=12 rebuilt release 1.4's partition, and its ``signoff run`` gave release 1.4's timing,
area and hold cells: setup +14.4 ps at SS, hold +9.6 ps at FF, 9,628.62 um2, 2,537 hold cells. Its power and static
drop moved, because the partition's activity comes from the top's testbench run ``workload`` on the whole top RTL:
75.57 mW in the peak window against 75.373 mW, VDD_RA 0.329% against 0.355% and VSS 0.323% against 0.361%. The cause
of the change in activity was not traced.

``make top-final`` at TOP_THREADS=8 laid out the top again from its floorplan on that partition's views. No ECO
script or metal patch was written for it. ``make views-abstract`` and ``make views-update`` gave the models of
aa89693; the LEF is unchanged. On the working build, ``make signoff-top`` passed every check apart from levels (the
partition's report predates the RTL change, since the partition's bench includes the top RTL) and record (release
1.4's figures), ``make views-check`` passed 140 of 140 within 3.5 ps, ``make final-checks`` passed every step and
``make flat-timing`` passed.

.. list-table:: The top, release 1.4 against the working build at 9dd8669
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - setup at SS, func and ra_off
     - +94.6 ps (``in_data[362]`` into ``u_ra``)
     - +88.3 ps (the same path)
   * - hold at FF, every mode
     - +11.9 ps
     - +10.5 ps (``u_tap_clk/image_wdata[30]`` into a ring solution flop's scan input)
   * - hold at SS
     - +39.7 ps
     - +35.9 ps
   * - shift setup at SS at the registers; at ``tdo``
     - +4.98 ns; +1.78 ns
     - +4.99 ns; +1.78 ns
   * - port skew, clk
     - 48.5 ps at SS, 38.7 ps at FF
     - 49.0 ps at SS, 40.6 ps at FF
   * - static IR, VDD; VSS; VDD_RA at the top
     - 1.11%; 1.93% (1.9274%); 0.34%
     - 1.21%; 1.94% (1.9426%); 0.34%
   * - power in the peak window, partition counted
     - 82.24 mW
     - 83.14 mW
   * - cell area; placed cells; logic cells; registers
     - 1,194.6 um2; 7,344 at synthesis
     - 1,523.5 um2; 11,146 placed, 9,540 at synthesis, 8,654 logic, 1,698 registers
   * - utilization with the partition's contents
     - not read here
     - 50.9%
   * - scan chains 16 and 17
     - 543 flops each
     - 713 flops each (chain 18 83, unchanged)
   * - TAP cells from the TAP's pins
     - 771 within 37.0 um
     - 774 within 38.2 um
   * - ``make views-check``
     - 140 of 140 within 3.4 ps, the TAP within 1.5 ps
     - 140 of 140 within 3.5 ps, the TAP within 1.5 ps

The ring buffers (eight words of 41 bits), the reader's turn logic and the new flags take the top's cells from 7,344
to 9,540 at synthesis and 330 um2 more cell area. The top's setup margin fell by 6.3 ps on the same ``in_data`` path
into the partition, whose part inside the partition is unchanged, so the change lies in the top's clock arrival at
``u_ra`` and the input's route; it was not traced further. Hold fell by 1.4 ps at FF and 3.8 ps at SS, the clk port skew rose by 0.5 ps
at SS and 1.9 ps at FF, the VSS drop by 0.015 points and the VDD drop by 0.10 points, and the power by 0.9 mW, 0.2 mW of
it in the partition's own figure. Each stays within its limit.

At 9dd8669, ``signoff run --only coverage,mutants`` at the top passed (coverage 6 of 6, mutants 2 of 2; the working build's whole
run caught 29 of 30 and 19 of 20), the partition's bench passed 14 of 14, and gate-level simulation of the synthesis netlist passed 11
of 11 runs.

make signoff and the release runs
---------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at aa89693 ran in a fresh clone with an empty ``build/`` and the locked limits
beside it, from 01:47 to 04:46 (169 minutes; ``ra-final`` 6,578 s, ``signoff-ra`` 1,685 s). Every step passed:

.. code-block:: text

   signoff: PASS every step passed
   SIGNOFF PASS bira_ra: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS hornby_bira: 30 passed; not applicable: frozen, antenna, faults, record
   flat_timing: PASS no negative slack and no unclocked register in any mode or corner
   count_hold_cells: PASS 2537 hold cells, within the limit of 4464

The partition's synthesis netlist, ``4_cts.odb``, ``5_1_grt.odb``, final DEF and netlist, and the top's final DEF and
netlist are the same bytes as the working build's, and the figures of both sign-off runs equal those in the table
above. ``--record`` changed the partition's power row (75.373 to 75.5746 mW) and the top's rows of cell area, cells,
endpoints, wire length, power and slack; 49b4513 commits them. ``make views-check`` on that build: 140 of 140 within
3.5 ps, the TAP within 1.5 ps.

``signoff run --release`` at 49b4513 in the same clone, on those databases, with its empty pending list and committed
views:

.. code-block:: text

   SIGNOFF PASS bira_ra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hornby_bira: 31 passed; not applicable: frozen, antenna, faults

CI (``.ci/run`` on a clean clone with an empty HOME) passed at c5d2b10 in 520 s, partly beside the partition's
release run; the commits after it change documents only.
