Partition: SRAM clocks in the clock tree
========================================

Runs: ORFS ``cts`` on the placed ``bira_ra`` (setup +101.9 ps after placement, ideal clocks), 8 threads, with
``SKIP_CTS_REPAIR_TIMING=1`` and the hooks in ``flow/bira_ra/pre_cts.tcl`` and ``post_cts.tcl``. The hooks take the ten
SRAM clock pins off ``clk`` before the tree is built and put them back afterwards, then read the flow SDC again and
repair timing. Three ways of putting them back were tried.

First, each pin went onto the nearest leaf of the register tree by matching leaf names. The names carry escaped
brackets, so ``string match`` took them as character classes and hung bank 2's SRAM on bank 3's gated clock and both
solution SRAMs on engine clocks. The run was stopped as soon as the hook's lines showed it.

.. code-block:: text

   cts_hooks: g_bank\[2\].u_bank/u_sram/u_ram/clk on clknet_leaf_1_g_bank\[3\].u_bank\/gated_clk, 32.1 um away
   cts_hooks: u_solution/g_half\[0\].u_sram/u_ram/clk on clknet_leaf_0_g_engine\[0\].u_engine\/gated_clk, 35.2 um away

Second, the hook walked up from each leaf buffer to check that the leaf belongs to the SRAM's own (ungated) net. The
SRAMs in the south row were then 82 to 104 um from the nearest ungated leaf, because the bank registers around them
are all on gated clocks, and each bare SRAM clock pin added about 107 ps of wire and pin delay. Hold repair at the fast
corner did not converge, and the run was stopped:

.. code-block:: text

   [INFO RSZ-0046] Found 5544 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -219.120 | -211583.859 | g_bank[7].u_bank/u_sram/u_ram/wd_in[208]
        5990 |       0 |    8895 |            0 |    +3.9% | -150.928 | -104402.000 | g_bank[7].u_bank/u_sram/u_ram/wd_in[11]

Third, each SRAM clock pin is driven by a BUFx24 of its own placed beside the pin, fed from the clock input of the
nearest clock gate on ``clk``. That point is ahead of the gated registers that write the SRAMs, so the 50 ps hold of the
SRAM inputs is met mostly by skew, and the writes lose setup they can spare (the worst write path had 865 ps of slack).
The SRAMs stay on the ungated clock, as in the RTL. A probe on the tree before repair gave the worst hold at each SRAM's
write data:

.. list-table::
   :header-rows: 1

   * - SRAM clock taken from
     - Worst hold at ``wd_in``, fast corner, before repair (ps)
   * - nearest ungated leaf, bare pin
     - -20 to -251
   * - nearest clock gate's input, own buffer
     - -0.5 to +33.8

The run then repaired hold to the 15 ps margin with 7,840 buffers (+2.5% of cell area), and setup stayed positive:

.. code-block:: text

   [INFO RSZ-0046] Found 3924 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -110.718 | -34842.926 | g_ingress[7].u_ingress/pin_data[39]$_DFF_P_/D
    final |       0 |    7840 |            0 |    +2.5% |   5.317 |   0.000 | g_ingress[7].u_ingress/pin_data[33]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 7840 hold buffers.
   setup after repair: WNS +23.3 ps

The worst hold before repair is now at the ingress input registers, whose clock arrives later than the mean arrival
that the input budgets count from. That is left to the next runs, which will show whether the ``clocks`` check of
``signoff`` accepts the spread. Not judged here: timing after routing, the scan shift paths at the shift period.
