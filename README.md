# Porchlight-PFC

Porchlight-PFC is the group-based policy flow cache of one ingress pipeline of a campus switch ASIC. It hashes two
lookup streams (320-bit key, 8-bit tag) into a 4,096-entry flow table held in four banks of two 256x128 SRAMs,
returns a verdict for every lookup in order per port, re-evaluates entries whose policy epoch is old against a
128 x 128 rule matrix held in a 256x256 SRAM, and sweeps the table with an invalidation walker after each epoch
advance, using a second matrix copy. It also carries the 512-bit descriptor bus from the parser to the traffic
manager through exactly two register stages. A daisy-chained register ring loads the matrix and advances the epoch.
The block has full scan, March C- memory BIST over nine backgrounds on all ten macros, and an IEEE 1149.1 TAP.

It is one flat level, `pfc` (top module `pfc_top`), in ASAP7 at 909 ps (1.1 GHz) at SS, 0.63 V, 100 C, built by our
own Yosys and OpenROAD scripts driven by make. Because there is no lower level, every timing figure is already flat
and no script joins the timing of several levels.

![Routed block: placed cells by unit and the ten SRAM macros by function](runs/pfc_routed.png)

**Current build** (no release declared since 1.0.1). This commit carries one repair, laid out once: the ring node
releases a held read result when it takes a write, so that a read answered done never returns a value captured
before an earlier write; memory BIST loads `fail` and the failing-macro map 253 cycles before `done` rises, so that
a capture that shows `done` shows the final map; each capture pulses one clock, as the test protocol, the capture
SDC and the crossing waiver's reason now say; the tester strobes `scan_out` 2 ns before the next shift edge, which
the shift SDC's 8 ns output budget holds; and the peak-power window has a stale hit and a miss on both ports in
every cycle of a sweep (`281621b`, `09d5670`, `6dd5fd8`, `c492ce0`). The testbench checks the first two, and both
checks fail on the RTL before the mend. The block was built once from `281621b` (fresh clone, empty build folder, 12
threads; database `927c440edf58`). `make signoff NUM_THREADS=12` on that build at `b24b6c0` ended
`SIGNOFF PASS pfc: 29 passed; not applicable: frozen, antenna, levels, faults, record`, with every own check
passing, the integration-figure comparison included, and make exited 0 after 2 h 27 min; that run wrote
`runs/signoff.csv`. A first run on the same build, at `2a437b3`, had failed on two pending rows under which nothing
failed any more, on models not yet copied into `views/`, and in the integration-figure generator
(`runs/repair_readback.rst`). The build's views, chain list, layout picture, integration figures and drop map are
committed (`4abe2bf`, `b24b6c0`). What it misses stands in `signoff/pending` (hold cells 3,788 against 3,000;
detailed-route peak 38.9 GB against 36, and 2 h 55 min; CI 35.2 min against 20), and the peak window reads the
lookup copy in 98% of its cycles, not in every cycle (see Open).

**Release 1.0.1** is the design at commit `e77497c`. `make release` in a fresh clone of `4dd50df`, with an empty
build folder and the pinned 12 threads, built the block from RTL to GDS and its views, and its run of
`signoff run signoff/pfc.toml -j 12 --release` ended `SIGNOFF PASS pfc: 30 passed; not applicable: frozen, antenna,
levels, faults`, the lock and record checks included, with every own check passing. Its comparison of the
integration figures failed only because the generated file named the run's output folder, so make exited 2; with
the run named by its configuration (`e77497c`), `make release` on the same build ended `SIGNOFF PASS pfc: 30 passed; not applicable: frozen, antenna, levels, faults` again with every own check
passing, the figure comparison included, and make exited 0
(`runs/release_1_0_1.rst`). `make release` is `make signoff` with the release bars in place of recording, so the
clean-checkout sign-off and the release run are one run on one build. Its databases equal those of
the fourth clean build of `bef8e14` at every stage, detailed routing included (`runs/rebuild_fourth.rst`), and its
abstract and models equal those committed at `e77497c`. Release 1.0.1's views, integration figures and
`runs/signoff.csv` are in that commit; those committed now are the current build's.

What changed from release 1.0:
- the flow repeats at its pinned thread count: no stage runs OpenROAD's mirroring, which visits nets in the order of
  their addresses; the flow's own pass (`flow/mirror.tcl`) flips cells by name after every legalization, and OpenROAD
  runs with address randomization off (`runs/route_repeat.rst`, `runs/rebuild_third.rst`);
- repair after global route works to 30% inside the slew limit, the gap measured between its estimate and
  extraction; release 1.0 rebuilt from a clean checkout had 20 pins over the limit (`runs/rebuild_first.rst`);
- the port budgets are referred to the register nearest the mean clock arrival once the wires are in, as sign-off
  does (`runs/input_hold_reference.rst`);
- `NUM_THREADS` defaults to 12; `make signoff` and `make release` fail unless every own check passes and the run ends
  `SIGNOFF PASS`;
- the integration notes' figures and the drop map are written from the build and its sign-off run and compared on
  every `make signoff` (`make check-integration-figures`);
- every bench run ends with 256 quiet cycles in which no macro may be enabled.

**Release 1.0** is the design at commit `cede7af`, signed off with `signoff run --release` on a build made in steps
at three commits (`runs/release_1_0.rst`, `runs/closure_third.rst`). To rebuild it, check out `cede7af` and run
`make signoff NUM_THREADS=12`. That clean rebuild does not give the signed-off block: it ended
`SIGNOFF FAIL pfc (not signed off): 26 passed; failed: electrical, rebuilt`, with 20 pins over the 0.32 ns slew limit
at SS (worst 0.3369 ns) and a slow model that differed from the committed one in 3,395 entries
(`runs/rebuild_first.rst`). Release 1.0.1 removes both causes.

## Targets and measured results

The current build's figures come from its database (`927c440edf58`) and the `make signoff` runs on it
(`runs/repair_readback.rst`). Release 1.0.1's come from its build (database `8b0c3078fa72`) and the sign-off and own
checks of `make release` on it; release 1.0's from `runs/release_1_0.rst` and `runs/closure_third.rst`. The figures
of the clean build of `8f4e087`, which is not signed off, are in `runs/closure_1_1.rst`.

| Target | Specification | Current build | Release 1.0.1 | Release 1.0 | Run |
|---|---|---|---|---|---|
| Core clock | 909 ps, 30 ps setup uncertainty, 5% OCV, all modes at SS and FF | routed and extracted: setup +13.0 ps at SS in func, capture and bist (+122.3 ps in shift); hold +2.1 ps at FF, +5.2 ps at TT and +9.5 ps at SS in every mode | routed and extracted: setup +5.2 ps at SS in func, capture and bist (+137.6 ps in shift); hold +2.1 ps at FF and +6.3 ps at TT in every mode | setup +3.0 ps at SS, hold +2.1 ps at FF | `signoff run` slack; `runs/rebuild_fourth.rst` |
| Clock tree | clock-pin slew at most 60 ps at TT; port registers within 5% of the period of the mean | passes: 45.2 ps of slew at TT, worst port register 32.6 ps from the mean | passes (44 of 44 items) | passes: 36.8 ps of slew, worst port register 36.8 ps from the mean against 45.45 ps | `signoff run` clocks |
| Slew, capacitance, fanout | Liberty limits, 0.32 ns slew | no pin over a limit (worst slew 0.3198 ns at FF) | no pin over a limit | no pin over a limit | `signoff run` electrical |
| Throughput, sustained workload | at least 1,800 lookups per 1,000 cycles | 1,978 on the RTL, 1,981 on the final netlist | 1,978 on the RTL, 1,981 on the final netlist | 1,978 and 1,981 | `+test=sustained`; `make check-throughput` |
| Lookup latency without contention | within 12 cycles, stale hits included | hit and miss 8, stale hit 11 | hit and miss 8, stale hit 11 | the same | `+test=latency` |
| Descriptor bus | exactly two cycles | two cycles | two cycles | two cycles | every bench run, and gatesim on the final netlist |
| Memory BIST | passes in under 50,000 cycles on the routed netlist | 23,758 cycles through the TAP on the final netlist | 23,758 cycles through the TAP on the final netlist | 23,758 | `make check-mbist` |
| Scan | 16 chains within ten flops, ordered by placement | 1,108 or 1,109 flops per chain, 3 lockup latches; shift simulation passes all 16 chains (17,729 flops) | 1,108 or 1,109 flops per chain, 3 lockup latches; shift simulation passes all 16 chains (17,729 flops) | the same | `make check-scan`, `make check-scan-shift` |
| Scan-stitch wire | at most 3% of routed wirelength | 2.94% (27,993 of 953,247 um) | 2.93% (27,370 of 935,557 um) | 2.95% | `make check-scan` |
| Outline and utilization | 2:1 die, long side north to south, 52%; die at most 61,500 um2 | the same die and core; 52.77% | die 175.068 x 350.19 um (61,307 um2, 2.0003:1), core 174.204 x 345.87 um; 53.10% | the same die; 53.19% | `make check-utilization` |
| Hold cells | (16,007 three runs before release 1.0) | 2,636 after the tree, 31 in shift, 1,121 at global route (3,788) | 4,154 after the tree, 38 in shift, 1,334 at global route (5,526) | 4,612, 41, 1,491 (6,144) | `runs/release_1_0_1.rst` |
| SLVT share | at most 25% of cells | 278 of 89,574 cells (0.31%) | 541 of 91,471 cells (0.59%) | 545 of 92,052 (0.59%) | `make check-slvt` |
| Size | about 50,000 placed cells, ten SRAM macros | 75,075 synthesized cells, 89,574 final cells, ten macros | 75,274 synthesized cells, 91,471 final cells (taps and fill not counted), ten macros | 75,274 and 92,052 | synthesis, `check-slvt` |
| Power at peak | reported per macro (review finding DR-3) | 99.45 mW at TT on the `+test=peak` window (both ports' stale hits and misses during a sweep) | 90.67 mW at TT on the `+test=peak` window | 90.76 mW | `signoff run` power |
| Static IR drop | 2.4% per rail at peak power (3% at 1.25 times peak) | VDD 1.31% (9.2 mV), VSS 1.52% (10.6 mV) | VDD 1.08% (7.5 mV), VSS 1.32% (9.2 mV) | VDD 1.11%, VSS 1.29% | `signoff run` ir; `doc/integration_figures.rst` |
| Routing | no router marker, M2 to M7 only | 0 markers (952,265 um of wire, 1,030,560 vias); drc and lvs pass | 0 markers (934,582 um of wire, 1,028,845 vias); drc and lvs pass | 0 markers, 936,990 um | `signoff run` routing, drc, lvs |
| Mutants | sign-off bar: 85% of 30 over all modules, 70% of 20 in control logic | passes (survivor 23 set aside by the command's rule) | passes | passes (29 of 30, 20 of 20) | `signoff run` mutants |
| Coverage | sign-off bar: 90% of lines and branches | passes | passes, and runs in CI (`make ci`) | passes | `signoff run` coverage |
| Hand-off views | LEF, Liberty per corner, read back by the chip top | committed in `views/`, equal to the rebuilt ones; read-back 0 failures at both corners | committed in `views/`, equal to the rebuilt ones; two instances placed and timed, 0 failures at both corners | the same | `signoff run` rebuilt, `make check-integration` |

Figures from the SRAMs rest on their abstracts and typical-only timing and power models (derated by 10%) and are
estimates. The macro group of the power check is the Liberty power of the ten macros (32.3 mW in the run of
`aba8fa7`) plus the `power.macro_mw` that the limits add to each instance (8 x 0.9 + 2 x 3.9 = 15.0 mW), which brings each
macro to the specification's 4 and 7 mW. The SDC sets no transition limit on the clock trees, so there is no own
clock-slew check; sign-off's electrical check judges every pin against the Liberty limit.

## RTL freeze

The RTL was frozen at commit `ef4d3e9`. Its placement measured 13,878 um2 of standard cells (taps, fill and decap
not counted) and 16,822 um2 of macros. At 52% utilization this gives a core of about 59,060 um2. The chip top
places the die, so the die is the 2:1 rectangle, 175.068 x 350.19 um (61,307 um2). The core takes it all but
2.16 um north and south and 0.432 um east and west, 3,226 sites by 1,281 rows (174.204 x 345.87 um), because the
tree and the hold and setup repair add about 8% to the cell area after freeze.

One RTL change has been made since the freeze, at commit `a24f26b`, with the routed report of `d6d2dfc` as its
reason (`runs/route_third.rst`): the walker result is copied per bank and the skid select per 20 key bits, to take
apart a fanout tree on the worst setup path and the two nets over the slew limit. Cycle behaviour is unchanged;
bench, coverage, mutants, equiv, rtl and gatesim pass on it.

## What is closed and open

Closed:
- the specification, interface, integration notes, test protocol and design review table in `doc/`;
- the reference model, the scheduler cycle model and two Murphi ordering models in `model/`;
- the full-size RTL with all ten macros, its testbench, coverage (in CI) and mutants;
- the second review's four cases, each with a bench case;
- constraints for the four modes, and the flow from synthesis to a routed, filled GDS with scan stitching, clock
  trees, repair at both corners, routing on M2 to M7 and an M8/M9 mesh aligned with the 50 um bump array;
- hold repair at its causes (port delay cells, HB delay cells, a margin from measured estimate error, chains ordered
  on the legal placement after the tree), 6,144 hold cells in place of 16,007 (`runs/closure_first.rst` to
  `runs/closure_third.rst`);
- setup and hold in every mode at both corners, through the ECO stage, which swaps cells, and for the last hold
  endpoints the clock cells of the capturing register, between threshold flavours on the routed database, and
  routes nothing;
- the clock tree: clock-pin slew, since the tree's branch buffers stand among their sinks, and port skew, since no
  register hangs on a branch-point buffer;
- the scan-stitch share (2.93% on the fourth clean build), since the chains are ordered on the legal placement and
  every legalization is followed by the flow's own mirroring pass, which repeats (`flow/mirror.tcl`);
- input-port hold as sign-off reads it: the port budgets are referred to the register nearest the mean once the
  wires are in (`runs/input_hold_reference.rst`);
- the hand-off views (`make views`), the committed abstract and models (`views/`), and the read-back as the chip top
  would (`make check-integration`);
- the own checks on the final build: four-state reset (0 unknown of 21,711 samples), SLVT share, utilization, MBIST
  through the TAP, throughput, the scan shift simulation and the chain check pass;
- release 1.0: the `--release` run at `cede7af` passes every release bar (`runs/release_1_0.rst`);
- after release 1.0: `make signoff` fails unless the run ends `SIGNOFF PASS`, the thread count is pinned at 12, the
  integration notes and the specification's power-grid figures are generated from the build and its run and
  compared on every `make signoff` (`make check-integration-figures`, with its bad-input target), the layout
  picture keeps narrow unit strips, the flow repeats up to global route, and slew is repaired with a margin taken
  from the measured estimate error (`runs/route_repeat.rst`);
- after the release, the mutant that holds one macro enable at 1 (`sram_ce` of bank 3 low), which changes only
  power, is caught: every bench run ends with 256 quiet cycles in which no macro may be enabled (specification,
  Power). `signoff run --only lock,design,bench,coverage,mutants,gatesim` on the release build then passes, with
  30 of 30 mutants caught and none surviving. The other earlier survivor, the read-back guard
  (`!commit_request` in `take_readback`), is now set aside by the sign-off command's own rule. The quiet window
  comes only at the end of a run, so an enable that leaks only in short idle gaps during traffic would not be seen;
- release 1.0.1: `make release` from a clean checkout of `4dd50df` ended SIGNOFF PASS on the `--release` run with
  every own check passing, and at `e77497c` on the same build ended `SIGNOFF PASS pfc` with every own check passing and
  make exiting 0 (`runs/release_1_0_1.rst`);
- after release 1.0.1: global placement runs without the routability mode, whose four passes never reached their
  target and changed nothing the router needed (`runs/place_routability.rst`, with congestion maps of the placer and
  of global route from `scripts/congestion_dump.tcl` and `scripts/congestion_map.py`); the SRAM clock branches aim
  120 ps ahead of their registers and the chain order charges far hops (`runs/hold_cells_tree.rst`); detailed route
  runs on jemalloc, which gives the same markers and returns each worker's memory (`runs/route_memory.rst`);
- the ring read-back after a write: a taken write releases a held read result, the interface's response table and
  master rules say so, and the testbench sends a read after a write's done and checks its result (`281621b`,
  `09d5670`, `c492ce0`);
- the BIST status crossing: `fail` and the map load 253 cycles before `done` rises and hold, and the testbench
  checks, with a fault planted, that the status that the TAP synchronizes does not change in the 256 cycles before
  `done` (`281621b`, `c492ce0`);
- capture clocking: one clock pulses per capture; the test protocol, the capture SDC's comments and the crossing
  waiver's reason state it, and the cross-domain paths keep their functional bound with their hold cut because the
  launching clock does not pulse (`281621b`, `09d5670`);
- the `scan_out` strobe: 2 ns before the next rising edge of the 10 ns shift clock, which the shift SDC's budget
  (arrival within 8 ns) holds, in the test protocol and the integration notes (`09d5670`);
- the peak-power window: both ports send a stale hit and a miss in every cycle during a sweep, and the run fails
  unless the window reads the lookup copy in at least 95% of its cycles at 95% of two lookups per cycle, with the sweep
  running and the bus toggling at 50% (`6dd5fd8`); power and drop at sign-off are taken from it;
- this repair laid out once (database `927c440edf58`) and `make signoff` run on it with every own check
  (`runs/repair_readback.rst`); the integration-figure generator reads that run's drop files (`b24b6c0`).

Open:
- release 1.1 is not declared. The clean build of `8f4e087` failed sign-off on slew and clock-pin slew
  (`runs/closure_1_1.rst`). The current build passes both (worst slew 0.3198 ns at FF, 45.2 ps of clock-pin slew),
  on another netlist, with no mend of their causes; the ECO stage still reports drivers left over the slew limit
  and goes on, where it should fail;
- the peak window reads the lookup copy in 98.0% of its 1,500 cycles (1.978 lookups per cycle, seed 1), not in every
  cycle as requirement 4 defines peak power: a stale hit holds a kept word for at least seven cycles, so a standing
  backlog of stale reads stops a bank's grants now and then (specification, Power);
- hold cells: 3,788 on the current build (2,636 at the tree, 31 in shift, 1,121 at global route) against the aim of
  3,000; the clean build of `8f4e087` had 3,259 and release 1.0.1 5,526. The rise on the new netlist has not been
  analysed; earlier attempts are in `runs/hold_cells_tree.rst`;
- detailed-route memory and time: 38.9 GB at its peak with jemalloc against 36, and 2 h 55 min against 1 h 06 min,
  run beside bench, mutation and gate-level runs; a detailed route in a process of its own peaked at 35.6 GB in a
  probe, so splitting the route stage is the next step (`runs/route_memory.rst`);
- CI time: `.ci/run` in a fresh clone of `3dd7725` with an empty HOME took 35.2 min (2,112 s) against 20, and the
  CI of `2a437b3` 36.9 min; its place step (synthesis and global placement) took 1,941 s, and global placement's
  time is in its two timing-driven repair rounds, which run on about one and a half cores (`runs/closure_1_1.rst`);
- `make -q` judges `doc/scan_chains.txt` by its date, so in a fresh clone the committed list counts as current and
  is written again only once removed;
- a weakness of the port budgets: with both corners loaded the flow refers them to another register than
  sign-off's one-corner sessions pick, and corrects only for the two registers' mean latencies. Their early
  latencies can still differ: by 0.8 ps at FF on the third build's final database (`runs/input_hold_reference.rst`),
  inside the ECO stage's 2 ps hold margin;
- the slew margin still left one pin over the limit to the ECO stage on the build of `b7c116c`.

## Running it

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/pfc.toml --only lock,design,bench,coverage,mutants`, the flow through global placement
with its checks in every mode (`make ci-flow`: no unconstrained endpoint, no constraint that matches nothing, legal
macros, connected supplies, and the floorplan targets), and `signoff run --early` on the placed database. Other
targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place` | the flow to detailed placement, each stage keyed by the content of its inputs |
| `make scan`, `cts`, `route`, `eco`, `final` | scan stitching, clock trees and repair, routing, threshold-flavour ECO on the routed database, fill and GDS |
| `make views` | the hand-off views: GDS, abstract LEF, Liberty model per corner, SDC of every mode, SPEF per corner, netlist, routed database, chain list |
| `make update-views`, `picture` | copy the rebuilt abstract and models into `views/`; draw `runs/pfc_routed.png` from the final database |
| `make signoff` | the whole flow and views, `signoff run --record` on every check, the project's own checks beside it, and the integration figures against the run |
| `make release` | the same with `signoff run --release` in place of `--record`: the release bars, the lock check and the record check against `runs/signoff.csv` |
| `make integration-figures`, `check-integration-figures`, `check-integration-figures-bad` | write `doc/integration_figures.rst` and `doc/drop_map.png` from the build and its sign-off run; compare them; the comparison on bad inputs |
| `make checks` | four-state reset check, SLVT share, utilization, MBIST through the TAP, netlist throughput, scan shift through every chain |
| `make checks-bad`, `check-floorplan-bad`, `check-scan-bad`, `check-views-bad`, `check-integration-bad` | the same checks on bad inputs from `tests/cases/`, which they must reject |
| `make check-scan`, `check-views`, `check-integration` | chain balance, placement order and stitching wire on the final block; the views well formed; two instances placed from the LEF and timed with the models |
| `make bump-sources` | prints the supply bump feed points that `signoff/pfc.toml` holds for the drop analysis |
| `make model` | the reference model self-test, the cycle model and the Murphi models (needs rumur) |

`NUM_THREADS` sets the thread count of every OpenROAD run. It is pinned at 12, the count that the released database
was built with, because global placement and the tree give another database at another count, and a clean checkout
must rebuild the signed-off one. CI sets 8, since it stops at global placement. Build output goes to `build/`.

`make signoff` and `make release` fail when an own check fails and when the sign-off run ends with anything but
`SIGNOFF PASS`.

## Tools

The machine's `signoff` command is the sign-off and must be installed. The flow uses Yosys (with `read_slang`),
OpenROAD and OpenSTA, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, Verilator,
Icarus Verilog 13, KLayout, Python 3, jemalloc (Debian package `libjemalloc2`, for the route stage) and, for
`make model`, rumur.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the corrected SRAM models |
| `model/` | reference model, cycle model, Murphi models |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, test protocol with its TAP code table and chain list, design review |
| `runs/` | the table of runs and a record of each run that decided something |
