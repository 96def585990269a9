make signoff in one piece at eedc4e0
====================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` at eedc4e0, in a fresh clone of the repository with an empty ``build/``
(a link to an empty folder) and the locked limits beside the clone, on this 15-core machine, from 21:17 to 01:35. The
partition's flow ran at its default twelve threads (``RA_THREADS``), the top's at eight, each sign-off run at eight
jobs. Until 23:31 the two release 1.2 runs at three jobs (``runs/2026-12-21-release-1.2.rst``) ran beside the
partition's flow in another clone; nothing else ran beside the later steps.

Steps, from the summary that ``make signoff`` prints:

.. code-block:: text

   PASS ra-final 11472 s
   PASS top-final 2198 s
   PASS signoff-ra 2003 s
   PASS signoff-top 1767 s
   PASS flat-timing 258 s
   PASS final-checks 906 s
   signoff: PASS every step passed

In all 4 h 17 min (15,437 s), against 4 h 41 min for the run at 26057af (``runs/2026-12-21-clean-signoff.rst``), which
had more runs beside it.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS bira_ra: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS hornby_bira: 30 passed; not applicable: frozen, antenna, faults, record

With the locked limits beside the clone, lock passed at both levels (0 of 2 locked files missing or changed), and the
top's [[rebuilt]] passed 13 of 13: the committed LEF equals the one built, and 0 entries differ in each of the twelve
committed models. ``--record`` wrote 20 figures at the partition and 22 at the top to ``runs/signoff.csv`` and left
the file as committed, so every recorded figure repeats.

``bira_ra``:

.. code-block:: text

   setup/func/SS   0.01383 ns (at least 0), rst_n to g_bank[4].u_bank/u_clock_gate/u_icg/ENA
   hold/func/SS    0.022964 ns (at least 0), g_bank[5].u_bank/fetch_rdata[42]$_DFF_P_/QN to u_dispatch/load_word[119]$_DFF_P_/SI
   hold/func/FF    0.00836 ns (at least 0), u_dispatch/load_word[67]$_DFF_P_/QN to g_engine[1].u_engine/cell_column[4][3]$_DFFE_PP_/D
   slew/func/SS    0 pins over; worst u_dispatch/_4269_/B 0.2851 ns (at most 0.32)
   drop/VDD_RA     0.38943 % (at most 0.4), 2.73 mV at clkbuf_2_3_0_g_bank[3].u_bank/gated_clk (191.592, 114.21)
   drop/VSS        0.38171 % (at most 0.4), 2.67 mV at clkbuf_2_3_0_g_bank[7].u_bank/gated_clk (179.064, 56.7)
   port_skew/func/SS/clk  0.06218 ns (at most 0.0625), g_ingress[4].u_ingress/first_step[7]$_SDFFE_PP0P_/CLK at 0.3926, mean 0.3304; 0 of 1974 port registers over
   power total     75.62 mW on the run test=workload, mode func, corner TT
   mutants         30 of 30 caught (all), 20 of 20 (control); lvs 0 of 76192 nets open; deck clean on 87 of 432 windows

``hornby_bira``:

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
   goals           die_area_um2 50202 (at most 50203); bench_memory_cycles_max 30 (at most 40)
   mutants         29 of 30 caught (all), 19 of 20 (control); lvs 0 of 9598 nets open; deck clean on 107 of 532 windows

The top's two survivors, numbers 3 and 107 of its draw, each hold a fail-log bank's clock-gate enable at 1
(``rtl/bira_log_bank.sv`` line 60); the specification's section on mutants lists them with the reason that the pins
cannot show them.

``make flat-timing``: PASS. Setup +27.9 ps at SS, hold +8.4 ps at FF (func and ra_off) and +9.1 ps (shift); inside
``u_ra`` hold +8.4 ps at FF; across the boundary hold +19.0 ps into and +14.6 ps out of ``u_ra``.

``make final-checks``: PASS. Utilization 51.0% of the top's core with the partition's contents counted (cells 11,187
um2, macros 13,901 um2, core 49,219 um2); SLVT 20.1% (16,529 of 82,418 cells); isolation, UPF, four-state and scan
shift passed.

The layout repeats
------------------

Against the databases of the run at 26057af, on which release 1.2 was signed off: the partition's synthesis netlist,
final DEF, final netlist and SPEF are the same bytes (``cmp``), and so are the top's synthesis netlist, final DEF and
final netlist. The final ``.odb`` and GDS files differ in their bytes, and the written ``6_final.sdc`` holds the same
lines in another order. Every sign-off figure above equals that of the run at 26057af and of release 1.2.

Margins that stay thin: static IR on both partition rails (0.01 points) and the partition's port skew (0.3 ps).
