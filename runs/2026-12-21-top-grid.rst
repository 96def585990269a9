Top rebuilt on the routed partition, and the always-on column's M9
==================================================================

Runs: ``make top-final`` in build folders of their own (``TOP_WORK``), with the partition's views from its routed
second layout (``TOP_RA_VIEWS``), at seven threads (from synthesis) and then six (from the floorplan, on the first
run's synthesis); each checked with ``signoff run signoff/hornby_bira.toml --only`` on the groups named below.

Abstract of the partition
-------------------------

The top's last whole run failed ``macros`` because its database held the partition abstract written from the
partition's global-route database, whose obstructions start 0.64 um higher than the routed partition's. The top was
built again from synthesis on the routed partition's views (41 minutes):

.. code-block:: text

   PASS  macros       11 of 12 items passed, 83 s
           fail pending/lef/bira_ra: nothing fails under the pending row hornby_bira:macros:lef/bira_ra: remove the row
   PASS  slack        63 of 63 items passed, 100 s
   figures: period_ns=1.25 setup_slack_ns=0.068514 hold_slack_ns=0.009434

The pending row was removed.

VSS at the image SRAM
---------------------

The last whole run read VSS 2.03% (14.2 mV) at the image SRAM against 2.0%. The current map of that run
(``ir/VSS.current.csv``) shows where the drop lies. The column's south end sends its current east on the M8 straps
(1.4 mA on each, for example ``M8,13.0720,30.7880,M8,18.4470,30.7880,1.482e-03``) into the bump column's VSS strap on
M9 (x = 18.4 to 21.4 um), which carries it 50 um north to the nearest VSS bump:

.. code-block:: text

   M9,21.2970,42.5000,M9,21.2970,51.4760,1.184e-03
   M9,21.2970,53.3000,M9,21.2970,62.2760,1.332e-03
   M9,21.2970,64.1000,M9,21.2970,73.0760,1.776e-03

At 0.4 ohm a square, 50 um of a 3 um strap is about 6.7 ohm, so this one strap holds most of the drop. Each of VDD
and VSS now has a second 3.0 um M9 strap in the column, outside the bump column's pair
(``flow/hornby_bira/pdn.tcl``).

The first try placed them 2.0 um beside the pair. pdngen left them out without a message: the rebuilt top's
database had no M9 shape between x = 22 and 38 um, and its ``ir`` check read VSS 2.026%. A session that sources the
grid script and runs pdngen on the floorplan showed the same, and showed the straps when they stood 2.5 um from the
pair. With 2.5 um, on a top rebuilt from the floorplan:

.. code-block:: text

   drop/VDD     pass  1.0446 % (at most 2), 7.31 mV at u_image/u_ram/u_ram (9.44, 22.272)
   drop/VSS     pass  1.9287 % (at most 2), 13.5 mV at u_image/u_ram/u_ram (9.44, 21.888)
   drop/VDD_RA  pass  0.33514 % (at most 2), 2.35 mV at u_ra (153.483, 84.788)

.. list-table:: Static drop at the top, 1.25 times the peak window (estimates)
   :header-rows: 1

   * - Rail
     - Last whole run
     - Second M9 straps
   * - VDD
     - 1.41% (9.8 mV)
     - 1.04% (7.3 mV)
   * - VDD_RA
     - 0.34% (2.35 mV)
     - 0.34% (2.35 mV)
   * - VSS
     - 2.03% (14.2 mV)
     - 1.93% (13.5 mV)

VSS gained less than VDD. About 4.6 mV of the VSS figure is the step from the image SRAM's own node to the cells
beside it (8.9 mV at ``u_image/_0814_``, 23 um north, in the same check), which the M9 straps do not touch; the SRAM's power in the analysis is
an abstract 2.0 mW (specification, Power grid). The margin against 2.0% is 0.5 mV. The top's IR row left the pending
list. This top is the one in the release runs (run record of the release).

Not done: the top was not rebuilt on the views of the partition after its cell ECO, which was still routing (run
record of the partition's ECO).
