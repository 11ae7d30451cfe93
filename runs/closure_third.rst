Closure run from a clean checkout: mixed clock branches, scan order on the legal placement, capture-clock ECO
=============================================================================================================

This run starts from the misses of the deciding run of ``aba8fa7``
(``closure_second.rst``): hold -2.0 ps at FF on four endpoints in every mode,
one port register 74.2 ps early against the 45.45 ps port skew limit, and a
scan-stitch share of 3.01% against 3%. Every stage ran from an empty build
folder in a fresh clone with 12 threads: ``make place`` at ``d45fd05``, ``make
route`` at ``2d7a396`` (the first commit that changes a stage after
placement), ``make final views`` at ``a1cb4fa``, which changes only the ECO
stage, and ``make signoff`` at the commit that holds the views of this build.

Causes and fixes
----------------

Port skew
^^^^^^^^^

``lookup[0].u_lookup_in.head_key[29]_reg`` hung on
``clkbuf_2_2__f_lookup[0].u_lookup_in.head_clk``, a BUFx12 at a branch point
of the head-gate tree that also drives six leaf buffers. It was therefore
clocked one level early: 406 ps at SS on the routed database of ``aba8fa7``,
against 448 ps for its neighbours ``head_key[28]`` and ``head_key[30]`` on the
leaves below. A search of that database found one more register on such a
mixed net (``bank[0].u_bank.read_hi[1]_reg``, on the capture clock of bank 0).
``cts.tcl`` now moves every register on a buffer that also drives buffers of
the tree to the nearest buffer below that drives registers. Here both moved
to a leaf 2.4 and 4.2 um away.

Scan-stitch share
^^^^^^^^^^^^^^^^^

The chains were ordered again before the tree was legalized. Legalization then
moved the flops, and the hops measured on the legal placement of ``aba8fa7``
were 26,907 um against 26,622 um when ordered. Run again on that legal
placement with the same charges, the order took 241 um off. The order now runs
after ``detailed_placement`` and ``optimize_mirroring``, and it only removes
hop buffers, so the placement stays legal.

A change of clock gate between neighbours on a chain was charged as 1 um of
wire, to keep shift-mode hops on one branch; shift-mode hold repair then needed
32 buffers. The charge is now 0.5 um (0.125 um for a change of leaf). On the
legal placement of the same tree the order gave 26,185 um of hops with 7,861
changes of gate, against 26,907 um and 7,075 before.

Hold
^^^^

The four endpoints run between two gated branches. The worst launches on the
hash stage-2 gate, which had taken a delay buffer for arriving early, and
captures on the slot-16 payload gate, which arrives late. At the estimate of
the clock-tree stage the reorder-slot gates of both ports arrive 30 to 64 ps
after the median of the free-running registers, because the tree builder put
a chain of delay buffers above their gates. The gated-branch step of
``cts.tcl`` only delays gates that arrive early.

Two ECO rounds were tried on the routed database of ``aba8fa7``:

- A delay cell ahead of each data pin, with only the cut nets routed again
  (global route incremental, then ``detailed_route``). Global route took
  seconds, but the detailed router took the whole die again: pin access alone
  took 12 minutes on 3 threads, its first iteration reached 38 GB after 21
  minutes, and it stopped on DRT-1231 at
  ``bank[2].u_bank.kept[3].stored[100]_reg/SE``, a pin that the round had not
  touched. That cannot run in the ECO stage, and was dropped.
- The clock cells of the capturing register one flavour faster, from its leaf
  up to its gate, one at a time; a swap stays only where the hold shortfall
  under the 2 ps margin of the whole block falls, worst hold does not, and
  setup keeps its 3 ps margin. No net is routed again, since the flavours
  share footprint and pins. On that database, with the flow's own extraction,
  hold at FF went from -2.0 ps on 4 endpoints to +2.1 ps in shift, func,
  capture and bist with 10 clock cells swapped (9 in shift, 1 more in func),
  and setup stayed at +5.3 ps at SS. A second shift session on the result read
  the same figures, so the func swap did not cost shift its margin. This round
  is now part of the ECO stage.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - This run
     - Run of ``aba8fa7``
   * - Placement, stitching on placed half-perimeter
     - unchanged: 51% of the core, 28,308 um (3.67%), 16 chains of 1,108 or 1,109, 3 lockups
     - same
   * - Clock tree
     - 2 registers moved off branch-point buffers; chains ordered on the legal placement: 26,502 to 26,185 um of hops, 7,861 changes of gate
     - chains ordered before legalization: 26,622 um, then 26,907 um on the legal placement, 7,075 changes of gate
   * - Port delay cells, hold cells after the tree
     - 1,226 of 1,254, 4,612 hold cells; setup -0.3 ps
     - 1,226 of 1,254, 4,305; setup -0.3 ps
   * - Shift hold cells
     - 41
     - 32
   * - Global route (two repair rounds, 7 ps hold margin)
     - 1,491 hold cells, setup +0.3 ps, hold +9.0 / +6.0 ps, no overflow
     - 1,462 hold cells, setup +0.2 ps, hold +7.9 / +6.0 ps
   * - Detailed route
     - 1 h 13 min, peak 41.7 GB, 0 markers, 936,990 um, 1,033,447 vias
     - 1 h 25 min, peak 45.2 GB, 0 markers, 938,507 um, 1,033,639 vias
   * - Routed, own extraction, before ECO
     - setup -11.6 ps at SS in func (35 endpoints, -177.1 ps); hold in shift -6.8 ps at FF (7 endpoints), -9.1 ps at SS (1)
     - setup -27.6 ps at SS (40 endpoints, -310 ps), hold -5.1 ps at FF in shift
   * - ECO (shift, func, capture, bist)
     - shift: 4 cells changed for hold (1 capture register faster), 13 capture clock cells faster; func: 277 cells faster for setup, 3 capture clock cells faster; setup +3.0 ps at SS, hold +2.1 ps at FF in func, capture and bist; SLVT 0.59%
     - 185 cells faster for setup, 6 for hold; setup +5.3 ps, hold -2.0 ps (4 endpoints)
   * - Final (own check)
     - 92,052 cells, 53.19% utilization; stitching 27,645 um, 2.95% of 937,966 um of routed wire
     - 91,713 cells, 53.13%; stitching 28,297 um, 3.01%

The lower charge for a change of clock gate cost 307 more hold cells after the
tree and 9 more in shift, 0.06 points of utilization.

Sign-off
--------

``make signoff NUM_THREADS=12`` ran on this build at ``dcb93ba``, the commit
that holds its views, in 1 h 31 min. Every check that judges the design
passed. The run still ended ``SIGNOFF FAIL pfc (not signed off): 26 passed;
failed: slack, clocks``, and for one reason only: ``signoff/pending`` still
held the rows for slack and clocks, and each of the two checks reported
``nothing fails under the pending row ...: remove the row``. The rows were
removed at ``242f81b``, and ``make signoff`` ran again on the same build
from a fresh clone of that commit (see *Second sign-off run* below).

- Pass: rebuilt, size, structure, bench, design, coverage, placement,
  crossings, grid, equiv, lvs, gatesim, mutants, drc, rtl, power, macros,
  parasitics, electrical, corners, ir, exceptions, constrained, sdc,
  routing and goals. Not applicable: lock (the fresh clone has no locked
  files beside it), frozen, antenna, levels, faults and record (17 figures
  written to ``runs/signoff.csv``).
- slack: all 84 timing items pass in every mode and corner. The run was not
  verbose, so the figures below come from its reports
  (``timing/MODE/CORNER/sta.tsv``, ``worst`` lines).
- clocks: all 44 items pass, port skew and clock-pin slew among them. The
  register that was 74.2 ps early hangs on a leaf now.
- Static drop at peak: VDD 1.11% (7.8 mV), VSS 1.29% (9.0 mV), from
  ``scripts/drop_map.py`` on the run's ``ir`` folder.
- Power at TT on the peak window: 90.76 mW.
- Own checks on the same build: four-state reset (0 unknown of 21,711
  samples), SLVT 545 of 92,052 cells (0.59%), utilization 53.19%, MBIST
  23,758 cycles, throughput 1,981 lookups per 1,000 cycles, scan shift
  through 16 chains (17,729 flops), the chain check with stitching at 2.95%
  (27,645 of 937,966 um), views well formed, and two instances read back at
  both corners with 0 failures: all pass.

Worst slack per mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, capture, bist
     - +3.0
     - +134.6
     - +191.8
     - +9.1
     - +6.0
     - +2.1
   * - shift
     - +155.8
     - +356.6
     - +450.9
     - +9.1
     - +6.0
     - +2.1

::

    setup, func, SS  +3.0 ps  bank[1].u_bank.u_mem_lo.memory.u_sram.u_macro
                              -> bank[1].u_bank.walk_pending[1]_reg
    hold,  func, FF  +2.1 ps  lookup[0].u_reorder.slot[1].payload[2]_reg
                              -> lookup[0].u_reorder.slot[25].payload[31]_reg

The worst setup paths are SRAM reads into the stale and walker registers of
the banks; the ECO stage stops at its 3 ps margin. The worst hold paths run
between two reorder slots, where the capture-clock round stopped at its 2 ps
margin.

Second sign-off run
-------------------

At ``242f81b`` ``signoff/pending`` is empty. A fresh clone of that commit
got a copy of this run's build folder (flow, views and stamps), and ``make
final views`` there found nothing to do, so every stage key matched. ``make
signoff NUM_THREADS=12`` then ran in 1 h 30 min and ended::

    SIGNOFF PASS pfc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Every own check passed beside it, the chain check at 2.95% among them, and
its ``runs/signoff.csv`` is the same as the first run's. The second run
overlapped the last 35 minutes of the first.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - closure_second.rst (aba8fa7)
     - This run
   * - Setup at SS, worst (endpoints)
     - +5.3 ps (0)
     - +3.0 ps (0)
   * - Hold at FF, worst (endpoints, total)
     - -2.0 ps (4, -5.0 ps)
     - +2.1 ps (0)
   * - Port skew
     - one register 74.2 ps early at SS (limit 45.45 ps)
     - passes
   * - Clock-pin slew at TT
     - 39.2 ps
     - passes
   * - Pins over the slew limit at SS
     - 13 on one net, up to 329.1 ps
     - 0
   * - Static drop at peak, VDD / VSS
     - 1.11% / 1.34%
     - 1.11% / 1.29%
   * - Hold cells (tree, shift, global route)
     - 4,305 / 32 / 1,462
     - 4,612 / 41 / 1,491
   * - Final utilization (own check)
     - 53.13%
     - 53.19%
   * - Scan-stitch share of routed wire
     - 3.01%
     - 2.95%
   * - Routed wire, vias
     - 938,507 um, 1,033,639
     - 936,990 um, 1,033,447
   * - Power at TT, peak window
     - 90.8 mW
     - 90.76 mW

.. figure:: pfc_routed.png

   The routed block, cells coloured by unit (``make picture``).

.. figure:: closure_third_drop.png

   Static drop at peak power, VDD left and VSS right, on a scale that ends at
   the 2.4% limit (``scripts/drop_map.py``).

Not run or open
---------------

- ``signoff run --release`` was not run. Release 1.0 waits for it.
- The reorder-slot gates still arrive 30 to 64 ps after the median of the
  free-running registers at the estimate of the tree stage. Hold repair
  covers that skew with hold cells, and the capture-clock round covers the
  last endpoints. Pulling those gates up the tree was not tried: it would
  cost setup into the slots, and no run has measured it.
- The delay-cell ECO round is not part of the flow: its detailed route
  took the whole die.
- The clock-pin slew and port-skew figures of this run are not given, because
  the runs were not verbose and print only failing items. Both items pass.
