Second routed run with the port buses kept, and the whole sign-off
==================================================================

This run rebuilds ``pfc`` from synthesis to a routed, filled GDS with ``make
final NUM_THREADS=8`` on an empty build folder, and then makes the whole
``signoff run signoff/pfc.toml --record``. The database, GDS and netlist come
from commit ``d6d2dfc``. Later commits change documents, records and
``signoff/pending``, and fold two copies of a status poll in the bench into one
task, after which bench, coverage and mutants were run again and pass (two
survivors, as before).

What changed before the run
---------------------------

- **Port buses.** Synthesis no longer splits the ports into single bits, so the
  final netlist has the buses of the RTL (``input [511:0] desc_in_data``) and
  the bench, gatesim and the power workload can drive it.
- **Register arrays.** Unpacked arrays of registers (``kept_bucket``,
  ``stale_src``, ``fill_match``, ``fill_credit``) are mapped to flops before
  the memory passes of synthesis can widen them or fold pipeline registers into
  their read ports. Each flop keeps the name of its array element. The cell
  count rose by 0.2% (75,222 cells, 11,852 um2 after synthesis). On this
  synthesized netlist the rtl check passes 7 of 7 items (1,317 s; 168 of 56,882
  compare points rest on 20,000 random cycles), where the last run had 2,511
  registers that differed.
- **Scan port names.** With the buses kept, the database names the scan ports
  ``scan_in[0]``; stitching and the chain check looked them up by the escaped
  single-bit name and stopped at the first port. ``make check-scan-bad`` still
  catches all nine planted faults after the change.
- **SRAM hold margin.** Global-route repair adds 28 ps of hold uncertainty at
  each SRAM clock pin, since extraction had read the walker SRAM write-data
  hold 13 ps worse than the global-route estimate, and repairs slew to 20%
  inside the limit for the long scan-enable branches.
- **Bench.** The latency run fills all four ways of one bucket in each bank,
  advances the epoch and looks the way-3 flows up before the walker reaches
  them. The mutant that holds ``way_hit[3] && way_old[3]`` at 0 in
  ``stale_high`` now dies (``signoff --only lock,bench,mutants``: 2 survivors).

The own netlist checks were also run on the synthesized netlist with the
buses kept, before the back end: four-state reset 0 unknown of 21,711 samples
(38 s), MBIST through the TAP 23,758 cycles (384 s), throughput 1,981 lookups
per 1,000 cycles (534 s).

Stage results
-------------

Timing in the flow is the functional mode with placement or global-route
estimates until detailed routing, and extracted after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Notes
   * - Synthesis
     - not timed
     - not timed
     - 75,222 cells, 11,852 um2
   * - Detailed placement
     - not read
     - not read
     - 30,812 um2 of cells, 52% of the core with macros
   * - Scan stitching
     - not timed
     - not timed
     - 16 chains of 1,103 or 1,104 flops, 3 lockup latches, stitching
       3.83% of the placed half-perimeter wire
   * - Clock tree and repair
     - 0.0 ps
     - -9.6 ps (TNS -29.9 ps)
     - 13,825 hold buffers at 8,569 endpoints, 32,385 um2 (55%)
   * - Shift hold repair
     - +165.5 ps (shift)
     - +10.0 ps (shift)
     - 116 hold buffers
   * - Global route and repair
     - -13.4 ps (TNS -43.5 ps)
     - -3.7 ps (TNS -14.7 ps)
     - 111 buffers for slew, 2,066 hold buffers, no overflow
   * - Detailed route
     - not timed
     - not timed
     - 0 markers after 8 iterations, 2 h 01 min, peak 41.8 GB
   * - Final, extracted (flow)
     - -28.6 ps (TNS -617 ps)
     - -2.6 ps (TNS -3.9 ps)
     - 32,571 um2 of cells (55%)

Detailed routing went from 28,759 markers after the first iteration to 4,628,
3,079, 123, 20, 5, 5 and 0. Wire by layer:

.. code-block:: text

   Total wire length = 971836 um.
   Total wire length on LAYER M2 = 141069 um.
   Total wire length on LAYER M3 = 380141 um.
   Total wire length on LAYER M4 = 196515 um.
   Total wire length on LAYER M5 = 185609 um.
   Total wire length on LAYER M6 = 36134 um.
   Total wire length on LAYER M7 = 32365 um.
   Total number of vias = 1110532.

The SRAM clock pins hang on the register tree 22 to 57 ps ahead of the
registers around them at the clock-tree stage (placement estimate). Eight of
the ten lie in the 20 to 50 ps window; ``bank[2].u_bank.u_mem_lo`` is 57 ps
ahead, and none is late.

ECO trial
---------

The ECO stage was tried by hand on this routed database in a folder of its
own, with func as its one mode, while the sign-off run went on. Extraction
took one minute. Repair on the extracted parasitics added 14 cells and left
106 nets to route (before: setup -28.6 ps at SS, hold -2.6 ps at FF). Its
detailed route then worked through the whole die, not only the 106 nets: after
20 minutes it stood at 30% of its first iteration with 652 markers and 36 GB
of memory, and it was stopped so as not to starve the sign-off run. The stage
stays with no modes; routing only the changed nets (for example with the other
nets' wires fixed) is the next step.

Sign-off
--------

``signoff run signoff/pfc.toml -j 12 --record --out build/signoff/pfc`` ran on
the final database and GDS of this run and on its synthesized netlist. The checks and their results:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Pass
     - lock, size, structure, design, bench, coverage, equiv, grid, lvs,
       mutants, drc, macros, crossings, placement, parasitics, corners, goals
   * - Pass but for a stale pending row
     - gatesim, rtl, power, routing, clocks, sdc, constrained, exceptions,
       record
   * - Miss
     - slack, electrical, ir
   * - Not applicable
     - antenna (no rules in the kit), frozen, rebuilt, levels, faults

The run took 2 h 14 min at 12 jobs. Its verdict was SIGNOFF FAIL: nine checks
failed only on the item that ``signoff/pending`` still held for them from the
last run (``nothing fails under the pending row``), and every other item of
those nine passed. The rows are gone. The constraint audits ran at SS, about
40 minutes a mode, two at a time.

- **gatesim.** The bench passes on the synthesized and the final netlist from
  three random starts and from all ones (24 items), now that the netlist has
  the port buses.
- **rtl.** 7 items pass: every register is paired with the RTL, and 168 of
  56,882 compare points rest on 20,000 random cycles rather than a proof
  (``lookup[0].u_hash.stage1_index_high[14]`` and more).
- **Power (review finding DR-3).** On the steady window of ``+test=peak``
  (4,739 to 7,012 ns) at TT, the check gives 93.1 mW: 57.4 mW internal,
  19.4 mW switching, 1.4 mW leakage; by group 47.3 mW macros, 22.9 mW
  combinational, 13.7 mW sequential, 9.2 mW clock. Its instance table
  (``power/instances.tsv``) gives each of the eight 256x128 flow-table macros
  3.21 to 3.30 mW, the rule-matrix macro 3.15 mW and the walker macro
  3.10 mW, 32.3 mW for the ten, which is less than the macro group; the
  difference has not been traced. Macro power rests on the macros' Liberty
  only and is an estimate; glitch power is left out.
- **IR drop (review finding DR-3).** Static, at that power, with the bump
  points of ``power.sources`` as ideal supplies: VDD 2.82% (19.7 mV, worst
  at ``hold17542``, (2.4, 193.1) um) and VSS 3.23% (22.6 mV, worst at a clock
  leaf of ``lookup[0].u_lookup_in``, (12.2, 204.1) um), against 2.4%. Both
  worst points lie at the west edge in the lookup-input logic, about 25 um
  from the nearest bump row of their rail. The bump map feeds each VDD bump
  at six M9 points and each VSS bump at three (84 and 42 in all).
- **Clocks.** Port registers lie within 31.2 ps of the mean clock arrival at
  SS (limit 45.5 ps; worst ``u_desc_west.group[2].data[2]_reg``), 22.1 ps at
  TT and 16.8 ps at FF, on 2,523 port registers of ``clk``.
- **Routing.** The check passes on every item; nets with a non-default rule
  were held to the LEF spacing.
- **Constrained.** ``rst_n``, ``ring_rst_n`` and ``trst_n`` are timed by
  ``set_max_delay`` alone, with no port budget.
- **Slack.** Setup misses by 28.6 ps at SS on 63 endpoints in func and capture
  (46 in bist). The worst path runs from ``u_walker.wres_way[0]_reg`` through
  a NAND and a six-buffer fanout tree (0.53 ns) and five hold buffers into
  ``bank[2].u_bank.walk_way[1].stored[17]_reg``, which sits behind a clock
  gate. Hold misses by 2.6 ps at FF on three scan-input endpoints in every
  mode; the worst is the chain hop from ``bank[3].u_bank.read_lo[8]_reg``,
  on a gated branch that arrives at 0.216 ns, to
  ``bank[2].u_bank.p2_sig[0]_reg``, on the free-running tree at 0.270 ns.
- **Electrical.** 76 pins exceed the 0.32 ns slew limit at SS (79 at FF), worst
  0.365 ns at SS. They lie on two nets, each the select of a lookup port's
  skid buffer, fanned out from one BUFx10 to about a hundred loads:
  ``place14370`` in ``lookup[0].u_lookup_in`` (101 loads, 59 of the pins)
  and ``place14273`` behind ``lookup[1].u_lookup_in.skid_valid_reg`` (109
  loads, 17 of the pins). Repair on estimated parasitics left both whole.

Worst setup path at SS, func (excerpt of ``timing/func/SS/setup.rpt``):

.. code-block:: text

   Startpoint: u_walker.wres_way[0]_reg
   Endpoint: bank[2].u_bank.walk_way[1].stored[17]_reg
     0.4760 ^ u_walker.wres_way[0]_reg/CLK (SDFHx4_ASAP7_75t_SL)
     0.5386 v u_walker.wres_way[0]_reg/QN (SDFHx4_ASAP7_75t_SL)
     0.6338 ^ _072774_/Y (NAND2x1_ASAP7_75t_L)
     0.6688 ^ place11547/Y (BUFx6f_ASAP7_75t_L)
     0.7278 ^ place11546/Y (BUFx3_ASAP7_75t_L)
     0.8101 ^ place11545/Y (BUFx3_ASAP7_75t_L)
     0.8883 ^ place11543/Y (BUFx5_ASAP7_75t_L)
     0.9796 ^ place11542/Y (BUFx5_ASAP7_75t_L)
     1.0674 ^ place11541/Y (BUFx2_ASAP7_75t_L)
     1.1290 v _076162_/Y (OAI22x1_ASAP7_75t_L)
     1.1710 v hold33523/Y (BUFx2_ASAP7_75t_R)
     1.2058 v _076164_/Y (OA21x2_ASAP7_75t_L)
     1.2389 v hold33524/Y (BUFx2_ASAP7_75t_R)
     1.2674 v hold31531/Y (BUFx2_ASAP7_75t_R)
     1.2957 v hold33525/Y (BUFx2_ASAP7_75t_R)
     1.3214 v _076340_/Y (AO21x1_ASAP7_75t_L)
     1.3523 v hold31532/Y (BUFx2_ASAP7_75t_R)
     1.3523   data arrival time
     1.3662 ^ bank[2].u_bank.walk_way[1].stored[17]_reg/CLK (SDFHx1_ASAP7_75t_R)
     1.3238   data required time
    -0.0286   slack (VIOLATED)

Worst hold path at FF, func (excerpt of ``timing/func/FF/hold.rpt``):

.. code-block:: text

   Startpoint: bank[3].u_bank.read_lo[8]_reg
   Endpoint: bank[2].u_bank.p2_sig[0]_reg
     0.2164 ^ bank[3].u_bank.read_lo[8]_reg/CLK (SDFHx1_ASAP7_75t_R)
     0.2711 v bank[3].u_bank.read_lo[8]_reg/QN (SDFHx1_ASAP7_75t_R)
     0.2748 v bank[2].u_bank.p2_sig[0]_reg/SI (SDFHx1_ASAP7_75t_R)
     0.2698 ^ bank[2].u_bank.p2_sig[0]_reg/CLK (SDFHx1_ASAP7_75t_R)
     0.2774 data required time
    -0.0026 slack (VIOLATED)

Own checks on the final database and netlist
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset, Icarus
     - pass, 0 unknown in 21,711 samples
   * - SLVT share
     - pass, 301 of 101,690 cells (0.30%)
   * - Utilization
     - fail, 54.69% against 52 +/- 2 points (15,545 um2 of cells and
       16,822 um2 of macros on 59,180 um2)
   * - MBIST through the TAP, Verilator
     - pass, 23,758 cycles (limit 50,000)
   * - Throughput, Verilator
     - pass, 1,981 lookups per 1,000 cycles (limit 1,800)
   * - Scan shift, Icarus
     - pass, 16 chains, 17,653 flops
   * - Scan chains
     - fail on the stitching share (3.16% of 972,892 um), all else passes
       (worst run 0.98 times its nearest-neighbour tour)
   * - Hand-off views
     - pass, all well formed
