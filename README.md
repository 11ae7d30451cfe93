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

**Release 1.0** is the design at commit `cede7af`. `signoff run signoff/pfc.toml --release` on its build ends
`SIGNOFF PASS pfc: 30 passed; not applicable: frozen, antenna, levels, faults`, with the lock and record checks
included (`runs/release_1_0.rst`). That build was made in steps at three commits: placement at `d45fd05`, routing
at `2d7a396`, and the ECO stage, fill, GDS and views at `a1cb4fa` (`runs/closure_third.rst`). Release 1.0 is
rebuilt by checking out `cede7af` and running `make signoff NUM_THREADS=12`, but that rebuild does not give the
same block, as below.

**A clean rebuild of release 1.0 fails.** `make signoff` in a fresh clone of `9840923` with an empty build folder
and 12 threads ended `SIGNOFF FAIL pfc (not signed off): 26 passed; failed: electrical, rebuilt`
(`runs/rebuild_first.rst`). Its block had 20 pins over the 0.32 ns slew limit at SS (worst 0.3369 ns), and its
slow Liberty model differed from the committed one in 3,395 entries. Two causes were found and removed
(`runs/route_repeat.rst`):
- The detailed placer's mirroring step visits nets in the order of their addresses, so one input gave two
  databases. No stage mirrors cells now, and OpenROAD runs with address randomization off. Two clean builds of
  `b7c116c` then gave equal databases at every stage up to global route. A third clean build, of `17aa2f2`, then
  gave the same databases at every stage, detailed routing included, and the committed views
  (`runs/rebuild_third.rst`).
- Global-route repair worked to 20% inside the slew limit, and extraction reads the slew of nets of 25 loads and
  more up to 36% above the global-route estimate. Repair now works to 30% inside it, in both rounds. On the clean
  build of `b7c116c` one pin was still over the limit on the flow's extraction and was repaired by the ECO stage.

**Release 1.0.1 is not declared.** The clean-checkout build of `17aa2f2` (`runs/rebuild_third.rst`) repeated the
earlier build byte for byte but failed hold at three input-port endpoints (-3.9 ps at FF) and the scan-stitch
share (3.43%). Both causes were found and removed at `bef8e14`:
- the flow's ECO stage read the SDC before its extraction, so its port budgets counted from a register picked
  on the timing without wires, 4.7 ps after the mean at FF; the flow now refers the budgets once the wires are
  in, as sign-off does (`runs/input_hold_reference.rst`);
- cells are mirrored again after each legalization, by the flow's own pass, which visits cells by name
  (`flow/mirror.tcl`), so it repeats.

`make signoff` in a fresh clone of `bef8e14`, with an empty build folder and 12 threads, then passed slack in
every mode and corner (setup +5.2 ps at SS, hold +2.1 ps at FF and +6.3 ps at TT) and the stitching share (2.93%),
with every own check passing (`runs/rebuild_fourth.rst`). Its sign-off failed `rebuilt`, as it had to, since
the committed models were the earlier build's; the models, chain list and layout picture of that build are now
committed. `make signoff` in a fresh clone of `26ca9a4`, which holds them, on a copy of that build (make rebuilt
nothing) then ended `SIGNOFF PASS pfc: 29 passed; not applicable: frozen, antenna, levels, faults, record`, with
every own check passing and make exiting 0. Release 1.0.1 is declared once `signoff run signoff/pfc.toml --release`
on that build passes too; it has not been run yet.

The integration figures (`doc/integration_figures.rst`, `doc/drop_map.png`) and `runs/signoff.csv` come from
the sign-off run of the clean build of `bef8e14` (database `8b0c3078fa72`: VDD 1.08%, VSS 1.32%, 90.7 mW). It ended
`SIGNOFF FAIL pfc (not signed off): 27 passed; failed: slack, rebuilt`, slack only on its pending row, and `make
signoff` exited 2. The targets table below gives release 1.0's figures.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 909 ps, 30 ps setup uncertainty, 5% OCV, all modes at SS and FF | routed and extracted: setup +3.0 ps at SS in func, capture and bist (+155.8 ps in shift); hold +2.1 ps at FF in every mode. Both after the ECO stage: the flow's own extraction read setup -11.6 ps (35 endpoints) and hold -6.8 ps (7 endpoints, shift) before it | `runs/closure_third.rst`, `signoff run` slack |
| Clock tree | clock-pin slew at most 60 ps at TT; port registers within 5% of the period of the mean | both pass: 36.8 ps of slew at TT; the worst port register, `head_key[42]`, 36.8 ps from the mean at SS against 45.45 ps (the register that was 74.2 ps early in the run before now hangs on a leaf) | `signoff run` clocks |
| Slew, capacitance, fanout | Liberty limits, 0.32 ns slew | no pin over a limit; scan_out ports buffered | `signoff run` electrical |
| Throughput, sustained workload | at least 1,800 lookups per 1,000 cycles | 1,978 on the RTL, 1,981 on the final netlist | `+test=sustained`; `make check-throughput` |
| Lookup latency without contention | within 12 cycles, stale hits included | hit and miss 8, stale hit 11 | `+test=latency` |
| Descriptor bus | exactly two cycles | two cycles | every bench run, and gatesim on the final netlist |
| Memory BIST | passes in under 50,000 cycles on the routed netlist | 23,758 cycles through the TAP on the final netlist | `make check-mbist` |
| Scan | 16 chains within ten flops, ordered by placement | 1,108 or 1,109 flops per chain, 3 lockup latches; shift simulation passes all 16 chains (17,729 flops) on the final netlist | `make check-scan`, `make check-scan-shift` |
| Scan-stitch wire | at most 3% of routed wirelength | 2.95% (27,645 of 937,966 um); 3.01% in the run before | `make check-scan` |
| Outline and utilization | 2:1 die, long side north to south, 52%; die at most 61,500 um2 | die 175.068 x 350.19 um (61,307 um2, 2.0003:1), core 174.204 x 345.87 um; 53.19% final, inside 52 +/- 2 | `make check-utilization` |
| Hold cells | (16,007 three runs before) | 4,612 after the tree, 41 in shift, 1,491 at global route | `runs/closure_third.rst` |
| SLVT share | at most 25% of cells | 545 of 92,052 cells (0.59%) | `make check-slvt` |
| Size | about 50,000 placed cells, ten SRAM macros | 75,274 synthesized cells, 92,052 final cells (taps and fill not counted), ten macros | synthesis, `check-slvt` |
| Power at peak | reported per macro (review finding DR-3) | 90.76 mW at TT on the `+test=peak` window, the macro group with the Liberty power of the ten macros plus 15.0 mW of `power.macro_mw` | `signoff run` power |
| Static IR drop | 2.4% per rail at peak power (3% at 1.25 times peak) | VDD 1.11% (7.8 mV), VSS 1.29% (9.0 mV) | `signoff run` ir |
| Routing | no router marker, M2 to M7 only | 0 markers after detailed route (936,990 um of wire, 1,033,447 vias); drc and lvs pass | `runs/closure_third.rst` |
| Mutants | sign-off bar: 85% of 30 over all modules, 70% of 20 in control logic | passes: 29 of 30 and 20 of 20 at the release, 30 of 30 and 20 of 20 with the quiet-window check after it | `signoff run` mutants |
| Coverage | sign-off bar: 90% of lines and branches | passes, and runs in CI (`make ci`) | `signoff run` coverage |
| Hand-off views | LEF, Liberty per corner, read back by the chip top | committed in `views/`, equal to the rebuilt ones; two instances placed and timed, 0 failures | `signoff run` rebuilt, `make check-integration` |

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
  comes only at the end of a run, so an enable that leaks only in short idle gaps during traffic would not be seen.

Open:
- release 1.0.1: the `--release` run on the fourth clean build. `make signoff` at `26ca9a4` on that build passes
  with every own check. On the fourth build detailed routing took
  1 h 41 min and peaked at 44.5 GB of the machine's 48 (release 1.0: 1 h 13 min, 41.7 GB);
- a weakness of the port budgets: with both corners loaded the flow refers them to another register than
  sign-off's one-corner sessions pick, and corrects only for the two registers' mean latencies. Their early
  latencies can still differ: by 0.8 ps at FF on the third build's final database (`runs/input_hold_reference.rst`),
  inside the ECO stage's 2 ps hold margin;
- the slew margin still left one pin over the limit to the ECO stage on the build of `b7c116c`;
- hold cells, global placement time and detailed-route memory: their causes are measured on the clean build and
  two fixes are tried up to global route (`runs/hold_cells_causes.rst`), none of them in the flow yet;
- CI takes about 26 minutes against the aim of 20. `.ci/run` in a fresh clone with an empty build folder at
  `4220d7d` took 27 min 53 s. Synthesis took 1.5 min, floorplan and power grid 2.3 min, and timing- and
  routability-driven global placement 19.7 min. After that, `signoff run --early` took 4.1 min on 4 jobs, with the
  flow checks (1.2 min) beside it. The function checks (4.8 min) run beside placement. The early check now gets
  the cores that placement and the function checks leave free (11 of 15), and `make ci` on the same placement
  then took 2.2 min for it. Global placement is the flow's own stage, and a faster setting would change the
  placement that release 1.0 was signed off on, so it needs a new closure run.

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
| `make integration-figures`, `check-integration-figures`, `check-integration-figures-bad` | write `doc/integration_figures.rst` and `doc/drop_map.png` from the build and its sign-off run; compare them; the comparison on bad inputs |
| `make checks` | four-state reset check, SLVT share, utilization, MBIST through the TAP, netlist throughput, scan shift through every chain |
| `make checks-bad`, `check-floorplan-bad`, `check-scan-bad`, `check-views-bad`, `check-integration-bad` | the same checks on bad inputs from `tests/cases/`, which they must reject |
| `make check-scan`, `check-views`, `check-integration` | chain balance, placement order and stitching wire on the final block; the views well formed; two instances placed from the LEF and timed with the models |
| `make bump-sources` | prints the supply bump feed points that `signoff/pfc.toml` holds for the drop analysis |
| `make model` | the reference model self-test, the cycle model and the Murphi models (needs rumur) |

`NUM_THREADS` sets the thread count of every OpenROAD run. It is pinned at 12, the count that the released database
was built with, because global placement and the tree give another database at another count, and a clean checkout
must rebuild the signed-off one. CI sets 8, since it stops at global placement. Build output goes to `build/`.

`make signoff` fails when an own check fails and when the sign-off run ends with anything but `SIGNOFF PASS`.

## Tools

The machine's `signoff` command is the sign-off and must be installed. The flow uses Yosys (with `read_slang`),
OpenROAD and OpenSTA, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, Verilator,
Icarus Verilog 13, KLayout, Python 3 and, for `make model`, rumur.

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
