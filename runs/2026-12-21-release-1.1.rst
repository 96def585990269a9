Release 1.1 runs
================

Runs: ``signoff run signoff/bira_ra.toml -j 3 --release``, then, after it had ended,
``signoff run signoff/hornby_bira.toml -j 3 --release``, each beside a detailed route at twelve threads in another
build folder, with the configuration, empty pending list and committed views of 35a8f49. A release run takes every
check and lets nothing stay open. ``--record`` is refused with ``--release``, so the record check compared each run's
figures with ``runs/signoff.csv`` as committed at 35a8f49, which the whole runs of ``runs/2026-12-21-third-layout.rst``
had written.

Databases: the third layout (``runs/2026-12-21-third-layout.rst``): ``bira_ra`` built by the flow at 2ca46fc, and
``hornby_bira`` built from synthesis on its routed views by the same flow.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS bira_ra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hornby_bira: 31 passed; not applicable: frozen, antenna, faults

``bira_ra`` (1 h 21 min at three jobs):

.. code-block:: text

   setup/func/SS   0.009629 ns (at least 0), rst_n to g_bank[4].u_bank/u_clock_gate/u_icg/ENA
   hold/func/SS    0.022963 ns (at least 0), g_bank[5].u_bank/fetch_rdata[42]$_DFF_P_/QN to u_dispatch/load_word[119]$_DFF_P_/SI
   hold/func/FF    0.008006 ns (at least 0), u_dispatch/load_word[67]$_DFF_P_/QN to g_engine[1].u_engine/cell_column[4][3]$_DFFE_PP_/D
   slew/func/SS    0 pins over; worst g_engine[0].u_engine/place9797/A 0.3141 ns (at most 0.32)
   drop/VDD_RA     0.38943 % (at most 0.4), 2.73 mV at clkbuf_2_3_0_g_bank[3].u_bank/gated_clk (191.592, 114.21)
   drop/VSS        0.38186 % (at most 0.4), 2.67 mV at clkbuf_2_3_0_g_bank[7].u_bank/gated_clk (179.064, 56.7)
   port_skew/func/SS/clk  0.062244 ns (at most 0.0625), g_ingress[4].u_ingress/first_step[7]$_SDFFE_PP0P_/CLK; 0 of 1974 over
   power total     75.62 mW on the run test=workload, mode func, corner TT
   PASS  record    22 of 22 items passed

``hornby_bira`` (58 min at three jobs):

.. code-block:: text

   setup/func/SS   0.07592 ns (at least 0), in_valid[7] to u_ra/in_valid[7]
   hold/func/FF    0.007078 ns (at least 0), u_cfg_clk/wdata[23]$_DFFE_PP_/QN to u_ring_out/g_ring[6].bit_count[0]$_SDFFE_PP0P_/SI
   slew/func/SS    0 pins over; worst u_ring_out/_4795_/B 0.2322 ns (at most 0.32)
   drop/VDD        1.0474 % (at most 2), 7.33 mV at u_image/u_ram/u_ram (9.44, 22.272)
   drop/VSS        1.9353 % (at most 2), 13.5 mV at u_image/u_ram/u_ram (9.44, 21.888)
   drop/VDD_RA     0.33729 % (at most 2), 2.36 mV at u_ra (153.483, 84.788)
   port_skew/func/SS/clk  0.05297 ns (at most 0.0625); 0 of 152 over
   power total     82.5 mW on the run test=workload, mode func, corner TT
   PASS  levels    1 of 1 items passed
   PASS  record    24 of 24 items passed

Both decks ran 258 rules with no violation (87 of 432 windows in the partition, 107 of 532 at the top), 0 wires,
vias or pins of either database are missing from its GDS, and [[rebuilt]] passed 13 of 13 at the top.

Other results of the release
----------------------------

From the same databases, as given in ``runs/2026-12-21-third-layout.rst``: ``make flat-timing`` PASS (setup +27.9 ps
at SS, hold +7.1 ps at FF, inside ``u_ra`` +8.0 ps), ``make final-checks`` PASS (utilization 51.0%, SLVT 20.1%),
``make views`` PASS, and ``make views-check`` FAIL on the TAP at SS only (92 of 104 comparisons pass), whose cause
that record now shows: the ``tck`` port net's RC delay.

Margins that stay thin: static IR on both partition rails (0.01 points), the partition's port skew (0.3 ps) and its
setup (+9.6 ps).

The release's databases cannot be built again exactly from the release commit: 7990079, which bars the flow's
dont-use cells in the route step's cell ECO, came after them, and the third layout holds ten HB1xp67 cells that the
ECO added before it.
