===================================
Porchlight-PFC integration notes
===================================

Porchlight-PFC is the policy flow cache of one ingress pipeline. The chip
places two copies of the same hard block, one per pipeline, each between its
parser on the west and its traffic manager on the east. These notes give what
the chip top needs to place, connect, time and test the block. The function is
given in the Porchlight-PFC specification and the ports and registers in the
Porchlight-PFC interface document.

Hand-off
========

We hand the chip top these views of the routed block:

- the routed database and GDS,
- a LEF abstract,
- a Liberty timing model,
- the netlist, SPEF and SDC of every mode,
- the test protocol below.

The views are built from the repository by ``make``. Figures in these notes that rest on the SRAM abstracts or their
typical-only models are estimates.

Outline and layers
==================

The die is 176.364 um wide and 348.30 um tall (61,428 um2), with the long
side north to south. The outline was fixed at RTL freeze from the measured
cell area. About 13,900 um2 of placed cells after the scan swap and 16,822 um2
of macros, at 52% utilization, give a core of 172.044 by 343.98 um, to which
the die adds 2.16 um on every side. The derivation is given in the specification,
section Floorplan. The block uses M1 to M7 for signals over its whole area,
so the chip top routes nothing across it on those layers. M8 and M9 carry the
power mesh.

Pins and sides
==============

Every signal pin is on the west or east edge, beside the middle band of the
block, which runs from 86.16 to 262.14 um above the south edge of the die.
The descriptor bus is on M6 and the other pins on M4.

.. list-table::
   :header-rows: 1

   * - Interface
     - Side
     - Ports
     - Pins
   * - Lookup 0 and 1
     - West
     - ``lkpN_valid``, ``lkpN_ready``, ``lkpN_key``, ``lkpN_tag``
     - 660
   * - Result 0 and 1
     - West
     - ``resN_*``
     - 116
   * - Descriptor in
     - West
     - ``desc_in_valid``, ``desc_in_data``
     - 513
   * - Core clock and reset
     - West
     - ``clk``, ``rst_n``
     - 2
   * - Descriptor out
     - East
     - ``desc_out_valid``, ``desc_out_data``
     - 513
   * - Fill
     - East
     - ``fill_*``
     - 59
   * - Ring, with its clock and reset
     - East
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - 132
   * - Scan
     - East
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
   * - TAP
     - East
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 5

.. list-table:: Pin columns (heights of the pin centres above the south edge of the die)
   :header-rows: 1

   * - Pins
     - Layer
     - Pitch
     - From
     - To
   * - Descriptor, west and east
     - M6
     - 0.256 um
     - 108.62 um
     - 239.70 um
   * - Other west pins
     - M4
     - 0.144 um
     - 118.19 um
     - 230.08 um
   * - Other east pins
     - M4
     - 0.72 um
     - 92.08 um
     - 256.24 um

On the west, lookup 0 and result 0 are in the north half of the pin range and
lookup 1 and result 1 in the south half. The descriptor bits keep the same
order on both edges and at the same height, so the bus runs straight through
the block.

Clocks and resets
=================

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
     - 50 MHz
     - Asynchronous to both

Port budgets count from the mean clock arrival at the block's port registers.
The chip top balances its ``clk`` tree to the block's ``clk`` pin with the
insertion delay in the Liberty model, so that the parser, the block and the
traffic manager see the same edge.

Each reset is asserted low, asynchronously, and is released inside the block
through a synchronizer of its own domain. The minimum lengths and what each
reset alone does are given in the interface document, section Resets. For the
chip this means:

- ``trst_n`` must be low at power-up, because without it the instruction
  register may come up as ``MBIST`` or ``SCAN_MODE``. It clears the TAP even
  with ``tck`` stopped.
- ``rst_n`` and ``ring_rst_n`` each need both ``clk`` and ``ring_clk``
  running for their minimum length, because each clears both sides of the
  ring crossing.
- After ``rst_n`` the block clears its memories and raises initialization
  done (``STATUS`` bit 10) at the 260th ``clk`` edge after the release.
  ``lkpN_ready`` and ``fill_ready`` stay low until then and rise one edge
  later.
- The descriptor stages and the ring pass-through stage have no reset, so the
  descriptor bus and the ring keep working through ``rst_n`` and
  ``ring_rst_n``. ``desc_out_valid`` and ``ring_out_valid`` are known two
  ``clk`` edges or one ``ring_clk`` edge after their inputs are driven, so the
  parser drives ``desc_in_valid`` and the previous ring node drives
  ``ring_in_valid`` from reset on.

Timing budgets
==============

The external delays that the chip top must meet at the functional ports, and
the share left inside the block, are given in the specification, section
Timing budgets. Setup is met at SS with 5% OCV, and hold at SS and FF.

The test pins are constrained as follows:

- The tester drives ``scan_en`` and ``scan_in`` and strobes ``scan_out`` at
  2 ns of the 10 ns shift period.
- The board changes ``tms`` and ``tdi`` on the falling edge of ``tck`` and
  samples ``tdo`` on the rising edge, so each has half a ``tck`` period.

The descriptor bus takes exactly two cycles from ``desc_in`` to
``desc_out``. A lookup answers within 12 cycles without contention. The result
ports have no ready, so the parser must take one result per port in every
cycle.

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

The bumps are on a 50 um pitch in a VDD and VSS checkerboard and land on the
block's M9 straps. At least 3 x 6 bump sites fall on the die. The static drop
limit of 3% per rail at 1.25 times peak power is taken entirely inside the
block, from the bump to the cell rail, and is checked as 2.4% at peak. The
chip-level drop above the bumps is outside this budget. The peak power figure
is measured at sign-off on the ``+test=peak`` run.

At most 25% of the block's cells are SLVT, which keeps it within the chip
leakage budget.

Known limit
===========

The signature and the index are unkeyed linear hashes (CRC-32C and CRC-32). A
sender that controls enough key bits can build a key that falls into another
flow's bucket with that flow's signature, and the block then returns that
flow's verdict. The block compares only the 32-bit signature, never the full
320-bit key. A policy that must resist a sender who controls key bits
therefore needs a full-key check downstream, for example in the traffic
manager on the flows that such a policy covers.

Test protocol
=============

The TAP is IEEE 1149.1 with a 4-bit instruction register that captures
0b0001.

.. list-table:: Instruction codes
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0b0001
     - ``IDCODE`` (after Test-Logic-Reset)
     - 32 bits, 0x10FC0001
   * - 0b1000
     - ``MBIST``
     - ``{done, fail, fail_map}``, 2 x ``NUM_BANKS`` + 4 bits (12 at 4 banks)
   * - 0b1001
     - ``SCAN_MODE``
     - Bypass, 1 bit
   * - 0b1111 and all others
     - ``BYPASS``
     - Bypass, 1 bit

Scan chains
-----------

There are 16 chains, from ``scan_in[i]`` to ``scan_out[i]`` for *i* = 0 to 15,
balanced within ten flops and ordered by placement. The chains are stitched
after detailed placement. The TAP controller, the instruction register and
the reset synchronizers are not on the chains.

- Every chain starts and ends in the ``clk`` domain.
- The ``ring_clk`` and ``tck`` flops sit in one chain, which runs from
  ``clk`` to ``ring_clk`` to ``tck`` and back to ``clk``. A lockup latch
  (``DLLx1``) stands at each of the three changes of clock.
- Each scan flop (``SDFH``) passes its QN to the next scan input, so the data
  inverts at every flop. A lockup latch and the output gate do not invert.
  Counting flops from 0 at ``scan_in[i]``, a bit shifted in reaches flop *k*
  inverted *k* times. A bit captured in flop *k* of a chain of *n* flops
  leaves at ``scan_out[i]`` inverted *n* - *k* times.
- ``scan_out[i]`` is the chain output ANDed with ``scan_en``, so it is 0
  whenever ``scan_en`` is low, in capture and in functional mode.

In the first trial of the stitch the 16,166 scan flops formed chains of 1,010
or 1,011 flops with three lockup latches. With about
17,700 flops in the current RTL a chain is about 1,100 flops long.

The flow writes the chain list when it stitches the chains, as
``build/flow/scan_chains.txt``. After a header line it has one line per chain
element in shift order from ``scan_in[i]``, with the columns chain, order,
instance, clock and kind (``flop`` or ``lockup``). The order numbers count the
lockup latches, which add no shift cycle. The list is given here with the
hand-off, and ``make check-scan`` checks the final block against it.

To run scan:

1. Pulse ``trst_n`` low for at least 60 ns.
2. Shift 0b1001 (``SCAN_MODE``) into the instruction register and pass
   Update-IR. Go to Run-Test/Idle and hold ``tms`` low from then on, so test
   mode stays on.
3. Hold ``rst_n`` and ``ring_rst_n`` high, except in patterns that test them.
   In test mode each reset pin drives its domain directly.
4. Shift with ``scan_en`` = 1 and ``clk``, ``ring_clk`` and ``tck`` at 10 ns.
5. Capture with ``scan_en`` = 0 at the functional periods.

Memory BIST
-----------

1. Run the clocks at their functional periods, with ``rst_n`` released and
   initialization done. The block must be idle: no lookup or fill offered or
   outstanding, no ring command in progress and no sweep running
   (``STATUS`` bits 8 and 11 both 0).
2. Shift 0b1000 (``MBIST``) into the instruction register and pass Update-IR.
   The engine starts.
3. Wait in Run-Test/Idle for at least 1,200 ``tck`` cycles (24 us). The
   engine takes 23,316 ``clk`` cycles (21.2 us) from its start to ``done``.
4. Pass Capture-DR and shift out 2 x ``NUM_BANKS`` + 4 bits. They come out as
   ``fail_map[0]`` first, then the rest of the map, ``fail`` and ``done``
   last. If ``done`` is 0, capture again.
5. The memories pass when ``done`` is 1 and ``fail`` is 0. Otherwise the map
   names the failing macros: bit 2\ *b* and 2\ *b* + 1 are the low and high
   macros of bank *b*, bit 2 x ``NUM_BANKS`` is the lookup copy of the matrix
   and bit 2 x ``NUM_BANKS`` + 1 the walker copy.
6. Load ``IDCODE``, then apply ``rst_n`` before functional traffic and
   reload the policy. A reset released while ``MBIST`` is still the current
   instruction starts another full run.

The engine runs March C- with nine backgrounds on all macros in parallel and
leaves every memory cleared. Counted from the Update-IR that loads ``MBIST``
to the first Capture-DR that shows ``done``, a run takes 23,718 ``clk`` cycles
in the testbench run ``+test=tap_bist`` and 23,758 in ``make check-mbist``,
both on the RTL. The count includes the start synchronizer and up to one poll
interval. The requirement is under 50,000 cycles in simulation of the routed
netlist, and the figure for the routed netlist is added here with the
hand-off.
