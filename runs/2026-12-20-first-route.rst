First routing of both levels
============================

Runs: ORFS ``grt`` and ``route`` on the clock-tree databases of ``bira_ra`` (8 threads) and ``hornby_bira`` (4
threads, with the partition's views from its clock-tree database), signal routing on M2 to M7. Both runs shared the
machine with each other and with a CI run.

The partition's global route had no overflow, and repair after it brought setup to +0.12 ps and left hold at -1.86 ps at
the fast corner on one ingress input register:

.. code-block:: text

   Total          4739434       1095542           23.12%             0 /  0 /  0
       final |     119 |      50 |        0 |      1 |     1 |    -0.0% |    0.120 |   -21228.1 |        0.0 |      0 | g_ingress\[6\].u_ingress/pin_data\[53\]$_DFF_P_/D
       final |       0 |     699 |            0 |    +0.2% |  -1.858 |  -2.196 | g_ingress[6].u_ingress/pin_data[11]$_DFF_P_/D
   [INFO ANT-0002] Found 0 net violations.

Detailed routing of the partition took 2 hours 10 minutes and 28.8 GB, and ended clean. The first pass left 27,012
violations, most of them on M1 to M3 around the 7,840 hold buffers that the clock-tree step added next to the SRAM
write registers and the ingress registers:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - ``bira_ra`` violations
     - 27,012
     - 4,190
     - 3,067
     - 46
     - 6
     - 6
     - 0
   * - ``hornby_bira`` violations
     - 2,382
     - 280
     - 188
     - 2
     - 0
     -
     -

The partition has 639,645 um of signal wire and 836,098 vias. The top level routed in 34 minutes with 7.6% of its
global routing resources used. Its clock-tree step added 12 delay buffers ahead of its register tree (top mean arrival
311.8 ps against the partition's 35.5 + 280.4 ps at the fast corner) and 1,268 hold buffers, and left hold at -19.3 ps
on ``u_ra/in_data[494]``; repair after global routing reached -10.7 ps.

Not judged here: timing after extraction, which the sign-off runs give. The partition's detailed routing is the
longest step of ``make signoff``; fewer hold buffers around the SRAMs and ingress registers would shorten it.
