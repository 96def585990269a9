Testbench run reload
====================

A fuse loader fault passed every run of the top's testbench. In ``bira_fuse_load`` the image write register takes
its address and data where ``accept && count[0]`` holds. With ``accept || count[0]`` it loads them in every cycle of an
odd word count, handshake or not. That matters only while a write waits for the image port, because the compressor
holds it, and the next even word has already been taken. The waiting write of image word j then goes to word j + 1,
and word j keeps its old value. No run loaded fuses while the compressor wrote the image, so no run could see it.

The new run
-----------

Run ``reload`` (0d6e371, 8033fb3) boots from a random image, logs three memories of every ring, one of them at position
63 in the even rings, and then makes three attempts. Each starts an analysis of every ring, writes RELOAD 0, 251 or 502
cycles later, and streams 512 new random words with no gap. The bench notes each image word whose write still waited
when the next pair began (``fuse_ready`` low ahead of an odd word). After the ring shift and the analysis it reads those
words, word 0 and word 255 through the TAP. A word must hold its loaded value, or a value that the compressor wrote in
that attempt. The generator (``tb/gen_bench_vectors.py``, run ``reload``) checks that every loaded word differs from
each value that the word held before. The ring shift that each reload starts is checked for its length and
``ring_update`` only, because the image changes under it.

Runs with Verilator, built as ``signoff run --only bench`` builds the bench:

.. list-table::
   :header-rows: 1

   * - RTL
     - Run ``reload``
   * - as committed
     - BENCH PASS; 2, 6 and 7 waited writes, 15 checked; 95 us of simulated time in 1.4 s
   * - with ``accept || count[0]``, in a scratch copy
     - BENCH FAIL, 10 errors, the first ``image word 77 is 000000bc75923260 after the reload, not the loaded
       000000574f93cc41``
   * - as committed, with the bench's list of waited writes cut from 64 to 4, in a scratch copy
     - fails at the second attempt: ``more than 4 image writes of the fuse loader waited in one reload``

The fault was not in the drawn sample of ``signoff run``'s mutants, so that check's figures are unchanged.
``signoff run --only lock,design,bench,coverage,mutants`` at the top, at 0d6e371: bench 17 of 17 (12 runs, 14.1 s of
simulation in all), coverage 99.0% of lines (1,287 of 1,300) and 97.5% of branches (665 of 682), mutants 29 of 30 and
19 of 20 with the survivor of the specification (Mutants).

make signoff at 8033fb3
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` at 8033fb3 ran in a fresh clone with an empty ``build/`` and the locked limits
beside it, from 02:05 to 06:57 (291 minutes; ``ra-final`` 10,976 s, ``top-final`` 4,311 s, ``signoff-ra`` 3,067 s,
``signoff-top`` 2,188 s). The partition's flow took 1.67 times as long as in release 1.5's run on the machine of that
day. CI ran beside it for 19 minutes. Every step passed:

.. code-block:: text

   SIGNOFF PASS bira_ra: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS hornby_bira: 30 passed; not applicable: frozen, antenna, faults, record
   flat_timing: PASS no negative slack and no unclocked register in any mode or corner
   count_hold_cells: PASS 2537 hold cells, within the limit of 4464
   signoff: PASS every step passed

The top's gate-level simulation passed all 12 runs, ``reload`` among them, on the synthesis and final netlists, each
from three random starts and from all ones (24 of 24). The top's setup (+88.3 ps), hold (+10.5 ps at FF, +35.9 ps at SS), power
(83.14 mW), VSS drop (1.9426%), coverage and mutants, the partition's figures, the flat timing (+51.7 ps, +9.7 ps)
and the hold cells (2,537) equal release 1.5's, and ``--record`` left ``runs/signoff.csv`` unchanged. CI
(``.ci/run`` on a clean clone with an empty HOME) passed at 8033fb3 in 1,127 s.

Not checked
-----------

The partition's bench keeps its 11 runs, and ``reload`` is not one of them, since the fuse loader lies outside the
partition. The run does not compare a shift's length in cycles with the bound that the specification (Repair rings)
gives, so that bound is still only argued. Whether a later RTL change keeps the compressor's back-to-back writes
within the 512 words of a reload is not checked. The run fails when no write waited at all, but not when only single
cycle waits occur, which the fault cannot corrupt. No figure outside the sign-off reports, the flat timing and the hold
cell count was compared with release 1.5's.
