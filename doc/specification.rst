Hornby-BIRA specification
=========================

Hornby-BIRA is the built-in redundancy analysis block of one SoC quadrant. It collects fail records from eight BIST rings
for 512 repairable memories, finds a repair for each memory with two spare rows and two spare columns, compresses the
solutions into a fuse image, and at boot shifts the repair data out on eight repair rings. Each memory has up to 512 rows
by 64 columns. The block is built in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C) and holds about 48,000 cells
and 11 SRAM macros. The ports and registers are given in the interface description (doc/interface.rst), which is part of
this specification.

Levels and power domains
------------------------

The block is built as two levels, so that the switched analysis domain gets its own region and grid.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Supply
     - Contents
   * - partition
     - ``bira_ra`` (instance ``u_ra``)
     - VDD_RA, VSS
     - ingress slices, crossbar, eight fail-log banks, dispatcher, allocation engines, solution store, compressor,
       analysis control
   * - top
     - ``hornby_bira``
     - VDD, VSS
     - ``u_ra``, clamps, register port, TAP with the fuse data register, fuse image, fuse loader, decompressor and ring
       shifters, synchronizers, reset control, port buffers

VDD_RA is switched off by the SoC in mission mode. The fuse image, the repair rings, the TAP and the register port stay on
VDD, so the repair data outlives the analysis logic. VSS is shared and is joined in metal at the partition's pins.

Every output of ``u_ra`` passes through a clamp cell before it reaches top-level logic or a pin. The clamps are
hand-instantiated AND2 cells (clamp to 0) in the module ``bira_iso``, powered from VDD and placed in the always-on region.
No partition output clamps to 1. The clamp enable is the register bit ISO. ISO is synchronized into clk by two always-on
flops that every clk reset sets, and is then registered once more in nine copies that every clk reset closes. One copy
sits beside each of the eight ready clamps in the north strip, because a single enable net from the west column across
the strip would not fit the ``in_ready`` budget. The ninth drives the other clamps and enters ``u_ra`` as ``ctl_iso``. All
copies change at the same edge, so the ingress slices drop ``in_ready`` and the compressor stops writing the image in the
same cycle in which the clamps close. In test mode the scan-out clamps are held open. The ingress ready outputs clamp to
0.

Power sequencing
~~~~~~~~~~~~~~~~

To power the analysis domain down, you must:

1. stop the BIST rings and wait until RA_STATUS.BUSY and RA_STATUS.CLEARING are 0,
2. write CTRL.ISO = 1,
3. write CTRL.RA_RESET = 1,
4. switch VDD_RA off.

To power it up, switch VDD_RA on and wait for it to settle, write CTRL.RA_RESET = 0, write CTRL.ISO = 0, then issue CLEAR.
Every partition reset, power-up included, sets the sticky status bit LOG_STALE, and only a completed CLEAR clears it.
While LOG_STALE is set, ``in_ready`` stays low and START is refused, so a log that is random or incomplete is never
analysed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - clk
     - ``clk``
     - 1.25 ns (10 ns in scan shift)
     - all of ``bira_ra``, and at the top the fuse image, fuse loader, decompressor, ring shifters, the clk side of the
       register bridge and the synchronizers into clk
   * - cfg_clk
     - ``cfg_clk``
     - 10 ns
     - register port and register file
   * - tck
     - ``tck``
     - 40 ns
     - TAP and the fuse data register

The three clocks are asynchronous to each other. Every crossing sits at the top level, in the always-on region, so
``bira_ra`` has one clock and a purely synchronous boundary. A register access that targets a clk-domain register crosses
as held fields (address, write flag, write data) qualified by one synchronized toggle, and its acknowledge returns as a
toggle with held read data. The read data changes only in the clk edge that moves the acknowledge toggle and, for
the FUSE word, while ``rst_n`` and ``trst_n`` are both asserted. TAP accesses to the fuse image cross the same way. Single status bits cross through two-flop synchronizers.

A toggle receiver must not act on a toggle that changed because the sender was reset. While either domain of a crossing is
in reset, and for four receiver cycles after, the receiver copies the synchronized toggle into its previous-value flop and
issues nothing. The other domain's reset is synchronized into the receiver's clock for this purpose. These four cycles
hold back only accesses that cross, so the register port answers for its cfg_clk registers from the first cycle after
its reset.

Clock gates are ICG cells behind the wrapper ``bira_clock_gate``, with a test enable driven by ``test_mode``. Each engine
and each fail-log bank has its own gate.

Inside ``bira_ra`` every register of the eight ingress slices (1,136 in all) has a clock tree of its own: 35 leaf
buffers of up to 33 registers in order from west to east, nine middle buffers of four leaves and a root, fed from the
root of the register tree. The flow first puts a buffer ahead of each middle buffer whose leaves see the clock more than
15 ps before the latest middle's at both corners, since the middles at the ends of the row hang on the longest wires
from the root. It then adds buffers ahead of the root until the tree's mean arrival is no more than 5 ps ahead of the
mean over all registers at the slow or the fast corner. These buffers stand evenly along the line from the register
tree's root to the ingress root, so that the added delay is mostly cell delay and follows the register tree from corner
to corner. In release 1.3 the tree held only the 528 registers that face the pins, with its buffers stacked at its
root. Its delay was then mostly one 82 um wire, so once routed its registers saw the clock about 43 ps after the
reference register at the fast corner, which cost 2,831 hold buffers on ``in_data``. The slices' other port registers,
held by the synchronous reset from ``rst_n``, hung on register tree leaves under the north edge and were clocked up to
62.2 ps after the mean, at the port skew limit of 62.5 ps.

Resets
------

Each domain has its own reset: ``rst_n`` for clk, ``cfg_rst_n`` for cfg_clk and ``trst_n`` for tck. Registers use
synchronous resets, because ASAP7 has no scan flop with an asynchronous reset. ``rst_n`` and ``cfg_rst_n`` are each asserted
and released through a three-flop synchronizer in their own domain. Only the first stage is set asynchronously. The
port's ready or acknowledge (``in_ready``, ``fuse_ready``, ``cfg_ack``) is a register that is cleared while the second
stage is asserted, so it falls at the edge where the third stage asserts, one edge before the logic enters reset. It
stays low while either stage is asserted. No transfer therefore completes at an edge where the receiving logic is in
reset, and the first stage drives nothing but the second, so a metastable first stage cannot reach a port.

The partition's logic reset is asserted while the top's clk reset (stage three) or the clk copy of RA_RESET is asserted,
and its ready reset likewise from stage two. Datapath registers have no reset where their content is qualified by a valid
bit.

Two kinds of flop are reset asynchronously. ISO and RA_RESET are non-scan flops that ``cfg_rst_n`` sets asynchronously,
even with cfg_clk stopped, so a reset of the register port alone never unclamps a domain that may be off. The TAP
controller, its instruction register and its request flop are cleared directly by ``trst_n``, as IEEE 1149.1 requires,
with no release synchronizer. The TAP takes TMS from the first rising TCK edge after ``trst_n`` is released. The TAP is
outside scan.

``test_mode`` bypasses the reset synchronizers and forces ISO and RA_RESET to 0.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone
  resets all clk logic at both levels. The partition comes out of reset with LOG_STALE set. The register file, ISO,
  RA_RESET and the SRAM contents are kept. A ring shift in progress is abandoned without ``ring_update``, so the memories
  keep their previous repair registers. The fuse loader is armed again when the reset ends. A register or FUSE access
  that the clk side has finished before the reset returns its data. One still in progress when the reset asserts, or
  arriving during it or in the four clk cycles after it, completes with read data 0 and no effect.
``cfg_rst_n`` alone
  sets ISO and RA_RESET at once, which isolates and resets the analysis domain, and resets the register file. The clk
  side issues no access for a toggle that moved because of this reset. After it, the partition reports LOG_STALE.
``trst_n`` alone
  returns the TAP to Test-Logic-Reset at once, even with TCK stopped, selects IDCODE and drops ``tdo_en``. An image access
  that the clk side has not yet started is cancelled. One already started completes on the image as a whole word, and its
  acknowledge is ignored.

While the logic behind a port is in reset the port accepts nothing: ``in_ready``, ``fuse_ready`` and ``cfg_ack`` stay low.

Data flow
---------

Fail records
~~~~~~~~~~~~

A fail record is 64 bits with four 16-bit fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Used bits
   * - 15:0
     - column
     - 5:0
   * - 31:16
     - row
     - 8:0 of the field
   * - 47:32
     - memory
     - 8:0 of the field
   * - 63:48
     - test step
     - all

A record with any other bit set in the column, row or memory field is malformed. It is accepted by the handshake,
dropped, and counted in MALFORMED. The test step of the first record that each channel accepts after CLEAR, malformed
ones included, is kept in FIRST_STEP for diagnosis.

Ingress and crossbar
~~~~~~~~~~~~~~~~~~~~

Each of the eight channels has an ingress slice with a pin register, a two-entry skid buffer and a registered
``in_ready``. A sender may present one record every cycle while ``in_ready`` is 1. The crossbar routes each record by its
memory number: bits 2:0 select the bank and bits 8:3 the word. Each bank has a round-robin arbiter over the eight
channels. Only the 15-bit cell (row and column), the 6-bit word and an age count travel to the bank.

Fail-log banks
~~~~~~~~~~~~~~

Each of the eight banks holds one fakeram7_64x256: 64 words of 256 bits, one word per memory. A word holds up to 16 cells
of 16 bits (bit 15 valid, bits 14:6 row, bits 5:0 column). Cell i sits in bits 16i+15:16i.

A merge reads the word and drops the new cell if:

* a stored valid cell equals it,
* three stored valid cells already share its row,
* three stored valid cells already share its column, or
* all 16 slots are valid.

Otherwise it writes the cell into the lowest free slot, writes the word back and sets the word's has-fail flag. A merge
that drops its cell does not write.

The three-cell rule is exact. With two spare columns, a row with three failing cells takes a spare row in every repair,
so its further cells change no outcome, and the same holds for columns. The rule keeps a fully failing row (64 cells) or
column (512 cells) repairable. A repairable memory then stores at most 12 cells (three in each of two spare rows and two
spare columns), so 13 or more stored cells prove it unrepairable and the word needs no overflow flag.

The SRAM is single-ported. A merge reads in one slot parity and writes in the other, three cycles after its read, with
the read data registered in between. A merge in flight is forwarded to the next read of the same word, so a read after a
write always sees the earlier merge. A bank therefore takes one record every two cycles. A record is written within 6
cycles of reaching the pins when there is no contention. A fetch of a word for analysis reserves the next free read slot ahead
of any merge that is not yet accepted, so it waits at most two cycles, and its data includes every merge accepted before
it.

CLEAR zeroes the 64 words and the has-fail flags of every bank in 64 cycles.

Dispatcher
~~~~~~~~~~

START analyses the rings FIRST_RING to LAST_RING of the RANGE register in ascending order, 64 memories to a ring, in
memory order. Analysing rings in several STARTs, in any order, is allowed. A memory whose has-fail flag is clear gets a zero
solution without a bank access. Any other memory's word is fetched over a pipelined 256-bit fetch path as soon as an engine and
its reorder entry are free, and is handed to that engine. A fetched word therefore never waits behind another search,
which keeps the 40-cycle bound. Results retire in memory order through a reorder window of one entry per engine.

START is held until every record that was accepted on the pins before START has been merged, so a record accepted
before START is always part of the analysis. Records keep arriving during an analysis. A record for a memory that has
not been fetched yet is included, and one for a memory already fetched is logged but not analysed again.

Allocation engines
~~~~~~~~~~~~~~~~~~

The partition has ENGINES engines (a parameter from 3 to 6, default 3). An engine takes one memory's word and finds its
solution as follows. The model (``model/bira_model.py``) gives the same solution for every word, and the testbench
checks every memory against it.

At load, the engine computes for each of the 16 cells a 16-bit vector of the valid cells that share its row, and one of
the valid cells that share its column. The uncovered vector U is the valid vector less the OR of the vectors of the
spares chosen so far. ``rows_left`` and ``cols_left`` count the unused spares.

1. A word with 13 or more valid cells is unrepairable at once.
2. Must-repair applies one rule every two cycles until none applies, because its row and column flags are
   pipelined. First the lowest uncovered cell whose row holds more
   uncovered cells than ``cols_left`` takes a spare row. If no row qualifies, the lowest uncovered cell whose column holds
   more uncovered cells than ``rows_left`` takes a spare column. A must-repair with no spare of its kind left makes the
   memory unrepairable.
3. The search is a depth-first walk from the state after must-repair, one node per cycle. At a node with U empty, the
   spares chosen so far are the solution. Otherwise the lowest uncovered cell p is picked by a priority encoder, and the
   children are tried in order: cover p by its row (if a spare row is left), then cover p by its column (if a spare column
   is left). A node with U not empty and no spare left fails, and the walk backtracks to the most recent node with an
   untried child. When the root has no child left, the memory is unrepairable.

The first solution found in this order is the result. Every step is bit-vector logic, which is how a step fits one cycle
at 800 MHz within the SLVT cap. With at most two rows and two columns the walk visits at most 19 nodes.

Each memory takes at most 40 cycles from the dispatcher's fetch request to its solution write, counting the fetch wait,
the fetch, the engine, the retire and the write. The worst case is a testbench case, and the partition measures it in
MEMORY_CYCLES_MAX.

Solutions
~~~~~~~~~

A solution is 34 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - first spare row
   * - 9
     - first spare row valid
   * - 18:10
     - second spare row
   * - 19
     - second spare row valid
   * - 25:20
     - first spare column
   * - 26
     - first spare column valid
   * - 32:27
     - second spare column
   * - 33
     - second spare column valid

The first row taken (by must-repair or the search) goes into the first row slot, and likewise for columns. Unused slots
are all zero, so a memory without fails has the zero solution. The code 0x3_FFFF_FFFF (all ones) is reserved for an
unrepairable memory. No real solution has it, because it names the same row twice.

The solution store holds two fakeram7_256x34, interleaved by memory bit 0. The register file reads any solution through
SOL_ADDR. One read loads two data registers, SOL_ROWS (bits 19:0) and SOL_COLS (bits 33:20).

Fuse image
~~~~~~~~~~

The compressor reads retired solutions in memory order and writes the fuse image (one fakeram_256x64 at the top) through
the clamps. The image is segmented by ring.

Word 0 holds the start word of each ring's segment, ring r in bits 8r+7:8r. A start of 0 means that the ring has no
segment, and all its 64 solutions are zero.

Each segment word carries one nonzero solution.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 33:0
     - solution (nonzero, or the unrepairable code)
   * - 39:34
     - Z, the number of zero solutions that come before it in the ring, counted from the previous segment word or from
       position 0
   * - 40
     - LAST, set when no nonzero solution follows in the ring
   * - 63:41
     - 0

A ring whose 64 solutions are all zero gets no segment. The compressor appends the segment of each analysed ring at
IMAGE_NEXT and then rewrites word 0 from its own copy of the table. CLEAR sets IMAGE_NEXT to 1 and writes word 0 as 0, so
rings that are not analysed afterwards have no segment. Because each nonzero solution takes exactly one word, the 255 words
after word 0 hold 255 repaired or unrepairable memories when each ring is analysed once after CLEAR. A ring analysed
again gets a new segment, and the words of its earlier one stay used until CLEAR. If a word would go beyond word 255, it
is not written, IMAGE_FULL and IMAGE_OVERFLOW are set, the ring's table entry keeps its old value, and the analysis
still completes. From then until CLEAR the compressor writes nothing, word 0 included, and IMAGE_NEXT stays at 256. An
image filled exactly to word 255 leaves IMAGE_FULL at 0.

The compressor runs behind the dispatcher, so logging, analysis and compression can all be active at once. It reads
at most one solution every other cycle, which leaves the solution store's register reads a free cycle and is still
faster than the engines. It has the
highest priority at the image port and is never stalled.

Fuse loader
~~~~~~~~~~~

At boot the fuse loader takes 512 words of 32 bits from the fuse controller's port. Word 2i is bits 31:0 of image word i
and word 2i+1 is bits 63:32, and the image word is written after its second half. The loader is armed when ``rst_n`` is
released and by TOP_COMMAND.RELOAD. After the 512th word it sets FUSE_DONE and starts the ring shift. FUSE_ARMED falls
with the 512th word. RELOAD clears FUSE_DONE, and the release of ``rst_n`` arms the loader with FUSE_DONE at 0.

Repair rings
~~~~~~~~~~~~

Memory m sits on ring m[8:6] at position m[5:0]. The decompressor keeps one cursor for each ring and serves all eight
rings at once. For each ring it reads the start from word 0, emits Z zero solutions and then the solution of each segment
word, and after the LAST word emits zeros up to position 63. It stops at position 64 whatever the words say, so a blank or
corrupt image cannot hang it. A cursor that passes word 255 goes on at word 0. A start of 0 gives 64 zero solutions,
which is what a new part with blank fuses needs.

Each ring shifts on ``ring_data`` while ``ring_shift`` is 1, one bit per clk cycle. The word of position 0 goes first,
each word with bit 0 first, 2176 bits in all. After the last bit, ``ring_update`` is 1 for exactly one cycle with
``ring_shift`` at 0. Position 0 is therefore the far end of the ring, the last register on it. ``ring_data`` is 0 whenever
``ring_shift`` is 0. A ring shift takes 2176 cycles (2.7 us) and the rings run in parallel. The shift starts after a fuse
reload or with TOP_COMMAND.SHIFT.

The decompressor reads word 0 first and then the first word of each ring that has a segment, in ring order and three
cycles a word. A ring without a segment starts shifting two cycles after word 0 arrives. The first ring with a segment
starts four cycles after that, and each further one three cycles after the one before, so with eight segments ring 7
starts 21 cycles after ring 0. While a ring shifts a word, its next segment word is read into a buffer of its own. The
reader takes the rings' requests in turn, so a word waits for at most one word of each other ring, 24 cycles in all,
while the word before it takes at least 34 cycles to shift. With the image port otherwise idle, no ring pauses.

The compressor, the fuse loader and the TAP come before the decompressor at the image port. A ring can therefore pause,
with ``ring_shift`` at 0, while they take the port from the waiting reader, and each such cycle lengthens that ring's
shift by at most one cycle. The bits and ``ring_update`` are unchanged. A shift takes at most 2176 cycles plus the number
of image accesses that the three make during it. A fuse reload makes 256 and a TAP access one, so a reload during an
analysis can lengthen a shift by at most 256 cycles plus one for each word that the compressor writes meanwhile.

Register port and TAP
~~~~~~~~~~~~~~~~~~~~~

The register port (``bira_cfg``) and the TAP (``bira_tap``, IEEE 1149.1 with BYPASS, IDCODE and the fuse data register)
are both always on. Their protocols and registers are in the interface description.

Throughput and sizes
--------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - memories
     - 512
     - 8 rings of 64
   * - log word
     - 256 bits
     - 16 cells of 16 bits, one word per memory, 64 words in each of 8 banks
   * - cells stored per memory
     - 16, of which at most 12 in a repairable memory
     - 3 cells in each of 2 spare rows and 2 spare columns
   * - ingress rate without analysis
     - 8 records every 2 cycles
     - each bank merges one record every 2 cycles (a read and a write), and records spread evenly over 8 banks
   * - analysis rate
     - one memory every 40 / ENGINES cycles (13.3 at three engines)
     - ENGINES engines at 40 cycles each
   * - solution
     - 34 bits
     - 2 x (1 + 9) + 2 x (1 + 6)
   * - fuse image
     - 256 x 64 bits, 255 repaired memories, each ring analysed once after CLEAR
     - word 0 is the table, one word per nonzero solution
   * - ring stream
     - 2176 bits per ring
     - 64 x 34
   * - fuse reload
     - 512 words of 32 bits
     - 256 x 64 bits
   * - ``in_ready`` path
     - 400 ps inside the block
     - 1250 ps period, less 812 ps outside and 38 ps uncertainty

While every engine is busy, the dispatcher's fetches take read slots from the banks, so the ingress rate that holds during
an analysis is lower than the idle rate. The workload run of the testbench prints it.

Size and engine count
---------------------

The first synthesis of the flow counted the cells of each unit. One engine came to 7,397 cells, against the 5,000 that the
plan assumed, and each fail-log bank to 3,375, most of them its 256-bit read and write registers. With four engines the
block held about 77,800 cells, and every count from three to six lies above the planned 48,000. ``ENGINES`` is therefore 3,
the count nearest the plan, which gives 64,576 cells in ``bira_ra`` and about 5,900 at the top. Three engines still keep
the analysis rate: the workload run measures 10.83 cycles per memory, so cycles per memory times engines is 32.5, within
the 40 that the specification allows. The run record in ``runs/`` gives the table per unit.

Floorplan
---------

The outline is a 1.5:1 rectangle at about 53% utilization of standard cells and macros over the core. The eleven macros
take about 13,900 um2 (eight fakeram7_64x256 of 33.25 x 46.8 um, two fakeram7_256x34 of 8.93 x 42.0 um and one
fakeram_256x64 of 16.72 x 42.0 um). The plan's first outline of about 240 by 160 um assumed 48,000 cells. The placed
partition at three engines holds 8,999 um2 of cells and 13,199 um2 of macros, so its core is 236.9 by 172.0 um (54.5%)
and its outline 239.058 by 174.15 um. The top's outline is then 273.834 by 183.33 um (50,202 um2, 1.49:1), with a
32.6 um west column and a 7.0 um north strip. With the top's own 1,111 um2 of cells and the image SRAM counted, the
cells and macros fill 48.8% of the top's core, because the column and the strip hold little logic.

Utilization is measured after routing over the top's core, with the standard cells and SRAMs inside ``u_ra`` counted in
place of its outline. Well taps, fillers and decaps are left out. ``make final-checks`` holds this figure to 50 to 56%,
three points either side of 53%. The band is wider than the two points by which the clock tree, timing repair and hold
buffers raise the figure after placement, where the outline was sized, and one point is 492 um2 of cells, so a netlist
that drifts by more than about 1,500 um2 from the frozen outline fails. The partition's second layout and the top
of release 1.0 built on it (see ``runs/``) measure 50.9%, with 11,172 um2 of cells and 13,901 um2 of macros over a
core of 49,219 um2.

CI places only the partition, so ``make floorplan-check`` holds the placed partition's own cells and macros to 51.5 to
57.5% of its core, three points either side of the 54.5% for which the core was sized. This catches a netlist that has
outgrown the frozen partition outline before anything is routed. The routed partition's own figure (56.8% after the
ECO) is only reported, because the top's figure counts it.

The outline is frozen with the RTL (see RTL freeze below). Signals use M1 to M7, and M8
and M9 carry only power.

The always-on region is a column about 30 um wide at the west end and a strip about 6 to 8 um tall under the north-edge
pins.
The column holds the register port, TAP, fuse loader, synchronizers and, at its south end, the fuse image SRAM with its pins
facing east, next to the decompressor and the ring pins. The strip holds the ingress port buffers and the eight ready
clamps, each right above its ingress slice, with the register that drives each ready clamp's enable beside it. ``u_ra``
fills the rest.

Inside ``bira_ra`` the data flow runs north to south and then west:

* Under the north edge, a band about 12 um tall holds the eight ingress slices in ring order and the crossbar.
* A row of four fail-log SRAMs follows, placed as two mirrored pairs so that each pair's pins face a shared vertical street
  about 16 um wide. The two streets carry crossbar requests down and fetch words out.
* A band about 40 um tall across the middle holds the engines and the dispatcher. An engine is about 5,000 cells, and the
  band must also hold six of them.
* A second row of four fail-log SRAMs is aligned with the first, so that the same streets continue. The two solution SRAMs
  and the compressor sit at the west end of this row, next to the image SRAM in the always-on column.

Pins
~~~~

Ingress pins are on the north edge in ring order from the west. The fuse port, TAP, register port, clocks, resets and test
pins are on the west edge. The repair rings leave on the south edge within the span of the west column. The partition's
ingress pins sit on its north edge on M7, each right under its top pin, and all its other pins on its west edge on M6,
because M7 runs vertically. Each ingress channel takes a 29.9 um slot in the order ``in_valid[c]``, its 64 data bits and
``in_ready[c]``. The partition's M7 supply straps end at its core's edge, and the router reaches each ingress pin in
the 1.08 um between the core and the die's edge.

Power grid
~~~~~~~~~~

The partition's grid has M1 and M2 rails, M5 straps every 2.7 um, M6 straps every 5.4 um and M7 pairs (VDD_RA and
VSS, 0.288 um each) a third of an ingress slot apart (9.96 um), the first half that from the west edge. At the peak
window the partition draws 75.1 mW, 107 mA at 0.7 V, or 2.6 uA/um2 on average, and its SRAMs draw 1.7 to 2.9 mA each
at their M4 supply bars. The pitches are chosen from that current. The drop along a strap fed at both ends grows with
the square of the feed pitch, so at a 9.96 um M7 pitch the M6 straps lose about 0.2 mV (2 mV at the slot pitch of
29.9 um), and the 2.7 um M5 pitch keeps every cell within 1.35 um of an M2-to-M5 stack. Every SRAM has at least one M7
pair over it, and its supply bars are joined to every M5 strap that crosses them. The M7 pairs take about 10% of the
M7 tracks and the M5 straps about 12% of the M5 tracks, which leaves the rest to the ingress and crossbar wiring.

Every M7 strap is a supply pin, cut into 2.4 um pieces where the top's straps cross it: VDD_RA pieces from 2.7 um above
the partition's south edge and VSS pieces from 8.1 um, each every 10.8 um. The top's grid has M8 pairs of 2.0 um every
10.8 um over the whole block, VDD_RA (or VDD over the always-on region) with VSS 5.4 um above, so that each pin piece
has a strap of its own net and a via array over it, and the VSS straps of both grids meet end to end. M9 straps of 3.0
um under the bumps and 1.6 um halfway between them carry each bump's current to the M8 straps. In the always-on
column each of VDD and VSS has a second 3.0 um M9 strap, 2.5 um outside the bump column's pair, because the column's
south end, with the image SRAM, draws its current 50 um along M9 to the nearest bump of each net. In the always-on
region the M5 straps reach the M8 straps through five-row stacks of M6 and M7 landings, at most 5.4 um away. Bumps sit
on a 50 um pitch over the whole block, with VDD, VDD_RA and VSS each on bumps of their own and VDD bumps over the
always-on region. Each bump is modelled as feed points across its pad.

The static drop must stay within 3% per rail at 1.25 times the peak workload. It is shared between the levels: 0.4% inside
the partition and 2.0% at the top, both at the peak workload's power. The peak workload is all channels streaming while
every engine searches and the compressor writes. The SRAM powers used are 2.0 mW per active fakeram7_64x256 or
fakeram_256x64 and 1.2 mW per fakeram7_256x34. These results are estimates, because the SRAM views are abstract.
Inside the partition the worst drop is at clock buffers at the end of a row beside an SRAM: no M5 strap reaches into
the SRAM's halo, so the M1 and M2 rails feed such a cell from one side only, over up to 1.7 um, and nearly half of the
drop lay there in the second layout (0.56% on VDD_RA and 0.41% on VSS, against 0.4%). After the tree, the flow moves
every clock buffer that stands within 5 um of an SRAM's outline, corners included, out to 5 um (2 um of halo and up to
2.7 um to the row's first M5 strap). Releases 1.2 and 1.3 kept that clearance only beside an SRAM's sides and read
0.39% on VDD_RA and 0.38% on VSS, with the worst VDD_RA point at a bank clock buffer off an SRAM's corner. Their worst
VSS point was two BUFx24 of one tree level that the tree builder had put at one spot, on adjacent rows sharing the VSS
rail between them, so the flow also moves big clock cells apart until no two on the same or adjacent rows stand within
5 um of each other, each by at most 10 um. Release 1.4 reads 0.355% on VDD_RA and 0.361% on VSS, both at the
registers at the west end of the rows right of bank 7's SRAM, where no clock cell stands; the target for release 1.4
was 0.36%.

Partition port budgets
----------------------

``bira_ra`` is signed off on its own, so each of its ports carries a budget that is derived from the top's. Like the
top's, every budget counts from the mean clock arrival at the registers of its own level. The derivation assumes that the
top's clock tree brings clk to the partition's registers at the top's mean arrival. Any difference between the two
arrivals moves slack from one level to the other, one picosecond for one, and only flat timing across both levels shows
it.

A cycle of 1250 ps less 38 ps of setup uncertainty leaves 1212 ps to share. The delays below are the SS figures of the RVT
cells with the 5% late derate, driving the loads they see in the floorplan.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget
     - Top's part
     - Partition's part
   * - ``in_valid``, ``in_data``
     - in
     - 872 ps
     - 812 ps outside, 60 ps port buffer and wire
     - 340 ps
   * - ``in_ready``
     - out
     - 932 ps
     - 120 ps clamp, port buffer and wire, 812 ps outside
     - 280 ps
   * - ``rst_n``, ``rst_ready_n``, ``ctl_*``, ``sol_req``, ``sol_addr``
     - in
     - 400 ps
     - 400 ps
     - 812 ps
   * - ``sts_*``, ``sol_valid``, ``sol_data``, ``img_*``
     - out
     - 600 ps
     - 600 ps
     - 612 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40% of the clk period
     - as at the top
     - 60% of the clk period

Every budget has a minimum of 0 ps, so hold is checked with no help from outside. The flow's repair keeps 15 ps of hold,
because 21 ps put a hold buffer on nearly every scan path (9,598 endpoints, and the resizer stopped at its limit of
13,918 buffers). After the tree and at global route, the repair fixes setup first and then hold in a pass of its own,
in which the HB1xp67 to HB4xp67 delay cells (LVT and RVT) are free. The kit's dont-use list bars every ``*xp*`` cell
everywhere else, because ``repair_design`` takes an HB cell as a slew buffer and its net then breaks the slew limit.
The partition's ECO then works on the routed wires, timed from their extraction with the port
budgets counted from the routed mean arrival, as sign-off counts them. In the detailed route step, while the router
still holds its routing, threshold swaps bring hold to 14 ps where a path has a cell to slow, and an HB2xp67 delay cell
in front of the endpoint brings every endpoint still under 10 ps to 10 ps, since a flop's QN wired straight to the next
flop's SI has no cell to slow; the router then routes only the changed nets again. ``make final-checks`` holds the
cells that hold repair and the ECO insert in the partition (named ``hold*`` and ``eco_hold_*``, of any master) to at
most 4,464, half of the 8,929 in release 1.3, and its log gives them by the class of the endpoint that each protects. In the fill step, threshold swaps alone mend
what the final extraction still shows (setup and hold paths under 14 ps, and the driver of a net over its slew limit),
since they keep the wiring. The route step's ECO aims at 5 ps of setup only, and in release 1.4 the routed partition
read +5.2 ps after it; the fill step's swaps to faster flavors then brought it to +14.1 ps on their own extraction (+14.4 ps at sign-off). Hold inside the
partition reads up to 6 ps worse in the top's flat timing than in its own run, so 10 ps leaves 4 ps there. The top's
own ECO mends hold to 8 ps. Every input is driven by a BUFx4_ASAP7_75t_R and every output loads 5 fF, as at the top.

Ingress
~~~~~~~

Outside the block, a record arrives 812 ps after the clock edge. At the top it passes one port buffer in the north strip
(52 ps into 5 fF) and about 8 um of wire to the partition's pin right below, 60 ps in all. The partition therefore sees
872 ps and keeps 340 ps for its own input buffer and the setup of the slice's pin register.

``in_ready`` is the tight one, because the world outside takes 812 ps of the 1212. The ready register in the slice drives
the partition's pin, then the clamp (AND2x2_ASAP7_75t_R, 43 ps) and the port buffer (52 ps) in the strip, which are about
95 ps. With the strip's short wires this is rounded up to 120 ps, so the partition's output delay is 932 ps and it keeps
280 ps for the register's clock to output (67 ps) and its output buffer.

West edge
~~~~~~~~~

The commands (``ctl_*``), the solution reads and the two partition resets come from registers in the always-on column. The
top needs their clock to output (67 ps), the reset gate for ``rst_n`` and ``rst_ready_n`` (43 ps) and up to 40 um of wire,
about 150 ps, and gets 400 ps. The partition keeps 812 ps, which its reset and ``ctl_iso`` trees need to reach every
register from the west edge.

Every partition output passes a clamp (43 ps) at the top. The longest path behind a clamp is the image write, through the
image port arbiter to the SRAM's pins, whose setup is 50 ps (55 ps with the 10% derate of a typical-only view), about
250 ps in all. The top gets 600 ps, and the partition keeps 612 ps to bring a registered output from the compressor, the
solution store or the analysis control to its west edge.

Test
----

Scan has 16 chains in ``bira_ra``, and two on clk and one on cfg_clk at the top, each within one clock and one power
domain. Flops are replaced by scan flops and stitched by location in the layout, so the RTL ties ``scan_out`` to 0.
In ``bira_ra`` each chain takes the flops of one horizontal stripe after global placement, and after the clock tree
the flow stitches the same flops again by clock arrival. Flops behind one clock gate or leaf buffer stay together, and
the groups follow each other from the latest-clocked to the earliest at the fast corner, so that each hop between
groups launches from a later clock than it captures with. A hop longer than 30 um gets a BUFx4 beside the flop that
launches it. Each chain's first and last flops are port registers, so they are chosen within 10 ps of the mean
arrival at both corners and nearest to their pins. The chain count, each chain's members and length (603 or 604
flops), clock, power domain and ports stay as they were. Each of the top's chains ends on an AND with ``test_mode``, so ``scan_out[18:16]`` are low in functional mode, and a buffer beside each of these pins drives it. The TAP
stays out of scan so that it keeps working while scan is active. The other flops outside scan are those with an
asynchronous set or reset, for which ASAP7 has no scan flop: ISO, RA_RESET, the first stage of the ``rst_n`` and
``cfg_rst_n`` synchronizers and the two flops that bring ``trst_n`` into clk. ``test_mode`` enables every clock gate, bypasses the
reset synchronizers and forces ISO and RA_RESET to 0. ``scan_en`` selects shift.

Capture is stuck-at only, with ``test_mode`` at 1 and ``scan_en`` at 0, and at the shift clock's period of 10 ns. At-speed
capture is not claimed. Each capture pulse clocks one scan domain, clk or cfg_clk, and never both at one tester edge,
because clk's tree is delayed to meet the partition's insertion and cfg_clk's is not, so the two would race. Paths
between clk and cfg_clk are therefore not captured, and the pattern generator masks the registers at their ends. The
tester holds ``rst_n``, ``cfg_rst_n`` and ``trst_n`` at 1 through capture. With the synchronizers bypassed, a
reset that moved in capture would reach the clear logic of its domain's registers in the same cycle, so the capture
mode holds the three resets at 1 by case analysis. The TAP is outside scan and is timed in capture as in the other
modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - clk
     - Resets
   * - func, ra_off
     - 0
     - 0
     - 1.25 ns
     - timed as asynchronous inputs
   * - shift
     - 1
     - 1
     - 10 ns
     - timed as asynchronous inputs
   * - capture
     - 1
     - 0
     - 10 ns, clk and cfg_clk pulsed apart
     - held at 1

Verification
------------

The Python reference model (``model/``) gives the expected solutions, image words, ring streams and register-visible
status for any fail pattern, with the engines' search order. The self-checking testbench (``tb/``) drives the top level
and checks every output against the model's vectors in ``tests/cases/``. Its workload run first measures uncontended
ingress latency, then streams all eight channels while the engines analyse earlier memories and the compressor writes
(the peak window for power and IR drop), then analyses a ring of worst-case memories. It prints ``ingress_latency_max``,
``memory_cycles_max``, ``cycles_per_memory``, ``engines`` and the ingress rate held during the peak window. Its
reload run writes RELOAD while the compressor writes the image and then reads, through the TAP, every image word whose
write from the fuse loader waited for the image port. Such a word must hold the loaded value, or one that the
compressor wrote meanwhile.

The partition's final netlist is proved against its RTL by the rtl check of ``signoff run``, which pairs registers by
name. Synthesis therefore maps every register array to flops before the arrays' constant-address writes can be merged
into wide words (``flow/scripts/synth_canonicalize.tcl``), so each flop keeps its array's RTL name and index.

Mutants
~~~~~~~

``signoff run`` draws mutants of the RTL and requires a bench run to fail on each. A survivor gets a better bench case
unless it changes nothing that the pins can show within this specification. Such survivors are listed below with the
reason, and the RTL is never changed to remove one.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Drawn in
     - Reason it cannot be caught
   * - A fail-log bank's clock-gate enable held at 1 (``clock_enable`` in ``bira_log_bank``, or one of its terms
       stuck at 1)
     - ``hornby_bira``, numbers 3 and 109 of its draw
     - Only the slot-parity flop ``read_slot`` sees the extra clock edges, so an idle bank keeps alternating its read
       and write slots. Merges, fetches and their order are unchanged. The first record after an idle spell can then
       meet the other slot parity and wait one cycle more or less for its read slot. Its latency stays within the 6
       cycles that Fail-log banks allows, so no outcome that this specification fixes changes.

RTL freeze
----------

The RTL was frozen at commit 70d0ff9. From then on an RTL change needs a reason from a
report, a review finding or a failing test, and that reason is given in the commit message and in the review table. The
outline is frozen with it:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Utilization at placement
   * - ``hornby_bira``
     - 273.834 x 183.33
     - 50,202
     - 1.08 to 272.754 by 1.08 to 182.25
     - 48.8% of cells and macros, the partition counted by its contents
   * - ``bira_ra``
     - 239.058 x 174.15
     - 41,632
     - 236.9 x 172.0
     - 54.5%

These RTL changes were made after the freeze:

.. list-table::
   :header-rows: 1

   * - File
     - Change
     - Reason
   * - ``rtl/bira_tap.sv``
     - ``trst_n`` no longer clears ``fuse_write`` and ``fuse_addr``. Capture-DR reads the last address from a register
       of its own, which ``trst_n`` still clears.
     - review case D6, found by the top's crossings check
   * - ``rtl/bira_dispatch.sv``
     - The check that a loaded engine is idle starts at the first reset. The netlist is unchanged.
     - the top's gate-level simulation from a random start, in which the partition ran unreset for two cycles
   * - ``rtl/bira_tap_clk.sv``, ``rtl/bira_cfg_clk.sv``
     - The read word of the FUSE register and of the register bridge changes only in the clk edge that moves its
       acknowledge toggle. ``rst_n`` alone no longer clears it, so a finished access keeps its data through the reset,
       and an access that the reset cuts off reads 0. ``rst_n`` while the TAP is in reset, as at power-on, clears the
       FUSE word, so that no Capture-DR loads an unknown word.
     - A FUSE read finished before ``rst_n`` captured 0, and the TCK and cfg_clk sides could take the word while the
       reset changed it.
   * - ``rtl/bira_cfg.sv``
     - The four cycles after the register port's reset hold back only clk-domain accesses.
     - An access to IDENT or CTRL in the first cycle after ``cfg_rst_n`` took five cycles, against two.
   * - ``rtl/bira_ring_out.sv``
     - Each ring reads its next segment word while the current one shifts, into a word buffer of its own, and the image
       reader can take a new request in the cycle of a delivery.
     - A ring paused four cycles before each segment word after the first, so a shift took up to 2,424 cycles.
