# Porchlight-PFC

Porchlight-PFC is the group-based policy flow cache of one ingress pipeline of a campus switch ASIC. It hashes two
lookup streams (320-bit key, 8-bit tag) into a 4,096-entry flow table held in four banks of two 256x128 SRAMs,
returns a verdict for every lookup in order per port, re-evaluates entries whose policy epoch is old against a
128 x 128 rule matrix held in a 256x256 SRAM, and sweeps the table with an invalidation walker after each epoch
advance, using a second matrix copy. It also carries the 512-bit descriptor bus from the parser to the traffic
manager through exactly two register stages. A daisy-chained register ring loads the matrix and advances the epoch.
The block has full scan, March C- memory BIST over nine backgrounds on all ten macros, and an IEEE 1149.1 TAP.

It is one flat level, `pfc` (top module `pfc_top`), in ASAP7 at 909 ps (1.1 GHz) at SS, 0.63 V, 100 C, built by our
own Yosys and OpenROAD scripts driven by make.

![Placed design](runs/pfc_placed.png)

The design is **not signed off**. The flow reaches detailed placement with every check of that stage. The back-end
scripts (scan stitching, clock trees, routing, GDS) exist, and no routed run has yet completed.
`signoff/pending` lists every open sign-off item with its reason.

## Targets and measured results

Placement figures come from commit `ef4d3e9`, and the clock-tree and global-route figures from a run on the floorplan and power grid of commit `94afe8a`; the other rows name their runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 909 ps, 30 ps setup uncertainty, 5% OCV, all modes at SS and FF | -0.73 ps worst, -1.44 ps total after placement (func, SS, ideal clocks); after the clock tree -8.2 ps at SS and -10.5 ps hold at FF, at global route -12.9 ps at SS; routed timing not measured | `runs/place_new_outline.rst`, `runs/route_first.rst` |
| Throughput, sustained workload | at least 1,800 lookups per 1,000 cycles | 1,978 on the RTL, 1,988 on the synthesized netlist | `+test=sustained` in `signoff --only bench`; `make check-throughput` |
| Lookup latency without contention | within 12 cycles, stale hits included | hit and miss 8, stale hit 11 | `+test=latency` |
| Descriptor bus | exactly two cycles | two cycles | every bench run |
| Memory BIST | passes in under 50,000 cycles on the routed netlist | 23,718 cycles through the TAP on the RTL, 23,758 on the synthesized netlist; routed netlist not built | `+test=tap_bist`; `make check-mbist NETLIST=build/flow/1_synth.v` |
| Scan | 16 chains within ten flops, ordered by placement | 1,104 or 1,105 flops per chain, 3 lockup latches | `runs/route_first.rst` |
| Scan-stitch wire | at most 3% of routed wirelength | 3.80% of placed half-perimeter (3.21% in the first trial); routed not measured | `runs/route_first.rst` |
| Outline and utilization | 2:1, long side north to south, 52% | core 172.044 x 343.98 um, 51.9% | `make check-utilization` |
| SLVT share | at most 25% of cells | 96 of 81,973 cells (0.12%) after placement | `make check-slvt` |
| Size | about 50,000 placed cells, ten SRAM macros | 73,158 synthesized cells, 81,973 placed, ten macros | synthesis, placement |
| Static IR drop | 2.4% per rail at peak power (3% at 1.25 times peak) | not run | needs the routed database |
| Mutants | sign-off bar: 85% of 30 over all modules, 70% of 20 in control logic | 28 of 30, 20 of 20 | `signoff --only mutants` |
| Coverage | sign-off bar: 90% of lines and branches | passes | `signoff --only coverage` |

Figures from the SRAMs rest on their abstracts and typical-only timing models (derated by 10%) and are estimates.

## RTL freeze

The RTL is frozen at commit `ef4d3e9`. Its placement measures 13,878 um2 of standard cells (taps, fill and decap
not counted) and 16,822 um2 of macros. At 52% utilization and 2:1 with the long side north to south this gives a
core of 172.044 x 343.98 um (59,180 um2, 3,186 sites by 1,274 rows) and, with 2.16 um on each side, a die of
176.364 x 348.30 um (61,428 um2). Later RTL changes need a reason from a report, a review or a failing test.

## What is closed and open

Closed:
- the specification, interface, integration notes and design review table in `doc/`;
- the reference model, the scheduler cycle model and two Murphi ordering models in `model/`;
- the full-size RTL with all ten macros, its testbench of twelve runs, coverage and mutants;
- the second review's four cases: kept words reserved at grant, ring writes retried until initialization is done,
  a set-sequence frame after `ring_rst_n`, and March C- over nine backgrounds; each has a bench case;
- constraints for the four modes and the flow through placement, with CI.

Open:
- timing after the clock tree and routing, in every mode and at both corners, is not closed (see the first row);
- the first detailed route stopped on SRAM pins that lay off the M4 grid or under M5 straps; the floorplan and grid
  now give every macro pin an access point, but no routed database has been committed with its figures, so there
  is no GDS, final netlist, parasitics, power or IR figure, and the whole sign-off run has not been made;
- the shift-mode hold exception for crossings into data and gate-enable pins is in `constraints/shift.sdc` but has
  not yet been through a back-end run;
- the hand-off views (LEF abstract, Liberty model, SPEF and the test protocol's chain list from a routed block).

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
| `make scan`, `cts`, `route`, `final` | scan stitching, clock trees and repair, routing, fill and GDS |
| `make signoff` | the whole flow, `signoff run` on every check, and the project's own checks |
| `make checks` | four-state reset check, SLVT share, utilization, MBIST through the TAP, netlist throughput |
| `make checks-bad`, `check-floorplan-bad`, `check-scan-bad` | the same checks on bad inputs from `tests/cases/`, which they must reject |
| `make check-scan` | chain balance, placement order and stitching wire on the final block |
| `make model` | the reference model self-test, the cycle model and the Murphi models (needs rumur) |

`NUM_THREADS` sets the thread count of every OpenROAD run (default 4). Build output goes to `build/`.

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
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
