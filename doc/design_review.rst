===============================
Porchlight-PFC design review
===============================

The plan was reviewed before any design work by readers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults that they could show. Findings DR-1 to DR-14 come from that review.
After the fixes, the changed plan was reviewed again, and that review found the
four cases R2-1 to R2-4. The Murphi ordering models found one more
rule that the plan had not stated (F-1). No requirement was eased.
Every fix below is part of the specification and the interface document.

Runs named ``+test=...`` are runs of the top-level testbench, and the two
Murphi models are ``bank_messages.m`` and ``bank_pipeline.m``. A model fault
named in the table is one of the planted faults that ``make -C model
model-faults`` shows failing.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A stale lookup of bucket *b* is granted at edge 4 and is known to be
       stale only at 6. A fill, a walker read or a second lookup of *b*
       granted at 5 is not blocked. The two write-backs then wait on each
       other, or the stale write-back of the word read at 5 erases the fill.
     - high
     - Every access locks its bucket from its grant. A lookup releases it at
       its compare when no write follows. A stale hit, fill or walker access
       holds it until its write is granted.
     - ``bank_pipeline.m`` (fault ``lock_at_compare``: a walker read two
       cycles behind a stale lookup refreshes the flow twice) and
       ``bank_messages.m`` (fault ``lookup_ignores_lock``). ``+test=fill``: a
       fill and a regrouping fill 1 to 6 cycles behind a stale lookup of the
       bucket. ``+test=order``: lookups of one bucket and of one stale flow
       from both ports. No bench case aims a walker read at a stale lookup
       yet.
   * - DR-2
     - A commit of row R is retried because the crossing is busy. The advance
       one ring cycle later finds it idle and is accepted, and refreshes stamp
       the new epoch on the old verdicts of R. A retried lane followed by an
       accepted lane of the next row commits a mixed row.
     - high
     - Every write carries a 4-bit sequence number, and the node accepts only
       the next expected one, so writes apply in the order sent.
     - ``+test=ring``: commit and advance behind a busy crossing, verdicts
       checked after the advance, and retried assembly writes.
   * - DR-3
     - The IR drop was to be checked on the sustained workload, which reads
       the matrix on about 20% of cycles, so a pass at 2.4% there can exceed
       3% at 1.25 times peak. The macro power was also counted twice, 77 mW
       against 46 mW.
     - high
     - ``+test=peak`` produces the peak activity and is the power workload.
       The limits add 0.9 and 3.9 mW to the macros' own 3.1 mW, so each counts
       4 or 7 mW.
     - Sign-off power and IR checks on ``+test=peak`` (a stale hit and a miss
       every cycle during a sweep, descriptor bus toggling at 50%), with the
       per-macro figures quoted in the run record.
   * - DR-4
     - Ready for edge *t* is a flop set at *t* - 1, before the bank is known.
       Safe credits must reserve room in every bank queue and limit a port to
       0.63 to 0.88 lookups per cycle. Unsafe credits overflow a queue.
     - medium
     - ``lkpN_ready`` reflects only the two-entry skid, and the hash stages
       stall when the dispatcher cannot place a lookup.
     - Cycle model. ``+test=sustained`` (1,978 per 1,000 cycles on the RTL).
       ``+test=order``: one bank takes every lookup, the ports push back and
       no lookup is lost.
   * - DR-5
     - With the queues in the bank channels behind one request bus, only one
       lookup enters a bank per cycle. When both ports' heads pick one bank
       (one case in four), a port loses a cycle, which gives at most 1.75
       lookups per cycle.
     - medium
     - Queues, arbiters and locks of all banks sit in the middle band, where
       both ports can push into one bank in a cycle. A bank receives only the
       granted access.
     - Cycle model (1,972 per 1,000 cycles at 4 banks). ``+test=sustained``.
   * - DR-6
     - With registers ahead of and behind the macro, a hit leaves at edge 9 and
       a stale hit at 12, with no margin on the bound of 12.
     - medium
     - The compare reads ``rd_out`` directly into the bank result register. A
       hit leaves at 8 and a stale hit at 11.
     - ``+test=latency``: uncontended hit, miss and stale hit at 8, 8 and 11.
   * - DR-7
     - With the TAP reset through a synchronizer, a board that holds TCK still
       and TRST* low leaves the instruction register at its power-up value,
       which can be ``MBIST`` (overwriting the macros under traffic) or
       ``SCAN_MODE``.
     - medium
     - The controller and instruction register are cleared asynchronously by
       ``trst_n`` (``DFFASRHQNx1``). Test mode and the BIST start are held off
       while ``trst_n`` is low.
     - ``+test=tap_bist``: ``trst_n`` pulsed with ``tck`` stopped in the
       middle of a shift, then IDCODE read. ``+test=reset``: ``trst_n`` alone
       mid-shift. Four-state reset check ``make check-reset-x``.
   * - DR-8
     - The failing-macro map had 10 bits, so at 5 or 6 banks it cannot report
       12 or 14 macros.
     - medium
     - The map has 2 x ``NUM_BANKS`` + 2 bits, and the test protocol gives the
       register length of the build.
     - ``+test=tap_bist``: stuck bit in a random macro, map checked.
       ``make check-mbist-bad``: stuck bit in the high macro of bank 2, map
       bit 5.
   * - DR-9
     - With a synchronous reset on the descriptor stages, ``rst_n`` alone in
       mid-traffic drops descriptors that the block cannot refuse. A reset
       ring pass-through stage drops frames meant for the other block under
       ``ring_rst_n``.
     - medium
     - Neither stage has a reset. Frames for this node come back with retry
       while it is in reset.
     - ``+test=reset``: each reset alone in mid-traffic, descriptor bus and
       frames for another node checked.
   * - DR-10
     - After an advance with a warm table, stale hits arrive at up to 1.8 per
       cycle against one matrix read per cycle, and the plan gave no bound,
       priority or guarantee for fills and commits.
     - medium
     - Matrix port order: commit, fill with its credit due, stale hits, other
       fills, read-back. Fills get one read in 16 cycles. Four kept words per
       bank, no lookup read granted when they are in use, and write-backs
       never wait.
     - Cycle model stale burst (fills wait at most 15 matrix cycles, longest
       fill 36 cycles at 4 banks). ``bank_pipeline.m`` (fault
       ``stale_waits_for_queue`` deadlocks). ``+test=fill``: fills during a
       burst of stale hits complete.
   * - DR-11
     - CRC-32C and CRC-32 are linear, so a sender that controls 48 key bits
       can solve for a key with another flow's bank, bucket and signature and
       receive that flow's verdict.
     - medium
     - None. A keyed hash of 320 bits at two lookups per cycle costs about
       36,000 gates per port as a Toeplitz matrix. The specification lists it
       as a known limit, and the integration notes say that such a policy
       needs a full-key check downstream.
     - None
   * - DR-12
     - The size limit of 100,000 cells lets a synthesized netlist of up to
       150,000 cells pass the size check.
     - medium
     - Not changed. The limit is a ceiling against a runaway netlist, and
       synthesis settings alone move the count by half. The target of about
       50,000 placed cells is held by our own cell count after each run and by
       the sizing parameter.
     - Trial synthesis at 3, 4 and 5 banks (59,141, 64,597 and 76,586
       cells), in the specification, section Cell count and bank count. Cell
       count in each run record.
   * - DR-13
     - A walker refresh ages an active flow that the sweep reaches before its
       next lookup. Matrix writes take effect at once, so fills and refreshes
       between the first write and the advance can see part of the new policy.
     - low
     - Both are stated in the specification and the interface document.
     - None, documented. The ordering models leave the ring out and do not
       cover the partial policy.
   * - DR-14
     - The kit's SRAM models OR each write into the old word, which breaks
       initialization, refresh, invalidation and March C- in any simulation
       of our own.
     - low
     - Corrected models in ``tb/models/`` are used for our simulations and are
       named as the macro models for sign-off.
     - Every testbench run. ``+test=tap_bist``: March C- passes on all ten
       macros.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R2-1
     - Three kept words are in use and two stale lookups are granted back to
       back. Each sees a free kept word at its grant, because reads in flight
       are not counted, and at the two compares there is room for only one
       word, so a refresh is lost.
     - high
     - A bank reserves a kept word when it grants a lookup read and frees it at
       the compare, or for a stale hit at the grant of its write-back. A lookup
       read is granted only while a kept word is free, counting reservations.
     - ``bank_pipeline.m`` (fault ``kept_not_reserved``: no free kept word
       after two grants on consecutive edges). ``+test=order``: a stale burst
       into one bank that needs more kept words than the bank has.
   * - R2-2
     - A ring write accepted with done while ``rst_n`` is asserted, or before
       initialization ends, is dropped by the crossing or overwritten by the
       initialization clear, while the master counts it as applied.
     - high
     - Writes are retried until initialization is done, as seen in
       ``ring_clk``, and while the memory is busy. The expected sequence number
       does not advance.
     - ``+test=ring``: writes during ``rst_n`` and the clear pass retried,
       then applied with the sequence kept.
   * - R2-3
     - ``ring_rst_n`` alone resets the expected sequence number while the
       master goes on with its own. Every later write is retried for good, or,
       when the numbers happen to agree, a lane inside a matrix row is
       accepted out of step.
     - medium
     - After ``ring_rst_n`` every write is retried until a set-sequence frame
       arrives. The master then repeats its matrix writes and the advance.
     - ``+test=ring``: after ``ring_rst_n`` every write retried until a
       set-sequence frame. ``+test=reset``: ``ring_rst_n`` in each cycle of a
       transfer.
   * - R2-4
     - With solid backgrounds, neighbouring data bits always hold equal values,
       so March C- cannot detect a short between them.
     - medium
     - March C- runs with nine backgrounds, solid and eight alternating, so any
       two bits of a word differ in some background. A run takes 23,316
       cycles in the engine, under the 50,000 of the requirement.
     - ``+test=tap_bist``: short planted between neighbouring bits of a
       second macro, map shows exactly both faulty macros. MBIST count 23,718
       cycles through the TAP.

Ordering models
===============

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F-1
     - A fill reads the matrix in epoch *e*. An advance starts a sweep that
       passes the bucket before the fill's bank read, and the fill lands
       stamped *e* after the sweep. The plan relied on each sweep ending
       before the next step to keep entries from falling 256 epochs behind,
       but gave no bound on a fill. A fill delayed past a sweep falls three
       and more epochs behind and, after 256 advances, looks current with an
       old verdict. Stamping the fill at its bank write instead pairs an old
       verdict with a newer epoch at once.
     - medium
     - A fill keeps the epoch of its matrix read and is never stamped again
       at its bank write. An entry can be up to two epochs behind and is then
       stale and re-evaluated. Every fill must land well within one sweep
       (at least 512 cycles). The credits bound it, with 36 cycles the
       longest in the cycle model, but the bound is estimated at 100 to 160
       cycles and not proven.
     - ``bank_messages.m``, invariant that an entry is at most two epochs
       behind (fault ``no_fill_bound``). No bench case aims a fill across an
       advance yet.
