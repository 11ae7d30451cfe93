===================================
Porchlight-PFC integration notes
===================================

Porchlight-PFC is the policy flow cache of one ingress pipeline. The chip
places two copies of the same hard block, one per pipeline, each between its
parser on the west and its traffic manager on the east. The function is given
in the Porchlight-PFC specification, the ports and registers in the
Porchlight-PFC interface document, and the scan and BIST sequences in the
Porchlight-PFC test protocol.

Hand-off
========

We hand the chip top these views of the routed block, built from the
repository by ``make``:

- the routed database and GDS,
- a LEF abstract,
- Liberty timing models at SS and FF,
- the netlist, SPEF and the SDC of every mode,
- the test protocol with its chain list and TAP code table.

Figures that rest on the SRAM abstracts or their typical-only models are
estimates. Figures marked as from the last sign-off run come from the routed
block of the previous outline (176.364 x 348.30 um) and are renewed with the
next routed run.

Outline and layers
==================

The die is 175.068 um wide and 350.19 um tall (61,307 um2), a 2:1 rectangle
with the long side north to south. The core is 174.204 by 345.87 um, with
2.16 um of margin at the north and south edges and 0.432 um at the east and
west edges. The derivation is given in the
specification, section Floorplan.

- The block uses M1 to M7 for signals over its whole area.
- M8 and M9 carry its supply mesh over its whole area, and the supply pins are
  on M9.
- The chip routes no signal over the block on any layer, and connects to its
  supply only through the bumps listed under Power.
- Nothing of the chip may be placed inside the die outline. The pins are on
  the die edge, so the wires of the neighbouring blocks meet them there, on
  the layer of the pin.

The block is placed in R0. A mirrored instance would move the west pins to the
east or reverse the pin order, and would move the bump sites, which the views
do not cover.

Pins and port budgets
=====================

Every signal pin is on the west or east edge, beside the middle band of the
block, which runs from 86.16 to 264.03 um above the south edge of the die.
The pin columns are centred on the middle of the band, at 175.10 um. The
budgets are the delays that the chip may take outside the block, counted from
the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Side
     - Ports
     - Pins
     - Clock
     - Outside budget
   * - Lookup 0 and 1
     - West
     - ``lkpN_valid``, ``lkpN_key``, ``lkpN_tag`` in, ``lkpN_ready`` out
     - 660
     - ``clk``
     - 364 ps in, 409 ps out
   * - Result 0 and 1
     - West
     - ``resN_*``
     - 116
     - ``clk``
     - 409 ps
   * - Descriptor in
     - West
     - ``desc_in_valid``, ``desc_in_data``
     - 513
     - ``clk``
     - 455 ps
   * - Core clock and reset
     - West
     - ``clk``, ``rst_n``
     - 2
     -
     -
   * - Descriptor out
     - East
     - ``desc_out_valid``, ``desc_out_data``
     - 513
     - ``clk``
     - 455 ps
   * - Fill
     - East
     - ``fill_*``
     - 59
     - ``clk``
     - 500 ps
   * - Ring, with its clock and reset
     - East
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - 132
     - ``ring_clk``
     - 2 ns
   * - Scan
     - East
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - Shift clock
     - See Test
   * - TAP
     - East
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 5
     - ``tck``
     - See Test

.. list-table:: Pin columns
   :header-rows: 1

   * - Pins
     - Layer
     - Step
     - Span
   * - Descriptor, 513 on each edge
     - M6
     - 0.256 um
     - 131.07 um
   * - Other west pins, 778
     - M4
     - 0.144 um
     - 111.89 um
   * - Other east pins, 229
     - M4
     - 0.72 um
     - 164.16 um

On the west, lookup 0 and result 0 are in the north half of the column and
lookup 1 and result 1 in the south half, with ``clk`` and ``rst_n`` at the
centre. The descriptor bits keep the same order and height on both edges, so
the bus runs straight through the block. The LEF abstract gives every pin's
exact place.

Every output and every ready is driven straight from a flop. The result ports
have no ready, so the parser takes one result per port in every cycle.

Descriptor bus
--------------

The descriptor bus takes exactly two ``clk`` cycles from ``desc_in`` to
``desc_out``. Its two stages have no reset, so the bus keeps passing through
while ``rst_n`` is asserted, and ``desc_out_valid`` is known two ``clk`` edges
after the parser drives ``desc_in_valid``. The parser therefore drives
``desc_in_valid`` from reset on. Inside the block the bus runs about 172 um on
M6 between the stages.

A lookup answers within 12 ``clk`` cycles without contention, stale hits
included.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Side
     - Frequency
     - Relation
   * - ``clk``
     - West
     - 1.1 GHz (909 ps)
     - Shared with the parser and the traffic manager
   * - ``ring_clk``
     - East
     - 200 MHz
     - Asynchronous to ``clk``
   * - ``tck``
     - East
     - 50 MHz, 100 MHz in scan shift
     - Asynchronous to both

The block's own trees add the insertion delays below between each clock pin
and the registers. The chip's ``clk`` tree must reach the block's ``clk`` pin
earlier than the flops of the parser and the traffic manager by the block's
latency, so that all three see the same edge at their port registers. The
latencies are from the Liberty models of the last sign-off run, and the mean
arrival at the port registers from its clock check.

.. list-table:: Clock latency inside the block (last sign-off run)
   :header-rows: 1

   * - Clock
     - SS, 0.63 V, 100 C
     - FF, 0.77 V, 0 C
   * - ``clk``, shortest to longest path
     - 358 to 483 ps
     - 201 to 264 ps
   * - ``clk``, mean at the port registers
     - 452 ps
     - not reported
   * - ``ring_clk``
     - 107 to 121 ps
     - 59 to 68 ps
   * - ``tck``
     - 78 to 89 ps
     - 45 to 52 ps

Sign-off holds the port registers within 5% of the period (45.45 ps) of their
mean arrival, and the last run passes that item. The shortest and longest paths
are the rising-edge clock-tree arcs of the models; the mean at the port
registers is the arrival at the reference register that sign-off picks nearest
to that mean. The chip's skew between the parser, the block and the traffic
manager comes out of the port budgets above.

Resets
======

Each reset is asserted low, asynchronously, and is released inside the block
through a synchronizer of its own domain. The interface document, section
Resets, gives what each reset alone clears.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clocks that must run
   * - ``rst_n``
     - 20 ns
     - ``clk`` and ``ring_clk``
   * - ``ring_rst_n``
     - 20 ns
     - ``ring_clk`` and ``clk``
   * - ``trst_n``
     - 60 ns
     - ``tck``

- At power-up all three are asserted together until every clock runs, and are
  then released in any order. ``trst_n`` must be low at power-up, because
  without it the instruction register may come up as ``MBIST`` or
  ``SCAN_MODE``.
- Either of ``rst_n`` and ``ring_rst_n`` may later be applied alone. Each
  returns both sides of the ring crossing to idle.
- After ``rst_n`` the block clears its memories. Initialization done
  (``STATUS`` bit 10) rises at the 260th ``clk`` edge after the release, and
  ``lkpN_ready`` and ``fill_ready`` rise one edge later.
- The descriptor stages and the ring pass-through stage have no reset, so the
  descriptor bus and the ring keep working through ``rst_n`` and
  ``ring_rst_n``.

Ring
====

The ring node of each block is one register stage in ``ring_clk``. The node
nearest the master is addressed with hop count 0 and the next with hop count 1.
Both blocks carry the same netlist and need no strap.

To load a policy, the master:

1. reads ``STATUS`` until initialization done (bit 10) is 1,
2. sends a set-sequence frame,
3. for each of the 256 rows writes ``MATRIX_DATA0`` to ``MATRIX_DATA7`` and
   then ``MATRIX_COMMIT``, with consecutive sequence numbers,
4. writes ``EPOCH_ADVANCE``.

After a retry the master resends from the first retried write with the same
sequence numbers. After ``ring_rst_n`` it starts again at step 2, and after
``rst_n`` at step 1. ``STATUS`` bit 8 shows the sweep that follows the advance.
A new policy is fully in force when that sweep has ended.

Power
=====

Supply bumps
------------

The bumps are on a 50 um pitch in a VDD and VSS checkerboard and land on the
block's M9 straps. Each bump is modelled as feed points on the M9 straps under
a 25 um pad. The table gives the array of the sign-off configuration, whose
feed points ``make bump-sources`` prints from the power grid. The chip places
its bumps exactly at these sites.

.. list-table:: Bump array (die coordinates)
   :header-rows: 1

   * - Item
     - Value
   * - Array
     - 4 columns by 7 rows, 28 bumps
   * - First bump, south-west
     - (13.18, 24.15) um
   * - Columns
     - x = 13.18, 63.18, 113.18, 163.18 um
   * - Rows
     - y = 24.15 to 324.15 um in steps of 50 um
   * - Nets
     - VDD where column plus row is even, counted from 0 at the first bump,
       VSS elsewhere, 14 of each
   * - Feed points per bump
     - VDD six, on two M9 straps at three heights, VSS three, on one strap

Drop budget
-----------

The specification's static drop limit is 3% per rail at 1.25 times peak power,
which is 2.4% at peak. It covers the whole path from the bump to the cell
rail, and the drops along that path add. The block's analysis feeds ideal
sources at the bump sites, so whatever the chip adds above them (bump, pad and
the chip's own top metal, if its bumps do not stand exactly on the sites) comes
out of the same limit. The chip's share is the limit less the block's own
figure.

.. list-table:: Static drop at peak (last sign-off run, 93.1 mW at TT)
   :header-rows: 1

   * - Rail
     - Limit
     - Block
     - Left for the chip
   * - VDD
     - 2.4%
     - 2.82% (19.7 mV)
     - None
   * - VSS
     - 2.4%
     - 3.23% (22.6 mV)
     - None

The block is over the limit on both rails in that run, in the dense lookup
input logic between bump rows at the west edge. Until the block's grid leaves
a share, the chip must add nothing between its bumps and the sites above.

At most 25% of the block's cells are SLVT, which keeps it within the chip
leakage budget.

Two instances
=============

- Both instances are the same netlist, views and GDS, placed in R0.
- Both take the chip's ``clk``, balanced to the same latency as above. Each
  has its own ``rst_n``, ``ring_rst_n`` and ``trst_n``, which may be driven
  from one chip reset.
- The ring runs through both nodes in series, the first answering to hop
  count 0 and the second to hop count 1.
- Each instance needs its own bump array, so the two are placed a whole
  number of bump pitches apart in x and in y, on the chip's bump grid.
- Each instance has its own 16 chains and its own TAP. The chip either
  concatenates the two TAPs (TDO of the first to TDI of the second, 4 + 4
  instruction bits, the one not tested in ``BYPASS``) or selects one at a time.
  Both give the same IDCODE, so the chip tells them apart by their place in
  the TAP chain.
- BIST can run in both at once. Their scan chains may be shifted in parallel
  from separate pins, or joined end to end at the chip.

Test
====

The test pins are constrained as follows:

- The tester drives ``scan_en`` and ``scan_in`` and strobes ``scan_out`` at
  2 ns of the 10 ns shift period.
- The board changes ``tms`` and ``tdi`` on the falling edge of ``tck`` and
  samples ``tdo`` on the rising edge, so each has half a ``tck`` period.
- In function, capture and BIST the scan ports take the descriptor budget of
  455 ps.

The test protocol gives the chains, the TAP codes and the BIST sequence.

Known limit
===========

The signature and the index are unkeyed linear hashes (CRC-32C and CRC-32). A
sender that controls enough key bits can build a key that falls into another
flow's bucket with that flow's signature, and the block then returns that
flow's verdict. The block compares only the 32-bit signature, never the full
320-bit key. A policy that must resist a sender who controls key bits
therefore needs a full-key check downstream, for example in the traffic
manager on the flows that such a policy covers.
