ECO with new cells on the routed partition
==========================================

Runs: the fill step of ``bira_ra`` in a flow variant of its own (``make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=eco
do-finish``, eight threads), on a copy of the routed database of the second layout (5_route.odb), with
``flow/bira_ra/eco.tcl`` as its closing hook, three times (the first was stopped when the first fault below showed in
its log); then its cell session (``flow/scripts/eco_cells.tcl``) on its own, four times, on a copy of the swap
session's output of the third run (variant ``eco2``, eight threads). The figures in the code blocks are the flow's
own extraction, read in one session with both corners loaded. The ECO's result has not been through sign-off.

The partition's whole sign-off run on the second layout left three timing items that needed new cells: hold -4.1 ps
at FF on 10 scan paths and -7.9 ps at SS on one, setup -9.2 ps at SS on ``rst_n`` into the clock-gate enables of
``g_bank[4]`` and ``g_bank[5]``, and four pins of repair buffers at 0.351 ns of slew against 0.32 ns.

Two faults in the swap session
------------------------------

**Clock-gate outputs taken for data.** The swap session finds the cells of a path by walking from its start and
counting everything after the first register as data. Clock gates were in its list of registers, so on a path
launched behind a gate, the gated tree's leaf buffers counted as data stages. The second layout's ECO moved dozens of
them from LVT to RVT: its log reads ``eco: clkbuf_leaf_26_g_bank[7].u_bank/gated_clk from BUFx24_ASAP7_75t_L to
BUFx24_ASAP7_75t_R`` among 497 swaps. Only registers now start the data. The new swap run made 214 swaps (27 for
setup, 187 for hold), none on the clock tree.

**Port budgets from the tree's arrival, not the routed one.** The flow writes its SDC after the tree, with the
register at the mean arrival of that moment as the budgets' reference. The swap session read that copy, so its port
paths did not follow the routed clock. A dry run of the cell session on the second layout's database, which reads the
flow SDC again once the parasitics are in (as the flow does after the tree), showed the sign-off miss that the swap
session had read as +9.4 ps:

.. code-block:: text

   eco: cells before: worst setup -9.7 ps, worst hold -7.9 ps, setup endpoints 2, hold endpoints 13, slew misses 4
   g_bank[4].u_bank/u_clock_gate/u_icg/ENA (ICGx1_ASAP7_75t_R) 1282.03 1291.70   -9.67 (VIOLATED)
   g_ingress[7].u_ingress/in_ready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1510.89 1519.05   -8.16 (VIOLATED)

Sign-off read -9.2 ps and -7.7 ps on the same two endpoints. In the sign-off report the budget's reference register
sits behind ``clkbuf_leaf_28_g_bank[0].u_bank/gated_clk``, a gated leaf that the swap session had moved to RVT,
while the enable's clock gate hangs on the register tree's ``clkbuf_leaf_2_clk``. Slowing the gated leaves moved the
mean arrival later, and with it the arrival of every input. Both sessions now read the flow SDC again after
extraction. With both faults fixed, the swap session leaves no setup miss:

.. code-block:: text

   eco: before: worst setup -18.0 ps, worst hold -6.5 ps, setup endpoints 9, hold endpoints 10, slew misses 4
   eco: setup round 1, 59 stages under 5 ps, 27 cells moved to a faster flavor
   eco: after setup swaps: worst setup 11.8 ps, worst hold -6.5 ps, setup endpoints 0, hold endpoints 10, slew misses 4
   eco: hold round 1, 1305 stages under 14 ps, 187 cells moved to the slow flavor
   eco: hold round 2, 1020 stages under 14 ps, 0 cells moved to the slow flavor
   eco: after hold swaps: worst setup 11.8 ps, worst hold -6.5 ps, setup endpoints 0, hold endpoints 10, slew misses 4
   eco: 214 instances swapped, none added, removed or resized

Cell session
------------

The ten hold misses are a flop's QN wired straight to the next flop's SI, between the register tree and the ingress
registers' own tree, so no swap can reach them. The cell session puts a BUFx2_ASAP7_75t_R in front of every endpoint
under 10 ps (with at least 50 ps of setup slack), runs ``repair_design`` for slew, legalizes the new and changed
cells with the rest locked, destroys the wires of the nets that changed and of every net on a cell within 3 um of
them, and routes those again: incremental global route, then detailed route.

.. code-block:: text

   eco_cells: before: hold endpoints under 0: 10, under 2: 10, under 4: 10, under 6: 12, under 8: 23, under 10: 55, under 14: 460
   eco_cells: hold round 1, 55 endpoints under 10 ps, 55 buffers added
   eco_cells: hold round 2, 10 endpoints under 10 ps, 10 buffers added
   eco_cells: hold round 3, 0 endpoints under 10 ps, 0 buffers added
   eco: cells after 65 hold buffers: worst setup 11.8 ps, worst hold 10.0 ps, setup endpoints 0, hold endpoints 0, slew misses 4
   [INFO RSZ-0034] Found 13 slew violations.
   [INFO RSZ-0038] Inserted 18 buffers in 13 nets.
   eco: cells after repair_design: worst setup 11.8 ps, worst hold 10.0 ps, setup endpoints 0, hold endpoints 0, slew misses 3

The first five runs of the cell session failed, each fixed before the next:

* The session loaded the fill step's SDC, which the flow copies only after that step: ``[ERROR STA-0340] cannot open
  '.../eco/6_1_fill.sdc'``. It now loads the routed stage's SDC and reads the flow SDC again.
* It looked up each endpoint's instance pin in the database by its timing name, which the database escapes
  (``eco_cells: no instance pin g_ingress[6].u_ingress/in_ready$_SDFF_PN0_/SI``). It now takes the instance from the
  timing graph.
* The detailed router stopped ten minutes in on a pin of a cell that the ECO had not touched:
  ``[ERROR DRT-1231] Pin g_ingress\[3\].u_ingress/pin_data\[19\]$_DFF_P_/SE does not have access point``. The session
  had destroyed the wires of 151 nets.
* With the wires of every net on a cell within 3 um of a changed one destroyed as well (2,073 nets, 1,922 of them for
  that reason), the router stopped on the same pin. That flop's nets were not among them: its scan-enable net still
  had its wires, and no new cell stood within 1.5 um of it.
* ``set_placement_padding -instances`` takes timing instances, not database ones (``[ERROR STA-0126]``); the session
  now pads each new or changed cell through the placer's own command.

In the sixth run, new and changed cells keep two free sites either side while they are legalized, and when the router
stops on pins without access, the nets of those cells and of their neighbours lose their wires, get new guides, and
the router runs again, up to three times. The router stopped once more on the same pin; the session then destroyed
the wires of 96 more nets, and the second attempt passed that point.

Detailed route
--------------

The detailed router did not route only the changed nets. Its first pass over the partition read as many violations,
in the same time, as the partition's first detailed route, which routed every net:

.. code-block:: text

   first detailed route (5_2_route.log):  Number of violations = 28768.  elapsed time = 00:39:36
   cell session, sixth run:                Number of violations = 28457.  elapsed time = 00:39:41

So each run of the cell session costs a whole detailed route of the partition, 2 h 21 min at eight threads in the
first layout, and longer beside the sign-off runs. The first ECO on this partition saw the same
(``runs/2026-12-20-eco.rst``). The closing guide's figure of 15 minutes for 40 hold buffers does not hold here. The
cost is the router's, not the number of new cells: the session changed 83 cells and 2,122 nets of 75,930.

The sixth run was still routing at the release commit, in its second pass. Its result has not been through sign-off,
so the released partition is the second layout, with the misses listed above. ``make ra-final`` at this commit runs
the cell session as part of the fill step.

Not done: sign-off on the ECO's result; a check that the flow's own run of the whole fill step gives the same database
as the sixth run, which started from the swap session's output of the flow run with the same scripts and settings.
