Repair build: ring read-back, BIST status, capture clocking, scan_out strobe, peak workload
===========================================================================================

This build lays out, once, one repair of five items:

- the ring node releases a held read result when it takes a write, so that a
  read answered done never returns a value captured before a write that the
  node took before that read arrived (``281621b``; interface, Register ring,
  response table and master rules in ``09d5670``);
- memory BIST loads ``fail`` and the failing-macro map four cycles into the
  closing clear, so that they stand still for the 253 cycles before ``done``
  rises and a capture that shows ``done`` also shows the final map
  (``281621b``);
- capture mode pulses one clock per capture; the test protocol, the capture
  SDC and the crossing waiver's reason in ``signoff/pfc.toml`` say so
  (``281621b``, ``09d5670``);
- the tester strobes ``scan_out`` 2 ns before the next rising edge of the
  shift clock, which the shift SDC's output budget of 8 ns holds
  (``281621b``, ``09d5670``);
- the peak-power run has a window in which both ports send a stale hit and a
  miss in every cycle during a sweep, and the run checks the window
  (``6dd5fd8``).

The testbench checks a ring read sent after a write's done and the BIST
status that the TAP synchronizes over the 256 cycles before ``done``
(``c492ce0``). Both checks fail on the RTL before ``281621b``.

The build
---------

``make views`` ran in a fresh clone of ``281621b`` with an empty build
folder and the pinned 12 threads, beside bench, mutation and gate-level runs
of the same commit, so that every stage from global placement on took longer
than alone. Commits after ``281621b`` change the testbench, the documents and
scripts that no stage reads: at ``2a437b3`` and at the commits of this record
``make -q final views`` finds nothing to rebuild.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to power grid
     - 5 min
     - ``1_synth.v`` ``9d55a1ced24e``; 75,075 cells
   * - Global placement
     - 34 min
     - ``3_1_global_place.odb`` ``c6c36ac088be``
   * - Detailed placement, scan stitching
     - 11 min
     - ``3_3_scan.odb`` ``319a0a25712d``
   * - Tree, its repair, shift hold
     - 44 min
     - ``4_cts.odb`` ``33a55c244a0d``; hold cells 2,636 at the tree, then
       31 in shift
   * - Global route and its repair
     - 27 min
     - ``5_1_global_route.odb`` ``68e2521b80cd``; 1,108 + 13 hold cells;
       setup +0.1 ps at SS and hold +7.0 ps at FF on the flow's estimate
   * - Detailed route
     - 2 h 54 min 39 s of detailed routing (iterations of 41, 67, 35
       and 20 min, then 12 min), peak 38.9 GB
     - ``5_2_route.odb`` ``412e3b3d6845``; markers 25,981, 3,081, 2,001,
       80, 18, 4, 4, 0; 952,265 um, 1,030,560 vias
   * - Extraction and ECO stage
     - 22 min
     - func: setup +2.8 ps at SS before, +13.0 ps after (34 cells made
       faster), hold +2.1 ps at FF; shift: 7 cells changed for hold, 3
       drivers made faster for slew; 0 nets to route; ``5_3_eco.odb``
       ``f5e060d1e0b3``
   * - Fill, GDS, views
     - 17 min
     - ``6_final.odb`` ``927c440edf58``

Hashes are the first 12 digits of SHA-256. Times are those of the stage logs.

``make update-views``, ``make picture`` and the chain-list target then gave
the models, the layout picture and ``doc/scan_chains.txt`` (``4abe2bf``). The
abstract came out equal to the committed one byte for byte. Chain 10's
segments moved (``clk`` 6, ``ring_clk`` 167, ``tck`` 68, ``clk`` 867), and
the test protocol's chain table follows the list.

First sign-off run
------------------

``make signoff NUM_THREADS=12`` on this build, at ``2a437b3``, took 3 h 15 min
and ended::

   SIGNOFF FAIL pfc (not signed off): 26 passed; failed: clocks, electrical, rebuilt;
   not applicable: frozen, antenna, levels, faults, record

Each failure, read from the run:

- clocks and electrical failed only on the pending check: "nothing fails
  under the pending row pfc:clocks" (and ``pfc:electrical``): "remove the
  row". Every other item of both passed. The rows went (``b24b6c0``).
- rebuilt failed because the run compared the committed models with the new
  ones before they had been copied into ``views/``. ``signoff run
  signoff/pfc.toml --only rebuilt`` with its own output folder, after
  ``make update-views``, passed 3 of 3.
- The integration-figure comparison failed: the generator did not match the
  ir check's worst VDD pin, ``clkbuf_2_3_0_bank[0].u_bank.capture_clock``,
  because the analysis's voltage file writes it with escaped brackets, and
  two VDD pins tie at 9.203 mV. The generator now unescapes the names and
  takes the named pin among those within 50 uV of the largest drop; a fourth
  bad input, a drop item that names a pin which is not the worst, is caught
  (``b24b6c0``). The figures and drop map in ``doc/`` were then written from
  this run, and the comparison and its bad-input target passed.

Every own check passed beside it: four-state reset (0 unknown of 21,711
samples), utilization 52.77%, SLVT 278 of 89,574 cells (0.31%), scan shift
through all 16 chains (17,729 flops), MBIST 23,758 cycles through the TAP on
the final netlist, throughput 1,981 per 1,000 cycles on the final netlist,
the chain check (1,108 or 1,109 flops, 3 lockup latches, stitching 27,993 um,
2.94% of 953,247 um), the views and the read-back at both corners (0
failures).

Second sign-off run
-------------------

``make signoff NUM_THREADS=12`` on the same build at ``b24b6c0``, with the
models committed and the two pending rows gone, rebuilt nothing and ended::

   SIGNOFF PASS pfc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The sign-off run took 2 h 26 min (8,747 s to its last check); make exited 0
after 2 h 27 min. rebuilt passed (the abstract equal, 0 entries of either
model differ), clocks 44 of 44, electrical 25 of 25. The run recorded its 17
figures in ``runs/signoff.csv``. Every own check passed beside it with the
figures of the first run, and the integration-figure comparison found
``doc/integration_figures.rst`` and ``doc/drop_map.png`` equal to what this
run gives. Each figure below that both runs report is equal in both.

Worst paths per mode and corner
-------------------------------

From the timing reports of the second run (``scripts/worst_paths.py``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Slack
     - Startpoint
     - Endpoint
   * - bist, FF
     - setup
     - +191.7 ps
     - ``fill_valid``
     - ``u_fill.held_src[4]_reg``
   * - bist, FF
     - hold
     - +2.1 ps
     - ``bank[0].u_bank.u_queue1.slot[3][1]_reg``
     - ``u_rule_matrix.verdict_epoch[3]_reg``
   * - bist, SS
     - setup
     - +13.0 ps
     - ``bank[3].u_bank.read_first[2]_reg``
     - ``bank[3].u_bank.kept[2].stored_parity_reg``
   * - bist, SS
     - hold
     - +9.5 ps
     - ``fill_index[1]``
     - ``u_fill.held_bucket[1]_reg``
   * - bist, TT
     - setup
     - +144.1 ps
     - ``fill_valid``
     - ``u_fill.held_src[4]_reg``
   * - bist, TT
     - hold
     - +5.2 ps
     - ``fill_index[1]``
     - ``u_fill.held_bucket[1]_reg``
   * - capture, FF
     - setup
     - +191.7 ps
     - ``fill_valid``
     - ``u_fill.held_src[4]_reg``
   * - capture, FF
     - hold
     - +2.1 ps
     - ``bank[0].u_bank.u_queue1.slot[3][1]_reg``
     - ``u_rule_matrix.verdict_epoch[3]_reg``
   * - capture, SS
     - setup
     - +13.0 ps
     - ``bank[3].u_bank.read_first[2]_reg``
     - ``bank[3].u_bank.kept[2].stored_parity_reg``
   * - capture, SS
     - hold
     - +9.5 ps
     - ``fill_index[1]``
     - ``u_fill.held_bucket[1]_reg``
   * - capture, TT
     - setup
     - +144.1 ps
     - ``fill_valid``
     - ``u_fill.held_src[4]_reg``
   * - capture, TT
     - hold
     - +5.2 ps
     - ``fill_index[1]``
     - ``u_fill.held_bucket[1]_reg``
   * - func, FF
     - setup
     - +191.7 ps
     - ``fill_valid``
     - ``u_fill.held_src[4]_reg``
   * - func, FF
     - hold
     - +2.1 ps
     - ``bank[0].u_bank.u_queue1.slot[3][1]_reg``
     - ``u_rule_matrix.verdict_epoch[3]_reg``
   * - func, SS
     - setup
     - +13.0 ps
     - ``bank[3].u_bank.read_first[2]_reg``
     - ``bank[3].u_bank.kept[2].stored_parity_reg``
   * - func, SS
     - hold
     - +9.5 ps
     - ``fill_index[1]``
     - ``u_fill.held_bucket[1]_reg``
   * - func, TT
     - setup
     - +144.1 ps
     - ``fill_valid``
     - ``u_fill.held_src[4]_reg``
   * - func, TT
     - hold
     - +5.2 ps
     - ``fill_index[1]``
     - ``u_fill.held_bucket[1]_reg``
   * - shift, FF
     - setup
     - +398.7 ps
     - ``rst_n``
     - ``lookup[0].u_reorder.res_stale_reg``
   * - shift, FF
     - hold
     - +2.1 ps
     - ``bank[0].u_bank.u_queue1.slot[3][1]_reg``
     - ``u_rule_matrix.verdict_epoch[3]_reg``
   * - shift, SS
     - setup
     - +122.3 ps
     - ``rst_n``
     - ``bank[2].u_bank.u_mem_hi.sram_addr[6]_reg``
   * - shift, SS
     - hold
     - +9.5 ps
     - ``fill_index[1]``
     - ``u_fill.held_bucket[1]_reg``
   * - shift, TT
     - setup
     - +299.8 ps
     - ``rst_n``
     - ``lookup[0].u_reorder.res_stale_reg``
   * - shift, TT
     - hold
     - +5.2 ps
     - ``fill_index[1]``
     - ``u_fill.held_bucket[1]_reg``

Figures
-------

From the second sign-off run and the own checks beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - This build
     - Clean build of ``f560604`` (``closure_1_1.rst``)
     - Specification
   * - Sign-off verdict
     - SIGNOFF PASS, 29 passed (second run)
     - SIGNOFF FAIL: 28 passed; failed: clocks, electrical
     - PASS
   * - Setup slack, SS
     - +13.0 ps (func, capture, bist), +122.3 ps (shift)
     - +3.4 ps
     - not negative
   * - Setup slack, TT
     - +144.1 ps
     - +142.4 ps
     - not negative
   * - Hold slack, FF / SS / TT
     - +2.1 / +9.5 / +5.2 ps (every mode)
     - +2.1 / +6.7 / +1.1 ps
     - not negative
   * - Slew, Liberty limit 0.32 ns
     - no pin over; worst 0.3198 ns at FF, 0.3078 ns at SS
     - 11 / 16 / 22 pins over at SS / TT / FF
     - none over
   * - Clock-pin slew at TT
     - 45.2 ps (0 of 17,769 pins over)
     - 63.8 ps at one pin
     - at most 60 ps
   * - Worst port register from the mean
     - 32.6 ps at SS, 14.4 ps at FF (``doc/integration_figures.rst``)
     - 33.4 ps
     - at most 45.45 ps
   * - Power at peak, TT
     - 99.45 mW
     - 90.63 mW
     - reported
   * - Static drop at peak
     - VDD 1.31% (9.2 mV), VSS 1.52% (10.6 mV)
     - VDD 1.23%, VSS 1.38% (9.6 mV)
     - at most 2.4%
   * - Routed wire
     - 952,266 um, 0 markers
     - 940,519 um, 0 markers
     - M2 to M7
   * - Cell area, synthesized and final cells
     - 14,972.8 um2; 75,075 and 89,574
     - 14,952 um2; 89,329 final
     -
   * - Hold cells: tree, shift, global route
     - 2,636, 31, 1,121 (3,788)
     - 2,421, 22, 816 (3,259)
     - aim: 3,000 in all
   * - Detailed route: time, peak memory
     - 2 h 55 min beside other runs, 38.9 GB
     - 1 h 19 min, 38.5 GB
     - aim: peak under 36 GB, no longer than 1 h 06 min
   * - Mutants, bench, gate-level
     - pass (survivor 23 set aside); 17 of 17; 24 of 24
     - pass
     - sign-off bars

The peak workload
-----------------

Power rises from 90.6 to 99.5 mW because the sign-off window is now the
one of ``6dd5fd8``: both ports send a stale hit and a miss in every cycle
while the walker sweeps, and the descriptor bus carries new data in every
cycle. The run prints, for the window (22,926 to 24,290 ns, 1,500 cycles,
seed 1)::

   peak window: 1500 cycles, lookup copy read in at least 1470 (98.0%), 1.978 lookups per cycle,
   both ports in 1467 (97.8%), descriptor toggle 50.0%
   peak window: STATUS 00000501 before and 00000501 after

The lookup copy is read in 98% of the window's cycles, not in every cycle.
A stale hit holds a kept word for at least seven cycles, so a standing
backlog of stale reads fills a bank's four kept words and stops its lookup
grants for a cycle now and then (specification, Power). This miss is open.

CI
--

``.ci/run`` in a fresh clone of ``3dd7725``, with an empty HOME and nothing
else running, ended ``4 passed, 0 failed`` in 35 min 12 s (2,112 s): the
function checks 457 s beside the place step (synthesis and global placement,
1,941 s), then the flow's checks 98 s and the early check 171 s.

Weaknesses
----------

- The second sign-off run read the same build as the first; the block was
  not built again at ``b24b6c0``, whose flow files equal those of
  ``281621b``.
- ``make -q`` judges ``doc/scan_chains.txt`` by its date: in a fresh clone
  the committed list is newer than the stamps and is not written again, so
  the list was removed and made again by hand.
- The detailed route took 2 h 55 min beside bench, mutation and gate-level
  runs; its time alone on this netlist is not measured.
- The rise in hold cells from 3,259 to 3,788, most of it at global route
  (816 to 1,121), has not been analysed.
