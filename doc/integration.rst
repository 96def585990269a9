Hornby-BIRA integration notes
=============================

Hornby-BIRA (``hornby_bira``) is the built-in redundancy analysis block of one SoC quadrant, and the SoC holds four of
them. It takes fail records from eight BIST rings and finds a repair for each of 512 memories. The repairs are kept in a
fuse image, and at boot they are shifted out on eight repair rings. The block is a hard macro in ASAP7, timed for clk at
800 MHz at SS (0.63 V, 100 C). Besides the shared VSS it has two supplies. VDD feeds the register port, the TAP, the
fuse image, the fuse loader and the repair rings. VDD_RA feeds the analysis partition ``u_ra``. In mission mode the SoC
switches VDD_RA off outside the block, and the block contains no power switch. The function, ports and registers are
given in full in the specification (doc/specification.rst) and the interface description (doc/interface.rst).

Outline and pins
----------------

The block is a rectangle of 273.834 by 183.33 um (1.49:1). The outline was frozen with the RTL. Coordinates below are in
um from the lower-left corner and were read from the top's final database
(``build/hornby_bira/results/asap7/hornby_bira/base/6_final.odb``).

.. list-table::
   :header-rows: 1

   * - Area
     - x (um)
     - y (um)
   * - die
     - 0 to 273.834
     - 0 to 183.33
   * - core
     - 1.08 to 272.754
     - 1.08 to 182.25
   * - partition ``u_ra`` (VDD_RA)
     - 33.664 to 272.722
     - 1.088 to 175.238
   * - always-on column (VDD), with the fuse image SRAM at its south end
     - 1.08 to 33.664
     - 1.08 to 182.25
   * - always-on strip (VDD) under the north edge
     - 33.664 to 272.754
     - 175.238 to 182.25

Every signal pin sits on the die edge. The ingress pins are on the north edge, the repair rings on the south edge
within the span of the always-on column, and every other signal pin on the west edge. The east edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer and pin size
     - Ports
     - Position (um)
   * - north
     - M7, 0.032 x 0.256
     - ``in_valid[7:0]``, ``in_data[511:0]``, ``in_ready[7:0]`` (528 pins)
     - Channel c takes a 29.888 um slot from x = 36.112 + 29.888c, channel 0 at the west. The slot holds
       ``in_valid[c]``, then ``in_data[64c]`` to ``in_data[64c+63]`` at a 0.384 um pitch, then ``in_ready[c]``.
   * - south
     - M5, 0.024 x 0.256
     - ``ring_data[7:0]``, ``ring_shift[7:0]``, ``ring_update[7:0]`` (24 pins)
     - x = 4.1 to 30.7, about 1.15 um apart, in the order ``ring_data[r]``, ``ring_shift[r]``, ``ring_update[r]``
       for ring 0 to ring 7
   * - west
     - M6, 0.256 x 0.032
     - clocks, resets, test, fuse port, register port, TAP (167 pins)
     - y = 7.4 to 168.9, in the groups below

.. list-table::
   :header-rows: 1

   * - West edge group
     - y (um)
   * - ``fuse_valid``, ``fuse_ready``, ``fuse_data[31:0]``
     - 59.0 to 67.5
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - 88.2 to 91.9
   * - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_write``, ``cfg_ack``, ``cfg_addr[15:0]``
     - 106.1 to 111.2
   * - ``cfg_wdata[31:0]``, ``cfg_rdata[31:0]``
     - 120.7 to 136.8
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - 155.1 to 156.4
   * - ``scan_in[c]`` and ``scan_out[c]``, side by side, chains 0 to 15 level with the partition's own scan pins
     - 7.4 to 168.9

Signals are routed on M2 to M7, and no signal wire lies above M7. M8 and M9 carry only the power grid.

The TAP's logic sits beside its pins in the north-west corner of the always-on column. The ``tck`` tree starts at a
root buffer beside the ``tck`` pin, and the first cell of ``tms``, ``tdi`` and ``trst_n`` is a buffer beside its pin, so
each TAP input loads its pin with one buffer and a short wire.

Supplies and bumps
------------------

Every supply is at 0.63 V. The supply pins are M9 straps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Feeds
     - Switched
     - Supply pins
     - Bumps
   * - VDD
     - the always-on region: register port, TAP, fuse image, fuse loader, ring shifters, clamps, port buffers
     - no
     - two M9 straps at x = 7.9 to 10.9 and 13.4 to 16.4 over the whole height of the column, short straps over the
       north strip
     - 5
   * - VDD_RA
     - the partition ``u_ra``
     - by the SoC, outside the block
     - ten M9 straps over the partition
     - 8
   * - VSS
     - both regions
     - no
     - two M9 straps at x = 18.4 to 21.4 and 23.9 to 26.9 over the whole height of the column, short straps over the
       north strip
     - 11

Bumps stand on a 50 um pitch over the whole block, and each rail is fed only from bumps of its own. One bump column is
centred on the always-on column and one bump row on the north strip. The columns are therefore at x = 17.372 + 50i
(i = 0 to 5) and the rows at y = 29.244 + 50j (j = 0 to 3). You must place the block so that this grid falls on the
SoC's bump grid. The table gives the rail of each bump, north row first.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y (um) / x (um)
     - 17.372
     - 67.372
     - 117.372
     - 167.372
     - 217.372
     - 267.372
   * - 179.244
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 129.244
     - VDD
     - VDD_RA
     - VSS
     - VDD_RA
     - VSS
     - VDD_RA
   * - 79.244
     - VSS
     - VSS
     - VDD_RA
     - VSS
     - VDD_RA
     - VSS
   * - 29.244
     - VDD
     - VDD_RA
     - VSS
     - VDD_RA
     - VSS
     - VDD_RA

``flow/hornby_bira/bumps.tcl`` derives the grid from the placed top and writes the feed points that sign-off uses
(``signoff/hornby_bira.sources.toml``). It models each bump as a 16 um pad fed at points 4 um apart on its rail's M9
straps under the pad. Such a pad on the north row reaches 3.9 um beyond the north edge, and one on the east column
1.5 um beyond the east edge. Inside the block the top's M8 and M9 grid is joined to the partition's supply pins on M7.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - clk
     - ``clk``
     - 1.25 ns, 10 ns in scan shift
     - the partition, the fuse image, fuse loader, decompressor and ring shifters
   * - cfg_clk
     - ``cfg_clk``
     - 10 ns
     - register port and register file
   * - tck
     - ``tck``
     - 40 ns
     - TAP and the fuse data register

The three clocks are asynchronous to each other, and every crossing between them lies inside the block. Port budgets
count from the mean clock arrival at the block's registers, so the clock insertion delay of each clock (see Results)
must be allowed for when you balance the SoC's clock tree.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion and release
     - Alone, it
   * - ``rst_n``
     - clk
     - asserted and released through a three-flop synchronizer in clk
     - resets the clk logic of both levels. The register file, CTRL and the SRAM contents are kept. The partition comes
       out with LOG_STALE set. A ring shift in progress ends without ``ring_update``. The fuse loader is armed at
       release.
   * - ``cfg_rst_n``
     - cfg_clk
     - sets CTRL.ISO and CTRL.RA_RESET at once, even with cfg_clk stopped, and is released through a three-flop
       synchronizer in cfg_clk
     - resets the register file and isolates and resets the partition
   * - ``trst_n``
     - tck
     - clears the TAP directly, with no synchronizer
     - returns the TAP to Test-Logic-Reset, selects IDCODE and drops ``tdo_en``. An image access that has not started
       yet is cancelled.

The registers reset synchronously behind the synchronizers. Keep clk and cfg_clk running while their resets are low,
for at least three cycles of each clock. While the logic behind a port is in reset, ``in_ready``, ``fuse_ready`` and
``cfg_ack`` stay low, so no transfer completes. Hold ``tms`` at 1 while ``trst_n`` is released. The TAP takes TMS from
the first rising edge of ``tck`` after the release.

At power-on, assert all three resets together. ``cfg_rst_n`` sets ISO and RA_RESET, so the partition starts isolated
and in reset, and VDD_RA can stay off from boot on. The release of ``rst_n`` arms the fuse loader, and the boot reload
begins (see Boot reload).

Port timing budgets
-------------------

Each budget is the SoC's part of the cycle outside the block. An input arrives at most that long after the clock edge,
and an output must reach a register outside that needs it that long before the next edge. The minimum is 0 ps for every
port, so hold is met inside the block without help from outside. The block was timed with a BUFx4_ASAP7_75t_R driving
every input and 5 fF on every output, 38 ps of setup and 8 ps of hold uncertainty, and 5% on-chip variation.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - ingress
     - ``in_valid``, ``in_data`` in, ``in_ready`` out
     - clk
     - 812 ps
     - 812 ps
   * - fuse controller
     - ``fuse_valid``, ``fuse_data`` in, ``fuse_ready`` out
     - clk
     - 500 ps
     - 500 ps
   * - repair rings
     - ``ring_data``, ``ring_shift``, ``ring_update`` out
     - clk
     -
     - 560 ps
   * - register port
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` in, ``cfg_ack``, ``cfg_rdata`` out
     - cfg_clk
     - 4.5 ns
     - 4.5 ns
   * - TAP
     - ``tms``, ``tdi`` in, ``tdo``, ``tdo_en`` out (changed on the falling edge of ``tck``)
     - tck
     - 18 ns
     - 18 ns
   * - scan
     - ``scan_in`` in, ``scan_out`` out
     - clk (chains 0 to 17), cfg_clk (chain 18)
     - 40% of the shift period
     - 40% of the shift period
   * - resets
     - ``rst_n``, ``cfg_rst_n``, ``trst_n``
     - asynchronous
     -
     -
   * - test mode
     - ``test_mode``
     - static
     -
     -

``in_ready`` is the tightest port. Of the 1250 ps cycle, 812 ps lie outside the block and 38 ps are uncertainty, which
leaves 400 ps from the clock edge through the partition's ready register and its clamp to the pin.

Timing models
-------------

``make views`` writes a Liberty model of the block for each mode and corner, and ``make views-update`` copies them to
``views/hornby_bira/``. Each model is built from the constraints of its mode. Use the model of the mode the SoC is in.

.. Model names follow the views target of flow/views.mk. If it renames its files, change the names here.

.. list-table::
   :header-rows: 1

   * - Mode
     - Use it when
     - Constraints
     - Slow model (SS, 0.63 V, 100 C)
     - Fast model (FF, 0.77 V, 0 C)
   * - func
     - VDD_RA is on, ``test_mode`` and ``scan_en`` are 0
     - ``constraints/hornby_bira_func.sdc``
     - ``hornby_bira_func_slow.lib``
     - ``hornby_bira_func_fast.lib``
   * - ra_off
     - the clamps are closed (TOP_STATUS.ISO_CLK is 1), as they must be while VDD_RA is off. No path leaves the
       partition, and ``in_ready`` is held at 0.
     - ``constraints/hornby_bira_ra_off.sdc``
     - ``hornby_bira_ra_off_slow.lib``
     - ``hornby_bira_ra_off_fast.lib``
   * - shift
     - scan shift at 100 MHz, ``test_mode`` and ``scan_en`` at 1, clk at 10 ns
     - ``constraints/hornby_bira_shift.sdc``
     - ``hornby_bira_shift_slow.lib``
     - ``hornby_bira_shift_fast.lib``
   * - capture
     - stuck-at scan capture, ``test_mode`` at 1 and ``scan_en`` at 0, clk at 10 ns, one capture pulse on clk or
       cfg_clk at a time, ``rst_n``, ``cfg_rst_n`` and ``trst_n`` held at 1
     - ``constraints/hornby_bira_capture.sdc``
     - ``hornby_bira_capture_slow.lib``
     - ``hornby_bira_capture_fast.lib``

Each model carries the block's on-chip variation (5%, and 10% on the image SRAM) in its delays, so you apply no derate
to the block's cell. Each late model has an early twin, ``hornby_bira_MODE_CORNER_early.lib``, with the same checks and
each output's early clock to output: read the late model with ``read_liberty -max`` and the early one with ``-min``.
The models assume the input slews of the sign-off drivers (BUFx4_ASAP7_75t_R on each input). Time scan capture at the
block's pins with the capture models, at SS and FF like the other modes, because the SoC's capture cycle runs through
the block's ingress, fuse, ring and register ports.

Powering the analysis domain down and up
----------------------------------------

Every output of ``u_ra`` passes an AND2 clamp on VDD in the always-on region, which holds it at 0 while ISO is set. The
sequences below use these registers. The full map is in the interface description.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Domain, access
     - Bits used here
   * - 0x0004
     - CTRL
     - cfg_clk, RW
     - 0 ISO, 1 RA_RESET (both set by ``cfg_rst_n``)
   * - 0x0100
     - TOP_STATUS
     - clk, RO
     - 0 FUSE_ARMED, 1 FUSE_DONE, 2 SHIFT_BUSY, 3 ISO_CLK (the clamps are closed), 5 RA_BUSY
   * - 0x0104
     - TOP_COMMAND
     - clk, WO
     - 0 SHIFT, 1 RELOAD
   * - 0x0200
     - RA_STATUS
     - analysis, RO
     - 0 BUSY, 1 DONE, 2 LOG_STALE, 3 CLEARING, 4 IMAGE_FULL
   * - 0x0204
     - RA_COMMAND
     - analysis, WO
     - 0 CLEAR, 1 START
   * - 0x020C
     - RA_ERROR
     - analysis, RW1C
     - 0 CMD_REFUSED, 1 RANGE_REFUSED, 2 IMAGE_OVERFLOW
   * - 0x0228
     - IMAGE_NEXT
     - analysis, RO
     - 8:0 next free image word

To power the analysis domain down:

1. Stop the BIST rings, so that every ``in_valid`` is 0.
2. Read RA_STATUS until BUSY and CLEARING are both 0.
3. Write CTRL = 0x1 to set ISO.
4. Read TOP_STATUS until ISO_CLK is 1. From the clk edge at which the clamps close, ``in_ready`` is 0 on every channel.
5. Write CTRL = 0x3 to set RA_RESET as well.
6. Switch VDD_RA off.

Switch VDD_RA off only after TOP_STATUS.ISO_CLK reads 1. CTRL also accepts RA_RESET with ISO clear, and ``in_ready`` is
then 0, but no clamp holds the partition's outputs.

While VDD_RA is off, the registers at 0x0200 and above read 0 and ignore writes, and TOP_STATUS.RA_BUSY reads 0. A write
to SOL_ADDR completes at once and leaves SOL_ROWS and SOL_COLS as they were. The fuse image, the TAP, the fuse loader
and the repair rings keep working, so the boot reload and fuse programming need no VDD_RA.

To power it up:

1. Switch VDD_RA on and wait for it to settle, with clk running.
2. Write CTRL = 0x1 to clear RA_RESET. Keep clk running from step 1 on, because the partition resets synchronously.
3. Write CTRL = 0x0 to clear ISO.
4. RA_STATUS now reads 0x04, with LOG_STALE set. ``in_ready`` stays 0, and a START is refused with
   RA_ERROR.CMD_REFUSED set (write 1 to clear it).
5. Write RA_COMMAND = 0x1 (CLEAR). CLEARING is set while the fail log is zeroed, which takes 64 clk cycles. Then
   CLEARING and LOG_STALE fall, and ``in_ready`` rises.
6. Start the BIST rings.

A ``cfg_rst_n`` alone at any time sets ISO and RA_RESET, and the partition then needs the power-up steps 2 to 5. After
``rst_n`` alone the partition also reports LOG_STALE and needs a CLEAR.

Boot reload and fuse programming
--------------------------------

The fuse image is one 256 x 64 SRAM on VDD. Word 0 holds the start word of each ring's segment, and the compressor
appends the segments from word 1 up to IMAGE_NEXT - 1. Words from IMAGE_NEXT up belong to no segment. An image of all
zeros, as blank fuses give, repairs no memory.

Boot reload
~~~~~~~~~~~

The release of ``rst_n`` and TOP_COMMAND.RELOAD arm the fuse loader (TOP_STATUS.FUSE_ARMED). The fuse controller then
sends 512 words of 32 bits on ``fuse_data``. A word moves at a clk edge where ``fuse_valid`` and ``fuse_ready`` are
both 1. Word 2i is bits 31:0 of image word i, and word 2i+1 is bits 63:32. After the 512th word the loader sets
TOP_STATUS.FUSE_DONE and starts the ring shift.

Memory m sits on ring m[8:6] at position m[5:0]. Each ring shifts 2176 bits (64 words of 34 bits), one bit per clk cycle
while ``ring_shift[r]`` is 1. The word of position 0 goes first, bit 0 first, so position 0 is the far end of the ring.
Then ``ring_update[r]`` is 1 for one cycle with ``ring_shift[r]`` at 0. The eight rings shift in parallel, start up to 22
cycles apart, and a shift takes 2.7 us with the image port otherwise idle (Repair rings in the specification).
``ring_data[r]`` is 0 while ``ring_shift[r]`` is 0. TOP_COMMAND.SHIFT shifts the image out again without a reload, and
is ignored while SHIFT_BUSY is 1.

Programming through the TAP
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After an analysis ends (RA_STATUS.DONE), read IMAGE_NEXT while VDD_RA is still on, because it reads 0 afterwards. Then
read words 0 to IMAGE_NEXT - 1 through the TAP and program them into the fuses. The TAP follows IEEE 1149.1. Its
instruction register is 4 bits and captures 0001.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x10B1_A001, selected in Test-Logic-Reset
   * - FUSE
     - 0010
     - 73 bits, one image word per access
   * - BYPASS
     - 1111 and every other code
     - 1 bit

The FUSE data register is shifted bit 0 first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Shifted in
     - Captured
   * - 63:0
     - write data
     - data that the last read returned, or the word just written
   * - 71:64
     - image word address
     - address of the last access
   * - 72
     - 1 for a write, 0 for a read
     - 0

To read word A, shift in a read of A and pass Update-DR, which starts the access. The next Capture-DR loads the word,
and the shift that follows carries it out while it carries in the next address. To write word A, shift in the data, A
and the write flag, and pass Update-DR. An Update-DR while an access is pending is ignored, and a Capture-DR while one
is pending captures data 0. At 25 MHz an access ends long before the next Capture-DR can come.

Write the image through the TAP only while RA_STATUS.BUSY is 0 or VDD_RA is off, because the compressor overwrites any
word that it writes later.

Scan
----

The block has 19 scan chains, each within one clock and one power domain. Flops are stitched by location in the layout,
so the length and polarity of each chain follow the layout (see Results). From release 1.4 the partition's chains 0 to
15 are stitched again after its clock tree, in order of clock arrival. The restitch keeps each chain's flops, length
(603 flops, 604 in chain 15), polarity, clock and ports, and changes their order, so scan patterns made for release
1.3 do not apply. The chains' members were not compared with release 1.3's netlist. Chains 16 to 18 at the top are
unchanged.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Domain
   * - 0 to 15
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - clk
     - VDD_RA, inside ``u_ra``. ``scan_out`` passes the clamps, which ``test_mode`` holds open.
   * - 16, 17
     - ``scan_in[17:16]``, ``scan_out[17:16]``
     - clk
     - VDD
   * - 18
     - ``scan_in[18]``, ``scan_out[18]``
     - cfg_clk
     - VDD

Shift runs at 100 MHz with clk and cfg_clk at 10 ns. ``test_mode`` at 1 enables every clock gate, bypasses the reset
synchronizers and forces ISO and RA_RESET to 0, so VDD_RA must be on throughout scan test. ``scan_en`` selects shift.
``scan_out[18:16]`` are gated with ``test_mode`` and are 0 in functional mode. The TAP stays out of scan, so it works
while scan is active. ISO, RA_RESET, the first stage of the ``rst_n`` and ``cfg_rst_n`` synchronizers and the two flops
that bring ``trst_n`` into clk are not on any chain either.

Capture is stuck-at only, at the shift clock's period of 10 ns, with ``scan_en`` at 0. Pulse clk and cfg_clk in
separate capture cycles, never at one tester edge: clk's tree is delayed to meet the partition's insertion and
cfg_clk's is not, so the two would race, and the paths between them are not captured. Hold ``rst_n``, ``cfg_rst_n``
and ``trst_n`` at 1 through capture, because ``test_mode`` bypasses the reset synchronizers. At-speed capture is not
supported.

Results
-------

The figures below are those of release 1.5: the partition and the top built by ``make signoff`` from an empty
``build/`` at aa89693, and the release runs on the same databases (``runs/2026-12-24-release-1.5.rst``). Each names the
run that made it. The figures of earlier releases are in their run records, which ``runs/runs.rst`` lists.

.. list-table::
   :header-rows: 1

   * - Run
     - What was run
     - Record
   * - top sign-off
     - ``signoff run signoff/hornby_bira.toml --release`` at 49b4513 on the top that ``make signoff`` built from
       an empty ``build/`` at aa89693, whose own run of the same configuration passed
     - Release 1.5 runs (``runs/2026-12-24-release-1.5.rst``)
   * - partition sign-off
     - ``signoff run signoff/bira_ra.toml --release`` on the partition that the same ``make signoff`` built
     - Release 1.5 runs
   * - final checks
     - ``make final-checks`` on the same final results, inside that ``make signoff``
     - Release 1.5 runs
   * - flat timing
     - ``make flat-timing`` on both final netlists with their SPEF, inside that ``make signoff``
     - Release 1.5 runs
   * - views
     - ``make views-check`` on the models that the build writes, against the top's whole run inside that
       ``make signoff``
     - Release 1.5 runs

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - verdict, top
     - SIGNOFF PASS
     - SIGNOFF PASS under ``--release``, 31 passed
     - top sign-off
   * - verdict, partition
     - SIGNOFF PASS
     - SIGNOFF PASS under ``--release``, 28 passed
     - partition sign-off
   * - setup at SS, func and ra_off
     - 0 ps or more
     - +88.3 ps (``in_data[362]`` into ``u_ra``)
     - top sign-off
   * - setup at SS, shift and capture
     - 0 ps or more
     - +4.99 ns at the registers (``cfg_addr[8]`` into ``u_cfg``), +1.78 ns at the outputs (``tdo``)
     - top sign-off
   * - hold at FF, every mode
     - 0 ps or more
     - +10.5 ps (``u_tap_clk/image_wdata[30]`` into ``u_ring_out/g_ring[0].solution[28]``'s scan input)
     - top sign-off
   * - setup at SS and hold at FF inside the partition, func and ra_off
     - 0 ps or more
     - setup +14.4 ps (``in_data[362]`` into ``g_ingress[5]``), hold +9.6 ps at FF and +22.8 ps at SS
     - partition sign-off
   * - setup at SS and hold inside the partition, shift and capture
     - 0 ps or more
     - setup +5.57 ns (``scan_in[15]`` into ``g_ingress[4]``), hold +9.6 ps at FF and +22.8 ps at SS
     - partition sign-off
   * - partition port registers against its mean clock arrival
     - 62.5 ps
     - 34.8 ps at SS, 28.0 ps at FF (``g_bank[7]``, 0 of 1,974 over)
     - partition sign-off
   * - both levels timed together, func and ra_off
     - 0 ps or more
     - setup +51.7 ps at SS, hold +9.7 ps at FF; inside ``u_ra`` hold +9.7 ps at FF; across the boundary hold
       +21.4 ps into and +24.1 ps out of ``u_ra``
     - flat timing
   * - both levels timed together, shift and capture
     - 0 ps or more
     - setup +1784.2 ps at SS, hold +9.7 ps at FF and +25.8 ps at SS, inside ``u_ra`` hold +9.7 ps at FF
     - flat timing
   * - registers that both edges of a clock reach, every mode and corner
     - every one
     - 11,358 of 11,358
     - flat timing
   * - mean clock arrival at the registers (insertion delay), SS
     -
     - clk 341.4 ps, cfg_clk 72.1 ps, tck 113.9 ps
     - top sign-off
   * - mean clock arrival at the registers (insertion delay), FF
     -
     - clk 217.0 ps, cfg_clk 44.3 ps, tck 72.1 ps
     - top sign-off
   * - port registers against the mean clock arrival, clk at SS
     - 62.5 ps
     - 49.0 ps (40.6 ps at FF)
     - top sign-off
   * - TAP inputs' first cells from their pins
     - 5 um
     - ``tck`` 1.2 um (the tree's root buffer), ``tms``, ``tdi`` and ``trst_n`` 1.3 um
     - final checks
   * - TAP cells from the TAP's pins
     - 40 um
     - 774 cells within 38.2 um
     - final checks
   * - timing models against sign-off
     - within 5 ps
     - 140 of 140 comparisons pass on the models that the build writes, within 3.5 ps at every port group, mode and
       corner; the TAP within 1.5 ps
     - views
   * - static IR drop of VDD at the top, at 1.25 times the peak window (estimate)
     - 2.0%
     - 1.21% (8.44 mV) at a clock buffer (``clkbuf_3_2_0_clk``)
     - top sign-off
   * - static IR drop of VDD_RA at the top (estimate)
     - 2.0%
     - 0.34% (2.36 mV) at ``u_ra``'s supply pins
     - top sign-off
   * - static IR drop of VSS at the top (estimate)
     - 2.0%
     - 1.94% (13.6 mV) at the image SRAM
     - top sign-off
   * - static IR drop of VDD_RA inside the partition (estimate)
     - 0.4%
     - 0.33% (2.30 mV) at a clock gate's output in bank 5 (``clkbuf_2_1_0_g_bank[5]``)
     - partition sign-off
   * - static IR drop of VSS inside the partition (estimate)
     - 0.4%
     - 0.323% (2.26 mV) at the solution store's SRAM (``u_solution/g_half[1]``)
     - partition sign-off
   * - power in the peak window at TT (estimate)
     -
     - 83.1 mW, of which the partition 75.6 mW (release 1.4: 82.2 and 75.4 mW)
     - top sign-off, partition sign-off
   * - partition outputs clamped
     - every one
     - 166 of 166, each an AND2 clamp to 0, none unclamped
     - final checks
   * - clamps on VDD in the always-on region
     - every one
     - 166 (158 in the west column, 8 in the north strip)
     - final checks
   * - UPF isolation strategies against the clamps
     - match
     - 10 strategies, each naming its clamps' enable net
     - final checks
   * - four-state simulation with VDD_RA off
     - no unknown
     - none at any top flop or output. The fuse reload, ring shift, IDCODE and a FUSE write and read pass while
       isolated.
     - final checks
   * - scan chains 0 to 15
     - every chain shifts
     - 603 flops each, inverting, except chain 15: 604 flops, not inverting
     - final checks
   * - scan chains 16 to 18
     - every chain shifts
     - 16 and 17 713 flops each, 18 83 flops, all inverting
     - final checks
   * - DRC
     - no class of error beyond a stock block's
     - top 0 in 107 of 532 windows, partition 0 in 87 of 432 windows
     - top sign-off, partition sign-off
   * - LVS, metal traced to pins
     - clean
     - 0 shorts, 0 of 11,914 nets open at the top, 0 of 69,964 in the partition
     - top sign-off, partition sign-off

What was not checked
--------------------

Release 1.5 ends in SIGNOFF PASS at both levels, under ``--release`` too, with an empty ``signoff/pending``. What those
runs and the project's own checks do not cover:

* LVS. The kit has no LVS deck. The GDS's metal and vias were traced to the cells' pins, and no device was extracted.
  At the top the partition was traced to its pins, and its own run traced its inside.
* DRC. The deck ran on a sample of windows (107 of 532 at the top, 87 of 432 in the partition). Markers of rule classes
  that stock ASAP7 blocks break as well were not judged.
* SRAMs. The kit's SRAM macros have no layout, so the GDS holds them as empty cells, and DRC and LVS took them as their
  LEF pins. Their power is the specification's figure (2.0 mW per active 64x256 or 256x64, 1.2 mW per 256x34), so power
  and IR drop are estimates. The image SRAM has a typical view only, derated by 10% at every corner.
* IR drop is static only, at 1.25 times the peak window of the testbench's workload run.
* Capture is timed at 10 ns with the resets held at 1. At-speed capture, reset faults in capture and capture pulses on
  clk and cfg_clk at one edge are not timed.
* The timing models hold their ports' wires as lumped capacitance. Release 1.2's ``tck`` port net ran 87 um to its
  first clock buffer (8.3 to 8.6 fF), and its RC delay moved the TAP ports up to 7.6 ps away from sign-off at SS. In
  release 1.5's layout every TAP port net is a short stub (``tck`` 0.108 fF, ``tms`` and ``trst_n`` 0.112 fF, ``tdi``
  0.109 fF, ``tdo`` 0.329 fF in the final SPEF of ``make signoff`` at aa89693), and the models read within 1.5 ps of
  sign-off at the TAP (see Results). A port net that
  grows in a later layout brings the miss back; the ``tap_inputs`` and ``tap_cells`` checks of ``make final-checks``
  fail on a TAP input's first cell more than 5 um from its pin or a TAP cell more than 40 um from the TAP's pins.
