Top level: the partition's clock in the top's tree
==================================================

Runs: ORFS ``cts`` on a trial placement of ``hornby_bira`` (variant ``trial``), 4 threads, with the partition's views
written from its clock-tree database (``4_cts.odb``, one corner a session). The views give the partition's clock pin a
``min_clock_tree_path`` of 272 ps and a ``max_clock_tree_path`` of 540 ps at the slow corner. The partition's own mean
arrival, from which its port budgets count, is 419 ps at the slow corner and 292 ps at the fast one.

With the partition left on ``clk``, the tree builder delayed the top's register tree by fourteen buffers to meet the
partition's longest insertion delay. The top's registers then saw the clock at about 940 ps at the slow corner, against
80 ps at the partition's pin, so every input into the partition lost its budget and repair stopped at the buffer limit:

.. code-block:: text

       0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -190.367 | -62196.2 | -62196.2 | 521 | u_ra/in_valid[3]
   [INFO RSZ-0032] Inserted 1935 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

With the partition's clock pin taken off before the tree and driven from the root through a buffer of its own, the top's
registers came ahead of the partition's. Outputs from the partition's ready registers then missed setup and inputs
into it missed hold:

.. code-block:: text

       final |  0 | 32 | 0 | 0 | 0 | +0.0% | -232.865 | 0.0 | -921.6 | 8 | in_ready[7]
       final |  0 | 1929 | 0 | +0.3% | -183.827 | -73912.477 | u_ra/in_data[472]
   [ERROR RSZ-0060] Max buffer count reached.

The hook in ``flow/hornby_bira/post_cts.tcl`` now adds buffers ahead of the top's register tree until the mean arrival
at the top's registers equals the partition's pin arrival plus the partition's mean arrival, which the view-writing
session records beside the views. The two levels then count their shared budgets from the same instant:

.. code-block:: text

   post_cts: 13 delay buffers, top mean arrival 326.5 ps, partition 35.5 + 292.5 ps at the fast corner
   [INFO RSZ-0098] No setup violations found
       final |  0 | 1056 | 0 | +0.2% | -15.040 | -727.993 | u_ra/in_data[488]

.. list-table::
   :header-rows: 1

   * - Partition clock
     - Setup after repair (ps)
     - Hold after repair (ps)
     - Hold buffers
   * - on ``clk``, tree builder's insertion delay
     - -183.7 (520 endpoints)
     - stopped at the buffer limit
     - 1,935
   * - from the root, no delay
     - -232.9 (8 endpoints)
     - -183.8, stopped at the buffer limit
     - 1,929
   * - from the root, top tree delayed by 13 buffers
     - met
     - -15.0
     - 1,056

These runs used the partition's clock-tree views, so the final figures come from the run on the routed partition's
views. Not judged here: routing, the ``clocks`` check of ``signoff`` on the spread of arrivals inside the partition.
