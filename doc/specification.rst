=============================
Porchlight-PFC specification
=============================

Porchlight-PFC is the policy flow cache of one ingress pipeline of the campus
switch. It hashes two lookup streams into a 4,096-entry flow table held in four
banks, answers every lookup with a verdict in order per stream, re-evaluates
entries whose policy epoch is old against a 128 x 128 rule matrix, and carries
the 512-bit descriptor bus from the parser to the traffic manager through two
register stages. The chip has two of these blocks, one per pipeline, built from
the same netlist.

The block is implemented flat as one level, ``pfc``, with the top module
``pfc_top``, in ASAP7 at 909 ps (1.1 GHz) at SS, 0.63 V, 100 C. We keep it flat
because about 50,000 cells and ten macros fit one OpenROAD run, and the widest
span of the block, about 350 um, is crossed by a buffered wire well inside one
cycle. A partition would add abstracts, budgets and a split of the IR limit
with no timing benefit.

What is seen at the ports and registers, the hash definitions, the entry
layout and the outcome of requests that meet are given in the Porchlight-PFC
interface document. This document gives the plan behind it: the pipeline,
scheduling, sizes, clocking, floorplan, power and test.

Parameters
==========

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Notes
   * - ``NUM_BANKS``
     - 4
     - 3 to 6 are accepted after trial synthesis. At 3 banks the throughput
       target becomes 1.5 lookups per cycle.
   * - Bank queue depth, per port per bank
     - 4
     - From the cycle model
   * - Reorder buffer, per port
     - 32 slots
     - From the cycle model (5-bit slot number)
   * - Kept-word registers, per bank
     - 4
     -
   * - Flow table
     - 256 x ``NUM_BANKS`` buckets of 4 ways
     - 4,096 entries at 4 banks

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Module
     - Function
     - Placement
   * - ``pfc_lookup_in`` (x2)
     - Two-entry input skid, ``lkpN_ready``
     - Middle band, west
   * - ``pfc_hash`` (x2)
     - CRC-32C signature and CRC-32 index in two stages
     - Middle band, west
   * - ``pfc_dispatch``
     - Bank queue push, reorder slot, stall of the hash stages
     - Middle band, west
   * - ``pfc_reorder`` (x2)
     - Reorder buffer and result register
     - Middle band, west
   * - ``pfc_bank`` (x ``NUM_BANKS``)
     - Port queues, arbiter, bucket locks, kept words, compare, way choice,
       write-back, two memory ports
     - Queues and arbiter in the middle band, memory ports and compare in the
       bank channel
   * - ``pfc_rule_matrix``
     - Lookup copy of the matrix, its port arbiter, verdict select
     - North matrix channel
   * - ``pfc_fill``
     - Fill port unit
     - Middle band, east
   * - ``pfc_walker``
     - Epoch register, pending advance, sweep, walker copy, parity error
       count
     - Middle band, east, and south matrix channel
   * - ``pfc_ring_node``, ``pfc_ring_regs``
     - Ring node in ``ring_clk``, crossing, register map in ``clk``
     - Middle band, east
   * - ``pfc_tap``, ``pfc_bist``
     - IEEE 1149.1 TAP, March C- engine and initialization
     - Middle band, east
   * - ``pfc_desc_stage`` (x2)
     - One descriptor register stage, no reset
     - Columns at the west and east edges

SRAMs, clock gates and synchronizers sit behind wrappers (``pfc_sram_256x128``,
``pfc_sram_256x256``, ``pfc_clock_gate``, ``pfc_sync``, ``pfc_reset_sync``).
``pfc_mem_port`` holds the SRAM input registers, the BIST mux ahead of them,
its own copy of the BIST bus and the comparator with the sticky fail bit, so
every macro input is driven straight from a flop.

Lookup pipeline
===============

Edges are counted from the edge that accepts the lookup (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Hit or miss
     - Stale hit
   * - 0
     - Input skid register
     - Same
   * - 1, 2
     - Hash stage 1 (linear part of each key half) and stage 2 (sum and
       constant)
     - Same
   * - 3
     - Dispatch: bank queue entry written, reorder slot allocated
     - Same
   * - 4
     - Bank grant. The SRAM input registers load, the bucket is locked and a
       kept word is reserved.
     - Same
   * - 5
     - The macros sample the read
     - Same
   * - 6
     - Four-way compare, parity and epoch check straight from ``rd_out`` into
       the bank result register. Both macro words are captured whole with
       the compare flags.
     - Same, and the stale request is registered
   * - 7
     - Reorder buffer
     - Matrix input registers load. The kept word loads from the captured
       read.
   * - 8
     - Result register
     - The lookup copy samples, epoch captured
   * - 9
     -
     - Verdict select register, new verdict and epoch sent to the bank
   * - 10
     -
     - Reorder buffer. The bank registers the new verdict, epoch and parity
       beside the kept word.
   * - 11
     -
     - Result register. The refresh write is granted and the bucket lock is
       released.

A hit or miss therefore leaves at 8 and a stale hit at 11, inside the
requirement of 12 cycles without contention. No stage can be added to the
stale path. The compare reads the macro output directly, because a read
register behind the macro would put the stale hit at 12 and leave no margin.

Only narrow registers load from ``rd_out`` at edge 6: the bank result, the
stale request, the kept-word and lock release and the walker flags. The wide
words (kept word, fill way and fill word) are built one edge later from the
captured read. At first placement the 64-bit parity tree and the way choice
feeding 128-bit load enables failed by up to 207 ps, and the capture removes
that path without moving any lookup result. A fill write is granted one
cycle later than it would be without the capture.

Scheduling
==========

Bank arbitration
----------------

The queues, arbiters and bucket locks of all banks sit together in the middle
band, so both ports can push into one bank in the same cycle. Each bank
receives only its granted access, about 90 bits, and returns a result of about
50 bits. Per bank and per cycle one access is granted, in this order:

1. a pending write-back: stale refresh first, then fill write, then walker
   write,
2. a walker read whose one-in-sixteen credit is due,
3. a fill whose one-in-sixteen credit is due,
4. the lookup queue heads, older dispatch first and port 0 on a tie,
5. a fill,
6. a walker read.

These rules hold the design to the figures of the cycle model:

- A write-back never waits. A stale refresh is granted at edge 11, two edges
  after its verdict select, and at most one arrives per bank per cycle because
  the matrix gives one verdict per cycle. A write blocks reads in the cycle in
  which it is granted.
- The credit counters count reads only. Each saturates at 15, and its class is
  due at 15 when it has a request.
- Every access locks its bucket from its grant. A current hit or a miss
  releases the lock at its compare. A stale hit, fill or walker access releases
  it at the grant of its write, because a grant in the next cycle reaches the
  macro after that write. An uncontended stale hit holds its bucket from edge
  4 to edge 11. A walker access that changes no entry writes nothing and
  releases the lock when its evaluation ends.
- A kept word is reserved at a lookup grant and freed at the compare, or for a
  stale hit at the grant of its write-back. A lookup read is granted only while
  a kept word is free, counting reservations. Fills and walker reads have their
  own word storage.
- Each port queue is a FIFO and only its head is a candidate. A head blocked by
  a lock holds up only its own queue.
- The ready flags of the queues and of the reorder buffers are flops loaded
  from the next-state occupancy, so a slot freed at one edge can be used at
  the next.

Lookup matrix port
------------------

The lookup copy serves one read per cycle, in this order: a ring commit, a fill
whose one-in-sixteen credit is due, stale requests (round robin over the banks,
oldest first within a bank), any other fill, ring read-back. A ring commit and
a read-back are done once per request. The verdict select register stamps the
epoch of the matrix read, so an entry never holds a verdict older than its
epoch.

Fill unit
---------

The fill unit holds two fills, one in its input register and one that reads
the matrix and then waits until the fill storage of its bank is free. The
matrix read does not wait for that storage, and the next fill is accepted as
soon as the one ahead has moved on to its matrix read. The bank then reads the
bucket, chooses the way and writes the entry as described in the interface
document.

Counted from the bank grant of the fill read (edge *g*):

.. list-table::
   :header-rows: 1

   * - Edge
     - Fill in the bank
   * - *g*
     - Grant, bucket locked
   * - *g* + 1
     - The macros sample the read
   * - *g* + 2
     - Both macro words captured with the compare flags
   * - *g* + 3
     - Way choice and merged 128-bit word registered
   * - *g* + 4
     - Write granted at the earliest, bucket lock released

An access of the same bucket that waits behind the fill is granted at *g* + 5
at the earliest.

Epoch of a fill
---------------

A fill keeps the epoch of its matrix read all the way to its bank write and is
never stamped again at the write. Stamping it at the write would pair a
verdict of one epoch with a later epoch, and the entry would then be taken as
current with an old verdict.

The consequence was found by the ordering models. A fill reads the matrix in
epoch *e*, an advance starts a sweep, and the sweep passes the bucket before
the fill's bank read. The fill lands stamped *e* after the sweep has gone by,
and a second advance can follow when that sweep ends. An entry can therefore
be up to two epochs behind the current epoch, not one. It is still correct,
because it is stale and the next lookup or sweep re-evaluates it.

The two-epoch limit holds only while every fill lands well within one sweep.
A sweep takes at least 512 cycles (one bucket in flight per bank), and the
longest fill in the cycle model is 36 cycles at 4 banks and 43 at 5. The
credits bound a fill under any traffic, but the bound is not proven. We
estimate the worst case, a fill behind the previous fill to its bank, a
walker lock and both credits, at about 100 to 160 cycles. A fill that took
longer than a sweep could fall further behind and, after 256 advances, look
current.

Walker
------

The walker owns the epoch register and the pending advance. On each advance it
starts a sweep of every bank at once. Each bank reads its buckets in order
under the walker credit and idle cycles, and sends each entry that needs
re-evaluation to the walker copy, which serves one entry per cycle across all
banks. Words that changed are written back.

Sizing and throughput
=====================

The cycle model (``model/cycle_model.py``) sizes the queues and reorder
buffers on the sustained workload: both ports offered every cycle, uniform
hashing, 10% stale hits and the walker sweeping all the time. It follows the
bank pipeline above, including the refresh write at edge 11. The figures are
the worst of three seeds over 20,000 measured cycles, from its output file
``model/results/cycle_model.txt``, which is generated by
``python3 model/cycle_model.py --seeds 3 --window 20000 --queue-depth 4
--rob-depth 32`` and compared with a fresh run by ``make -C model model``.

.. list-table:: Sustained workload at the chosen size (queue 4, reorder buffer 32)
   :header-rows: 1

   * - Banks
     - Lookups per 1,000 cycles
     - Target
     - p99 latency
     - Sweep cycles
   * - 3
     - 1,929
     - 1,500
     - 22
     - 3,761
   * - 4
     - 1,972
     - 1,800
     - 26
     - 4,102
   * - 5
     - 1,982
     - 1,800
     - 30
     - 5,126
   * - 6
     - 1,978
     - 1,800
     - 34
     - 6,150

At 4 banks a queue depth of 3 gives 1,941 and 2 gives 1,836. A reorder buffer
of 16 gives 1,963, of 12 1,933 and of 8 only 1,699. We keep 4 and 32 for the
margin. With both ports offered every cycle the block runs saturated, so the
mean latency (19.3 cycles at 4 banks) is set by the reorder buffer occupancy.
All four kept words of a bank are in use on about 0.4% of bank cycles.

Just after an advance with a warm table every hit is stale, and throughput
falls to 933 lookups per 1,000 cycles at 4 banks, bound by the one read per
cycle of the lookup copy. Fills still wait at most 15 matrix cycles, and the
longest fill from acceptance to its write grant is 36 cycles (43 at 5 banks).
This is the expected behaviour for the short time until the sweep has
refreshed the table. With fills offered on the sustained workload at 0.05,
0.10 and 0.25 per cycle, throughput stays at 1,973, 1,971 and 1,968.

The measured figure on the RTL and on the final netlist comes from the
testbench run ``+test=sustained``, which the sign-off limits hold to at least
1,800. It prints 1,978 on the current RTL.

Sweep time
----------

A sweep reads 256 buckets per bank. With every entry valid and old, the walker
copy must re-evaluate 1,024 entries per bank at one entry per cycle shared by
all banks, 4,096 cycles at 4 banks. The walker credit allows one read in 16
cycles per bank under full lookup load, 256 x 16 = 4,096 cycles, so the two
limits are equal at 4 banks. The model gives 4,102 cycles (3.7 us). At 6 banks
the matrix limit rises to 6,144 cycles. At 3 banks idle bank cycles bring the
sweep below the credit limit, to 3,761 cycles. An advance that arrives during a sweep
waits as pending, so a sweep always ends before the next epoch step.

Cell count and bank count
-------------------------

The bank count was chosen from trial synthesis of the first full RTL with the
flow's synthesis script (``flow/synth.tcl``), ``NUM_BANKS`` overridden at
elaboration.

.. list-table:: Synthesized size of the first full RTL
   :header-rows: 1

   * - ``NUM_BANKS``
     - Cells
     - Cell area
     - Throughput target
   * - 3
     - 59,141
     - 9,616 um2
     - 1.5
   * - 4
     - 64,597
     - 10,400 um2
     - 1.8
   * - 5
     - 76,586
     - 12,300 um2
     - 1.8

No accepted setting comes near 50,000 cells. Most of the count does not scale
with the banks: one bank fewer saves only 5,456 cells (8%), while the hash
units, reorder buffers, descriptor stages and the matrix copies with their
memory ports stay as they are. Three banks would also lower the throughput
target to 1.5 lookups per cycle. We therefore keep ``NUM_BANKS`` = 4 and
accept a block above the planned 50,000 cells.

The timing fixes made after the first placement (the read capture in the
banks and the BIST bus copies in the memory ports) add about 1,470 flops. The
flow's synthesis of the current RTL gives 73,158 cells and 11,600 um2 at 4
banks.

Clocking
========

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Contents
   * - ``clk``
     - ``clk``
     - 909 ps
     - Everything except the ring node and the TAP
   * - ``ring_clk``
     - ``ring_clk``
     - 5 ns, asynchronous
     - Ring node, ring side of its crossing
   * - ``tck``
     - ``tck``
     - 20 ns, asynchronous
     - TAP controller, instruction and data registers

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - 909 ps, 5 ns, 20 ns
     - Test mode off
   * - ``shift``
     - All three at 10 ns
     - Test mode on, ``scan_en`` = 1
   * - ``capture``
     - As ``func``
     - Test mode on, ``scan_en`` = 0
   * - ``bist``
     - As ``func``
     - Memory BIST running under the TAP

Every mode closes at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. Every
clock carries 30 ps of setup and 8 ps of hold uncertainty.

Crossings
---------

- Ring commands cross from ``ring_clk`` to ``clk`` through one held register
  and a four-phase request and acknowledge, with a ``pfc_sync`` on each side.
  The held register is stable while the request is raised. Read data return in
  a ``clk`` register that ``ring_clk`` reads after it has seen the acknowledge.
- Initialization done and memory busy reach the ring node through
  ``pfc_sync``.
- The BIST start level from the TAP is synchronized into ``clk``. The result
  (done, fail, map) is synchronized into ``tck`` bit by bit. ``fail`` and the
  map are loaded early in the closing clear and do not change in the 253
  cycles before ``done`` rises, so a capture that shows ``done`` = 1 also
  shows the final map.
- Test mode is static during test.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers, and the
registers on port paths are held within 30 ps of that mean. The inside share is
the period less the outside budget and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Side
     - Outside
     - Inside
     - Inside path
   * - Lookup inputs
     - West
     - 364 ps
     - 515 ps
     - Pin to the skid register, placed at the pins
   * - Results and ``lkpN_ready``
     - West
     - 409 ps
     - 470 ps
     - Clock to output of the result register, to the pin
   * - Descriptor in and out
     - West, east
     - 455 ps
     - 424 ps
     - Pin to stage 1, and stage 2 to pin
   * - Descriptor stage 1 to stage 2
     -
     -
     - 879 ps
     - About 172 um of buffered M6 across the middle band
   * - Fill
     - East
     - 500 ps
     - 379 ps
     - Pin to the fill unit, and ``fill_ready`` to pin
   * - Ring
     - East
     - 2 ns
     - 2.97 ns
     - Pin to the node stage, and node stage to pin

The tightest internal paths are the arbiter, which feeds SRAM input registers
in a bank channel up to about 80 um away, and the compare, which reads
``rd_out`` and writes the bank result register in the same channel. The SRAM
clock pins are placed on a branch that arrives 20 to 50 ps before the
registers around them. That keeps the macros' 50 ps input hold without chains
of hold buffers and gives the read path the same amount.

Clock tree
----------

The ``clk`` tree serves about 17,700 flops (synthesis of the current RTL)
and the ten SRAM clock pins. It is
built on M5 and above with non-default rules. The SRAM clock pins hang on their
own branch, early by 20 to 50 ps. The ``ring_clk`` and ``tck`` trees are small
and local to the east of the middle band. Lockup latches (``DLLx1``) are placed
where a scan chain crosses from one clock to another.

Floorplan
=========

Core and die
------------

The outline was fixed at RTL freeze from the measured cell area. The plan
estimated 7,200 um2 of cells (scan flops 0.36 um2, logic about 0.09 um2),
which gave a core of 152.01 by 304.02 um. The first full RTL already placed at
64% in that core (run record First placement of the full RTL), and at RTL
freeze the placed cells measure about 13,900 um2 after the scan swap.

.. list-table:: Area at RTL freeze
   :header-rows: 1

   * - Item
     - Area
   * - Standard cells, placed, after scan swap
     - 13,900 um2
   * - 8 x ``fakeram_256x128`` at 16.72 x 84 um
     - 11,236 um2
   * - 2 x ``fakeram7_256x256`` at 33.25 x 84 um
     - 5,586 um2
   * - Total
     - 30,722 um2

At 52% utilization, counted as cells and macros over the core, the core needs
30,722 / 0.52 = 59,080 um2. The chip top places the die, so the die is the 2:1
rectangle with the long side north to south. With a margin of 2.16 um on every
side (40 sites, 8 rows), a core W wide is 2W + 4.32 um tall, and
W(2W + 4.32) = 59,080 um2 gives W = 170.8 um, so the die is 175.068 by
350.19 um (61,307 um2, 2.0003 to 1). The specification's limit on the die area
is 61,500 um2.

The tree, hold repair and setup repair add about 8% to the cell area after
freeze (15,080 um2 of cells at global route), which put a core of 170.748 by
345.87 um at 54.02%, outside the band of 52 +/- 2 points. The die therefore
stays as derived, and the core takes it all but 2.16 um at the north and south
edges and 0.432 um at the east and west edges. Both margins are whole M4 and
M5 pitches (45 and 9 x 0.048 um), so the macros and their pins keep their
place on the routing grid. The core is 3,226 sites by 1,281 rows, 174.204 by
345.87 um (60,252 um2), and the same cells then stand at about 53%.

Bands
-----

The block is three horizontal bands. The north band (84 um) holds banks 0 and
1 and the lookup copy of the matrix. The south band (84 um) holds banks 2 and 3
and the walker copy. The middle band, 345.87 - 2 x 84 = 177.87 um tall, holds
all the logic and all the signal pins.

Each bank's two macros face each other across a channel, with their pins
toward the channel and their clock pins toward the middle band. The channel
holds the SRAM input registers, the compare, the way choice and the four kept
words, so the 1,024 bits of read data of the four banks never leave their
channels. Each matrix has a channel on its pin side, toward bank 1 or bank 3.

In each band the pair of bank 0 (or 2) is placed from the west edge of the
core. The matrix copy is placed from the east edge, and the pair of bank 1
(or 3) follows to the west of its channel. What is left between the two pairs
is a slot.

.. list-table:: Macro placement (core coordinates, lower left x, in um)
   :header-rows: 1

   * - North band (y = 261.87)
     - South band (y = 0)
     - x
     - Orientation north, south
   * - Bank 0 low
     - Bank 2 low
     - 0
     - R180, MY
   * - Bank 0 high
     - Bank 2 high
     - 32.72
     - MX, R0
   * - Bank 1 low
     - Bank 3 low
     - 76.058
     - R180, MY
   * - Bank 1 high
     - Bank 3 high
     - 108.778
     - MX, R0
   * - Lookup copy
     - Walker copy
     - 140.954
     - MX, R0

The macro pins are all on the west edge in R0, with the clock, address and
enables at the north end. The orientations turn the pins toward each channel
and the clock ends toward the middle band.

.. list-table:: Widths across a band
   :header-rows: 1

   * - Item
     - Width
   * - Four bank macros, 4 x 16.72
     - 66.88 um
   * - Two bank channels, 2 x 16
     - 32.00 um
   * - Matrix channel
     - 15.456 um
   * - Matrix macro
     - 33.25 um
   * - Slot between bank 0 (2) and bank 1 (3)
     - 26.618 um
   * - Core width
     - 174.204 um

The macros are flush with the core edges, so no short rows are left beside
them. The north band and the south band are moved into the core by less than
one M4 pitch (48 nm), until the first pin of each macro lies on an M4 track.
The SRAM pins are 24 nm squares on M4 at six tracks, and flush with the edge
the flipped north band has every pin half a track off the grid, which leaves
the router no planar access to them. Every macro has a 1.08 um halo (4 rows) in which no cell is placed. The
slot lies between two macro edges without pins and is a dead end for logic,
so it holds no rows. Because the global placer ignores missing rows, the slot
in each band is also covered by a hard placement blockage. It stays open to
routing.

The M5 straps of the power grid keep at least 1.5 um from every SRAM pin
column, because a strap over a column blocks the vias that reach the pins from
above. ``pdn.tcl`` stops with an error if a strap comes within 1 um of one.

A bank channel holds about 280 SRAM input flops, 256 read-capture flops, 512
kept-word flops, about 260 flops of fill and walker word storage, the BIST
bus copies of its two memory ports and about 1,000 gates of compare and way
choice, some 590 um2. Inside its halos the channel offers 13.84 x 84 =
1,163 um2, so it is filled to about 50%, which leaves room for the 540 macro
pins that it routes. A matrix channel holds about 270 input flops, the BIST
bus copy and the verdict select, some 150 um2 in 1,117 um2. The matrix
channel is 3.456 um wider than the 12 um that it needs, so that banks 1 and 3
keep their place, and their pin columns their clearance from the M5 straps,
in the wider core.

Middle band
-----------

The middle band, 174.204 by 177.87 um (30,985 um2), holds the cells that the
channels do not. With the channel figures above that is about 11,200 um2, at
about 36%. The lookup ports, hash units, dispatcher, reorder buffers and
result registers are on the west, next to their pins. The bank queues,
arbiters and locks are in the centre, below and above the bank channels. The
walker, fill unit, ring node, TAP and BIST engine are on the east. Descriptor
stage 1 is a placed column at the west edge and stage 2 a column at the east
edge, and the 512 wires between them run straight across on M6, which takes
512 of the 2,779 M6 tracks of the band (18%).

Pins
----

All signal pins sit on the west and east edges of the middle band, on the
horizontal layers M4 (0.048 um pitch) and M6 (0.064 um pitch).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West
     - Lookup 0 and 1 (660), results 0 and 1 (116), descriptor in (513),
       ``clk``, ``rst_n``
     - 1,291
   * - East
     - Descriptor out (513), fill (59), ring with ``ring_clk`` and
       ``ring_rst_n`` (132), scan (33), TAP (5)
     - 742

Every pin group is centred on the middle of the band. The descriptor pins take
M6 so that each bit runs straight across on its own track.

.. list-table:: Pin columns over the 175.98 um band
   :header-rows: 1

   * - Pins
     - Layer
     - Step
     - Span
   * - Descriptor, 513 on each edge
     - M6
     - 4 tracks (0.256 um)
     - 131.07 um
   * - Other west pins, 778
     - M4
     - 3 tracks (0.144 um)
     - 111.89 um
   * - Other east pins, 229
     - M4
     - 15 tracks (0.72 um)
     - 164.16 um

The east M4 pins take the widest whole number of tracks at which 229 pins fit
in the band less 4 um. The scan pins are spread among them: the other east
pins are cut into sixteen equal runs, north to south, and the ``scan_in`` and
``scan_out`` pins of one chain sit together in the middle of each run, chain 0
in the northernmost. Each chain then starts and ends near the sector of the
block that it stitches. On the west, lookup 0 and result 0 are in the north
half and lookup 1 and result 1 in the south half, with ``clk`` and ``rst_n``
at the centre.

Routing layers
--------------

Signals use M2 to M7, with the clock tree on M5 and above. M1 and M2 carry the
cell rails. M8 and M9 carry only power.

Power
=====

Peak power is defined by the requirements: two lookups per cycle, a matrix
read every cycle, the walker running and the descriptor bus toggling at 50%.
For the IR analysis each 256x128 counts 4 mW and each 256x256 7 mW, each
accessed every cycle, so the macros contribute 8 x 4 + 2 x 7 = 46 mW. The
macros' Liberty already gives 3.1 mW each at 1.1 GHz, so the sign-off limits
add 0.9 and 3.9 mW per macro to reach those figures. The testbench run
``+test=peak`` produces the peak activity and is the sign-off power workload.
The cell power is measured from that run at sign-off. It is not estimated
here.

The peak run fills 3,840 flows and advances the epoch. While the walker
sweeps the table from bucket 0 up with its own copy, each port alternates an
old flow from the top buckets down, which is a stale hit and reads the lookup
copy, with a miss, and both ports step through the banks. The descriptor bus
carries new random data in every cycle. The window of 1,500 cycles ends before
the lookups reach the buckets that the walker has refreshed. The run fails
unless, over the window, the stale results show a lookup-copy read in at
least 95% of the cycles, the lookups reach 95% of two per cycle, the sweep
runs throughout and the descriptor bus toggles at 50%.

A matrix read in every cycle together with two lookups per cycle is not
reached. A stale hit holds a kept word for at least seven cycles, so a
standing backlog of stale reads at the matrix fills the four kept words of a
bank and stops its lookup grants. With seed 1 the run counts a lookup-copy
read in at least 1,470 of the window's 1,500 cycles (98.0%) at 1.978 lookups
per cycle (the sign-off bench run of ``runs/repair_readback.rst``).

A macro's enable is asserted only in a cycle that reads or writes it. A block
with no lookup or fill outstanding, the walker finished, no ring access in
progress and BIST off enables no macro, and every testbench run ends by
checking this for 256 cycles.

Static drop scales with current, so 3% per rail at 1.25 times peak power is
3 / 1.25 = 2.4% at peak, and that is the limit that we check. The block is
flat and fed directly from the bumps above it, so the whole 2.4% is its own.

Bumps
-----

The bumps stand on a 50 um pitch in a VDD and VSS checkerboard, with VDD in
the south-west corner. The array is centred on the die and keeps every 16 um
pad inside it, so the 175.068 by 350.19 um die carries 4 x 7 bumps from
(12.534, 25.095) um, 14 of each net. A bump feeds every M9 strap of its net
under its pad, at the pad's centre line and 6 um to either side. These feed
points are the sign-off sources of the drop analysis, and ``make
bump-sources`` prints them from the grid.

Power grid
----------

The current is densest in the west lookup input logic, which draws up to
4.7 W/mm2 in a 20 um square against 1.3 W/mm2 over the middle band. The
straps below M8 are sized for that density, uniformly over the core.

.. list-table:: Grid layers (one strap of each net per pitch unless stated)
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Share of the layer's tracks
   * - M1, M2
     - 0.018 um
     - 0.54 um (cell rails)
     -
   * - M5
     - 0.216 um
     - 10.8 um
     - 4.5%
   * - M6
     - 0.288 um
     - 5.4 um
     - 13.6%
   * - M7
     - 0.544 um
     - 10.8 um
     - 11.7%
   * - M8, M9
     - 1.9 um
     - 4.167 um step, in pairs
     -

M8 and M9 are aligned with the bumps. Their straps follow one another on a
50 / 12 um step in pairs of one net (VSS, VDD, VDD, VSS), and each bump row
(M8) and column (M9) is the centre of a group of four. Under every pad lie
exactly two straps of the bump's net, symmetric about its centre, so a VDD
bump and a VSS bump feed the same metal at six points each.
``bump_sources.tcl`` stops when a bump gets a different number of points.

M5 keeps a 10.8 um pitch, since a finer pitch cannot keep its straps 1.5 um
from the SRAM pin columns. It is widened to 0.216 um, which also gives each
V5 array four cuts in place of two. M6 and M7 carry little signal wiring (4%
and 3.5% of their track length on the last routed database, against 15% on
M5), so they take the density. The share of tracks counts each strap with
one minimum spacing on either side, over the core. The previous grid took
2.7%, 6.8% and 5.9% of M5, M6 and M7. Of the 1,026 pins on M6, 138 lie in
line with an M6 strap (66 with the previous grid), and their wires must change
layer before the first strap.

Drop budget
-----------

The 2.4% at peak (16.8 mV at 0.7 V) is shared out between the parts of the
current path as in the table below, which also gives what each part takes of
the worst pin's drop on each rail of the routed database. Only the total is a
limit, so a part may take more than its share while the sum stays within it.

.. include:: integration_figures.rst
   :start-after: .. DROP BY PART
   :end-before: .. END DROP BY PART

The sign-off drop analysis writes the current of every grid segment and the
voltage of every cell pin, but no voltage of the grid above the pins and no
figure per layer. We derive the parts from the worst pin of each rail:

- From the worst pin, the path follows at each node the grid segment that
  carries the most current, until it reaches a feed point.
- The rail part is the worst pin's drop less that of the pin nearest to the
  foot of the first via stack on the path. Both are solved pin voltages.
- The drop of the pin at the stack foot is shared out between the stacks, the
  straps and the mesh in proportion to current times resistance along the path
  above the foot. A wire takes the run's sheet resistance times its length over
  the strap width of the final DEF. A via takes the run's cut resistance over
  the cuts that one solver connection stands for, averaged over the net's vias
  on that layer.

The path leaves out the current that flows beside it, so its modelled sum is
not the solved drop, and only its proportions are used. The line under the
table gives the difference. The mesh part is largest where a pin lies between
two bumps of the other net, and the rail part is set by the 10.8 um M5 pitch.

Grid measurements
-----------------

We chose the grid on the routed database of the previous outline (93.1 mW at
TT), with its grid removed, rebuilt by ``pdn.tcl`` and checked by the sign-off
drop analysis. Signal wires were left in place, so those databases served the
drop analysis only.

.. list-table:: Drop at peak power on the previous outline, worst pin
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Record
   * - Previous grid (M5 to M7 at 10.8, 10.8, 21.6 um, mesh of 1.6 um at 12.5 um)
     - 19.7 mV (2.82%)
     - 22.6 mV (3.23%)
     - runs/route_third.rst
   * - Bump-aligned mesh of 1.6 um, M6 and M7 at twice the density, M5 0.12 um
     - 11.0 mV (1.57%)
     - 13.3 mV (1.90%)
     - runs/grid_from_bumps.rst
   * - As above, M5 0.216 um
     - 10.1 mV (1.45%)
     - 12.2 mV (1.74%)
     - runs/grid_from_bumps.rst
   * - As above, mesh of 1.9 um (this grid)
     - 9.4 mV (1.34%)
     - 10.6 mV (1.51%)
     - runs/grid_from_bumps.rst

The routed database of the new outline is measured by ``make signoff``. Its
drop and drop map follow.

.. include:: integration_figures.rst
   :start-after: .. DROP PER RAIL
   :end-before: .. END DROP PER RAIL

.. include:: integration_figures.rst
   :start-after: .. DROP MAP
   :end-before: .. END DROP MAP

Cells are mapped to RVT and LVT. Timing repair may use SLVT for at most 25% of
cells, which our own cell count checks after each run.

Test
====

Scan
----

The design has full scan in 16 chains, balanced within ten flops. After the
floorplan every ``DFFHQN`` is swapped to its scan equivalent (``SDFH``), with
SE on ``scan_en``. Our own script stitches the chains after detailed
placement, so the order follows the legal cell positions, and the detailed
placement that follows moves only the cells that the stitch adds. The
TAP controller, the instruction register and the reset synchronizers use
flops with asynchronous reset, which have no scan equivalent. They stay off
the chains, so test mode holds through shift and capture.

The chains are built as follows:

- Every chain starts and ends in the ``clk`` domain, because the scan ports
  are timed against ``clk``.
- The ``clk`` flops are cut into 16 sectors by bearing from the scan ports on
  the east edge, so each chain leaves ``scan_in[i]`` and comes back to
  ``scan_out[i]`` without a long wire.
- Within a run of one clock the order starts as a nearest-neighbour path and
  is shortened by 2-opt and Or-opt moves, measured from each QN pin to the
  next SI pin.
- The ``ring_clk`` and ``tck`` flops sit in one chain, spliced into its
  ``clk`` run where it passes closest to them. That chain runs from ``clk``
  to ``ring_clk`` to ``tck`` and back to ``clk``, with a lockup latch
  (``DLLx1``) at each of the three changes. Each latch is clocked by the
  launching clock and is open while that clock is low.
- No run of one clock ends on a synchronizer first stage.
- Each ``SDFH`` passes its QN to the next scan input, so the data inverts at
  every flop. A lockup latch, a buffer and the output gate do not invert.
- ``scan_in[i]`` is buffered at its pin. ``scan_out[i]`` is the chain output
  ANDed with ``scan_en``, so it is 0 in functional mode, as in the RTL.

Within each run of one clock the hops may add up to at most 25% more than a
nearest-neighbour tour of the same flops. Stitching nets may take at most 3%
of all signal and clock wire, judged on the routed block.

In the first trial of the stitch the 16,166 scan flops formed chains of 1,010
or 1,011 flops with three lockup latches. The
stitching was 3.21% of the placed half-perimeter wirelength, and 3.54% with
the hold buffers after the clock tree (run record Scan stitch, clock tree and
a first route). With about 17,700 flops in the current RTL a chain is about
1,100 flops long, a shift of about 11 us at 100 MHz. The chain list and the
polarity rule for patterns are given in the Porchlight-PFC test protocol,
section Scan.

Memory BIST
-----------

One March C- engine in ``clk`` drives all ten macros in parallel through one
broadcast bus. Every memory port registers its own copy of the bus next to
its macro (enables, address, pattern decoded one-hot, invert, check and
clear) and builds its background word from that copy. The copies carry a
keep attribute, because synthesis otherwise merges the identical flops of
all ten ports into one, and the merged copy put about 150 um of wire into
every compare and write-data path (up to -274 ps at first placement).

Each port compares its read data in 16-bit blocks, registers the block
results and ORs them into its sticky fail bit one edge later. The BIST mux
sits ahead of the SRAM input registers, so every macro input is driven
straight from a flop. Its select comes straight from the engine's
``bist_sel`` register, which the BIST mode constraints hold constant.

A March C- pass is 10 operations per address, 2,560 operations on 256
addresses. Nine backgrounds (solid and eight alternating) take 2,560 cycles
each plus two drain cycles, the closing clear adds 256 writes, and the last
write needs two more cycles to pass through the port copy. A run takes
9 x 2,562 + 256 + 2 = 23,316 cycles from the start edge in ``clk`` to done.
Through the TAP the start passes a synchronizer and done is seen at a later
Capture-DR, so a count from Update-IR to the first capture that shows done is
higher by the poll interval. The testbench run ``+test=tap_bist`` reports
23,718 cycles and ``make check-mbist`` on the RTL 23,758. The requirement is
under 50,000, shown in simulation of the routed netlist.

After ``rst_n`` the same engine writes zeros to every address of every macro
in parallel, 256 writes. Initialization done rises 258 cycles after the core
reset leaves its synchronizer (the 256 writes and two cycles for the last one
to reach the macro), at the 260th ``clk`` edge after ``rst_n`` is released.

Verification
============

- ``model/pfc_model.py`` is the reference model of the function: hashes,
  entry format, hits, stale re-evaluation, fills, walker, epoch and ring
  registers.
- ``model/cycle_model.py`` models the scheduler cycle by cycle and gives the
  sizing above.
- Two Murphi models check the ordering in one bank, described below.
- The self-checking testbench ``tb/pfc_tb.sv`` is written from this
  specification and the interface document. It predicts every result with its
  own hash and flow table model and checks every output in every cycle in which
  it is defined.
- ``signoff`` checks the testbench on the RTL and the netlists, coverage,
  mutants, equivalence, crossings, timing in every mode at both corners, the
  layout, power and IR drop.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Covers
   * - ``+test=sustained``
     - Throughput on the sustained workload, ``FIGURE lookups_per_kcycle``
   * - ``+test=peak``
     - Peak power activity: a stale hit and a miss every cycle during a
       sweep, descriptor bus toggling at 50%, with the window's matrix reads,
       lookups per cycle and toggle rate checked
   * - ``+test=latency``
     - Uncontended hit, miss and stale hit latency, hash vectors, both ports
       in one cycle
   * - ``+test=order``
     - One bank taking every lookup, lookups of one bucket and of one stale
       flow from both ports, kept-word overflow burst, mixed traffic with gaps
   * - ``+test=fill``
     - Way choice, duplicate and regrouping fills, fills 1 to 6 cycles behind
       a stale lookup of the same bucket, fills during a stale burst, fill to
       a missing bank, parity error and its sweep
   * - ``+test=ring``
     - Sequence rule, retries, bad addresses, frames for other nodes, commit
       and advance behind a busy crossing, advance merge, reads of ``STATUS``
       and ``MATRIX_READ`` after an advance or a commit while late repeats of
       an earlier read are on the ring, writes during ``rst_n`` and
       initialization, ``ring_rst_n`` and set-sequence
   * - ``+test=reset``
     - Each reset alone at its minimum length in mid-traffic and in each cycle
       of a ring transfer, all three together, first access after each
       release
   * - ``+test=tap_bist``
     - IDCODE, BYPASS, ``trst_n`` with ``tck`` stopped, ``SCAN_MODE`` with
       ``scan_en`` low, stuck bit and shorted bits in two macros, the BIST
       status captured in every ``clk`` cycle before ``done`` rises (``clk``
       slowed to one status scan per period), MBIST cycle count, ports closed
       during MBIST, function after ``rst_n``

The runs ``+test=reset``, ``+test=order``, ``+test=fill`` and ``+test=ring``
are also run with a second seed.

Ordering models
---------------

Two Murphi models check the bank protocol at the smallest size at which
requests collide: one bank with 2 buckets of 2 ways, 3 flows (two sharing
bucket 0), 2 ports with 2 reorder slots each and fills to bucket 0.
``make -C model model`` runs them outside CI with 4 threads, and
``make -C model model-faults`` shows every check failing on a planted fault.

.. list-table::
   :header-rows: 1
   :widths: 18 42 10 8 22

   * - Model
     - Contents
     - States
     - Time
     - Checks
   * - ``bank_messages.m``
     - Messages between the lookup ports, fill unit, walker, lookup matrix
       port and the bank, 2 kept words. A message that a state does not
       expect is an error.
     - 10,531,296
     - 65 s
     - Lock ownership, no lost write, every entry holds the verdict of its
       own epoch, at most one refresh per flow and epoch, at most two epochs
       behind, a flow in one way, deadlock
   * - ``bank_pipeline.m``
     - The bank clock edge by clock edge: grant, SRAM sample, compare, matrix
       grant and sample, verdict select, refresh registered, write grant. One
       kept word, fewer than the buckets.
     - 10,546,944
     - 70 s
     - As above, and a current hit has a current verdict, a refresh write
       never waits, a kept word serves a waiting lookup, results leave only
       from the reorder head

Both report no error. They leave out the following:

- Age, parity and replacement by age. The bucket never overflows, and these
  are checked in the reference model only.
- The ring. A matrix commit and its advance are one step, so the partial
  policy seen between the first matrix write and the advance is not
  modelled. Epochs are kept as lags behind the current epoch, saturating at 3.
- Priorities and credits. The arbiter and the matrix port may choose any
  eligible request, which covers the planned order but does not check
  fairness. The cycle model covers the credits.
- Several banks, the dispatcher and the front end. The walker copy is a fixed
  delay of two cycles plus one per refreshed entry.
- Late fills across a whole sweep. A sweep may not end while a fill whose
  matrix read is older than the current epoch is in flight, which is the fill
  bound given under Epoch of a fill.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 40 24 30

   * - Id
     - Counterexample
     - Rule
     - Testbench case
   * - F-1
     - With the fill bound removed, a fill that read the matrix before an
       advance lands after the sweep passed its bucket, and the entry ends
       three or more epochs behind.
     - Epoch of a fill
     - None aimed at it yet
   * - F-2
     - With the lock set at the compare, a walker read granted two cycles
       after a lookup of a stale flow sees the same old entry, and the flow is
       refreshed twice in one epoch.
     - Lock from grant
     - ``+test=fill`` covers fills 1 to 6 cycles behind a stale lookup. No
       case aims a walker read there yet.
   * - F-3
     - A fill that ignores the lock writes a bucket that the walker has read,
       and the walker's write of its whole word erases the fill.
     - A fill read waits for the lock
     - None aimed at it yet
   * - F-4
     - Two lookups granted on consecutive edges before the first compare both
       need the last kept word.
     - Kept words counted at reservation
     - ``+test=order``, kept-word overflow burst
   * - F-5
     - A stale request that waits for the lookup queues deadlocks with a
       queued lookup of its bucket.
     - Stale requests and write-backs never depend on the queues
     - ``+test=fill`` stale burst, ``+test=order`` burst into one bank
   * - F-6
     - A lookup that ignores the lock breaks ownership at once, and without
       the ownership check a flow is refreshed twice.
     - Lock from grant
     - ``+test=order``, one bucket and one stale flow from both ports

Two choices were made in writing the models. The check of one refresh per
epoch restarts for a flow when a fill of that flow lands, because a duplicate
fill stamped with an older epoch legitimately makes a second refresh. A
walker word with no change is not written, and its lock is released without a
write, as in the RTL.

Known limits
============

- The signature and index are unkeyed linear hashes. A sender that controls
  about 48 key bits can build a key with another flow's bank, bucket and
  signature and receive that flow's verdict. A keyed hash of 320 bits at two
  lookups per cycle costs about 36,000 gates per port as a Toeplitz matrix,
  which the cell budget cannot carry. A policy that must resist such a sender
  needs a full-key check downstream.
- Age is a replacement hint, not a use count, because a sweep also ages an
  active flow that it reaches before its next lookup.
- Matrix writes take effect at once, so fills and refreshes between the first
  write and the advance can see part of the new policy.
- Memory BIST needs an idle block and leaves the memories cleared.
