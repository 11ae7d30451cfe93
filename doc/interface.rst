=========================
Porchlight-PFC interface
=========================

Porchlight-PFC takes two lookup streams from the parser, hashes each flow key
into a 4,096-entry flow table and answers every lookup with a verdict, in order
per stream. The learning engine fills missed flows through the fill port. The
register ring loads the rule matrix and advances the policy epoch. The 512-bit
descriptor bus passes through the block from the parser to the traffic manager.

Everything below is seen at the ports of ``pfc_top``, through the ring registers
or through the TAP. Widths are given for ``NUM_BANKS`` = 4, the planned size.
Where a width or value depends on ``NUM_BANKS`` the formula is given.

Conventions
===========

- Edge *n* is a rising edge of the clock of the port. A valid/ready port
  transfers at an edge at which valid and ready are both high. That edge is
  edge 0 of the transfer.
- A latency of *L* means that the output register is loaded at edge *L*. The
  value is on the port from just after edge *L* until edge *L* + 1, and a
  receiver registers it at edge *L* + 1.
- Every output and every ready is driven straight from a flop. The one
  exception is ``scan_out``, which is tied to 0 in the RTL and is the AND of
  the last chain element and ``scan_en`` in the netlist.
- The block places no rule on how a sender drives valid. Data ports are not
  looked at while their valid is low.

Ports
=====

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 909 ps (1.1 GHz)
   * - ``rst_n``
     - in
     - 1
     - clk
     - Core reset, asserted low, asynchronous assertion
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 5 ns (200 MHz), asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring_clk
     - Ring node reset, asserted low, asynchronous assertion
   * - ``tck``
     - in
     - 1
     -
     - Test clock, 20 ns (50 MHz), asynchronous to both
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, asserted low, clears the controller and instruction register at once

Lookup and result ports
-----------------------

``N`` is 0 or 1. The two ports are identical and independent.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``lkpN_valid``
     - in
     - 1
     - clk
     - A lookup is offered
   * - ``lkpN_ready``
     - out
     - 1
     - clk
     - The two-entry input skid has room, outside reset, initialization and
       BIST
   * - ``lkpN_key``
     - in
     - 320
     - clk
     - Flow key
   * - ``lkpN_tag``
     - in
     - 8
     - clk
     - Returned unchanged with the result
   * - ``resN_valid``
     - out
     - 1
     - clk
     - One result, high for one cycle. There is no ready.
   * - ``resN_tag``
     - out
     - 8
     - clk
     - Tag of the lookup
   * - ``resN_hit``
     - out
     - 1
     - clk
     - The flow is in the table
   * - ``resN_stale``
     - out
     - 1
     - clk
     - The hit had an old epoch and was re-evaluated
   * - ``resN_verdict``
     - out
     - 4
     - clk
     - Verdict, 0 on a miss
   * - ``resN_index``
     - out
     - 11
     - clk
     - ``{bank[2:0], bucket[7:0]}`` of the key, on a hit and on a miss
   * - ``resN_sig``
     - out
     - 32
     - clk
     - Signature of the key

Descriptor ports
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``desc_in_valid``
     - in
     - 1
     - clk
     - From the parser
   * - ``desc_in_data``
     - in
     - 512
     - clk
     - From the parser
   * - ``desc_out_valid``
     - out
     - 1
     - clk
     - To the traffic manager
   * - ``desc_out_data``
     - out
     - 512
     - clk
     - To the traffic manager

Fill ports
----------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``fill_valid``
     - in
     - 1
     - clk
     - A fill is offered
   * - ``fill_ready``
     - out
     - 1
     - clk
     - The fill unit can take a fill
   * - ``fill_index``
     - in
     - 11
     - clk
     - ``{bank, bucket}`` as returned in ``resN_index``
   * - ``fill_sig``
     - in
     - 32
     - clk
     - Signature as returned in ``resN_sig``
   * - ``fill_src``
     - in
     - 7
     - clk
     - Source group
   * - ``fill_dst``
     - in
     - 7
     - clk
     - Destination group

Ring ports
----------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - A frame from the previous node
   * - ``ring_in_data``
     - in
     - 64
     - ring_clk
     - Frame
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - A frame to the next node
   * - ``ring_out_data``
     - out
     - 64
     - ring_clk
     - Frame

Test ports
----------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable. It has no effect outside test mode.
   * - ``scan_in``
     - in
     - 16
     - shift
     - Chain inputs. Not read by the RTL, connected when the chains are stitched.
   * - ``scan_out``
     - out
     - 16
     - shift
     - Chain outputs. Held at 0 in the RTL. In the netlist each is gated by
       ``scan_en``, so it is 0 while ``scan_en`` is low.
   * - ``tms``
     - in
     - 1
     - tck
     - Test mode select
   * - ``tdi``
     - in
     - 1
     - tck
     - Test data in
   * - ``tdo``
     - out
     - 1
     - tck
     - Test data out, changes on the falling edge of ``tck``

Lookups
=======

A lookup is accepted at an edge at which ``lkpN_valid`` and ``lkpN_ready`` are
both high. Outside reset, initialization and BIST, ``lkpN_ready`` only says
that the input skid has room. When the dispatcher cannot place a hashed
lookup, because the queue of its bank or the reorder buffer of its port is
full, the hash stages stall and the skid fills, and ``lkpN_ready`` falls. No
accepted lookup is lost or repeated.

Every accepted lookup returns exactly one result on its own port. Each port
returns its results in the order in which it accepted the lookups. There is no
order between the two ports. A result port has no ready, so the receiver must
take one result per port in every cycle.

.. list-table:: Result fields
   :header-rows: 1

   * - Outcome
     - ``hit``
     - ``stale``
     - ``verdict``
     - Entry afterwards
   * - Miss
     - 0
     - 0
     - 0
     - No write
   * - Hit, entry epoch equal to the current epoch
     - 1
     - 0
     - Verdict of the entry
     - No write
   * - Hit, entry epoch not equal to the current epoch (stale)
     - 1
     - 1
     - Rule matrix verdict for the entry's group pair
     - Refreshed

``resN_tag``, ``resN_sig`` and ``resN_index`` are those of the lookup in every
case. A stale hit reads the lookup copy of the rule matrix at the source and
destination groups of the entry. The refreshed entry keeps its signature and
groups and gets the new verdict, the epoch current at the matrix read, age 0,
valid 1 and a new parity bit. It is written back as the full 128-bit word of
the macro that holds it, with the other way of that word unchanged.

The epoch that decides whether a hit is stale is the current epoch at the
compare (edge 6).

Latency
-------

.. list-table::
   :header-rows: 1

   * - Outcome
     - Latency (edges)
   * - Hit or miss
     - 8
   * - Stale hit
     - 11

These figures hold without contention, that is when the lookup finds its bank
queue empty, is granted at once, finds its bucket unlocked, waits on no older
lookup of its port and, for a stale hit, is granted the matrix port at once. Under contention a lookup waits, and
results stay in order. The requirement is a bound of 12 cycles without
contention, stale hits included.

Hash
====

Both hashes run over the 40 bytes ``key[7:0]``, ``key[15:8]``, ...,
``key[319:312]`` in that order, each byte least significant bit first.

.. list-table::
   :header-rows: 1

   * - Value
     - Definition
   * - Signature ``sig[31:0]``
     - CRC-32C (Castagnoli): reflected polynomial 0x82F63B78, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF
   * - Index ``index[31:0]``
     - CRC-32 (IEEE 802.3): reflected polynomial 0xEDB88320, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF
   * - Bank
     - ``(index[15:0] * NUM_BANKS) >> 16``
   * - Bucket
     - ``index[23:16]``

In Python the index is ``zlib.crc32(key.to_bytes(40, 'little'))`` and the
signature is the standard CRC-32C of the same bytes. The vectors below were
computed from these definitions.

.. list-table::
   :header-rows: 1

   * - Key
     - ``sig``
     - ``index``
     - Bank, bucket (4 banks)
     - ``resN_index`` (4 banks)
   * - 0
     - 0x595FB7DD
     - 0xE9EC3DB1
     - 0, 236
     - 0x0EC
   * - 1
     - 0x849FA2F6
     - 0x46A8AFF6
     - 2, 168
     - 0x2A8
   * - Byte *i* of the key equal to *i* (0 to 39)
     - 0x134EF083
     - 0x0DA62E3C
     - 0, 166
     - 0x0A6
   * - All ones
     - 0x121FBB3B
     - 0x8CD04C73
     - 1, 208
     - 0x1D0

Flow table
==========

Each bank holds 256 buckets of four ways in two 256x128 macros. The bucket is
the macro address. The low macro holds way 0 in bits [63:0] and way 1 in bits
[127:64], and the high macro holds way 2 in [63:0] and way 3 in [127:64].

.. list-table:: Entry
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - Signature
   * - [38:32]
     - Source group
   * - [45:39]
     - Destination group
   * - [49:46]
     - Verdict
   * - [57:50]
     - Epoch
   * - [61:58]
     - Age
   * - [62]
     - Valid
   * - [63]
     - Parity, even over all 64 bits, so ``entry[63] = ^entry[62:0]``

A way matches a lookup when its valid bit is set, its parity is good and its
signature equals the lookup's signature. A hit is a bucket with a matching
way. If several ways match, the lowest way wins. An entry whose parity fails
never hits.

Rule matrix
-----------

The rule matrix holds a 4-bit verdict for each of 128 x 128 group pairs in one
256x256 macro. There are two copies with the same content: the lookup copy,
read by stale hits and fills, and the walker copy, read by the walker. The
verdict for source group ``src`` and destination group ``dst`` is

- word address ``{src[6:0], dst[6]}``,
- bits ``[4*dst[5:0]+3 : 4*dst[5:0]]`` of that word.

Fill
====

A fill is accepted at an edge at which ``fill_valid`` and ``fill_ready`` are
both high. The block reads the verdict of the pair (``fill_src``,
``fill_dst``) from the lookup copy and stamps the epoch current at that read.
It then reads the bucket ``fill_index[7:0]`` of bank ``fill_index[10:8]`` and
writes the new entry into one way:

1. the way that matches ``fill_sig`` (the test of a hit), else
2. the lowest way whose valid bit is 0 or whose parity fails, else
3. the way with the largest age, the lowest way on a tie.

The new entry has signature ``fill_sig``, the two groups, the verdict and epoch
of the matrix read, age 0, valid 1 and its parity. It is written as the full
128-bit word of the macro that holds the way, with the other way of that word
unchanged. The epoch is never replaced by the epoch current at the bank write.
If an advance comes between the matrix read and the write, the entry lands
stale and is re-evaluated by the next lookup or sweep.

In the bank the fill read is granted at some edge *g*, the write is granted
at *g* + 4 at the earliest, and the bucket is locked from *g* to that write.
A lookup of the same bucket that waits behind the fill is granted at *g* + 5
at the earliest and sees the new entry.

The fill unit holds two fills, one taken at the port and one that reads the
matrix and then waits to be handed to its bank. The next fill is accepted as
soon as the one ahead has moved on to its matrix read, so a fill's matrix read
can come after the next fill has been accepted. Fills read the matrix and
reach their banks in the order in which they were accepted, and the fills of
one bank take effect in that order. An accepted fill is written after a
bounded wait under any lookup traffic, because it is guaranteed one matrix
read in every 16 cycles and its bank grants the fill ahead of lookups at least
once in 16 cycles. The longest fill in the cycle model, from acceptance to the
write grant, is 36 cycles at 4 banks. The worst case is estimated at 100 to 160
cycles and is not proven.

A fill whose ``fill_index[10:8]`` is ``NUM_BANKS`` or more is accepted and
dropped.

Epoch and walker
================

The current epoch is an 8-bit value, 0 after ``rst_n``, that wraps from 255 to
0. An ``EPOCH_ADVANCE`` command is handled as follows:

- With no sweep running, the epoch steps by one and a sweep starts.
- While a sweep runs, the advance is held as pending. Further advances merge
  into the one pending advance. When the sweep ends, the epoch steps by one,
  the pending flag clears and the next sweep starts.

A sweep visits every bucket of every bank with the walker copy of the matrix.
For each entry of a bucket it does the following:

- An entry with bad parity, valid or not, is cleared to zero (invalid, with
  good parity) and counted in ``PARITY_ERRORS``.
- A valid entry with good parity and an old epoch is refreshed: the verdict
  from the walker copy, the current epoch, age plus one (saturating at 15) and
  a new parity bit.
- Any other entry is left as it is.

The walker writes back only the words that changed. Its reads use idle bank
cycles and are granted at least once in 16 cycles per bank, and its writes go
ahead of every read like any other write-back. Under full lookup load a sweep
of a full table takes about 4,100 cycles at 4 banks, and the derivation is in
the specification, section Sweep time. Because an advance waits for the running sweep, a
sweep always ends before the next epoch step. A fill that read the matrix
before an advance can land after the sweep has passed its bucket, so an entry
can be up to two epochs behind the current epoch, never more while every fill
lands within one sweep (at least 512 cycles). Such an entry is stale and
returns ``stale`` = 1 with the current verdict.

Age counts the sweeps since an entry was last filled or refreshed by a lookup.
It serves only to choose the way that a fill replaces. A walker refresh also
ages an active flow that the sweep reaches before its next lookup.

Requests that meet
==================

Every bank access locks its bucket from its grant. A lookup that misses or
hits a current entry releases the lock at its compare. A stale hit, a fill and
a walker access hold it until their write is granted, and any later grant
reaches the macro after that write. A walker access that changes nothing
releases the lock without a write. An access to a locked bucket waits. So each
access sees the word left by the one before it, and no write is lost or
overwritten by an older one.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Outcome
   * - Two lookups of one bucket
     - They are granted one after the other, the one dispatched first before
       the other, and port 0 first when both were dispatched at the same edge.
       A lookup waiting on a lock holds up only the queue of its own port in
       that bank. Results are in order per port.
   * - Two lookups of one stale flow
     - The first granted returns ``stale`` = 1 and refreshes the entry. The
       second reads the refreshed entry and returns ``hit`` = 1, ``stale`` = 0
       with the same verdict. The entry is refreshed once. Which port sees the
       stale result follows the grant order above. An epoch step
       between the two reads makes the second stale as well, and a commit of
       the row between them can change its verdict.
   * - Lookup against fill of its bucket
     - The order is free. A lookup granted before the fill's bank read sees
       the bucket without the new entry. A lookup granted after the fill's
       write sees it, at the earliest five cycles after the fill's bank
       grant. No lookup sees a partly written bucket.
   * - Fill against walker
     - The order is free. If the fill is first, the walker reads the new entry
       and refreshes it only if its epoch is old. If the walker is first, the
       fill reads the swept word and keeps the walker's changes to the other
       ways.
   * - Stale refresh against walker
     - The order is free. If the lookup is granted first, it returns
       ``stale`` = 1 and the walker then finds the entry current and leaves it.
       If the walker is first, the lookup finds a current entry and returns
       ``stale`` = 0 with the verdict of the walker copy. The two copies hold
       the same rows, so the verdict is the same either way.
   * - Stale refresh against fill of the same flow
     - The order is free. If the lookup is first, the fill then replaces the
       refreshed entry. If the fill is first, the lookup reads the filled
       entry, which is stale only if an epoch step came between the fill's
       matrix read and the lookup's compare. Either way the entry ends with
       the fill's groups.
   * - Duplicate fill
     - A fill whose signature matches a way replaces that way, so a flow never
       occupies two ways through fills. Of two fills of one flow, the later
       accepted gives the entry.
   * - Stale hits and fills at the lookup matrix port
     - The port serves one read per cycle in this order: a ring commit, a
       fill whose one-in-sixteen credit is due, stale hits (round robin over
       the banks, oldest first within a bank), any other fill, ring read-back.
       A fill therefore waits at most 16 matrix cycles.
   * - Lookup or fill against a matrix commit of the same row
     - The commit takes the matrix port first. A read before the commit
       returns the old row and a read after it the new row.
   * - Ring write against epoch advance
     - Commands apply in the order of their sequence numbers. A commit
       completes only when both copies hold the new row, so an advance
       accepted after it is applied after it. A commit applied during a sweep
       is used for buckets that the sweep reaches afterwards, and entries
       refreshed earlier in that sweep keep the old row's verdict until the
       next advance. The master therefore writes every row of a new policy
       before it advances.
   * - Matrix writes before the advance
     - Matrix writes take effect at once. Fills and stale refreshes between
       the first write and the advance can see part of the new policy. They
       are stamped with the old epoch, so the sweep after the advance
       re-evaluates them.
   * - Advance during a sweep
     - Held as pending and merged, as described under Epoch and walker.

Descriptor bus
==============

The bus goes through two register stages that have no reset. ``desc_in_valid``
and ``desc_in_data`` registered at edge *t* appear on ``desc_out_valid`` and
``desc_out_data`` just after edge *t* + 1, so the traffic manager registers
them at edge *t* + 2, exactly two cycles after the parser drove them. The bus
keeps passing while ``rst_n`` is asserted.

The data registers load only with a valid descriptor, to save power. While
``desc_out_valid`` is 0, ``desc_out_data`` holds the last valid descriptor and
carries no meaning.

Register ring
=============

The ring is a daisy chain of nodes, each a single register stage in
``ring_clk``. A frame is a 64-bit word.

.. list-table:: Ring frame
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [63:62]
     - Status
     - 0 request, 1 done, 2 retry, 3 error
   * - [61:60]
     - Operation
     - 0 read, 1 write, 2 set sequence, 3 reserved
   * - [59:56]
     - Hop count
     -
   * - [55:52]
     - Sequence number
     -
   * - [51:44]
     - Reserved
     - 0
   * - [43:32]
     - Register address
     -
   * - [31:0]
     - Data
     -

A frame on ``ring_in`` at edge *t* leaves on ``ring_out`` just after edge *t*.

- A frame with status other than 0 is passed on unchanged.
- A request with hop count other than 0 is passed on with the hop count
  reduced by one.
- A request with hop count 0 is for this node. In the same stage it is replaced
  by the response: the new status, and for a completed read the read data. The
  other fields are returned as they came.

The pass-through stage has no reset, so frames for other nodes keep moving
while ``ring_rst_n`` or ``rst_n`` is asserted.

Responses
---------

The node holds an expected sequence number and a flag that says it is valid.
Both are cleared by ``ring_rst_n``. The responses of the node to its own
requests are decided in the order of the table, and the first row that
applies gives the response.

.. list-table::
   :header-rows: 1
   :widths: 15 55 10 20

   * - Operation
     - Condition
     - Status
     - Effect
   * - Any
     - Node logic in reset: ``ring_rst_n`` asserted, or ``rst_n`` asserted as
       seen in ``ring_clk``
     - retry
     -
   * - Reserved (3)
     -
     - error
     -
   * - Set sequence
     -
     - done
     - expected = frame sequence number, flag valid
   * - Write
     - Flag not valid, or initialization not done, or memory busy, or a
       command in the crossing, or sequence number not equal to expected
     - retry
     -
   * - Write
     - Address not a writable register
     - error
     - expected + 1
   * - Write
     - Otherwise
     - done
     - command sent to the clk domain, expected + 1, held read result
       released
   * - Read
     - Address not a readable register
     - error
     -
   * - Read
     - A completed result for this address is held
     - done
     - data returned, result released
   * - Read
     - No command in the crossing and initialization done
     - retry
     - read launched
   * - Read
     - Otherwise
     - retry
     -

The expected sequence number wraps from 15 to 0. Reads follow no sequence
rule. After ``ring_rst_n`` the flag is invalid, so every write is retried until
a set-sequence frame arrives. ``rst_n`` alone keeps the expected number and the
flag, and writes are retried until initialization is done again.

The master follows these rules:

- It sends writes in order and, after a retry, resends from the first retried
  write, with the same sequence numbers.
- It sends a read and repeats the same read until it is answered with done or
  error. Repeats may be sent before earlier frames of the read have come back.
  It collects each read before it sends the next command to this node,
  because a new read or a write that the node takes releases a held result,
  and so does either reset.
- After ``ring_rst_n`` it sends a set-sequence frame, then repeats its matrix
  writes and the advance, because a command that was in the crossing at the
  reset may have been applied or lost.
- After ``rst_n`` the matrix is zero and the epoch is 0, so it writes the whole
  policy again and advances.

A write answered with done has been taken into the crossing. The crossing
finishes a command only when its effect is complete in the clk domain, and
takes no other command before that, so commands apply in the order accepted. A
commit is complete when both matrix copies hold the row, and an advance when
the walker has taken it, applied or pending.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 15 20 8 57

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x000 to 0x007
     - ``MATRIX_DATA0`` to ``MATRIX_DATA7``
     - W
     - Lane *k* of the staged row, row bits [32k+31:32k]
   * - 0x008
     - ``MATRIX_COMMIT``
     - W
     - ``data[7:0]`` is the row ``{src, dst[6]}``. Bits [31:8] are ignored.
       Writes the staged row to both matrix copies at once. The staged row
       keeps its value.
   * - 0x009
     - ``EPOCH_ADVANCE``
     - W
     - One epoch advance. The data are ignored.
   * - 0x010
     - ``STATUS``
     - R
     - [7:0] epoch, [8] sweep busy, [9] advance pending, [10] initialization
       done, [11] memory busy (initialization or BIST), [31:12] 0
   * - 0x011
     - ``PARITY_ERRORS``
     - R
     - [15:0] entries invalidated for bad parity, saturating at 0xFFFF,
       [31:16] 0
   * - 0x800 to 0xFFF
     - ``MATRIX_READ``
     - R
     - Lane [2:0] of row [10:3] of the lookup copy, lanes numbered as for
       ``MATRIX_DATA``

Every other address, and an access of the wrong direction, is not a register.
The staging registers and the parity error count are cleared by ``rst_n`` and
kept by ``ring_rst_n``. A ``MATRIX_READ`` while the memory is busy completes
after the engine has released the macros.

TAP
===

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register. The
instruction register captures 0b0001. ``trst_n`` clears the controller and the
instruction register asynchronously, also with ``tck`` stopped.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Effect
   * - 0b0001
     - ``IDCODE``
     - IDCODE, 32 bits
     - Selected after Test-Logic-Reset
   * - 0b1000
     - ``MBIST``
     - MBIST result, 2 x ``NUM_BANKS`` + 4 bits
     - Starts the memory BIST when it is loaded
   * - 0b1001
     - ``SCAN_MODE``
     - Bypass, 1 bit
     - Test mode on while it is the current instruction
   * - 0b1111 and every other code
     - ``BYPASS``
     - Bypass, 1 bit
     -

.. list-table:: Data registers
   :header-rows: 1

   * - Register
     - Length
     - Capture value
   * - IDCODE
     - 32
     - 0x10FC0001
   * - Bypass
     - 1
     - 0
   * - MBIST result
     - 12 at 4 banks
     - ``{done, fail, fail_map[2*NUM_BANKS+1:0]}``

Data registers shift least significant bit first, so the MBIST result comes
out as ``fail_map[0]`` first and ``done`` last. ``tdo`` carries data only in
Shift-IR and Shift-DR.

Memory BIST
-----------

Loading ``MBIST`` at Update-IR raises the start request, which is synchronized
into ``clk``. The engine starts on its rising edge. It clears the fail bits and
runs March C- {up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}
on all macros in parallel, once for each of nine backgrounds, and then writes
zeros to every address. ``done`` then stays at 1 until the next start or
``rst_n``. A run takes 23,316 clk cycles from the start edge in ``clk`` to
``done``. Counted from Update-IR to the first capture that shows ``done``, the
testbench run ``+test=tap_bist`` measures 23,718 cycles. The requirement is
under 50,000.

The start request stays high while ``MBIST`` is the current instruction. If
``rst_n`` is released while it is high, the engine takes the request as a new
start and runs a full BIST in place of the initialization clear.
Initialization done then rises at the end of that run, and the memories are
zero either way.

Bit *i* of a background word is ``invert ^ (pattern == 0 ? 0 : i[pattern-1])``
for pattern 0 to 8, where the w0 and r0 operations use ``invert`` = 0 and the
w1 and r1 operations ``invert`` = 1. Pattern 0 is solid, and pattern *p*
alternates groups of 2\ :sup:`p-1` bits, so any two bits of a word differ in
some background and a short between data bits is detected.

.. list-table:: Failing-macro map
   :header-rows: 1

   * - Bit
     - Macro
   * - 2\ *b*
     - Bank *b* low macro (ways 0 and 1)
   * - 2\ *b* + 1
     - Bank *b* high macro (ways 2 and 3)
   * - 2 x ``NUM_BANKS``
     - Lookup copy of the rule matrix
   * - 2 x ``NUM_BANKS`` + 1
     - Walker copy of the rule matrix

``fail`` is the OR of the map. ``fail`` and ``fail_map`` are valid in a capture
in which ``done`` is 1.

The block must be idle when ``MBIST`` is loaded: no lookup or fill
outstanding, no ring command in the crossing and no sweep running. While the
engine owns the macros, ``lkpN_ready`` and ``fill_ready`` are low and ring
writes are retried. Moving to another instruction does not stop a run, and loading ``MBIST``
again starts a new one. After a
run every entry is invalid and every verdict is 0, while the epoch, the staged
row and ``PARITY_ERRORS`` keep their values. The test protocol applies
``rst_n`` before functional traffic.

Scan and test mode
------------------

Test mode is on while ``SCAN_MODE`` is the current instruction and ``trst_n``
is high. In test mode each reset input drives its domain directly, and the
clock gates are enabled by ``scan_en``. The 16 chains run from ``scan_in[i]``
to ``scan_out[i]``. The TAP controller and instruction register are not on any
chain, so test mode holds through shift and capture.

Resets
======

Each clock domain has its own reset. Assertion is asynchronous, and a reset
synchronizer per domain releases it after two edges of its clock.

.. list-table::
   :header-rows: 1
   :widths: 12 22 33 33

   * - Reset
     - Minimum assertion
     - Clears
     - Keeps
   * - ``rst_n``
     - 20 ns, with ``clk`` and ``ring_clk`` running
     - The clk domain: skids, hash stages, queues, reorder buffers, results,
       fill unit, bucket locks, epoch (to 0), pending advance, parity error
       count, staging registers, both sides of the ring crossing, the BIST
       results. Then the flow table and both matrix copies are written to zero.
     - Descriptor stages, ring pass-through stage, ring sequence state, TAP
   * - ``ring_rst_n``
     - 20 ns, with ``ring_clk`` and ``clk`` running
     - Ring node logic (sequence flag and number, held read result), both
       sides of the ring crossing
     - Ring pass-through stage, everything in the clk domain, TAP
   * - ``trst_n``
     - 60 ns, with ``tck`` running
     - TAP controller (to Test-Logic-Reset) and instruction register (to
       ``IDCODE``) at once, also with ``tck`` stopped. Test mode and the BIST
       start request fall with them.
     - Everything else. A BIST run that has started continues.

The lengths are set by the slowest clock that each reset must clear.

- ``rst_n`` reaches the ring side of the crossing through a reset synchronizer
  in ``ring_clk``. Four ``ring_clk`` periods (20 ns) give at least three
  ``ring_clk`` edges under reset at any phase, and 22 ``clk`` edges.
- ``ring_rst_n`` is the mirror case and needs the same 20 ns.
- The TAP flops outside the controller and instruction register clear on
  ``tck`` edges, so ``trst_n`` is held for three ``tck`` periods for ``tdo`` to
  be known.

No port accepts a transfer while the logic behind it is in reset:

- ``lkpN_ready`` and ``fill_ready`` are low from the first ``clk`` edge at
  which ``rst_n`` is low until initialization is done. Initialization done
  rises at the 260th ``clk`` edge after the release (two synchronizer edges
  and 258 for the clear), and both readies rise one edge later. A release
  close to a ``clk`` edge can add one edge in the synchronizer. In test mode
  the synchronizer is bypassed and the ports open two edges earlier. A handshake
  at an edge at which ``rst_n`` is low is not a transfer. The lookup or fill
  is dropped and gives no result.
- ``resN_valid`` is low from the first ``clk`` edge at which ``rst_n`` is low.
  Lookups in flight at the reset give no result.
- Frames for this node are answered with retry while the node logic is in
  reset and at the first two ``ring_clk`` edges after its release. Writes are
  retried until initialization is done, which ``STATUS`` shows in bit 10.
- While ``trst_n`` is low the controller stays in Test-Logic-Reset. It
  follows ``tms`` from the first ``tck`` edge after the release.

The first lookup or fill offered when ``lkpN_ready`` or ``fill_ready`` rises is
accepted and handled like any other. ``desc_out_valid`` and ``ring_out_valid``
have no reset. They are known two ``clk`` edges, or one ``ring_clk`` edge, after
their inputs are driven.
