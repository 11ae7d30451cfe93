==============================
Porchlight-PFC test protocol
==============================

The block is tested through its own pins on the east edge: full scan in 16
chains, and a March C- memory BIST that an IEEE 1149.1 TAP starts and reads.
The TAP also puts the block in test mode for scan. The chip top connects these
pins to its own test controller or to the tester, and applies the sequences
below. The chain list and the TAP code table that we hand over are the files
that our scan shift and BIST simulations of the routed netlist read, so every
code and every chain position given here has been run on the final block.

Test pins
=========

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Use
   * - ``tck``
     - In
     - Own
     - TAP clock, 50 MHz in function, 100 MHz in scan shift
   * - ``trst_n``
     - In
     - Asynchronous
     - TAP reset, asserted low
   * - ``tms``, ``tdi``
     - In
     - ``tck``
     - Sampled on the rising edge
   * - ``tdo``
     - Out
     - ``tck``
     - Changes on the falling edge, 0 outside Shift-IR and Shift-DR
   * - ``scan_en``
     - In
     - Shift clock
     - 1 in shift, 0 in capture
   * - ``scan_in[15:0]``
     - In
     - Shift clock
     - Chain inputs
   * - ``scan_out[15:0]``
     - Out
     - Shift clock
     - Chain outputs, ANDed with ``scan_en``

``tdo`` is driven at all times and has no tri-state. A chip that shares a TDO
pad between several TAPs selects this one with its own mux or driver.

TAP
===

The controller follows the IEEE 1149.1 state diagram. The instruction register
is 4 bits long and captures 0b0001 in Capture-IR. Instructions and data
registers shift least significant bit first. ``trst_n`` clears the controller
to Test-Logic-Reset and the instruction register to ``IDCODE`` at once, even
with ``tck`` stopped. The data registers and ``tdo`` are cleared on ``tck``
edges, so ``trst_n`` is held low for at least 60 ns (three ``tck`` periods)
with ``tck`` running. Five ``tck`` edges with ``tms`` high also reach
Test-Logic-Reset.

.. csv-table:: Instructions
   :file: tap_codes.csv
   :header-rows: 1

Every code not in the table selects the bypass register. The BIST status
register is ``2 x NUM_BANKS + 4`` bits long, 12 at the four banks of this
block. The IDCODE value has version 1, part number 0x0FC0 and manufacturer
code 0, with the mandatory 1 in bit 0.

The table is kept as ``doc/tap_codes.csv``, and the scan shift and BIST
checks build their TAP sequences from it.

Scan
====

Chains
------

The block has full scan in 16 chains. Chain *i* runs from ``scan_in[i]`` to
``scan_out[i]``. Every flop of the design is a scan flop (``SDFH``) on exactly
one chain, except the TAP controller, the instruction register and the reset
synchronizers, whose flops have an asynchronous reset, and the falling-edge
``tdo`` flop. They stay off the chains, so test mode holds through shift and
capture.

- The chains are balanced within ten flops and ordered by placement.
- Every chain starts and ends with a ``clk`` segment, because the scan ports
  are timed against ``clk``.
- The ``ring_clk`` and ``tck`` flops form segments of one chain. A lockup
  latch (``DLLx1``) stands at every change of clock. It is clocked by the
  launching clock, is open while that clock is low, and adds no shift cycle.
- ``scan_in[i]`` is buffered at its pin. ``scan_out[i]`` is the last flop of
  the chain ANDed with ``scan_en``, so it is 0 in capture and in function.

Each ``SDFH`` passes its QN to the next scan input, so the data inverts at
every flop. A lockup latch, a buffer and the output gate do not invert. We
count flops from 0 at ``scan_in[i]`` in a chain of *n* flops:

- A bit driven at ``scan_in[i]`` is stored in flop *k* inverted *k* times, and
  appears at that flop's QN inverted *k* + 1 times.
- The QN value of flop *k* leaves at ``scan_out[i]`` after *n* - 1 - *k* more
  edges, inverted *n* - 1 - *k* times.

Chain list
----------

The flow writes the chain list when it stitches the chains, and again
whenever it reorders them. The committed copy, ``doc/scan_chains.txt``, is
renewed from the list of every final block, and its first line names the
scripts that wrote it. Then comes the header
``chain order instance clock kind``, and one line per chain element in shift
order from ``scan_in[i]``. The order numbers count the lockup latches, which
are listed with the clock of the segment that they close. The kind is
``flop`` or ``lockup``. Instance names are those of the routed netlist, without
escapes.

The lengths, latches and segments below are taken from that list. The table
is printed by ``python3 scripts/check_scan_shift.py --summary`` and is renewed
with the list, so the list governs where the two differ.

.. list-table:: Chains of the current routed block
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Flops
     - Lockup latches
     - Segments, from scan_in
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1109
     - 0
     - ``clk`` 1109
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1108
     - 0
     - ``clk`` 1108
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1108
     - 0
     - ``clk`` 1108
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1108
     - 0
     - ``clk`` 1108
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1108
     - 0
     - ``clk`` 1108
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1108
     - 0
     - ``clk`` 1108
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1108
     - 0
     - ``clk`` 1108
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1108
     - 0
     - ``clk`` 1108
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 1108
     - 0
     - ``clk`` 1108
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 1108
     - 0
     - ``clk`` 1108
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 1108
     - 3
     - ``clk`` 6, ``ring_clk`` 167, ``tck`` 68, ``clk`` 867
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 1108
     - 0
     - ``clk`` 1108
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 1108
     - 0
     - ``clk`` 1108
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 1108
     - 0
     - ``clk`` 1108
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 1108
     - 0
     - ``clk`` 1108
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 1108
     - 0
     - ``clk`` 1108

A load takes as many shift cycles as the longest chain has flops.

Shift and capture
-----------------

.. list-table::
   :header-rows: 1

   * - Phase
     - ``clk``
     - ``ring_clk``
     - ``tck``
     - ``scan_en``
     - Ports
   * - Shift
     - 10 ns
     - 10 ns
     - 10 ns
     - 1
     - ``scan_in`` and ``scan_en`` driven 2 ns after the rising edge,
       ``scan_out`` strobed 2 ns before the next rising edge
   * - Capture
     - 909 ps or still
     - 5 ns or still
     - 20 ns or still
     - 0
     - One clock pulses, the other two stay still. Functional inputs held by
       the pattern.

In shift the three clocks come from one generator with the same waveform, so
the chain segments between clocks are timed as one clock. In capture a
register fed from another clock captures the value left by the last shift
edge, so such paths are not tested at speed. The capture constraints keep
their functional bound of 909 ps and cut their hold, because the launching
clock does not pulse in that capture.

To run scan:

1. Run ``tck`` and pulse ``trst_n`` low for at least 60 ns.
2. Shift ``SCAN_MODE`` into the instruction register and pass Update-IR. Go
   to Run-Test/Idle and hold ``tms`` low from then on, so that the TAP stays
   there through every shift and capture and test mode stays on.
3. Hold ``trst_n`` high. A low ``trst_n`` ends test mode at once.
4. Hold ``rst_n`` and ``ring_rst_n`` high in shift. In test mode each reset
   pin drives its domain directly, bypassing the synchronizer, so a pattern
   may pulse them in capture.
5. Shift with ``scan_en`` at 1, capture with ``scan_en`` at 0, and unload
   while loading the next pattern.

In test mode the test enable of every clock gate follows ``scan_en``, so every
gated register shifts. The SRAM macros are not on the chains. Their read data
reach only D pins and clock gate enables, which ``scan_en`` overrides, so a
shift does not depend on them. The TAP data registers lie in the ``tck``
segment and shift like any other flop, while the controller holds
Run-Test/Idle.

Memory BIST
===========

One March C- engine in ``clk`` tests all ten macros in parallel, with nine
backgrounds, and then writes zeros to every address. It takes 23,316 ``clk``
cycles from its start to ``done``. The TAP starts it and reads the result.

1. Run ``clk`` at 909 ps, ``ring_clk`` and ``tck`` at their functional
   periods, with test mode off.
2. Release ``rst_n`` and wait for initialization done (``STATUS`` bit 10 on
   the ring, or ``lkpN_ready`` high), 260 ``clk`` edges after the release.
3. Keep the block idle: no lookup or fill offered or outstanding, no ring
   command in progress and no sweep running (``STATUS`` bits 8 and 11 at 0).
4. Pulse ``trst_n`` low for at least 60 ns, or pass Test-Logic-Reset.
5. Shift ``MBIST`` into the instruction register and pass Update-IR. The
   engine starts when the start level has passed its synchronizer into
   ``clk``.
6. Wait in Run-Test/Idle for at least 1,200 ``tck`` cycles (24 us).
7. Pass Capture-DR and shift out the 12-bit BIST status. If ``done`` is 0,
   capture again.
8. The memories pass when ``done`` is 1 and ``fail`` is 0.
9. Load another instruction, then apply ``rst_n`` before functional traffic
   and load the policy again.

.. list-table:: BIST status register, in shift order
   :header-rows: 1

   * - Bit
     - Field
   * - 0 to 9
     - ``fail_map[0]`` to ``fail_map[9]``
   * - 10
     - ``fail``, the OR of the map
   * - 11
     - ``done``

.. list-table:: Failing-macro map
   :header-rows: 1

   * - Bit
     - Macro
     - Instance
   * - 2\ *b*, *b* = 0 to 3
     - Bank *b* low macro, ways 0 and 1
     - ``bank[b].u_bank.u_mem_lo.memory.u_sram.u_macro``
   * - 2\ *b* + 1
     - Bank *b* high macro, ways 2 and 3
     - ``bank[b].u_bank.u_mem_hi.memory.u_sram.u_macro``
   * - 8
     - Lookup copy of the rule matrix
     - ``u_rule_matrix.u_mem.memory.u_sram.u_macro``
   * - 9
     - Walker copy of the rule matrix
     - ``u_walker.u_mem.memory.u_sram.u_macro``

``fail`` and the map are valid in any capture that shows ``done`` at 1,
because they are loaded early in the closing clear and do not change in the
253 ``clk`` cycles before ``done`` rises.

The start is a level that stays high while ``MBIST`` is the current
instruction, and the engine starts on its rising edge. Loading ``MBIST`` again
while it is current does not restart the engine, so a second run needs another
instruction in between. Leaving ``MBIST`` does not stop a run. If ``rst_n`` is
released while ``MBIST`` is current, the engine runs a full BIST in place of
the initialization clear.

Verification
============

Both checks read ``doc/scan_chains.txt`` and ``doc/tap_codes.csv``, and
simulate the routed netlist with the kit's cell models.

.. list-table::
   :header-rows: 1

   * - Check
     - What it runs
     - Result
   * - ``make check-scan-shift``
     - ``SCAN_MODE`` through the TAP, then 1,365 shift cycles at 10 ns on all
       16 chains with a random pattern per chain. Every ``scan_out`` is
       compared with the listed length and polarity, and every flop and latch
       is probed for its listed position.
     - Pass on the routed netlist, 16 chains, 17,729 flops
   * - ``make check-scan-shift-bad``
     - The same on a netlist in which flops 100 and 400 of chain 0 swap their
       scan inputs
     - Fails as it must, chain 0 found 300 flops short and the other 15 pass
   * - ``make check-mbist``
     - The IDCODE read after the TAP reset, ``BYPASS``, then ``MBIST`` and a
       poll of the status every 18 ``tck`` cycles
     - Pass on the RTL and the routed netlist, ``done`` 1, ``fail`` 0,
       23,758 ``clk`` cycles from Update-IR to the first capture that shows
       ``done``, against the specification's 50,000
   * - ``make check-mbist-bad``
     - The RTL with a stuck-at-1 bit in the high macro of bank 2
     - Fails as it must, ``fail`` 1 and map 0000100000 (bit 5)

Each check first compares the code table with the TAP of the RTL, and stops
on a difference in any code, the IDCODE value or a register length.
