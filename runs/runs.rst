Runs
====

One row for each flow run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with the locked
uncertainty, ideal clocks before the tree, and the 5% derates; hold is at the fast corner. Area is standard cells plus
macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis, four engines
     - bira_ra
     - synthesis
     -
     -
     -
     -
     -
     - 9,337 + 13,199
     - 2026-12-20-first-synthesis.rst
   * - first placement, four engines, 242.2 x 175.5 um core
     - bira_ra
     - detailed placement
     - +70.2
     - 0
     - not run
     - not run
     - not run
     - 10,066 + 13,199 (54.7%)
     - 2026-12-20-first-synthesis.rst
   * - placement, three engines, 236.9 x 172.0 um core
     - bira_ra
     - detailed placement
     - +99.2
     - 0
     - not run
     - not run
     - not run
     - 8,972 + 13,199 (54.4%)
     -
   * - placement before the clamp enable registers, 279.2 x 188.0 um
     - hornby_bira
     - detailed placement
     - +16.2 (-23.1 at global placement)
     - 0
     - -6.9 (before the tree)
     - not run
     - not run
     - 1,106 + 702 + partition
     - 2026-12-20-top-iso-enable.rst
   * - placement with an enable register beside each ready clamp, 273.8 x 183.3 um
     - hornby_bira
     - detailed placement
     - +150.3
     - 0
     - -8.6 (before the tree)
     - not run
     - not run
     - 1,110 + 702 + partition (88.3% of the core with the partition counted whole)
     - 2026-12-20-top-iso-enable.rst
   * - clock tree and global route, no repair
     - bira_ra
     - global route
     - not reported
     - not reported
     - not reported
     - 0 (22.7% used)
     - not run
     - as placed
     - 2026-12-20-ra-first-global-route.rst
   * - clock tree, SRAMs on the nearest ungated leaf
     - bira_ra
     - clock tree
     - +20.0
     - 0
     - -150.9 after 8,895 buffers, stopped
     - not run
     - not run
     - +3.9% cells
     - 2026-12-20-ra-clock-tree.rst
   * - clock tree, SRAMs at the clock gates' input through own buffers
     - bira_ra
     - clock tree
     - +23.3
     - 0
     - +5.3 (7,840 buffers)
     - not run
     - not run
     - +2.5% cells
     - 2026-12-20-ra-clock-tree.rst
   * - global and detailed route
     - bira_ra
     - detailed route
     - +0.12 (global route)
     - 0
     - -1.86 (global route)
     - 0 (23.1% used)
     - 0 after 7 iterations
     - 639,645 um of wire
     - 2026-12-20-first-route.rst
   * - clock tree, partition on clk, tree builder's insertion delay
     - hornby_bira
     - clock tree
     - -183.7
     - -58,316
     - stopped at the buffer limit
     - not run
     - not run
     - trial placement
     - 2026-12-20-top-clock-tree.rst
   * - clock tree, partition at the root, top tree delayed 13 buffers
     - hornby_bira
     - clock tree
     - met
     - 0
     - -15.0 (1,056 buffers)
     - not run
     - not run
     - trial placement
     - 2026-12-20-top-clock-tree.rst
   * - clock tree, global and detailed route, 12 delay buffers
     - hornby_bira
     - detailed route
     - +0.008 (global route)
     - 0
     - -10.7 (global route)
     - 0 (7.6% used)
     - 0 after 5 iterations
     - 55,077 um of wire
     - 2026-12-20-first-route.rst
   * - first whole sign-off runs, then the second with the misses listed
     - both
     - sign-off
     - bira_ra -0.3, top -118.6
     - see record
     - bira_ra -7.2, top -54.4
     - 0
     - router 0; deck: bira_ra 0, top 99 (M6.W.2)
     - bira_ra 57.2%, top 51.3%
     - 2026-12-20-first-signoff.rst
   * - ECO by threshold swaps on the routed partition (flow extraction)
     - bira_ra
     - fill step
     - +5.4 (was -2.7)
     - 0
     - -2.2 (was -3.4)
     - not run
     - routing unchanged
     - 127 cells swapped, none added
     - 2026-12-20-eco.rst
   * - top on the routed partition's views, partition outputs kept from repair
     - hornby_bira
     - detailed route and ECO
     - +72.0 (flow)
     - 0
     - +8.0 (flow)
     - not run
     - router 0
     - 757 hold buffers after the clamps
     - 2026-12-20-second-signoff.rst
   * - whole sign-off runs of this pass
     - both
     - sign-off
     - bira_ra +13.4, top +74.7
     - 0
     - bira_ra -5.3, top +10.3
     - 0
     - router 0; deck: 0 at both levels
     - bira_ra 57.2%
     - 2026-12-20-second-signoff.rst
   * - grid trials with the flow's static IR estimate, last CTS database
     - bira_ra
     - clock tree
     - not run
     - not run
     - not run
     - not run
     - not run
     - VDD_RA 2.60% (last grid) to 0.43%
     - 2026-12-20-power-grid.rst
   * - ingress registers on a tree of their own (trials on the last placement)
     - bira_ra
     - clock tree
     - not run
     - not run
     - not run
     - not run
     - not run
     - ingress from +94.7 to -25..+14 ps around the mean
     - 2026-12-20-ra-second-layout.rst
   * - second layout, hold margin 21 ps
     - bira_ra
     - clock tree
     - met
     - 0
     - stopped at the buffer limit (13,918)
     - not run
     - not run
     - 8,970 + 13,199 placed
     - 2026-12-20-ra-second-layout.rst
   * - second layout, new grid, ingress tree, test_mode buffered
     - bira_ra
     - detailed route and ECO
     - +9.4 (flow)
     - 0
     - -7.9 (flow)
     - 0
     - 0 after 5 iterations
     - 8,968 hold buffers
     - 2026-12-20-ra-second-layout.rst
   * - top on the partition's final views, new M8 grid
     - hornby_bira
     - detailed route and ECO
     - +68.1 (flow)
     - 0
     - +9.2 (flow)
     - 0
     - 0
     - 899 hold buffers
     - 2026-12-20-ra-second-layout.rst
   * - whole sign-off runs of the second layouts
     - both
     - sign-off
     - bira_ra -9.2
     - see record
     - bira_ra -7.9
     - 0
     - router 0; deck clean
     - bira_ra IR 0.56%
     - 2026-12-20-ra-second-layout.rst
   * - top from synthesis on the routed partition's views
     - hornby_bira
     - detailed route and ECO
     - +68.5 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 0
     - router 0
     - macros passes
     - 2026-12-21-top-grid.rst
   * - second M9 straps of VDD and VSS in the always-on column
     - hornby_bira
     - detailed route and ECO
     - +68.5 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 0
     - router 0
     - VSS 1.93%, VDD 1.04% (2.03% and 1.41% before)
     - 2026-12-21-top-grid.rst
   * - ECO with new cells on the routed partition (flow extraction)
     - bira_ra
     - fill step
     - +11.8 (was -18.0)
     - 0
     - +10.0 after 65 hold buffers (was -6.5)
     - not run
     - detailed route not finished
     - 83 cells new or changed
     - 2026-12-21-partition-eco.rst
   * - release 1.0 runs (``--release``)
     - both
     - sign-off
     - bira_ra -9.2, top +68.5
     - see record
     - bira_ra -7.9, top +9.4
     - 0
     - router 0; deck clean
     - top IR 1.93%, bira_ra 0.56%
     - 2026-12-21-release.rst
   * - third layout: cell ECO in the route step, clock buffers clear of SRAM sides, slew swaps
     - bira_ra
     - sign-off
     - +9.6 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - router 0; deck clean
     - IR 0.39%; 58,325 cells
     - 2026-12-21-third-layout.rst
   * - top on the third layout's views
     - hornby_bira
     - sign-off
     - +75.9 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - router 0; deck clean
     - VSS 1.94%; SIGNOFF PASS in a whole run after the partition's
     - 2026-12-21-third-layout.rst
   * - make signoff from an empty build/ at 26057af: partition with the ECO kept to the flow's cells
     - bira_ra
     - sign-off
     - +13.8 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - router 0; deck clean
     - IR 0.39%; SIGNOFF PASS
     - 2026-12-21-clean-signoff.rst
   * - make signoff from an empty build/ at 26057af: top on that partition
     - hornby_bira
     - sign-off
     - +98.2 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 0
     - router 0; deck clean
     - SIGNOFF FAIL on rebuilt (third layout's models committed); SIGNOFF PASS at 7904d2a with its own models
     - 2026-12-21-clean-signoff.rst
   * - release 1.2 runs (``--release``) on the layout of make signoff at 26057af
     - both
     - sign-off
     - bira_ra +13.8, top +98.2
     - 0
     - bira_ra +8.4, top +9.5
     - 0
     - router 0; deck clean
     - SIGNOFF PASS at both levels; top VSS 1.93%, bira_ra 0.39%
     - 2026-12-21-release-1.2.rst
   * - make signoff in one piece from an empty build/ at eedc4e0
     - both
     - sign-off
     - bira_ra +13.8, top +98.2
     - 0
     - bira_ra +8.4, top +9.5
     - 0
     - router 0; deck clean
     - every step PASS; SIGNOFF PASS at both levels; flat timing and final checks PASS; 4 h 17 min
     - 2026-12-22-make-signoff.rst
   * - make signoff from an empty build/ at 3ae3316: new top with the TAP at its pins, capture mode
     - both
     - sign-off
     - bira_ra +13.8, top +101.1
     - 0
     - bira_ra +8.4, top +10.2
     - 0
     - router 0; deck clean
     - bira_ra SIGNOFF PASS; top SIGNOFF FAIL on rebuilt only (models of a working build); views-check 140 of 140
     - 2026-12-22-release-1.3.rst
   * - make signoff from an empty build/ at 79960c2, with the first run's models
     - both
     - sign-off
     - bira_ra +13.8, top +101.1
     - 0
     - bira_ra +8.4, top +10.3
     - 0
     - router 0; deck clean
     - bira_ra SIGNOFF PASS, 28 passed under --release; top SIGNOFF FAIL on rebuilt only (top route does not repeat); flat timing and final checks PASS
     - 2026-12-22-release-1.3.rst
   * - working build at 4134394 with the top's cell ECO in the fill step; its fill step again with the script of 8724d54
     - top
     - route
     - +101.1 (sign-off at 055a516)
     - 0
     - +10.1 (sign-off at 055a516)
     - 0
     - router 0
     - RSZ-0074 in the ECO's repair_design until every net's wires are destroyed first; two fill steps on one routed database the same bytes; SIGNOFF PASS at both levels on its databases
     - 2026-12-22-release-1.3.rst
   * - make signoff from an empty build/ at 055a516, with the working build's models; release runs at ff06515
     - both
     - sign-off
     - bira_ra +13.8, top +101.1
     - 0
     - bira_ra +8.4, top +10.1
     - 0
     - router 0; deck clean
     - every step PASS; SIGNOFF PASS at both levels, the top's rebuilt included; the top repeats the working build byte for byte; --release SIGNOFF PASS, bira_ra 28 passed, top 31 passed; views-check 140 of 140
     - 2026-12-22-release-1.3.rst
   * - make signoff from an empty build/ at b86066e: release 1.4's partition (hold cells at their causes) and the top on it; release runs at 215afef
     - both
     - sign-off
     - bira_ra +14.4, top +94.6
     - 0
     - bira_ra +9.6, top +11.9
     - 0
     - router 0; deck clean
     - every step PASS; SIGNOFF PASS at both levels; repeats the working build; --release SIGNOFF PASS, bira_ra 28 passed, top 31 passed; views-check 140 of 140; 2,537 hold cells
     - 2026-12-23-release-1.4.rst
   * - working build at 7a728ba: mended top-level RTL, the top laid out again on release 1.4's partition
     - top
     - sign-off
     - +87.4
     - 0
     - +11.0
     - 0
     - router 0; deck clean
     - top whole run passed apart from rebuilt and record; the four-state simulation of make final-checks failed on tdo after power-on (fixed at 9dd8669)
     - 2026-12-24-release-1.5.rst
   * - working build at 9dd8669, FUSE read word cleared at power-on
     - both
     - sign-off
     - bira_ra +14.4, top +88.3
     - 0
     - bira_ra +9.6, top +10.5
     - 0
     - router 0; deck clean
     - top whole run passed apart from levels and record; views-check 140 of 140; final checks and flat timing PASS
     - 2026-12-24-release-1.5.rst
   * - make signoff from an empty build/ at aa89693: release 1.5; release runs at 49b4513
     - both
     - sign-off
     - bira_ra +14.4, top +88.3
     - 0
     - bira_ra +9.6, top +10.5
     - 0
     - router 0; deck clean
     - every step PASS; SIGNOFF PASS at both levels; repeats the working build of 9dd8669; --release SIGNOFF PASS, bira_ra 28 passed, top 31 passed; views-check 140 of 140
     - 2026-12-24-release-1.5.rst
   * - make signoff from an empty build/ at 8033fb3: release 1.5 with the top's twelfth bench run, reload
     - both
     - sign-off
     - bira_ra +14.4, top +88.3
     - 0
     - bira_ra +9.6, top +10.5
     - 0
     - router 0; deck clean
     - every step PASS; SIGNOFF PASS at both levels; reload passes on RTL and both netlists; figures equal release 1.5's
     - 2026-12-25-reload-run.rst
