Release 1.4 runs
================

Release 1.4 is to take out at least half of the partition's hold cells at their causes, and to win back the margins
that release 1.3 held with little to spare: the partition's static drop (0.389% on VDD_RA and 0.382% on VSS against
0.4%) and its port skew (62.2 ps against 62.5 ps). The RTL, outline and pins stay as they are. This record gives the
baseline count, the causes read from release 1.3's databases, the trials at the clock tree step and at global route,
and the working build of the new flow.

Hold cells in release 1.3
-------------------------

Run: ``scripts/count_hold_cells.tcl`` on release 1.3's final partition (``make signoff`` at 055a516), with its SDC
and SPEF, at the fast corner. The clock spread is the capture clock's arrival less the launch clock's on the worst hold
path to each endpoint, before pessimism removal; for a path from an input port the launch is the reference register
of the port's input delay.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Endpoints
     - Spread min (ps)
     - Mean
     - Max
   * - ingress inputs (``in_data``, ``in_valid``)
     - 2,831
     - 519
     - 33.4
     - 42.6
     - 53.8
   * - SRAM inputs
     - 371
     - 418
     - -24.6
     - -11.5
     - 5.8
   * - scan SI
     - 4,998
     - 3,528
     - 7.9
     - 34.1
     - 92.4
   * - functional D
     - 530
     - 315
     - 18.9
     - 49.7
     - 86.2
   * - other input ports (``scan_in``, ``sol_addr``, ``ctl_*``, resets)
     - 199
     - 50
     - 11.3
     - not recorded
     - 66.2
   * - output ports and other
     - 0
     - 0
     -
     -
     -
   * - total
     - 8,929
     - 4,830
     -
     -
     -

The mean spread of the input-port class was not copied from that run's log, and the log was not kept. Every cell is a
BUFx2 (8,923 RVT and 6 LVT). The total equals the logs: 8,257 cells after the tree
(``[INFO RSZ-0032] Inserted 8257 hold buffers.``), 647 at global route and 25 in the route step's ECO, and every name
of an earlier stage is still in the final database. The step ``final-hold-cells`` of ``make final-checks`` fails on
this database against the bound of 4,464 (``count_hold_cells: FAIL 8929 hold cells, over the limit of 4464``) and
passes with a bound of 9,000.

Causes
------

Read from release 1.3's databases and a rerun of its clock tree step from its placement at four threads (``x0``
below), with the flow SDC and placement parasitics unless named otherwise.

* Ingress inputs. The input budgets count from the register nearest the mean arrival, with a minimum of 0 ps, so an
  ``in_data`` bit needs as much delay as its register is clocked after that reference. The ingress tree of release 1.3
  held the 528 registers that face the pins, and its three delay buffers stood at its root, 82 um of M5 wire from the
  register tree's root that fed it. Its delay was mostly that wire, which does not scale with the corner: at the tree
  step its registers were within 14 ps of the mean, but routed, they were clocked 33 to 54 ps after the reference
  register at the fast corner.
* Port skew. The worst port register, ``g_ingress[4].u_ingress/first_step[7]``, counts as a port register through its
  synchronous reset from ``rst_n``. It and the slices' other port registers (``first_step``, ``first_valid``,
  ``head_valid``, ``tail_valid``, ``malformed``) hung on register tree leaves under the north edge, such as
  ``clkbuf_leaf_109_clk_regs``, which a branch buffer 93 um away drove. At the tree step they were already 49 ps after
  the mean at both corners, and at sign-off 62.2 ps at SS.
* Scan paths. The chains were stitched by location before the tree, so 4,198 of the 9,649 hops went from one clock
  driver to another, and every hop into a later-clocked group needed delay.
* SRAM inputs. The SRAMs take their clock from the clock gate's input, ahead of the registers that write them, and
  the fakeram models ask 50 ps of hold. The 371 cells there were BUFx2, which gives 12.8 ps at FF, against 33.8 ps from
  an HB4xp67 of 1.4 times the area.
* IR drop on VSS. The drop map of the partition's sign-off run peaks at 2.672 mV at (179.064, 56.7) um, where
  ``clkbuf_2_2_0_g_bank[7]`` and ``clkbuf_2_3_0_g_bank[7]``, two BUFx24 of one tree level, stand at the same x on
  adjacent rows and share the VSS rail between them, with a CKINVDCx9p33 dummy load on the row above. The tree
  builder had put both buffers at one spot. The rail nodes 4 um either side read 1.0 to 1.2 mV. The second worst point,
  2.302 mV at (180.684, 105.84) um, is the same pattern in bank 3's tree. The worst VDD_RA point,
  ``clkbuf_2_3_0_g_bank[3]`` at (191.592, 114.21) um, sits off the south-east corner of ``g_bank[2]``'s SRAM, outside
  the 5 um that the flow kept only beside an SRAM's sides, and shares its VDD_RA rail with another BUFx24 of that tree
  level 2.9 um away.

Trials at the clock tree step
-----------------------------

Each trial reran the partition's clock tree step from release 1.3's placement at four threads, with the hooks named.
Port skew is the range of the port registers' (1,967) arrivals against the mean over all registers, setup and hold the
worst slack at the slow and fast corner, all with placement parasitics after the step's repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hooks
     - Hold cells
     - Setup (ps)
     - Hold (ps)
     - Port skew SS (ps)
     - Port skew FF (ps)
   * - x0
     - release 1.3
     - 8,257
     - 13.6
     - 5.2
     - -16.9 to +48.9
     - -17.6 to +49.1
   * - e2
     - delay cells in the hold pass
     - 4,890
     - 7.3
     - 4.5
     - -17.5 to +47.9
     - -17.0 to +49.0
   * - e3
     - e2, clearance boxes, clock cells spread
     - 4,930
     - 0.1
     - 7.9
     - -18.4 to +49.3
     - -17.9 to +50.5
   * - run4
     - release 1.3 with the chains stitched again
     - 4,728
     - 14.4
     - 5.2
     - not measured
     - not measured
   * - e7
     - e3, all 1,136 ingress registers on the ingress tree
     - 4,441
     - -13.7
     - 11.1
     - -42.5 to +37.1
     - -28.4 to +36.4
   * - e8
     - e7, chains stitched again
     - 2,114
     - -10.5
     - 13.6
     - -42.5 to +37.1
     - -28.4 to +36.4
   * - e9
     - e8 with 528 registers on the ingress tree
     - 2,497
     - 2.0
     - 6.5
     - -18.7 to +45.3
     - -17.0 to +47.9
   * - e11
     - e8, ingress middle buffers balanced (bbcb0e7)
     - 2,131
     - -3.8
     - 8.2
     - -27.6 to +36.4
     - -15.1 to +36.0

Port skew was not measured in run4. Freed for the hold pass, the repair took HB4xp67_ASAP7_75t_R for 4,888 of 4,890 cells in e2. Stitching the chains
again took the cells on SI pins from 4,580 to 775 in run4 (the scan trial at the stock hooks), with 130 BUFx4 on hops
over 30 um, and the scan wire from 22.3 mm to 27.7 mm; every chain end was within 10 ps of the mean at both corners.
With all ingress registers on one hand-built tree (e7, e8) its registers spread from -42.5 to -10.2 ps at SS,
because the root stands at the middles' centroid and the middles at the ends of the row hang on 120 um wires; the
``in_data`` paths then took two HB4xp67 each, at 110 ps a cell at SS, and missed setup by 13.7 ps. One delay buffer
ahead of each middle buffer more than 15 ps early (e11) took that spread to -27.6 to -5.8 ps. e9 kept release 1.3's
528 registers: its hold count was 17% higher and the north-edge port registers stayed 45 to 48 ps late at the tree
step, which release 1.3 saw grow to 62 ps once routed. The first attempt at balancing, with a 5 ps tolerance,
oscillated: each BUFx24 added about 25 ps, so every round made other middles early, and 39 buffers went in over eight
rounds before the run was stopped. Deleting the cut-off buffers of the old tree with odb while the timer ran made
``repair_design`` crash (signal 11 in ``dbNetwork::net``) whenever the design's hierarchy held the deleted nets, so
they are now cut off their inputs and deleted after the step's last repair.

The counter with placement parasitics and the flow SDC (``HOLD_PARASITICS=placement``, ``HOLD_FLOW_SDC=1``) sorts the
trials' cells as follows (cells and endpoints; the spread is the mean launch-to-capture clock spread at FF, in ps).

.. list-table::
   :header-rows: 1

   * - Trial
     - Ingress inputs
     - SRAM inputs
     - Scan SI
     - Functional D
     - Input ports
     - Total
   * - x0
     - 2,830 / 520 (40.2)
     - 472 / 422 (17.4)
     - 4,345 / 3,235 (34.4)
     - 414 / 247 (58.0)
     - 196
     - 8,257
   * - e2
     - 1,012 / 518 (39.5)
     - 462 / 520 (15.4)
     - 3,099 / 3,275 (34.3)
     - 232 / 255 (46.3)
     - 85
     - 4,890
   * - e8
     - 796 / 518 (23.4)
     - 388 / 393 (18.7)
     - 792 / 820 (33.2)
     - 58 / 66 (34.9)
     - 80
     - 2,114
   * - e9
     - 988 / 519 (32.7)
     - 388 / 393 (18.7)
     - 744 / 774 (33.6)
     - 300 / 311 (45.9)
     - 77
     - 2,497
   * - e11
     - 819 / 519 (26.3)
     - 388 / 393 (18.7)
     - 791 / 819 (33.2)
     - 55 / 63 (35.3)
     - 78
     - 2,131
   * - e11 after global route
     - 831 / 518 (26.8)
     - 397 / 426 (-2.1)
     - 1,148 / 1,156 (35.6)
     - 77 / 75 (43.8)
     - 81
     - 2,534

The ingress tree on every ingress register (e8, e11 against e9) takes the functional D cells from about 300 to 55,
because the slices' internal paths no longer cross from the ingress tree to the register tree.

Global route
------------

Global route of e3 and e11 with the flow's step, whose repair ``flow/bira_ra/pre_global_route.tcl`` splits into a
setup pass and a hold pass with the delay cells: e3 added 331 hold cells (release 1.3: 647), e11 403. The setup pass of
e11 ended at +0.166 ps on an ``in_data`` path (release 1.3: +0.530 ps at the same step, and +13.8 ps once routed). In
doing so it swapped 83 of the HB4xp67 cells on ``in_data`` for BUFx4_ASAP7_75t_SL (``[INFO RSZ-0051] Resized 83
instances: 0 up, 0 up match, 0 down, 83 VT``): the threshold swap of the setup pass treats a delay cell as a buffer
and picks a faster one, which the dont-use list does not bar. The hold pass that follows then stopped at 9.5 ps on
``g_ingress[7].u_ingress/pin_data[26]`` (RSZ-0064). The working build below carries those 83 cells.

Hold margin by stage
--------------------

Run: ``scripts/hold_by_stage.tcl`` on release 1.3's databases of each step, at FF with the flow SDC, with the
parasitics of the step. Worst hold slack and the endpoints under each figure:

.. list-table::
   :header-rows: 1

   * - Database
     - Parasitics
     - Worst (ps)
     - Under 0
     - Under 5
     - Under 10
     - Under 15
   * - ``4_cts``, after the tree's repair to 15 ps
     - placement
     - 14.53
     - 0
     - 0
     - 0
     - 18
   * - ``4_cts``
     - global route, before its repair
     - -11.40
     - 17
     - 33
     - 94
     - 640
   * - ``5_1_grt``, after its repair to 15 ps
     - global route
     - 12.81
     - 0
     - 0
     - 0
     - 18
   * - ``5_2_route`` before the ECO
     - extracted
     - 4.81
     - 0
     - 1
     - 22
     - 694
   * - ``6_final``
     - extracted
     - 8.36
     - 0
     - 0
     - 5
     - 608

The worst endpoint loses about 26 ps from the tree's estimate to global route, which the global route step repairs,
and 8 ps from global route to the routed wires, mostly on scan SI (581 of the 694 endpoints under 15 ps). The
route step's ECO brings every endpoint to 10 ps on its own extraction, and the final extraction reads 8.36 ps, the
sign-off figure at FF. The loss from global route to routing (8 ps) is inside the 15 ps margin, and the 10 ps of the
ECO leaves the final 8.4 ps, so neither margin is changed.

Power by group in release 1.3
-----------------------------

Run: ``make ra-power-groups`` on release 1.3's final partition, with the activity, port setup and SRAM models of its
sign-off run (TT, the workload window from 2,119.5 to 2,952 ns). The sign-off figure adds the specification's fixed
SRAM power (18.4 mW) to the cells' own. The groups add up to the total within 0.001%.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
   * - SRAMs (with the fixed 18.4 mW)
     - 10
     - 41.926
   * - inserted hold cells
     - 8,929
     - 0.971
   * - clock network (buffers, gates, dummy loads, clock nets)
     - 1,166
     - 10.457
   * - registers
     - 9,649
     - 11.442
   * - other logic
     - 54,221
     - 10.824
   * - total
     - 73,975
     - 75.620

Sign-off reads 75.619 mW. Cell area is 9,997.17 um2 in 73,965 standard cells, and 14,706 of them are SLVT (19.9%;
15.8% of the area). The hold cells' share of the power is small (1.3%), since most of them sit on scan paths that do
not switch in the workload; their area is 651 um2 (6.5%).

Working build
-------------

Run: ``make ra-final`` at 98880c1 (RA_THREADS=12) in a fresh clone with an empty ``build/``, from 05:38 to 07:48, with
the fill step's ECO of 1dc3212 (below) put into the clone before that step began; then, in the same ``build/``,
``make signoff-ra`` (6 cores) beside ``make top-final``, ``make ra-power-groups``, ``make final-hold-cells``, ``make
views-abstract`` and ``make views-update``, whose sixteen models b86066e commits, and ``make signoff-top``, ``make
flat-timing`` and ``make final-checks`` side by side. The clone had no locked limits beside it, so [[lock]] did not
run in these sign-off runs.

The route step took 64 minutes for its first pass (0 violations) and 30 more after its ECO, whose router pass ran over
the whole partition again (595 violations after its first iteration, 0 at the end). Before its ECO the routed partition read +4.4 ps of setup at SS and +3.1 ps of hold at FF; the ECO's
threshold swaps aim at 5 ps of setup and took it to +5.2 ps, and three HB2xp67 cells brought hold to +10.3 ps. The
fill step's swaps aimed at 5 ps of setup too until 1dc3212, which makes them aim at 14 ps, as the hold swaps do: they moved 138 cells to a faster flavor (86 HB4xp67 from R to L, 44 BUFx2 from L to SL and 8 others), took
setup from +4.6 to +14.1 ps on the fill step's own extraction and left hold at +10.2 ps. The HB4xp67 cells that they
swap stay delay cells of the set that hold repair may use (HB1xp67 to HB4xp67, L and R); no other cell became an HB.

Partition sign-off run (``signoff run`` at 6 cores): every check passed but [[record]], which compares the figures with
those that ``runs/signoff.csv`` holds for release 1.3 and failed on the cell area (9,628.6 um2 against 9,997.2 um2,
within 200). ``make signoff SIGNOFF_FLAGS=--record`` writes the new figures.

.. code-block:: text

   port_skew/func/SS/clk  0.034811 ns (at most 0.0625), g_bank[7].u_bank/fetch_reserved$_SDFF_PN0_/CLK at 0.3639, mean 0.3291; 0 of 1974 port registers over
   port_skew/func/FF/clk  0.028027 ns (at most 0.0625), g_bank[7].u_bank/fetch_reserved$_SDFF_PN0_/CLK at 0.236, mean 0.2079; 0 of 1974 port registers over
   drop/VDD_RA            0.35529 % (at most 0.4), 2.49 mV at g_bank[7].u_bank/_1721_ (190.863, 42.39)
   drop/VSS               0.361 % (at most 0.4), 2.53 mV at g_bank[7].u_bank/_1721_ (190.863, 42.12)
   figures: ... cell_area_um2=9628.6 ... power_mw=75.373 period_ns=1.25 setup_slack_ns=0.014424 hold_slack_ns=0.009586 ...

Hold cells in the working build
-------------------------------

Run: ``make final-hold-cells`` on the working build's final partition, with its SDC and SPEF:
``count_hold_cells: PASS 2537 hold cells, within the limit of 4464``. 2,534 are named ``hold*`` and 3 ``eco_hold_*``;
their masters are HB4xp67_R 2,359, HB4xp67_L 90, HB2xp67_R 3, BUFx4_SL 83 (the cells that the global route step's
setup pass swapped, above) and BUFx2_R 2.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3 cells / endpoints
     - Release 1.4 cells / endpoints
     - Release 1.4 spread min / mean / max (ps)
   * - ingress inputs
     - 2,831 / 519
     - 832 / 518
     - 9.0 / 22.2 / 33.1
   * - SRAM inputs
     - 371 / 418
     - 388 / 418
     - -25.2 / -8.4 / 14.1
   * - scan SI
     - 4,998 / 3,528
     - 1,151 / 1,157
     - 13.1 / 33.2 / 70.0
   * - functional D
     - 530 / 315
     - 85 / 82
     - 27.2 / 41.4 / 70.0
   * - other input ports
     - 199 / 50
     - 81 / 55
     - 19.7 / - / 52.9
   * - output ports and other
     - 0 / 0
     - 0 / 0
     - -
   * - total
     - 8,929 / 4,830
     - 2,537 / 2,230
     - -

The other input ports are ``ctl_*`` (27 cells), ``sol_*`` (25), ``scan_in`` (25), ``rst_n`` (3) and ``scan_en`` (1);
the counter gives each port's spread on its own line and no mean over them. The total is 28.4% of release 1.3's. SRAM
inputs still take about one HB4xp67 for each endpoint: their clock arrives 8 ps before that of the registers that drive
them on average, and the fakeram models ask 50 ps of hold, so these cells remain by design.

Hold margin by stage in release 1.4
-----------------------------------

Run: ``scripts/hold_by_stage.tcl`` on the working build's databases, at FF with the flow SDC, as for release 1.3 above.

.. list-table::
   :header-rows: 1

   * - Database
     - Parasitics
     - Worst (ps)
     - Under 0
     - Under 5
     - Under 10
     - Under 15
   * - ``4_cts``, after the tree's repair to 15 ps
     - placement
     - 13.56
     - 0
     - 0
     - 0
     - 22
   * - ``4_cts``
     - global route, before its repair
     - -6.97
     - 5
     - 6
     - 20
     - 426
   * - ``5_1_grt``, after its repair to 15 ps
     - global route
     - 9.48
     - 0
     - 0
     - 1
     - 15
   * - ``5_2_route`` before the ECO
     - extracted
     - 2.68
     - 0
     - 1
     - 3
     - 807
   * - ``6_final``
     - extracted
     - 9.59
     - 0
     - 0
     - 2
     - 797

The worst endpoint loses about 20 ps from the tree's estimate to global route (release 1.3: 26 ps) and 7 ps from global
route to the routed wires (release 1.3: 8 ps). The global route step's hold pass stopped at 9.48 ps on
``g_ingress[7].u_ingress/pin_data[26]`` (RSZ-0064), where a further delay cell would break setup on its ``in_data``
path; the ECO's HB2xp67 took it to 28.4 ps. Both losses stay inside the 15 ps margin after the tree and at global
route, and the ECO's 10 ps gives a final +9.59 ps, so neither margin was changed.

Power by group in release 1.4
-----------------------------

Run: ``make ra-power-groups`` on the working build's final partition, in the workload window of its sign-off run (the
same window as release 1.3's, 2,119.5 to 2,952 ns, since the RTL and bench are unchanged).

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.3 cells
     - Release 1.3 (mW)
     - Release 1.4 cells
     - Release 1.4 (mW)
   * - SRAMs (with the fixed 18.4 mW)
     - 10
     - 41.926
     - 10
     - 41.924
   * - inserted hold cells
     - 8,929
     - 0.971
     - 2,537
     - 0.223
   * - clock network
     - 1,166
     - 10.457
     - 1,185
     - 10.758
   * - registers
     - 9,649
     - 11.442
     - 9,649
     - 11.482
   * - other logic
     - 54,221
     - 10.824
     - 54,366
     - 10.986
   * - total
     - 73,975
     - 75.620
     - 67,747
     - 75.373

Cell area is 9,628.62 um2 in 67,737 standard cells (release 1.3: 9,997.17 um2 in 73,965), and 14,842 of them are SLVT
(21.9%; 16.5% of the area). The clock network grew by 0.30 mW: the ingress tree now clocks 1,136 registers through 35
leaves and nine middle buffers, with delay buffers along its trunk. Other logic grew by 0.16 mW; it now holds the 145 BUFx4
that drive scan hops over 30 um (``scan: 16 chains stitched again, wire 22305 um before and 28127 um after, 0 cells
removed, 145 hops buffered``) and the fill step's faster flavors. How the 0.16 mW divides among them was not read.

IR drop inside the partition
----------------------------

Both rails' worst points moved off the clock buffers. They now lie at the west end of the rows right of bank 7's
SRAM, around (190.7 to 191.7, 42.1 to 42.4) um: the row's end cap, a filler and bank 7's ``fetch_rdata`` registers
there. The next points on VSS are 2.46 mV beside them, 2.26 mV at the solution SRAM ``g_half[1]`` and 2.09 mV at a
register tree leaf, ``clkbuf_leaf_88_clk_regs``; bank 3's and bank 7's old BUFx24 pair no longer appear among the 40
worst nodes.

.. list-table::
   :header-rows: 1

   * - Rail
     - Release 1.3 worst point
     - Release 1.4 worst point
   * - VDD_RA
     - 0.389%, 2.73 mV at ``clkbuf_2_3_0_g_bank[3]`` (191.6, 114.2)
     - 0.355%, 2.49 mV at (190.863, 42.39), a row end right of ``g_bank[7]``'s SRAM
   * - VSS
     - 0.382%, 2.67 mV at ``clkbuf_2_3_0_g_bank[7]`` (179.1, 56.7)
     - 0.361%, 2.53 mV at (190.863, 42.12), the same row end

VDD_RA meets the target of 0.36%; VSS misses it by 0.001 points. The worst point is no longer a clock cell but the
registers at a row's end beside an SRAM, the pattern that the specification gives for the second layout's drop (rails
fed from one side only); the strap positions at this point were not read. A clearance for every cell at such row ends,
or a strap nearer the SRAM's side, was not tried in this release.

Outline and pins
----------------

Run: ``python3 scripts/compare_lef.py`` on the partition's abstract LEF of release 1.3 (``make ra-floorplan`` and
``make top-ra-views`` at ff06515, which write it from the floorplan with the same pin script) and the working build's
(``build/hornby_bira/ra_views/bira_ra.lef``, from the routed partition): ``compare_lef: bira_ra outline 239.058 x
174.15 um, 760 pins, 1526 pin shapes compared`` and ``compare_lef: PASS outline and every pin equal``. The script failed
as it must on a copy with one pin shape moved and on one with the outline widened. The top's LEF that ``make
views-abstract`` wrote equals the committed one.

Top and flat timing in the working build
----------------------------------------

``make signoff-top`` on the working build passed every check but [[levels]], which failed only because the partition's
run had failed [[record]]; [[rebuilt]] found the LEF equal and 0 entries different in each of the sixteen models that
b86066e commits. ``make flat-timing`` passed (11,018 of 11,018 registers clocked in every mode and corner), ``make
final-checks`` passed (the counter included, 2,537 cells), and ``make views-check`` passed 140 of 140 comparisons,
within 3.4 ps (``in_ready[3]``'s output hold at SS), the TAP's ports within 1.5 ps.

The top's worst setup path is ``in_data[362]`` into ``u_ra`` (+94.6 ps at SS, release 1.3: +101.1 ps on
``in_valid[7]``). Inside the partition the same input is its worst setup path (+14.4 ps into
``g_ingress[5].u_ingress/pin_data[42]``), and it passes two HB4xp67_R hold cells, 104 ps each at SS in a separate
OpenSTA run on the final partition with the function SDC and SPEF, which read the path's slack as +8.0 ps without the
sign-off run's port setup. How much of the 6.5 ps that the top lost comes from these cells, and how much from the
ingress registers' clock arrival, was not traced.

Margins before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Margin
     - Release 1.3
     - Release 1.4 (working build, equal in make signoff at b86066e)
   * - partition setup at SS
     - +13.8 ps
     - +14.4 ps
   * - partition hold at FF / SS
     - +8.4 / +23.0 ps
     - +9.6 / +22.8 ps
   * - partition shift and capture setup at SS
     - +5.67 ns
     - +5.57 ns (``scan_in[15]`` into chain 15's first flop, 142 um from its pin)
   * - partition port skew at SS / FF
     - 62.2 / not recorded ps
     - 34.8 / 28.0 ps
   * - top setup at SS
     - +101.1 ps
     - +94.6 ps
   * - top hold at FF / SS
     - +10.1 / +37.5 ps
     - +11.9 / +39.7 ps
   * - top shift and capture setup at SS
     - +4.97 ns at the registers, +1.78 ns at ``tdo``
     - +4.98 ns at the registers, +1.78 ns at ``tdo_en``
   * - top port skew (clk) at SS / FF
     - 46.9 / not recorded ps
     - 48.5 / 38.7 ps
   * - flat timing setup at SS / hold at FF
     - +27.9 / +8.4 ps
     - +51.7 / +9.7 ps
   * - top static IR on VSS / VDD / VDD_RA
     - 1.93% / 1.07% / 0.34%
     - 1.93% (1.9274%) / 1.11% / 0.34%
   * - partition static IR on VDD_RA / VSS
     - 0.389% / 0.382%
     - 0.355% / 0.361%
   * - ``make views-check``
     - 140 of 140, within 3.4 ps
     - 140 of 140, within 3.4 ps

make signoff at b86066e
-----------------------

Run: ``make signoff SIGNOFF_FLAGS=--record`` at b86066e, which commits the working build's sixteen models, in a fresh
clone with an empty ``build/`` and the locked limits beside it, from 08:32 to 11:01. The working build's sign-off runs
of the top and its flat timing and final checks ran beside it until 08:56.

.. code-block:: text

   PASS ra-final 6290 s
   PASS top-final 1691 s
   PASS signoff-ra 1232 s
   PASS signoff-top 978 s
   PASS flat-timing 158 s
   PASS final-checks 542 s
   signoff: PASS every step passed

.. code-block:: text

   SIGNOFF PASS bira_ra: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS hornby_bira: 30 passed; not applicable: frozen, antenna, faults, record

The partition's synthesis netlist, ``4_cts.odb``, ``5_1_grt.odb``, final DEF and final netlist are the same bytes as
the working build's (``cmp``), and its final SPEF differs only in its date line. Every figure of both levels' sign-off
reports (113 of the partition, 150 of the top), the flat timing summary and the counter's total (2,537) equal the
working build's, so the figures above stand for this run too. ``--record`` rewrote ten rows of ``runs/signoff.csv``,
which 215afef commits with the routed layouts in ``doc/images/``. ``make views-check`` on this run's databases passed
140 of 140 comparisons, with the same log as the working build's.

Release runs
------------

Run: ``signoff run signoff/bira_ra.toml --release -j 7`` and ``signoff run signoff/hornby_bira.toml --release -j 7``
side by side, from 11:44 to 12:04, in a clone of 215afef with the locked limits beside it, on the databases of the
``make signoff`` at b86066e (each with an ``--out`` of its own; the top's [[levels]] read that ``make signoff``'s
partition run):

.. code-block:: text

   SIGNOFF PASS bira_ra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hornby_bira: 31 passed; not applicable: frozen, antenna, faults

``release-1.4`` was set at 215afef after these runs.

Open
----

* Three misses, each after one attempt: the partition's VSS drop (0.361% against 0.36%), the partition's shift and
  capture margins (setup +5.57 ns and hold +22.8 ps at SS, against release 1.3's +5.67 ns and +23.0 ps) and the top's
  setup margin (+94.6 ps against +101.1 ps). The VSS point is no longer a clock cell but the registers at a row's end
  right of bank 7's SRAM. The top's worst setup path is an ``in_data`` input, whose path inside the partition carries
  HB4xp67 delay cells. The partition's shift setup is limited by ``scan_in[15]`` into the first flop of chain 15, which
  the restitch chose 142 um from its pin for its clock arrival. None of these causes was traced further.
* The global route step's setup pass swapped 83 HB4xp67 hold cells on ``in_data`` for BUFx4_ASAP7_75t_SL: its
  threshold swap treats a delay cell as a buffer, and the dont-use list does not bar the SL buffer. They are counted as
  hold cells. The fill step's setup swaps moved 86 HB4xp67 from R to L, which stay in the set that hold repair may use.
* The restitched scan chains are 26% longer in wire (22.3 to 28.1 mm) and need 145 BUFx4 on hops over 30 um.
* The route step's ECO (21 instances new or changed, three of them HB2xp67 cells) had the router run over the whole
  partition again for 30 minutes.
* The counter gives no mean clock spread over the input ports as one class, only each port's own.
* ``cts_split_sinks`` in ``flow/scripts/cts_hooks.tcl`` is not called by the flow.
* ``duplicates`` lists two pairs: ``scripts/hold_setup.tcl`` and ``scripts/power_groups.tcl`` each list the kit's
  Liberty files of one corner (FF and TT) in the same shape, and ``scripts/power_groups.tcl`` and
  ``scripts/flat_timing.tcl`` share eight lines that read the annotation report. They were left as they are.
