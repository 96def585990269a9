Third layout of the partition
=============================

Runs: ``make ra-final`` from an empty ``build/`` at 50d0e0e (twelve threads), then the checks named below. The machine
that held the second layout's databases was replaced, so every database was built again from the committed files.

Changes to the flow
-------------------

**Cell ECO in the detailed route step.** The second layout's cell ECO ran on the routed database in a session of its
own, and its detailed route redid the whole partition: the first pass read 28,457 violations in 39 minutes, like the
first route (``runs/2026-12-21-partition-eco.rst``). The ECO now runs in the route step's ``POST_DETAIL_ROUTE_TCL``
hook (``flow/bira_ra/post_detail_route.tcl``), while the router still holds its routing. A session of its own
extracts a copy of the routed database (``flow/scripts/eco_extract.tcl``), because extraction rewrites the wires in
memory that the router writes out. The hook then reads that SPEF and the flow SDC with the tree built, and runs
``flow/scripts/eco_cells.tcl``: faster flavors on setup paths under 5 ps, slower flavors on hold paths under 14 ps, a
BUFx2_ASAP7_75t_R in front of each endpoint still under 10 ps of hold, and ``repair_design`` with 10% margin on slew
and capacitance. New and resized cells are legalized with two free sites either side and the rest locked, then the
global router's incremental pass and the detailed router's second pass route the changed nets.

On the platform's small design (``gcd``, with a hold target of 35 ps to force a buffer) the hook added one buffer, and
the router's second pass started from 5 violations (63 in its first) and took 12 s of its 23 s first pass.

**Clock buffers off the row ends beside the SRAMs.** The second layout's worst IR drop (0.56% on VDD_RA, 0.41% on
VSS, against 0.4%) was at bank clock buffers at the end of a row beside an SRAM, fed by the rails from one side only.
Rows end 2 um short of each SRAM (the halo), and the nearest M5 strap can be up to 2.7 um further in. After the tree
is built, ``cts_clear_macro_sides`` (``flow/scripts/cts_hooks.tcl``) moves every clock buffer within 5 um of an SRAM's
side out to 5 um, ahead of timing repair and legalization:

.. code-block:: text

   cts_hooks: 72 clock buffers moved 5.0 um clear of a macro's side

**Threads.** The partition's flow runs at twelve threads (``RA_THREADS``), since nothing else runs beside its route.
CI passes ``RA_THREADS=5`` as before.

Stages
------

.. code-block:: text

   synthesis        64,130 cells, 9,688 flops, 8,311.0 um2 (as the second layout)
   placement        worst setup +98.7 ps at SS with ideal clocks (in_ready[7])
   clock tree       ingress tree: 3 delay buffers, its registers at 350.2 ps, all at 346.3 ps (slow)
                    repair: 4,483 hold endpoints, 8,257 hold buffers
   global route     no overflow (M2 33.6%, M7 9.0%), 764,839 um; repair: 18 setup endpoints (4 cells resized),
                    622 hold endpoints (647 hold buffers), 8 slew nets (16 buffers)
   detailed route   5,768 s (1 h 36 min) at twelve threads, 28,002 violations after the first pass, none after
                    the ninth

Cell ECO in the route step
--------------------------

The routed wires, extracted in the hook's own session, read no hold or setup miss before the ECO, unlike the second
layout's (-6.5 ps hold after its swaps):

.. code-block:: text

   eco: cells before: worst setup 1.0 ps, worst hold 3.2 ps, setup endpoints 0, hold endpoints 0, slew misses 6
   eco_cells: before: hold endpoints under 0: 0, under 2: 0, under 4: 2, under 6: 2, under 8: 14, under 10: 49, under 14: 497
   eco: setup round 1, 36 stages under 5 ps, 16 cells moved to a faster flavor
   eco: hold round 1, 1100 stages under 14 ps, 153 cells moved to the slow flavor
   eco_cells: hold round 1, 25 endpoints under 10 ps, 25 buffers added
   eco: cells after 25 hold buffers: worst setup 9.3 ps, worst hold 10.1 ps, setup endpoints 0, hold endpoints 0, slew misses 6
   [INFO RSZ-0038] Inserted 23 buffers in 18 nets.
   eco: cells after repair_design: worst setup 9.3 ps, worst hold 10.1 ps, setup endpoints 0, hold endpoints 0, slew misses 0
   eco_cells: 50 instances new or changed

The 25 hold buffers went in front of scan inputs of ingress and bank registers and two ingress data inputs, each from
between 3.2 and 10.0 ps to about 20 ps. The router's second pass again worked over every tile, but started from the
routed wires: 2,772 violations after its first pass (28,002 in the first route), none after its seventh. The hook took
3,006 s in all (50 min: extraction, the edits, pin access again and a second pass of 37 min 47 s), against 1 h 36 min
for the first route. The second layout's cell session, in a session of its own, had not finished its detailed route
when it was stopped.

Fill step
---------

The swap ECO read the final extraction (flow's own, both corners in one session) and ended with no miss:

.. code-block:: text

   eco: before: worst setup 9.2 ps, worst hold 7.8 ps, setup endpoints 0, hold endpoints 0, slew misses 3
   eco: hold round 1, 663 stages under 14 ps, 15 cells moved to the slow flavor
   eco: load_slew22799 from HB1xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_SL for slew
   eco: after slew swaps: worst setup 9.2 ps, worst hold 7.8 ps, setup endpoints 0, hold endpoints 0, slew misses 0

The slew swap came after a first sign-off run on this layout's fill step without it (stopped once its electrical
check had failed on three pins, worst ``u_dispatch/place11339/A`` at 0.347 ns against 0.32 ns). All three are on nets
of one buffer that the route step's ``repair_design`` had added, an HB1xp67 cell, which the flow bars (``*xp*``): the
route step does not set the dont-use list, and the ECO did not set it either. 7990079 sets it in the ECO; this layout
was built before that commit, so ten HB1xp67 cells from the ECO stand in it. The fill step was then run again with the
slew swap (``make -f $FLOW_HOME/Makefile ... finish`` at 2ca46fc), after a trial on a copy of the routed database gave
the same three lines as above.

Sign-off
--------

Before the whole run, ``signoff run signoff/bira_ra.toml --only ir,electrical,slack`` on this database passed every
item and failed only on the pending rows that no longer had a miss under them. The rows for hold, setup, slew and IR
were removed (24c6d52). Its IR items:

.. code-block:: text

   drop/VDD_RA  0.38943 % (at most 0.4), 2.73 mV at clkbuf_2_3_0_g_bank[3].u_bank/gated_clk (191.592, 114.21)
   drop/VSS     0.38186 % (at most 0.4), 2.67 mV at clkbuf_2_3_0_g_bank[7].u_bank/gated_clk (179.064, 56.7)

The worst VDD_RA point is the same bank 3 clock buffer as in the second layout (3.9 mV there). It stands 2.1 um west
of ``g_bank[2]``'s SRAM, in the row just outside the SRAM's height, so the clearance, which moves only buffers in rows
that end at an SRAM's side, left it where it was. Why its drop fell was not established: the two layouts differ in
the 72 clock buffers moved clear of the SRAMs' sides and in the ECO (the second layout's had moved gated leaf buffers
to other flavors). The margin is 0.01 points on both rails, so the row-end cause named for the second layout still
stands at this buffer.

Whole runs
----------

``signoff run signoff/bira_ra.toml -j 8 --record`` and, started ten minutes later beside it,
``signoff run signoff/hornby_bira.toml -j 7 --record``, with the configuration and pending list of 24c6d52:

.. code-block:: text

   SIGNOFF PASS bira_ra: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN hornby_bira (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, faults, record
   OPEN  levels       0 of 1 items passed, 0 s
           fail bira_ra: no run of its own has judged this GDS; see 'signoff help levels'

Running the two side by side was a mistake: the top's power, ir and levels checks read the partition's
run, which had not yet ended (``make signoff`` runs them one after the other). The top's power check loaded ``u_ra``
with 0 W, so its power (6.88 mW) and its IR items (VDD_RA 0 mV, VSS 1.73%) leave the partition out, and those are the
top's figures that ``--record`` wrote to ``runs/signoff.csv``. After the partition's run had ended,
``signoff run signoff/hornby_bira.toml -j 4 --only power,ir,levels`` gave:

.. code-block:: text

   power total   pass 82.5 mW on the run test=workload, mode func, corner TT   (note: each bira_ra counts with the 75.62 mW of its own run)
   drop/VDD      pass 1.0474 % (at most 2), 7.33 mV at u_image/u_ram/u_ram (9.44, 22.272)
   drop/VSS      pass 1.9353 % (at most 2), 13.5 mV at u_image/u_ram/u_ram (9.44, 21.888)
   drop/VDD_RA   pass 0.33729 % (at most 2), 2.36 mV at u_ra (153.483, 84.788)
   levels bira_ra pass build/signoff/bira_ra/report.json says PASS
   SIGNOFF PARTIAL hornby_bira (not signed off): 3 passed

The top's pending row for levels was then removed, so the pending list is empty. A whole run of the top after the
partition's has not been made; it is what remains for the design to be signed off.

Other figures of the top's whole run: setup +75.9 ps at SS (func and ra_off), hold +7.1 ps at FF, port skew 53.0 ps
at SS, deck clean on 107 of 532 windows, 0 router violations, [[rebuilt]] 13 of 13 (the committed models equal those
that ``make views-abstract`` wrote from this top, eec7635), mutants 29 of 30 and 19 of 20.

Project checks on the same databases
------------------------------------

``make flat-timing``: PASS, no negative slack in any mode or corner.

.. code-block:: text

   mode    corner     setup   setup TNS     hold violating           ingress          in_ready         into u_ra       out of u_ra       inside u_ra
   func    slow       27.9         0.0     23.0       0/0         47.4/90.7       134.1/173.1         47.4/67.0        134.1/71.8         27.9/23.0
   func    fast      218.3         0.0      7.1       0/0        218.3/17.4        254.4/91.7        218.3/17.4        254.4/18.1         548.2/8.0
   shift   fast     1850.9         0.0      7.1       0/0       8960.9/28.2       9011.9/80.9       5797.7/28.2       5819.6/18.1        9298.2/9.1

Hold inside ``u_ra`` reads +8.0 ps at FF in flat timing, as in the partition's own run: the 10 ps target of the route
step's ECO left room for the flat context here.

``make final-checks``: PASS, every step (floorplan and scan targets of both levels, isolation, UPF, four-state, scan
shift). Utilization 51.0% of the top's core with the partition's contents counted (cells 11,180 um2, macros 13,901
um2, core 49,219 um2); SLVT 20.1% over both levels (16,550 of 82,323 cells), 20.0% in the partition.

``make views-check`` (models of ``make views-abstract`` against the top's whole run): FAIL on the TAP at SS, as at
release 1.0, and within 4.2 ps everywhere else (92 of 104 comparisons pass):

.. code-block:: text

   FAIL func   slow TAP           hold            2 ports, worst tms: slack sign-off     55.3 ps, model     50.0 ps, difference   -5.3 ps
   FAIL func   slow TAP           output hold     2 ports, worst tdo: slack sign-off  20176.2 ps, model  20184.1 ps, difference   +7.9 ps
   FAIL func   slow TAP           output setup    2 ports, worst tdo: slack sign-off   1751.4 ps, model   1744.3 ps, difference   -7.1 ps
   FAIL func   slow TAP           setup           2 ports, worst tms: slack sign-off  21702.0 ps, model  21707.4 ps, difference   +5.4 ps

ra_off and shift read the same. The miss stays listed.

**Cause of the TAP miss.** ``make views-port-net`` (``flow/views/port_net.tcl``, added after these runs) times the
path from ``tck`` to ``tdo`` on the routed top at SS in func twice, each in a session of its own: as sign-off does
(the BUFx4_ASAP7_75t_R driving cell into the port net's parasitics), and as ``flow/views/timing_model.tcl`` writes the
model (no driving cell, a ramp of sign-off's slew at the port). The ``tck`` port lies at (0, 155) um and its first
clock buffer, ``clkbuf_0_tck``, at (9, 68) um, so the port net carries 8.56 fF of wire against 1.68 to 2.27 fF of pin:

.. code-block:: text

   sign-off:  10.83   47.05   27.92 20027.92 v tck (in)
              41.75   38.77   49.44 20077.36 v clkbuf_0_tck/Y (BUFx24_ASAP7_75t_L)
                                    20345.68   tdo arrival
   model:     10.83   47.05    0.00 20000.00 v tck (in)
              41.75   40.05   65.38 20065.38 v clkbuf_0_tck/Y (BUFx24_ASAP7_75t_L)
                                    20334.04   tdo arrival

From the port onwards the model's conditions give 334.0 ps to ``tdo`` where sign-off gives 317.8 ps: the ramp at the
port reaches the first buffer 16 ps later than the driver's waveform does, because under sign-off the driver's own
27.9 ps already spans part of the net's RC delay. The model's arc (332.9 ps at the chip's 5.36 fF on ``tdo``) holds
that wire delay, and the chip of one model (``flow/views/check_model.tcl``) then adds the driver's delay into the
pin's lumped 10.83 fF, 19.9 ps, where sign-off's driver reads 27.9 ps into the RC net. 19.9 + 332.9 = 352.8 ps against
27.9 + 317.8 = 345.7 ps is the +7.1 ps that ``make views-check`` reads on ``tdo``'s output setup. The capture side of
``tms`` reads the same net on the rising edge (driver 22.0 ps in the chip against 30.0 ps at sign-off), which gives
its 5.3 ps. So the miss comes from the ``tck`` port net's resistance, which a Liberty pin cannot hold; a ``tck`` root
buffer beside the port would shorten that net. The top has not been built with one.


Whole run of the top after the partition's
-------------------------------------------

``signoff run signoff/hornby_bira.toml -j 14 --record``, alone, after the partition's whole run above had ended
(configuration and pending list of 24c6d52, unchanged since; flow of 2ca46fc), 27 min:

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 20 s
   PASS  power        5 of 5 items passed, 240 s
   PASS  ir           3 of 3 items passed, 315 s
   PASS  mutants      2 of 2 items passed, 988 s
   PASS  lvs          7 of 7 items passed, 1370 s
   PASS  drc          3 of 3 items passed, 1619 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS hornby_bira: 30 passed; not applicable: frozen, antenna, faults, record

   drop/VDD     1.0474 % (at most 2), 7.33 mV at u_image/u_ram/u_ram (9.44, 22.272)
   drop/VSS     1.9353 % (at most 2), 13.5 mV at u_image/u_ram/u_ram (9.44, 21.888)
   drop/VDD_RA  0.33729 % (at most 2), 2.36 mV at u_ra (153.483, 84.788)
   port_skew/func/SS/clk  0.05297 ns (at most 0.0625), u_iso/g_ready_stage[7].u_stage/pass$_SDFF_PN0_/CLK; 0 of 152 over
   levels bira_ra  build/signoff/bira_ra/report.json says PASS

Its figures equal those of the earlier whole run and of the run of power, ir and levels alone: setup +75.9 ps at SS,
hold +7.1 ps at FF, power 82.5 mW with the partition counted, deck clean on 107 of 532 windows. ``--record`` wrote
the top's power (82.5014 mW) over the 6.88 mW of the earlier run in ``runs/signoff.csv``. Both levels of the third
layout are now signed off.

Not done on these databases: ``signoff run --release`` at either level. The databases cannot be built again exactly
at later commits, since 7990079 changes the route step's ECO, so ``make signoff`` from an empty ``build/`` builds a
layout of its own.
