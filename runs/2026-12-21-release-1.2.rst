Release 1.2 runs
================

Runs: ``signoff run signoff/bira_ra.toml -j 3 --release``, then, after it had ended,
``signoff run signoff/hornby_bira.toml -j 3 --release``, each with its own ``--out``, in a clone at eedc4e0 with the
configuration, empty pending list, committed views and ``runs/signoff.csv`` of that commit (for everything that
``signoff`` reads, the same as at 7904d2a). Both ran beside the partition's flow of another ``make signoff`` at
twelve threads in a second clone. A release run takes every check and lets nothing stay open. ``--record`` is refused
with ``--release``, so the record check compared each run's figures with ``runs/signoff.csv`` as committed.

Databases: those that ``make signoff SIGNOFF_FLAGS=--record`` built from an empty ``build/`` at 26057af
(``runs/2026-12-21-clean-signoff.rst``): the partition by the flow, and the top from synthesis on its routed views.
Nothing that the flow reads changed from 26057af to eedc4e0, so ``make`` at eedc4e0 builds this layout.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS bira_ra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hornby_bira: 31 passed; not applicable: frozen, antenna, faults

``bira_ra`` (1 h 16 min at three jobs):

.. code-block:: text

   setup/func/SS   0.01383 ns (at least 0), rst_n to g_bank[4].u_bank/u_clock_gate/u_icg/ENA
   hold/func/SS    0.022964 ns (at least 0), g_bank[5].u_bank/fetch_rdata[42]$_DFF_P_/QN to u_dispatch/load_word[119]$_DFF_P_/SI
   hold/func/FF    0.00836 ns (at least 0), u_dispatch/load_word[67]$_DFF_P_/QN to g_engine[1].u_engine/cell_column[4][3]$_DFFE_PP_/D
   slew/func/SS    0 pins over; worst u_dispatch/_4269_/B 0.2851 ns (at most 0.32)
   drop/VDD_RA     0.38943 % (at most 0.4), 2.73 mV at clkbuf_2_3_0_g_bank[3].u_bank/gated_clk (191.592, 114.21)
   drop/VSS        0.38171 % (at most 0.4), 2.67 mV at clkbuf_2_3_0_g_bank[7].u_bank/gated_clk (179.064, 56.7)
   port_skew/func/SS/clk  0.06218 ns (at most 0.0625), g_ingress[4].u_ingress/first_step[7]$_SDFFE_PP0P_/CLK at 0.3926, mean 0.3304; 0 of 1974 port registers over
   power total     75.62 mW on the run test=workload, mode func, corner TT
   PASS  record    22 of 22 items passed

``hornby_bira`` (57 min at three jobs):

.. code-block:: text

   setup/func/SS   0.098173 ns (at least 0), in_valid[7] to u_ra/in_valid[7]
   hold/func/SS    0.033706 ns (at least 0), u_ring_out/g_ring[3].zeros[3]$_DFFE_PP_/QN to u_ring_out/g_ring[2].bit_count[3]$_SDFFE_PP0P_/SI
   hold/func/FF    0.009507 ns (at least 0), u_fuse_load/write_data[4]$_DFFE_PP_/QN to u_image/u_ram/u_ram/wd_in[4]
   slew/func/SS    0 pins over; worst u_ring_out/_4765_/A2 0.2912 ns (at most 0.32)
   drop/VDD        1.0771 % (at most 2), 7.54 mV at clkbuf_3_2_0_clk (30.672, 62.91)
   drop/VSS        1.9313 % (at most 2), 13.5 mV at u_image/u_ram/u_ram (9.44, 21.888)
   drop/VDD_RA     0.33729 % (at most 2), 2.36 mV at u_ra (153.483, 84.788)
   port_skew/func/SS/clk  0.05 ns (at most 0.0625), u_iso/g_ready_stage[7].u_stage/pass$_SDFF_PN0_/CLK at 0.387, mean 0.337; 0 of 152 port registers over
   power total     82.49 mW on the run test=workload, mode func, corner TT
   PASS  levels    1 of 1 items passed
   PASS  record    24 of 24 items passed
   PASS  rebuilt   13 of 13 items passed

Both decks ran 258 rules with no violation, and [[rebuilt]] found the committed LEF equal and 0 entries different in
each of the twelve committed models. Every figure above equals that of the same level's whole run in
``runs/2026-12-21-clean-signoff.rst``.

Other results of the release
----------------------------

From the same databases, as given in ``runs/2026-12-21-clean-signoff.rst``: ``make flat-timing`` PASS (setup +27.9 ps
at SS, hold +8.4 ps at FF, inside ``u_ra`` +8.4 ps), ``make final-checks`` PASS (utilization 51.0%, SLVT 20.1%),
``make views`` PASS, and ``make views-check`` FAIL on the TAP at SS only (92 of 104 comparisons pass; cause: the
``tck`` port net's RC delay, shown in ``runs/2026-12-21-third-layout.rst``).

Margins that stay thin: static IR on both partition rails (0.01 points) and the partition's port skew (0.3 ps).
