TAP port nets and scan capture
==============================

The timing models of release 1.2 missed the views' 5 ps tolerance on the TAP at SS, and no mode timed scan capture.
This record gives the cause of the first in the routed top, the fix in the top's flow, the capture mode at both levels,
and the flat timing of the test modes.

TAP placement in release 1.2
----------------------------

Read from the routed top that ``make signoff`` built at eedc4e0 (release 1.2), by an OpenROAD script that lists each
TAP port's pin, the cells on its net and the extent of ``u_tap``. The six TAP pins sit on the west edge at y = 155.1 to
156.4 um, as ``doc/integration.rst`` places them. The TAP's logic does not:

.. code-block:: text

   PORT tck at (0.00, 155.07) net tck fanout 1
      clkbuf_0_tck BUFx24_ASAP7_75t_L at (7.99, 68.04)
   PORT trst_n at (0.00, 155.33) net trst_n fanout 1
      input681 BUFx2_ASAP7_75t_L at (1.51, 94.23)
   PORT tms at (0.00, 155.58) net tms fanout 1
      hold1751 BUFx2_ASAP7_75t_R at (1.19, 124.47)
   PORT tdi at (0.00, 155.84) net tdi fanout 1
      input679 BUFx2_ASAP7_75t_L at (2.70, 90.72)
   PORT tdo at (0.00, 156.10) net tdo fanout 1
      output764 BUFx2_ASAP7_75t_L at (1.57, 153.90)
   u_tap cells 771 x 1.188..15.822 y 44.28..152.01

Global placement pulls the TAP towards the logic that it talks to most: the clk side of the image access
(``u_tap_clk``, y = 44 to 89 um) and the fuse image beside the image SRAM. The TAP's pins reach it through five nets,
and the 64-bit image word and its address through more than a hundred, so the TAP ends up about 100 um south of its
pins, most of it between y = 45 and 93 um. The tree builder then puts the tck root (``clkbuf_0_tck``) at the middle of
the TAP's registers, 87 um down the column from the pin, and the input buffers of ``trst_n`` and ``tdi`` and the hold
buffer on ``tms`` sit 31 to 65 um from theirs. The pin order on the west edge is as planned, with the TAP's six pins at
0.85 of the column's height. These are the longest port nets of the top, and a Liberty pin holds only their lumped
capacitance, so the models miss the RC delay of the ``tck`` net in clock to output and in the input checks.

.. figure:: ../doc/images/tap_before.png

   Release 1.2, west column from y = 30 um: the TAP (green) far south of its pins (black, y = 155 um), port buffers in
   orange, the image SRAM at the bottom.

The project's floorplan check, run on this database with the two TAP checks added below, fails as it must:

.. code-block:: text

   FAIL tap_inputs: tck first cell clkbuf_0_tck 94.6 um from its pin (tck 94.6 um, tms 31.9 um, tdi 67.4 um,
        trst_n 62.2 um), limit first cell of tck, tms, tdi and trst_n within 5 um of its pin
   FAIL tap_cells: u_tap/fuse_wdata[15]$_DFFE_NP_ 125.3 um from the TAP's pins, of 771 cells, limit every TAP cell
        within 40 um of the TAP's pins

Fix
---

Three steps in the top's flow, with every pin where it was:

* After global placement (``flow/hornby_bira/post_global_place.tcl``), the TAP's cells are scaled, in their order,
  into a box of 19.5 by 32 um beside the pins (x = 2.6 to 22.1 um, y = 140 to 172 um), and detailed placement
  legalizes them. A channel 1.5 um wide along the west edge stays free for the port buffers. Global placement itself
  is not changed, so the rest of the column and the clk tree stay as they were.
* Before the tree (``flow/hornby_bira/pre_cts.tcl``), a BUFx24 root buffer ``tck_root`` is placed FIRM beside the
  ``tck`` pin and takes every load of the port net, so the tree builder skips the port net and builds the tck tree
  from the buffer's output. The input buffers of ``tms``, ``tdi`` and ``trst_n`` are moved FIRM beside their pins,
  and the four port nets are kept from repair, so that hold buffers go behind the first cell.
* The clk tree's root is left alone. An earlier trial fenced the TAP during global placement instead: the whole column
  moved, the clk tree's root went to the north strip at (115, 176) um, its mean arrival came 17 ps after the
  partition's with no delay buffer, and hold repair took 1,638 buffers instead of 824. That run was stopped after the
  tree.

The tree step of the fixed flow against release 1.2's:

.. list-table::
   :header-rows: 1

   * - Tree step
     - Release 1.2
     - This flow
   * - clk tree, average sink wire
     - 166.4 um
     - 162.9 um
   * - delay buffers ahead of the clk root, top mean arrival at FF
     - 6, 223.3 ps
     - 6, 222.0 ps
   * - hold buffers after the tree
     - 824
     - 823
   * - tck tree, average sink wire
     - 116.1 um
     - 27.9 um

Route step of the new layout
----------------------------

The first route of the fixed flow, read by the flow's own timing after routing, came out with hold +4.2 ps at FF
(+3.6 ps in a sign-off timing run on that database) on the scan paths from the image registers to the ring flops,
whose clk leaves arrive up to 60 ps later, and with setup +96.3 ps at SS on the ingress inputs into the partition. The
partition's in-route cell ECO (``flow/scripts/eco_cells.tcl``) now also runs in the top's detailed route step
(``flow/hornby_bira/post_detail_route.tcl``): threshold swaps aim at 16 ps of hold, a BUFx2 goes in front of each
endpoint still under 12 ps, setup is brought to 101 ps at SS, and slew is repaired with 10% of margin. In the flow's
timing it added 39 hold buffers and made one input buffer faster, for setup +100.3 ps; after fill the flow read setup
+102.4 ps and hold +10.9 ps.

In that build the tck root's output net had the root buffer's name, ``tck_root``. The sign-off parasitics check
failed on it: the netlist and SPEF read back in OpenSTA gave the net one load pin fewer than the database. Named
``tck_tree``, the net reads back with every pin. The flow at 898e00f builds the layout whose views fd8af74 commits.

Capture mode
------------

``constraints/bira_ra_capture.sdc`` and ``constraints/hornby_bira_capture.sdc`` follow the capture clocking that the
specification's test section states: ``test_mode`` at 1, ``scan_en`` at 0, clk at 10 ns, one capture pulse on clk or
cfg_clk at a time, and the three resets held at 1. The paths between clk and cfg_clk keep the one-period bound of the
other modes with no hold check, and the TAP's crossings into clk are bounded as in the other modes.

Two other ways were run on the release 1.2 layout with ``signoff run --only timing,crossings`` and rejected:

* The resets held at 1 with ``[[crossing]]`` entries of their own for capture (``modes = ["capture"]``): crossings
  fails both entries, ``rst_n, cfg_rst_n: matches no crossing that an earlier entry has not taken``, because the
  case analysis leaves no reset edge in capture. With the entries removed, crossings passes 18 of 18 items in
  capture. The clk and cfg_clk paths, first declared false in capture, failed constrained (``clk to cfg_clk: no bound
  on the paths to u_cfg/cfg_rdata[0]`` and 32 more), so they keep the bound.
* ``rst_n`` and ``cfg_rst_n`` driven as data, timed against their clocks with 40% of the period and ``-min 0``:
  removal fails at SS, TT and FF at the first stages of both reset synchronizers and at ISO and RA_RESET (worst
  -47.9 ps at SS, ``rst_n`` to ``u_clk_reset/first$_DFF_PN0_/RESETN``), and sdc fails because the specification
  gives these ports no budget.

Flat timing in the test modes
-----------------------------

In shift, ``test_mode`` held at 1 on the port holds every clock gate's SE pin at 1, and OpenSTA passes no rising edge
through such a gate, so ``make flat-timing`` timed 3,640 of 11,018 register clock pins. The 7,378 behind the 13 gates
of the partition (625 in each bank, 686 in each engine, 320 in the dispatcher) were untimed. ``scripts/flat_timing.tcl``
now counts a register as clocked only when both edges of a clock reach it, early and late, and fails on any that is
not. In shift and capture it moves the constant of ``test_mode`` from the port to every load of the net except the
gates' SE pins (17 pins held, 13 SE pins free). Run on release 1.2's netlists and SPEF with the old handling, the check
fails as it must:

.. code-block:: text

   FAIL shift_port slow: 7378 of 11018 registers unclocked
   FAIL shift_port fast: 7378 of 11018 registers unclocked

.. list-table:: Flat timing, release 1.2 netlists and SPEF (ps)
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at SS
     - Hold at FF
     - Registers clocked
   * - shift, old handling
     - +1759.4
     - +33.7
     - +9.1
     - 3,640 of 11,018
   * - shift, test_mode held short of the gates
     - +1759.4
     - +23.0
     - +8.4
     - 11,018 of 11,018
   * - capture
     - +1759.4
     - +23.0
     - +8.4
     - 11,018 of 11,018

The new worst hold paths in shift run between gated registers inside the partition (at SS
``g_bank[5]/fetch_rdata[42]`` to ``u_dispatch/load_word[119]``, at FF ``u_dispatch/load_word[67]`` to
``g_engine[1]/cell_column[4][3]``), the same paths that the partition's own sign-off reports.
