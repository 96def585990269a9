First whole sign-off runs
=========================

Runs: ``signoff run signoff/bira_ra.toml -j 8 --record`` and ``signoff run signoff/hornby_bira.toml -j 7 --record`` on the
layouts of the flow at 99aa51b, then ``make flat-timing`` and ``make final-checks`` on the same final netlists,
databases and SPEF files. The first runs had no pending list, no ``[[inserted]]`` scan entry, no ``[[allow]]`` entry and
no ``[[crossing]]`` entry. The top's first run was stopped in ``drc`` once every other check had reported, to leave
time for the second.

The partition's first run ended in SIGNOFF FAIL with 20 checks passed, DRC clean on the deck's 87 windows, LVS traced
clean, the router's checker clean, gate-level simulation 22 of 22 and mutants 28 of 30:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
   FAIL  equiv        4 of 6 items passed
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 13 pins over; worst g_bank[3].u_bank/u_clock_gate/u_icg/SE 0.5494 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed
         fail setup/func/SS: -0.000295 ns (at least 0), g_bank[6].u_bank/read_slot$_SDFF_PN0_/QN to u_xbar/g_bank[6].cell_q[1]$_DFFE_PP_/D
         fail hold/func/FF: -0.007209 ns (at least 0), in_data[395] to g_ingress[6].u_ingress/pin_data[11]$_DFF_P_/D; 47 of 21515 endpoints miss
   FAIL  clocks       7 of 10 items passed
         fail port_skew/func/SS/clk: 0.073691 ns (at most 0.0625), g_ingress[7].u_ingress/pin_data[41]$_DFF_P_/CLK at 0.4219, mean 0.3482
   FAIL  rtl          3 of 6 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD_RA: 2.5289 % (at most 0.4), 17.7 mV at u_solution/g_half[0].u_sram/u_ram (5.545, 22.272)
   SIGNOFF FAIL bira_ra (not signed off): 20 passed; failed: equiv, rtl, structure, ir, slack, clocks, electrical

The top's first run failed in slack, crossings, macros, gatesim and ir, and was open in electrical:

.. code-block:: text

   FAIL  slack        55 of 63 items passed
         fail setup/func/SS: -0.1186 ns (at least 0), in_data[315] to u_ra/in_data[315]; 258 of 3156 endpoints miss
         fail hold/func/FF: -0.054369 ns (at least 0), u_ra/img_wdata[54] to u_image/u_ram/u_ram/wd_in[54]; 119 of 3148 endpoints miss
   FAIL  crossings    2 of 4 items passed
         fail unlisted/func: 267 crossings with no [[crossing]] entry
   FAIL  macros       10 of 11 items passed
         fail lef/bira_ra: 13 differences from the LEF that the layout was made with
   FAIL  gatesim      11 of 22 items passed
         fail synth/test=workload: fails from seed1: %Error: bira_dispatch.sv:238: Assertion failed
   FAIL  ir           1 of 3 items passed
         fail drop/VSS: 4.4906 % (at most 2), 31.4 mV at u_image/u_ram/u_ram (9.44, 21.888)

Causes and what was done:

* ``structure`` (partition): the top byte of ``sts_rdata`` is constant and 26 bits of ``ctl_wdata`` are unread, because
  no partition register uses them. Listed under ``[[allow]]`` with that reason.
* ``equiv`` and ``rtl`` (partition): the scan chains, which the RTL lacks, were compared with ``scan_en`` free. Listed
  under ``[[inserted]]`` at both levels, with ``scan_en`` held at 0.
* ``crossings`` (top): the configuration listed no crossing. The entries now give each synchronizer, handshake word,
  reset synchronizer and the TAP's direct ``trst_n`` clear its scheme. Nine crossings from ``trst_n`` into
  ``u_tap.fuse_addr`` and ``u_tap.fuse_write`` are left unlisted, because they are a real hazard (review case D6).
* ``electrical``: ``test_mode`` reaches the clock gates' SE pins and the top's clamp-enable logic with no buffer,
  because the flow SDC holds it by case analysis and repair skips it; the top's gated scan outputs have no port
  buffer. Both need a flow change and a new layout.
* ``slack`` and ``macros`` (top): the top was placed, repaired and routed against views written from the partition's
  clock-tree database, whose ingress inputs were faster and whose LEF has fewer obstructions on the Vt layers.
* ``gatesim`` (top): from one random start the top's reset synchronizer begins with its later stages at 1, so the
  partition's RTL runs for up to two cycles before its reset arrives and the dispatcher's assertion fires.
* ``ir``: estimates at 1.25 times the peak window with the locked SRAM powers. The partition is fed over its seven M7
  pin shapes only, and its south-west SRAMs see the largest drop.

Flat timing of both final netlists with both SPEF files (``make flat-timing``, summary in
``build/flat_timing/summary.txt``):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Worst group
   * - func, slow
     - -40.1 (85 endpoints)
     - -75.0
     - setup on the ingress inputs, hold out of ``u_ra``
   * - func, fast
     - +188.9
     - -75.8
     - hold out of ``u_ra`` into the image SRAM
   * - ra_off, slow and fast
     - -40.1, +188.9
     - -48.2, -50.6
     - ingress inputs, clamped outputs blocked
   * - shift, slow and fast
     - +1750.3, +1850.3
     - -75.0, -75.8
     - hold out of ``u_ra``

``make final-checks`` passed every step: the floorplan, Vt and scan target checks at both levels (SLVT 20.2%), the
isolation and UPF checks, the four-state simulations (687 s) and the scan shift through all 19 chains (819 s), each with
its damaged copy failing.

The second whole runs, with the entries above and every remaining miss in ``signoff/pending``, ended as follows:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 3239 s
         fail registers: 1999 of 9497 registers' next states differ from the RTL: g_engine[0].u_engine.alternative_column[0][0], ...
   SIGNOFF FAIL bira_ra (not signed off): 22 passed; failed: rtl; open: ir, slack, clocks, electrical
   FAIL  drc          3 of 4 items passed, 3220 s
         fail rule/M6.W.2: 99 of 'Max. vertical width of M6 : 640nm' at (12.88, 77.24) in hornby_bira, ...; stock blocks have none
   SIGNOFF FAIL hornby_bira (not signed off): 21 passed; failed: drc; open: gatesim, crossings, macros, ir, slack, electrical, levels

Each second run found one miss that the first had not shown: the partition's ``rtl`` proof, once scan was held off,
and the top's DRC, which the first run had not reached. Both are now in ``signoff/pending``. The ``rtl`` difference is
not investigated yet: ``equiv`` against the synthesized netlist passes and gate-level simulation passes 22 of 22, and
360 registers of the RTL (``u_ctrl.latency_level``) have no partner in the netlist. The M6 markers all lie in the
always-on column, where the grid joins M5 to M8. No third run was made, so neither level has yet ended in SIGNOFF OPEN.
