Release 1.0 runs
================

Runs: ``signoff run signoff/bira_ra.toml -j 4 --release`` and ``signoff run signoff/hornby_bira.toml -j 3
--release``, side by side, with the configuration, pending list and committed views of 8090e0c, beside a detailed
route at eight threads. A release run takes every check and lets nothing stay open, so a pending row does not turn a
failure into an open item there. ``--record`` is refused with ``--release`` (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``), so the record check compared the figures with
``runs/signoff.csv`` as committed.

Databases: ``bira_ra`` is the second layout (flow at 7cabab3, hold margin and ECO of 3e0eacb); ``hornby_bira`` is the
top built from the floorplan on that partition's views by the flow at 8090e0c (``runs/2026-12-21-top-grid.rst``).

Verdicts
--------

.. code-block:: text

   SIGNOFF FAIL bira_ra (not signed off): 25 passed; failed: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL hornby_bira (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, faults

Every failed item is on the pending list, so a run without ``--release`` would have left each of them open instead.

``bira_ra``:

.. code-block:: text

   FAIL  slack        29 of 36 items passed, 1378 s
           fail setup/func/SS: -0.009179 ns (at least 0), rst_n to g_bank[4].u_bank/u_clock_gate/u_icg/ENA; 2 of 21511 endpoints miss
           fail hold/func/SS: -0.00794 ns (at least 0), u_dispatch/write_memory[4]$_DFFE_PP_/QN to g_engine[2].u_engine/alternative_column[0][2]$_DFFE_PP_/SI; 3 of 21511 endpoints miss
           fail hold/func/FF: -0.004148 ns (at least 0), g_ingress[6].u_ingress/tail_valid$_SDFF_PP0_/QN to g_ingress[6].u_ingress/in_ready$_SDFF_PN0_/SI; 10 of 21511 endpoints miss
   FAIL  electrical   11 of 13 items passed, 1375 s
           fail slew/func/SS: 4 pins over; worst g_engine[0].u_engine/place9797/A 0.3511 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed, 1837 s
           fail drop/VDD_RA: 0.55786 % (at most 0.4), 3.9 mV at clkbuf_2_3_0_g_bank[3].u_bank/gated_clk (191.592, 114.21)
           fail drop/VSS: 0.40857 % (at most 0.4), 2.86 mV at clkbuf_2_0_0_g_bank[5].u_bank/gated_clk (118.908, 48.06)

(The shift mode and the TT hold items repeat the same paths.) The clocks check passes, with port skew 37.6 ps against
62.5 ps; the deck ran 258 rules with no violation; LVS, rtl, mutants (30 of 30, 20 of 20), gate-level simulation (22
of 22) and the record pass.

``hornby_bira``:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 329 s
   PASS  macros       11 of 11 items passed, 1008 s
   PASS  ir           3 of 3 items passed, 1424 s
   PASS  drc          3 of 3 items passed, 3689 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail bira_ra: build/signoff/bira_ra/report.json says FAIL

Figures of the top: setup +68.5 ps at SS, hold +9.4 ps at FF, port skew 50.0 ps, clock skew 67.1 ps, clock slew
29.0 ps, power 82.0 mW in the peak window, static drop VDD 1.04%, VDD_RA 0.34%, VSS 1.93% (estimates), the deck clean
on 107 of 532 windows (258 rules), [[rebuilt]] 13 of 13. The levels check reads the partition's last whole run
without ``--release`` (build/signoff/bira_ra), whose verdict is SIGNOFF FAIL because two of its pending rows were
then out of date (``runs/2026-12-20-ra-second-layout.rst``); under ``--release`` the partition fails anyway.

Checks of the project on the same databases
-------------------------------------------

``make final-checks`` passed: utilization 50.9% of the top's core with the partition's contents counted, SLVT 20.1%
of 82,250 cells, isolation, UPF, four-state and scan shift. ``make flat-timing`` failed on the partition's own hold
misses:

.. code-block:: text

   mode    corner     setup   setup TNS     hold violating           ingress          in_ready         into u_ra       out of u_ra       inside u_ra
   func    slow       25.1         0.0     -4.9       0/1        25.1/101.3       148.3/155.8         25.1/63.9        148.3/59.5         47.1/-4.9
   func    fast      210.0         0.0     -4.2      0/10        210.0/20.8        256.4/84.9        210.0/20.8         256.4/6.3        555.3/-4.2
   shift   fast     1854.1         0.0     -4.2       0/9       8961.0/26.8       9005.5/78.9       5799.8/26.8        5820.0/6.3       9305.3/-4.2

Across the boundary, hold is +20.8 ps into ``u_ra`` and +6.3 ps out of it at FF; on the top of the last whole run the
second figure read +14.0 ps.

Views
-----

``make views VIEWS_SIGNOFF=build/signoff_release`` (a folder that links each level's name to its release run) passed
in 461 s and built, under ``build/views/``: the merged GDS of ``hornby_bira``, its LEF abstract, the final netlists of
both levels, the SPEF of each level for the kit's one extraction model, the SDC of func, ra_off and shift, the UPF,
late and early Liberty models of each mode at SS and FF (12), the IR drop maps and summary from the release runs, and
the isolation, UPF and four-state results on the netlists handed over (isolation 56 passed, UPF 53 passed, four-state
15, 10 and 25 passed, and each damaged copy failed as it must). The models equal the committed ones byte for byte.

``make views-check`` against the top's release run failed on the TAP, as on the previous layout:

.. code-block:: text

   FAIL func   slow TAP           output hold     2 ports, worst tdo_en: slack sign-off  20170.7 ps, model  20177.8 ps, difference   +7.1 ps
   FAIL func   slow TAP           output setup    2 ports, worst tdo_en: slack sign-off   1757.5 ps, model   1751.1 ps, difference   -6.4 ps
   models: FAIL 6 differences beyond 5.0 ps or faults

The same two differ in ra_off and shift. Every other group of every mode and corner is within 3.6 ps, and the TAP at
FF within 4.0 ps. The cause given in ``runs/2026-12-20-views.rst`` (lumped port capacitance on the TAP's long port
nets) still stands unproved, and the miss stays listed.

Runs without ``--release``
--------------------------

After the release runs, on the same databases and configuration: ``signoff run signoff/hornby_bira.toml -j 5
--record`` and ``signoff run signoff/bira_ra.toml -j 3 --only slack,electrical,ir,clocks``.

.. code-block:: text

   SIGNOFF OPEN hornby_bira (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, faults, record
   SIGNOFF PARTIAL bira_ra (not signed off): 1 passed; open: ir, slack, electrical; not run: ...

The top's run wrote its figures to ``runs/signoff.csv`` (setup 0.068514 ns, hold 0.009376 ns, power 81.98 mW, wire
length 54,087 um, cell area 1,175.4 um2). The partition's rows stay those of its second layout, whose figures the
release run's record check found within 2%.

Not done: the top's levels check read the partition's earlier whole run, as said above.
