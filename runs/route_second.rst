First routed run and whole sign-off
===================================

This run takes the RTL of the freeze to a routed, filled GDS with every back-end
stage of ``make final``, and then makes the whole ``signoff run``. It started
from the floorplan, because ``flow/floorplan.tcl`` had changed since the
placement of ``runs/route_first.rst`` (one slot blockage edge moved by 36 nm).
The flow ran at eight threads with NUM_THREADS pinned.

What changed before the run
---------------------------

- **SLVT timing.** ``flow/corners.tcl`` read only RVT and LVT, so the 95 SLVT
  cells that placement repair had used had no timing arcs in the clock tree,
  routing and final stages, and the GDS merge had no SLVT layouts. Both corners
  now read SLVT, and the final stage streams the SLVT GDS. With the arcs back,
  setup after the tree moved from -8.2 ps to +0.6 ps at SS.
- **Shift crossing cut.** The hold cut of ``constraints/shift.sdc`` was written
  with ``-through`` on every SDFH D pin and ICG ENA pin. OpenSTA then carried
  18,000 pins in each path tag, and shift hold repair sat for over ten minutes
  in tag printing (seen with a debugger in ``sta::ExceptionThru::to_string``).
  The cut is now stated per capture clock with ``-to`` pins, and shift repair
  took two minutes.
- **Global route layers.** With a flat adjustment of 0.25, M6 and M7 were at 6
  to 8% of their capacity and M2 and M3 held most of the wire. Adjustments of
  0.35, 0.3, 0.2, 0.2, 0.15 and 0.15 on M2 to M7 moved 11% of the M2 demand and
  7% of the M3 demand upwards with no overflow. Reductions of 0.5 and 0.4 on M2
  and M3 overflowed M6 in the macro channels.
- **ECO stage.** ``flow/eco_repair.tcl`` repairs the routed database on
  extracted parasitics, one session per mode in ``ECO_MODES`` (func here), and
  ``flow/eco_route.tcl`` routes the changed nets.

Stage results
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Notes
   * - Clock tree and repair
     - +0.6 ps
     - -10.5 ps (TNS -44.2 ps)
     - 2,696 hold buffers, 32,616 um2 of cells (55%)
   * - Shift hold repair
     - +114.3 ps (shift)
     - +8.2 ps (shift)
     - 289 endpoints, 300 buffers
   * - Global route and repair
     - +0.2 ps
     - +5.1 ps
     - no overflow
   * - Detailed route, extracted
     - -31.5 ps (TNS -352 ps)
     - -8.0 ps (TNS -45.8 ps)
     - 0 violations after 7 iterations, 1 h 42 min
   * - Final, extracted (flow)
     - -47.1 ps (TNS -409 ps)
     - -8.0 ps (TNS -45.8 ps)
     - 100,779 cells, 54.8% of the core with macros

Detailed routing converged in seven iterations: 28,477 markers after the
first (32,806 in ``runs/route_first.rst``), then 4,825, 3,495, 121, 13, 8, 8
and 0. The last markers were end-of-line keep-outs on M2 and spacing to VSS
stacks on M3 next to the input ports on the west edge. Peak memory was 43 GB.

.. code-block:: text

   Total wire length = 995913 um.
   Total wire length on LAYER M2 = 143470 um.
   Total wire length on LAYER M3 = 383381 um.
   Total wire length on LAYER M4 = 199990 um.
   Total wire length on LAYER M5 = 185473 um.
   Total wire length on LAYER M6 = 43407 um.
   Total wire length on LAYER M7 = 40189 um.
   Total number of vias = 1125048.

The SRAM clock pins hang on the register tree 12 to 44 ps ahead of the
registers around them. Two of the ten (``bank[3].u_mem_hi`` at 12 ps and
``bank[1].u_mem_hi`` at 19 ps) are below the 20 ps aimed at, and none is late.

Scan
----

``scripts/check_scan.tcl`` on the routed database found 16 chains of 1,104 or
1,105 flops, 17,669 scan flops all on chains, 3 lockup latches, and a worst run
0.96 times its nearest-neighbour tour. The stitching is 3.15% of the routed wire
(31,375 um of 997,005 um), over the 3% limit. Nets that serve only the chain
count their routed length, and nets that also carry functional loads count the
pin-to-pin distance of the hop. This is a miss. The chains are ordered within
sixteen placement regions, and a tighter order (a 2-opt pass on each region, or
regions cut along the rows) is the next step.

ECO trial
---------

The first ECO session on the routed database repaired func on extracted
parasitics (71 cells added, 208 nets to reroute), but its detailed route
started from 1.6 million markers. The session had written its database after
``extract_parasitics``, which drops the router's patches. We stopped that
route, moved extraction to a session of its own (``flow/extract.tcl``, which
never writes the database), and ran the final stage on the routed database
with no ECO modes. The fixed ECO stage has not been run yet.

Sign-off
--------

``signoff run signoff/pfc.toml --record`` ran on the final database, GDS and
netlist of this run (``build/signoff/pfc``). The checks and their results:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Pass
     - lock, size, design, bench, coverage, mutants, placement, grid,
       antenna (no rules in the kit), equiv, drc, lvs, macros, parasitics,
       corners
   * - Miss
     - structure (two constant outputs), gatesim, crossings, rtl, power, ir,
       electrical, slack
   * - Not applicable
     - frozen, rebuilt
   * - Not reported
     - routing, clocks, sdc, constrained, exceptions, record

The run was stopped before the last six reported. Its constraint audits took
about 30 minutes a mode at SS (func and capture finished, shift and BIST were
running), and the routing check was re-checking a few marker tiles, each in
halves of about three minutes. The router itself had ended with 0 markers.

Placement, grid, equiv, drc, lvs, macros, parasitics and corners were
reported as failing only because ``signoff/pending`` still held their rows from
before routing. Those rows are gone.

- **Ports.** Synthesis ran ``splitnets -ports``, so the final netlist has 2,033
  single-bit ports where the RTL has buses. gatesim and power cannot connect
  the bench to it, and IR takes its power from the power check. Synthesis now
  keeps the buses (the OpenROAD netlist then writes ``input [511:0]
  desc_in_data``, checked on the floorplan), and the flow must run again.
- **rtl.** 2,511 of 17,638 registers differ in next state, and 148 registers of
  the RTL have no partner (``kept_bucket``, ``fill_match``, ``fill_credit``).
  These are unpacked arrays that synthesis turns into flops without their
  names, so their readers see free inputs. equiv, which compares the final
  netlist with the synthesized one, passes.
- **Slack.** Setup misses by 47.0 ps at SS on 47 endpoints, all from
  descriptor and lookup input ports. The input delay is counted from the mean
  clock arrival (0.512 ns), while the descriptor registers are clocked about
  0.3 ns earlier, so hold repair at FF put five buffers on each such input and
  left it 47 ps short at SS. Hold misses by 8.0 ps at FF on 21 write-data pins
  of the walker SRAM in func, capture, BIST and shift.
- **Electrical.** 102 pins exceed the 0.32 ns slew limit at SS, 78 at FF,
  worst 0.384 ns on the scan-enable branch behind ``load_slew4372``.
- **Crossings and structure.** No ``[[crossing]]`` entries existed, so 1,154
  crossings in func were unlisted, and the two constant outputs
  ``res0_index[10]`` and ``res1_index[10]`` (the top bit of a three-bit bank
  field with four banks) were not allowed. With entries for the resets, the
  TAP reset, the status synchronisers and the ring handshake, and the
  constant outputs listed, ``signoff run --only structure,crossings`` on the
  same database passes both (14 of 15 and 7 of 8 items, the last item of each
  being the pending row that is now gone). The TAP reset, the capture-mode
  resets and the capture-mode handshake are listed as ``other`` and are not
  verified by the check.

Worst slack per mode and corner, from the slack check (the passing items give
no figure in the summary; 77 of 84 passed):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold FF
     - Setup FF, hold SS
   * - func
     - -47.0 ps, 47 endpoints
     - -8.0 ps, 21 endpoints
     - pass
   * - shift
     - pass
     - -8.0 ps, 21 endpoints
     - pass
   * - capture
     - -47.0 ps, 47 endpoints
     - -8.0 ps, 21 endpoints
     - pass
   * - bist
     - -47.0 ps, 47 endpoints
     - -8.0 ps, 21 endpoints
     - pass

Worst setup path at SS, func (excerpt of ``timing/func/SS/setup.rpt``):

.. code-block:: text

   Startpoint: desc_in_data[406] (input port clocked by clk)
   Endpoint: u_desc_west.group[6].data[22]_reg
                       0.4550    0.9669 ^ input external delay
        1   12.3790    0.0594    0.0314    0.9983 ^ desc_in_data[406] (in)
        1    1.3345    0.0178    0.0451    1.0434 ^ hold29618/Y (BUFx2_ASAP7_75t_R)
        1    0.7630    0.0120    0.0282    1.0717 ^ hold17518/Y (BUFx2_ASAP7_75t_R)
        1   11.0564    0.0899    0.0595    1.1312 ^ hold29619/Y (BUFx2_ASAP7_75t_R)
        1   11.8456    0.0796    0.0680    1.1992 ^ input15669/Y (BUFx2_ASAP7_75t_L)
        1    9.3265    0.0783    0.0825    1.2818 ^ hold29620/Y (BUFx2_ASAP7_75t_R)
        1    4.6305    0.0420    0.0668    1.3485 ^ hold17519/Y (BUFx2_ASAP7_75t_R)

Worst hold path at FF, func: ``u_walker.u_mem.sram_wdata[140]_reg/QN`` to
``u_walker.u_mem.memory.u_sram.u_macro/wd_in[140]``, -8.0 ps.

Own checks on the final database and netlist
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset, Icarus
     - pass, 0 unknown in 21,711 samples
   * - SLVT share
     - pass, 297 of 100,779 cells (0.29%)
   * - Utilization
     - fail, 54.81% against 52 +/- 2 points (15,614 um2 of cells and
       16,822 um2 of macros on 59,180 um2)
   * - MBIST through the TAP, Verilator
     - pass, 23,758 cycles (limit 50,000)
   * - Throughput, Verilator
     - pass, 1,981 lookups per 1,000 cycles (limit 1,800); the check first
       stopped on a bench line that its parser did not know, which it now
       accepts
   * - Scan shift, Icarus
     - pass, 16 chains, 17,669 flops
   * - Scan chains
     - fail on the stitching share (3.15%), all else passes

