Hornby-BIRA design review
=========================

The plan was reviewed against the requirements before any design work. Each finding below was worked through as a
concrete case, and the plan was fixed before the RTL was written. A second review later added cases D1 to D5, the first sign-off run found D6, the work towards release 1.3 added T1 to T6, the work towards release 1.4 added H1 to H5, and
the top-level RTL changes of release 1.5 added F1 to F3. The last
column names the testbench run (``+test=NAME`` of ``tb/hornby_bira_tb.sv``) or the script that covers each row.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Memory 13 has row 200 failing in all 64 columns. The 17th cell finds no free slot in the 256-bit word, so a memory
       that one spare row repairs is marked unrepairable or shipped with a failing cell.
     - high
     - A merge drops a cell whose row or column already holds three stored cells. The rule is exact, and a repairable
       memory then stores at most 12 cells.
     - run ``patterns``: full failing rows and columns, crossings, a row plus 13 scattered cells, each against the
       model
   * - R2
     - Ring 7 needs memory 448's word in its first shift cycle, but an image packed in memory order only gives its offset
       after decoding every token before it. Analysing ring 3 before ring 0 breaks the order too.
     - high
     - The image is segmented by ring, with the eight start words in word 0, one token per word and no zero run across a
       ring. The decompressor keeps one cursor per ring.
     - run ``workload`` (rings analysed out of order, then fuse reload and all eight ring streams against the model) and
       run ``capacity`` (255 failing memories, then 300, which overflow)
   * - R3
     - Eight channels at one record every two cycles book every bank slot, so fetches never get a slot and the engines
       idle.
     - high
     - Has-fail flags let fault-free memories skip the fetch, a pending fetch takes the next read slot, and a merge that
       drops its cell skips the write.
     - run ``workload``, peak window: engines busy, judged from the analysis throughput, and the ingress rate printed
   * - R4
     - ``cfg_rst_n`` sets ISO while the compressor writes image word 0x25. The image-port clamps close with different
       delays, so word 0x05 can be written, and ``in_ready`` falls inside the sender's window.
     - high
     - ISO and RA_RESET are asynchronously set flops. ISO reaches every clk-timed clamp and ``u_ra`` through two clk
       flops, so the clamps, ready and the compressor stop at one clk edge.
     - run ``reset_cfg``: ``cfg_rst_n`` alone in mid-compression and mid-streaming, image words old or new (word 0 and
       about ten words around IMAGE_NEXT)
   * - R5
     - ``trst_n`` pulses with TCK stopped. A synchronously reset TAP stays in Shift-DR with ``tdo_en`` high, and a release
       synchronizer swallows the first two TMS values.
     - high
     - The TAP controller, instruction register and request flop are cleared directly by ``trst_n``, with no release
       synchronizer.
     - run ``reset_tap``: ``trst_n`` with TCK stopped in Shift-DR, then IDCODE from the first rising edge
   * - R6
     - ``in_ready`` stays 1 until the edge at which the slice resets, so the sender counts a record that the slice drops.
       ``fuse_ready`` and ``cfg_ack`` behave alike.
     - medium
     - Resets pass through a synchronizer, and ready or acknowledge is cleared one stage before the logic resets (see D4).
     - runs ``reset_clk``, ``reset_cfg`` and ``reset_tap``: each reset alone in mid-transfer, with a bench assertion that
       no handshake completes while the receiver is in reset, and an access in the first cycle after each reset ends
   * - R7
     - Software writes a new range end while the dispatcher is at memory 160. The bits resolve in different cycles and
       memories 161 to 255 are skipped.
     - medium
     - Command fields cross as held data with one toggle, the range is latched at START, and START, CLEAR or a range
       write while busy are refused with an error bit.
     - run ``commands``: range write, START and CLEAR while busy
   * - R8
     - After power-up the banks hold random data and ``in_ready`` rises at once. After ``rst_n`` alone, records already
       accepted are lost without a trace.
     - medium
     - Every partition reset sets LOG_STALE, which only a completed CLEAR clears. ``in_ready`` stays low and START is
       refused while it is set.
     - run ``commands``: START before CLEAR after power-up; run ``power``; run ``reset_clk``: ``rst_n`` alone in
       mid-stream
   * - R9
     - A solution that uses the second spare column loses its top two bits in a 32-bit register read.
     - medium
     - One read loads SOL_ROWS (20 bits) and SOL_COLS (14 bits).
     - runs ``patterns`` and ``tap``: register reads of solutions that use every field
   * - R10
     - An engine of about 5,000 cells and the dispatcher fill 77% of a 20 um band, and six engines do not fit.
     - medium
     - The ingress band shrinks to about 12 um and the engine band grows to about 40 um.
     - placed run of ``bira_ra`` at three engines: the density map (doc/images/bira_ra_density.png) shows the band at
       about 60 to 70%; a band with six engines has not been placed
   * - R11
     - Counting the 40 cycles from engine load hides the bank read, fetch stages, retire and solution write.
     - medium
     - The bound runs from the dispatcher's fetch request to the solution write. A word is fetched only when an engine
       and its reorder entry are free, so it never waits behind another search. MEMORY_CYCLES_MAX measures it.
     - run ``workload``, worst-case ring with ingress streaming
   * - R12
     - With only VDD_RA and VSS bumps over the partition, the top's drop is 1.5 to 1.8% against a 1.8% share.
     - medium
     - The split is 0.4% in the partition and 2.0% at the top, bumps are modelled as feed points across their pads, and
       M8 and M9 are wide under the bumps.
     - ``signoff run`` ir at both levels on the peak window (``runs/2026-12-20-power-grid.rst``)
   * - N1
     - The ``in_ready`` path uses about 360 of its 400 ps when partition flops sit within 130 ps of the top's mean clock
       arrival.
     - note
     - No change to the plan. The top's clock tree allows for the partition's insertion delay.
     - ``make flat-timing`` across both levels (see the README for its last result)
   * - D1
     - After one command the cfg_clk toggle is 1. ``rst_n`` alone resets the clk-side receiver to 0, which then sees a
       change and replays CLEAR, so an incomplete log passes as good. ``cfg_rst_n`` alone issues a command with reset
       fields.
     - high
     - Each toggle receiver copies the synchronized toggle into its previous-value flop and issues nothing while either
       domain is in reset and for four cycles after. The other domain's reset is synchronized into the receiver's clock.
     - runs ``reset_clk`` and ``reset_cfg``: a SHIFT command, then ``rst_n`` alone or ``cfg_rst_n`` alone, with no
       replay
   * - D2
     - A second CLEAR leaves ``in_ready`` high during its 64 cycles, so a record merged into word 40 is zeroed afterwards,
       and START can run on a half-cleared log.
     - high
     - An accepted CLEAR sets LOG_STALE at once, discards the records already held, and LOG_STALE falls only when the
       last word is zeroed.
     - run ``commands``: CLEAR while records are held in the ingress; START during CLEAR is refused in the partition's
       unit bench (``tests/unit/ra``, case ``commands``) and is not reached from the pins
   * - D3
     - Blank fuses give start words of 0, and rings that were not analysed have no segment, so the decompressor expands
       word 0 as repair data or never reaches position 64.
     - high
     - A start word of 0 means no segment and 64 zero solutions. CLEAR writes word 0 as 0, and the decompressor stops at
       position 64 whatever the words say.
     - run ``capacity``: CLEAR and a shift of the empty image; run ``reset_cfg``: boot from a random image
   * - D4
     - ``rst_n`` falls in the first synchronizer flop's setup window. The metastable first stage clears some ready flops
       and not others, so a channel can complete a transfer while its logic is in reset.
     - medium
     - Each reset synchronizer has three flops. Ready and acknowledge are cleared from stage two, the logic is reset from
       stage three, and ready stays low while either is asserted.
     - runs ``reset_clk`` and ``reset_cfg`` (reset timing at the pins); the metastable case itself is a structural
       property for the crossings check of ``signoff run``, which passes at both levels
   * - D5
     - All eight channels end their test with 24 records queued for bank 0 when START is written. Memory 0's only record
       is still queued, so it gets a zero solution and ships unrepaired.
     - high
     - START holds ``in_ready`` low and waits until every record accepted before it has been merged, then dispatches.
     - run ``commands``: START with records of its range still in flight
   * - D6
     - ``trst_n`` falls within a clk edge of the moment when the clk side captures a TAP image write. ``bira_tap``
       clears ``fuse_write`` and ``fuse_addr`` directly from ``trst_n``, while the hold that stops the capture reaches
       the clk side through ``u_trst_sync``. The access can start with the write flag set and half the address
       cleared, and the word lands at the wrong image address.
     - medium
     - ``trst_n`` clears only ``fuse_toggle`` and a TCK-side copy of the last address, which Capture-DR reads.
       ``fuse_write`` and ``fuse_addr`` are unreset, as ``fuse_wdata`` is. Found by the crossings check of the first
       whole ``signoff run`` at the top, which listed the nine crossings from ``trst_n`` to them. Changed after the RTL
       freeze, with a new top layout.
     - crossings check of the top's whole ``signoff run``; no bench run drops ``trst_n`` in that window
   * - T1
     - The SoC times the block's TAP from its models, but ``tck`` runs 87 um from its pin to the tree's root and ``tdi``
       loads 8.1 fF of wire. A Liberty pin holds only the lumped capacitance, so ``tdo`` and ``tms`` read up to 7.6 ps
       away from sign-off at SS, and the SoC's TAP timing is off by as much.
     - medium
     - The TAP's cells are moved beside their pins after global placement, the ``tck`` tree starts at a root buffer
       fixed beside its pin, and each TAP input's first cell sits beside its pin.
     - ``runs/2026-12-22-tap-and-capture.rst``; ``make views-check``, 140 of 140 comparisons within 5 ps, and
       ``tap_inputs`` and ``tap_cells`` of ``make final-checks`` (``runs/2026-12-22-release-1.3.rst``)
   * - T2
     - A capture pulse on clk and cfg_clk at one tester edge. clk's tree is delayed to meet the partition's insertion
       and cfg_clk's is not, so a path from cfg_clk into clk takes the new value, and the captured pattern depends on
       the skew.
     - medium
     - clk and cfg_clk are pulsed in separate capture cycles, which the specification's test section states. The
       capture SDC bounds the paths between them without a hold check.
     - capture mode of both levels' ``signoff run`` (``runs/2026-12-22-release-1.3.rst``)
   * - T3
     - In capture ``test_mode`` bypasses the reset synchronizers, so a reset that moves reaches the clear logic of its
       domain's registers in the same cycle, and the first stages' clears with a removal miss of 48 ps at SS.
     - medium
     - The tester holds ``rst_n``, ``cfg_rst_n`` and ``trst_n`` at 1 through capture, and the capture SDC holds them by
       case analysis, so no reset crosses in capture.
     - crossings and slack of the top's ``signoff run`` in capture (``runs/2026-12-22-release-1.3.rst``);
       ``runs/2026-12-22-tap-and-capture.rst`` gives the rejected ways
   * - T4
     - Flat timing holds ``test_mode`` at 1 on the port in the test modes. OpenSTA passes no rising edge through a clock
       gate whose SE pin is held at 1, so 7,378 of 11,018 registers were untimed in the shift row.
     - medium
     - ``scripts/flat_timing.tcl`` holds ``test_mode`` at every load but the gates' SE pins, and fails on any register
       that both edges of a clock do not reach.
     - ``make flat-timing``; its run on the old handling in ``runs/2026-12-22-tap-and-capture.rst``
   * - T5
     - The top's whole ``signoff run`` compares the committed views with the ones that it builds from the layout it
       reads, so a release run on a new layout before the views are committed fails [[rebuilt]].
     - low
     - The new layout is built, ``make views`` and ``make views-update`` run and their output is committed, and only then
       ``make signoff`` runs from an empty ``build/`` at that commit. This holds only if the build repeats: the runs
       at 3ae3316 and 79960c2 failed [[rebuilt]], because the top's route step parted from one build to the next (T6).
       055a516 commits the models of a build with the ECO in the fill step, and ``make signoff`` at 055a516 from an
       empty ``build/`` passed [[rebuilt]].
     - ``runs/2026-12-22-release-1.3.rst``: [[rebuilt]] of the three ``make signoff`` runs, at 3ae3316, 79960c2 and
       055a516
   * - T6
     - The top's detailed route step does not repeat from an empty ``build/``: every database up to the routed one
       before the cell ECO is the same bytes, but the ECO gives another figure on the same database at its 25th hold
       buffer, and the final routing differs. The models then move by up to 17.9 ps, and the order of ``trst_n``'s
       timing groups in the written models changes too.
     - high
     - The top's cell ECO runs at the start of the fill step, on the routed database as read from its file, with
       every signal net's wires destroyed first so that the global router starts from the global route step's
       guides; the router then routes the whole block again. The model writer sorts each pin's timing groups. Which
       call of the in-route ECO parted was not found.
     - ``runs/2026-12-22-release-1.3.rst``: the fill step run twice on one routed database (same bytes), the build at
       8724d54 against the ``make signoff`` at 055a516, and that run's [[rebuilt]]
   * - H1
     - The partition's worst port register, ``g_ingress[4].u_ingress/first_step[7]``, is a port register only through
       its synchronous reset from ``rst_n``, and hangs on a register tree leaf under the north edge that a branch
       buffer 93 um away drives. It is clocked 62.2 ps after the mean at SS, against the limit of 62.5 ps, and a tree
       for the input registers alone does not reach it.
     - medium
     - Every register of the ingress slices (1,136) hangs on the ingress tree, whose middle buffers are balanced and
       whose delay buffers stand along its trunk, so that its mean arrival follows the register tree at both corners.
     - port skew of the partition's ``signoff run`` at SS and FF (``runs/2026-12-23-release-1.4.rst``)
   * - H2
     - A scan chain's first and last flops are port registers (``scan_in`` and ``scan_out``). A chain ordered by clock
       arrival alone would start on its latest-clocked flop and end on its earliest, up to 30 ps from the mean on
       each side, and take that from the port skew margin.
     - medium
     - After the tree, the chains are stitched again with the first and last flop of each chain chosen within 10 ps of
       the mean at both corners and nearest to their pins, and the other flops in groups of one clock driver from the
       latest-clocked to the earliest.
     - port skew of the partition's ``signoff run``; ``make final-checks`` (scan shift through every chain)
   * - H3
     - HB delay cells give 2.6 times a BUFx2's delay at FF for 1.4 times its area, but ``repair_design`` takes them as
       slew buffers when they are free, and their nets then break the slew limit (0.347 ns against 0.32 ns in the
       third layout). The kit's dont-use list bars them for that reason.
     - medium
     - Hold repair after the tree and at global route frees HB1xp67 to HB4xp67 (LVT and RVT) for its hold pass only
       and bars them again before anything else runs; the route step's ECO does the same for its HB2xp67.
     - slew check of the partition's ``signoff run``; ``make final-checks`` (hold cells by master)
   * - H4
     - ``scripts/count_hold_buffers.tcl`` counted only ``hold*`` cells on ``in_data`` and stopped at any cell that is not a
       BUF, so the ECO's cells, delay cells and every other class went uncounted, and no check bounded the total.
     - low
     - ``scripts/count_hold_cells.tcl`` counts every ``hold*`` and ``eco_hold_*`` cell of any master by the class of the
       endpoint that it protects, and ``make final-checks`` fails above 4,464, half of release 1.3's 8,929.
     - ``make final-checks``; its failing run on release 1.3's database (``runs/2026-12-23-release-1.4.rst``)
   * - H5
     - The clearance for clock buffers beside an SRAM's side left its corners open, where the partition's worst VDD_RA
       point sat (``clkbuf_2_3_0_g_bank[3]``, off ``g_bank[2]``'s SRAM). The worst VSS point was two BUFx24 of one
       tree level on adjacent rows, sharing one rail segment.
     - medium
     - Clock buffers leave a box 5 um around each SRAM's outline, corners included, and clock cells on the same or
       adjacent rows are moved at most 10 um to stand 5 um apart.
     - IR check of the partition's ``signoff run``, worst point of each rail before and after
       (``runs/2026-12-23-release-1.4.rst``)
   * - F1
     - A FUSE read finishes, and ``rst_n`` alone is then pulsed. ``bira_tap_clk`` cleared the read word on its reset
       while the acknowledge toggle stayed put, so the next Capture-DR loaded data 0, and one near the clearing clk edge
       could take a mix of old bits and zeros. ``bira_cfg_clk`` cleared the register bridge's read word the same way,
       in the two to three cfg_clk cycles before ``bira_cfg`` loads it.
     - high
     - Each read word changes only in a clk edge that moves its acknowledge toggle: at the end of an access, or with 0
       where a clk reset or the hold after it answers a pending access. A toggle moved by ``trst_n`` keeps the FUSE
       word, and ``rst_n`` while the TAP is in reset, as at power-on, clears it. The crossing reasons of both words in the
       top's sign-off configuration say so.
     - run ``reset_clk``: six FUSE reads finished before ``rst_n``, two cut off by it, and a TOP_STATUS read with
       ``rst_n`` falling at 33 offsets; runs ``reset_clk`` and ``reset_tap``: ``trst_n`` keeps the data
   * - F2
     - An access to IDENT or CTRL raised in the first cycle after ``cfg_rst_n`` waited for the four-cycle window that
       serves the clk side's toggle receiver, and took five cycles against two.
     - medium
     - The window holds back only accesses that cross to clk.
     - run ``reset_cfg``: IDENT and CTRL reads and CTRL writes raised after edges 3 to 9 after the release
   * - F3
     - A ring asked the image reader for its next segment word only after the current word's last bit, so a ring with
       63 segment words paused four cycles before each word after the first and took 2,424 cycles against 2,176.
     - medium
     - Each ring reads its next word into a buffer of its own while the current one shifts, and the reader takes the
       rings' requests in turn, three cycles a word.
     - run ``capacity``: rings 0 to 3 with 63 words each, and all eight rings with 31 words each, no pause and
       2,176 cycles on every ring
