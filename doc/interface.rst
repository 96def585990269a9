Hornby-BIRA interface
=====================

This description gives every port and register of Hornby-BIRA and what happens where requests meet. It is part of the
specification (doc/specification.rst), and a testbench can be written from the two.

Top-level ports
---------------

Every port is driven by a BUFx4_ASAP7_75t_R and loads 5 fF. Budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     -
     -
     - analysis and image clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - clk domain reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     -
     - register port clock, 100 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     -
     - register port reset, active low
   * - ``tck``
     - in
     - 1
     -
     -
     - test clock, 25 MHz
   * - ``trst_n``
     - in
     - 1
     - asynchronous
     -
     - TAP reset, active low
   * - ``in_valid``
     - in
     - 8
     - clk
     - 812 ps
     - channel c has a record
   * - ``in_data``
     - in
     - 512
     - clk
     - 812 ps
     - channel c's record in bits 64c+63:64c
   * - ``in_ready``
     - out
     - 8
     - clk
     - 812 ps
     - channel c accepts a record at the next edge
   * - ``fuse_valid``
     - in
     - 1
     - clk
     - 500 ps
     - fuse controller has a word
   * - ``fuse_data``
     - in
     - 32
     - clk
     - 500 ps
     - fuse word
   * - ``fuse_ready``
     - out
     - 1
     - clk
     - 500 ps
     - the loader accepts a word
   * - ``ring_data``
     - out
     - 8
     - clk
     - 560 ps
     - serial repair data of ring r
   * - ``ring_shift``
     - out
     - 8
     - clk
     - 560 ps
     - ring r shifts in ``ring_data`` at this edge
   * - ``ring_update``
     - out
     - 8
     - clk
     - 560 ps
     - ring r loads its repair registers
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - 4.5 ns
     - register access request
   * - ``cfg_write``
     - in
     - 1
     - cfg_clk
     - 4.5 ns
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 16
     - cfg_clk
     - 4.5 ns
     - byte address
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - 4.5 ns
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - 4.5 ns
     - access complete, one cycle
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - 4.5 ns
     - read data, valid with ``cfg_ack``
   * - ``tms``, ``tdi``
     - in
     - 1
     - tck
     - 18 ns
     - IEEE 1149.1
   * - ``tdo``, ``tdo_en``
     - out
     - 1
     - tck (falling edge)
     - 18 ns
     - IEEE 1149.1
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - clk or cfg_clk
     - 40% of the shift period
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19
     - chains 0 to 15 and 16 to 17 on clk, 18 on cfg_clk
     - 40% of the shift period
     - scan chains

Ingress channels
~~~~~~~~~~~~~~~~

A record moves at a clk edge where ``in_valid[c]`` and ``in_ready[c]`` are both 1. The sender may present a new record
in every cycle. A record that has not moved may be changed or withdrawn. ``in_ready`` is a registered output. It is 0
while the clk reset is asserted, while the analysis domain is isolated or in reset, while LOG_STALE is set, and from an
accepted START until the records accepted before it are merged. It also falls when the slice or its bank is congested.
The records of one channel are merged in the order in which they were accepted, and a memory's records normally arrive
on one channel. Records for one memory from several channels are merged in the order of the bank's round-robin arbiter.
That order sets the slots of the memory's cells, and the search takes cells in slot order, so it can change which of
several valid repairs is found, but never whether one is found. When two channels send the same cell, the first merge
appends it and the second drops it.

Fuse port
~~~~~~~~~

A word moves at a clk edge where ``fuse_valid`` and ``fuse_ready`` are both 1. ``fuse_ready`` is 1 while the loader is armed
and has accepted fewer than 512 words, and 0 during the clk reset. It also falls ahead of an odd word while the loader's
previous image write waits for the image port.

Repair rings
~~~~~~~~~~~~

Ring r shifts one bit per cycle while ``ring_shift[r]`` is 1. Position 0's word goes first, bit 0 first, 2176 bits in all.
Then ``ring_update[r]`` is 1 for one cycle with ``ring_shift[r]`` at 0. ``ring_data[r]`` is 0 while ``ring_shift[r]`` is 0.

Register port
~~~~~~~~~~~~~

The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds them until ``cfg_ack``
is 1. ``cfg_ack`` is 1 for exactly one cycle, and ``cfg_rdata`` is valid in that cycle (0 for a write). The requester drops
``cfg_req`` in the cycle after the acknowledge, or keeps it high with new fields to start the next access in that cycle.
``cfg_ack`` stays 0 while the register port's reset is asserted. An access to a cfg_clk register completes in two cycles.
An access to a clk-domain register crosses to clk and back, and completes within 12 cfg_clk cycles. Such an access that
the clk side has finished before ``rst_n`` is asserted returns its data. One still in progress when the reset asserts,
or arriving during it or in the four clk cycles after it, completes with read data 0 and no effect.

TAP
~~~

The TAP follows IEEE 1149.1. ``tdo`` and ``tdo_en`` change on the falling edge of ``tck``, and ``tdo_en`` is 1 in Shift-IR
and Shift-DR.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x10B1_A001; selected in Test-Logic-Reset
   * - FUSE
     - 0010
     - 73 bits, fuse image access
   * - BYPASS
     - 1111 and every other code
     - 1 bit

The instruction register is 4 bits and captures 0001. The FUSE data register is shifted with bit 0 first. Bits 63:0 are
data, bits 71:64 the image word address and bit 72 the write flag. Capture-DR loads the write flag as 0, the address of
the last access and the data that the last read returned. ``trst_n`` clears the captured address to 0 and keeps the
data. ``rst_n`` and ``trst_n`` asserted together, as at power-on, clear the data to 0. Update-DR starts an access: a
write stores bits 63:0 at the address, and a read fetches the word for the next Capture-DR. An Update-DR while the
previous access is still pending is ignored. A FUSE access that ``rst_n`` cuts off captures data 0. At 25 MHz an access
completes long before the next Capture-DR can come.

Partition ports
---------------

``bira_ra`` has one clock, and every port is timed to clk. Its ingress pins are on its north edge, each under the
corresponding top pin, and all others on its west edge. Every output is registered and passes through a clamp at the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - logic reset, active low, synchronous
   * - ``rst_ready_n``
     - in
     - 1
     - early reset, active low, one cycle ahead of ``rst_n``; clears ``in_ready``
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains
   * - ``in_valid``, ``in_data``, ``in_ready``
     - in, in, out
     - 8, 512, 8
     - ingress channels, as at the top
   * - ``ctl_iso``
     - in
     - 1
     - clk copy of ISO
   * - ``ctl_valid``
     - in
     - 1
     - register access strobe, one cycle
   * - ``ctl_write``
     - in
     - 1
     - 1 for a write
   * - ``ctl_addr``
     - in
     - 6
     - register index (byte address 0x0200 + 4 x index)
   * - ``ctl_wdata``
     - in
     - 32
     - write data
   * - ``sts_rvalid``
     - out
     - 1
     - access done, one cycle, 1 to 4 cycles after ``ctl_valid``
   * - ``sts_rdata``
     - out
     - 32
     - read data with ``sts_rvalid``
   * - ``sts_busy``
     - out
     - 1
     - RA_STATUS.BUSY, one cycle later (TOP_STATUS.RA_BUSY at the top)
   * - ``sol_req``
     - in
     - 1
     - solution read strobe
   * - ``sol_addr``
     - in
     - 9
     - memory number
   * - ``sol_valid``
     - out
     - 1
     - solution returned, at most 8 cycles after ``sol_req``
   * - ``sol_data``
     - out
     - 34
     - solution
   * - ``img_we``
     - out
     - 1
     - image write
   * - ``img_addr``
     - out
     - 8
     - image word address
   * - ``img_wdata``
     - out
     - 64
     - image word

The top has one access in flight. After ``ctl_valid`` or ``sol_req``, neither comes again before ``sts_rvalid`` or
``sol_valid``.

Registers
---------

Addresses are byte addresses on the register port. Unlisted addresses read 0 and ignore writes. The unlisted word
addresses from 0x0200 to 0x02FC complete as the analysis domain's registers do, all others in two cycles. Bits that no
field names read 0 and ignore writes, and the write-only registers read 0. Reset values apply after the reset of the
register's domain. The registers at 0x0200 and above are in the analysis domain. While the domain is isolated or in
reset they read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Fields
   * - 0x0000
     - IDENT
     - cfg_clk
     - RO
     - 31:8 0x484201, 7:4 0, 3:0 ENGINES
   * - 0x0004
     - CTRL
     - cfg_clk
     - RW
     - 0 ISO (reset 1), 1 RA_RESET (reset 1)
   * - 0x0100
     - TOP_STATUS
     - clk
     - RO
     - 0 FUSE_ARMED, 1 FUSE_DONE, 2 SHIFT_BUSY, 3 ISO_CLK, 4 SOL_VALID (SOL_ROWS and SOL_COLS hold the solution of
       SOL_ADDR), 5 RA_BUSY (analysis or compression active, 0 while isolated)
   * - 0x0104
     - TOP_COMMAND
     - clk
     - WO
     - 0 SHIFT, 1 RELOAD
   * - 0x0108
     - SOL_ADDR
     - clk
     - RW
     - 8:0 memory (reset 0); a write starts a solution read
   * - 0x010C
     - SOL_ROWS
     - clk
     - RO
     - 19:0 solution bits 19:0 (reset 0)
   * - 0x0110
     - SOL_COLS
     - clk
     - RO
     - 13:0 solution bits 33:20 (reset 0)
   * - 0x0200
     - RA_STATUS
     - analysis
     - RO
     - 0 BUSY, 1 DONE, 2 LOG_STALE, 3 CLEARING, 4 IMAGE_FULL
   * - 0x0204
     - RA_COMMAND
     - analysis
     - WO
     - 0 CLEAR, 1 START
   * - 0x0208
     - RANGE
     - analysis
     - RW
     - 2:0 FIRST_RING (reset 0), 10:8 LAST_RING (reset 7)
   * - 0x020C
     - RA_ERROR
     - analysis
     - RW1C
     - 0 CMD_REFUSED, 1 RANGE_REFUSED, 2 IMAGE_OVERFLOW
   * - 0x0210
     - MEMORIES_FAILING
     - analysis
     - RO
     - 9:0 memories with fails analysed since START
   * - 0x0214
     - MEMORIES_UNREPAIRABLE
     - analysis
     - RO
     - 9:0 memories marked unrepairable since START
   * - 0x0218
     - MALFORMED
     - analysis
     - RO
     - 15:0 malformed records since CLEAR, saturating
   * - 0x021C
     - INGRESS_LATENCY_MAX
     - analysis
     - RO
     - 3:0 longest pins-to-bank-write latency since CLEAR, in cycles, saturating
   * - 0x0220
     - MEMORY_CYCLES_MAX
     - analysis
     - RO
     - 7:0 longest fetch-request-to-solution-write interval since START, saturating
   * - 0x0224
     - ANALYSIS_CYCLES
     - analysis
     - RO
     - 23:0 cycles from START to the end of the analysis, saturating
   * - 0x0228
     - IMAGE_NEXT
     - analysis
     - RO
     - 8:0 next free image word
   * - 0x022C
     - RA_CONFIG
     - analysis
     - RO
     - 3:0 ENGINES
   * - 0x0230
     - RECORDS
     - analysis
     - RO
     - 23:0 cells appended to the log since CLEAR, saturating
   * - 0x0240 + 4c
     - FIRST_STEP[c]
     - analysis
     - RO
     - 15:0 test step of channel c's first record since CLEAR, 16 valid

Top-level commands
~~~~~~~~~~~~~~~~~~

TOP_COMMAND.SHIFT starts a ring shift from the image and is ignored while SHIFT_BUSY is 1. TOP_COMMAND.RELOAD arms the
fuse loader and restarts its word count at 0. A reload that completes during a ring shift starts the next shift when the
current one ends. A write to SOL_ADDR is acknowledged once SOL_ROWS and SOL_COLS hold the new solution, or at once with
both registers unchanged while the analysis domain is isolated or in reset.

In the FUSE data register, a Capture-DR while an access is still pending captures data 0. After a write, Capture-DR
captures the written word.

The clk side of the register bridge needs clk running. A clk-domain access while clk is stopped and ``rst_n`` is not
asserted does not complete.

RA_COMMAND
~~~~~~~~~~

CLEAR and START are refused, and CMD_REFUSED is set, in these cases:

* CLEAR or START while BUSY or CLEARING,
* START while LOG_STALE,
* START with LAST_RING below FIRST_RING,
* CLEAR and START in one write.

An accepted CLEAR sets LOG_STALE and CLEARING at once, so ``in_ready`` falls and START is refused. Records already held
in the ingress slices and the crossbar are discarded, not merged. Records accepted up to the edge at which ``in_ready``
falls are discarded too. The banks then zero every word and has-fail flag in 64 cycles. MALFORMED, RECORDS,
INGRESS_LATENCY_MAX and FIRST_STEP are zeroed, IMAGE_NEXT becomes 1 and image word 0 is written as 0. LOG_STALE and
CLEARING fall when the last word has been zeroed. CLEAR leaves DONE as it is.

An accepted START latches RANGE, clears DONE, MEMORIES_FAILING, MEMORIES_UNREPAIRABLE, MEMORY_CYCLES_MAX and
ANALYSIS_CYCLES, and sets BUSY. Dispatch begins once every record accepted before START has been merged. BUSY falls and
DONE is set when the last solution of the range has been written to the solution store and the compressor has written
the range's segments and word 0.

A RANGE write while BUSY or CLEARING is refused and sets RANGE_REFUSED, so the range of a running analysis never changes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - one bank, several channels
     - records for the bank from up to 8 channels
     - round-robin among channels, one merge every two cycles; records of one channel merge in acceptance order, and
       a memory's records normally arrive on one channel; records for one memory from several channels merge in the
       arbiter's order, which can change which of several valid repairs is found, never whether one is found
   * - one bank word
     - two merges in flight
     - the second sees the first's result through forwarding
   * - one bank
     - fetch against merge
     - the fetch takes the next read slot; its data includes every merge accepted before the fetch, and merges accepted
       after it are logged but not part of that analysis
   * - one bank
     - CLEAR against merges
     - held records are discarded first, then the words are zeroed; no merge runs while CLEARING
   * - image port
     - compressor write, fuse loader write, TAP access, decompressor read
     - fixed priority in that order, one access per cycle; a lower request for the same word in the same cycle goes the
       next cycle and sees the higher one's write
   * - solution store
     - retire write (engine or zero solution), compressor read, register read
     - fixed priority in that order on each of the two SRAMs; the compressor reads a solution only after it has been
       written; a register read of a memory that is being analysed returns the old or the new solution
   * - analysis
     - register writes while BUSY
     - RA_COMMAND and RANGE are refused with an error bit; CTRL writes take effect (software must follow the power
       sequence); SOL_ADDR reads proceed
   * - fuse image
     - TAP write while the compressor runs
     - both proceed by priority; the compressor does not read the image, so a TAP write to a word that the compressor
       writes later is overwritten
