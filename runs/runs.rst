Runs
====

Timing is the functional mode at SS with ideal clocks and placement parasitics
until the clock tree is built. Congestion is the global placer's weighted
estimate (target 1.01) until global routing runs. Area counts cells, taps and
macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Congestion
     - DRC
     - Area
     - Record
   * - First full RTL, planned outline
     - Detailed placement
     - -274 ps
     - -322 ns
     - not run
     - 1.26
     - not run
     - 29,433 um2 (64%)
     - place_first_rtl.rst
   * - Early constraint check
     - Global placement
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - early_constraints.rst
   * - Second full RTL, outline of the specification
     - Detailed placement
     - -162 ps
     - -20.3 ns
     - not run
     - 1.06
     - not run
     - 30,522 um2 (66%)
     - place_second_rtl.rst
   * - scan_en free and timed in the flow
     - Detailed placement
     - -2,393 ps
     - -19,000 ns
     - not run
     - 1.10
     - not run
     - 30,715 um2 (66%)
     - place_second_rtl.rst
   * - scan_en and test_mode free and cut in the flow
     - Detailed placement
     - -183 ps
     - -25.7 ns
     - not run
     - 1.08
     - not run
     - 30,729 um2 (66.5%)
     - place_second_rtl.rst
   * - Scan stitch, clock tree and routing trial on the second placement
     - Detailed routing, stopped in its first iteration
     - -144 ps (global route)
     - -239 ns
     - +5.0 ps SS, +5.0 ps FF
     - no overflow in global routing
     - 45 DRT-0255 errors
     - not measured
     - scan_cts_first_pass.rst
   * - Outline of RTL freeze, setup repair at placement
     - Detailed placement
     - -0.73 ps
     - -1.44 ps
     - not run
     - 1.05
     - not run
     - 30,905 um2 (52%)
     - place_new_outline.rst
   * - Back end on the fixed floorplan
     - Detailed routing, first iteration
     - -12.9 ps (global route)
     - -120 ps
     - +12.4 ps SS, +1.5 ps FF
     - no overflow in global routing
     - 20,153 at 90% of the first iteration
     - 30,900 um2 (52%) at placement
     - route_first.rst
   * - First routed run with SLVT timed, and the whole sign-off
     - Routed, filled GDS; ``signoff run``
     - -47.0 ps (signoff, SS)
     - -408 ps
     - -8.0 ps FF (TNS -45.8 ps)
     - no overflow in global routing
     - 0 router markers; drc passes
     - 32,641 um2 of cells (54.8% with macros)
     - route_second.rst
   * - Port buses and register names kept, second routed run, whole sign-off
     - Routed, filled GDS; ``signoff run``
     - -28.6 ps (signoff, SS)
     - -617 ps
     - -2.6 ps FF (TNS -3.9 ps); hold cells 13,825 at the tree, 116 in shift, 2,066 at global route
     - no overflow in global routing
     - 0 router markers; drc passes
     - 32,571 um2 of cells (54.7% with macros)
     - route_third.rst
   * - Closure run: hold at its causes, bump-aligned grid, 2:1 die, RTL copies; ``make signoff``
     - Routed, filled GDS; ``signoff run``
     - -9.1 ps (signoff, SS)
     - -186 ps
     - -2.0 ps FF (TNS -15.4 ps); hold cells 3,092 at the tree, 12 in shift, 54 at global route
     - no overflow in global routing
     - 0 router markers; drc passes
     - 32,090 um2 of cells (53.99% with macros)
     - closure_first.rst
   * - Clean checkout: wider core, clock leaves at their sinks, 7 ps hold margin, flavour-swap ECO; ``make signoff``
     - Routed, filled GDS; ``signoff run``
     - +5.3 ps (signoff, SS)
     - 0 ps
     - -2.0 ps FF (TNS -5.0 ps); hold cells 4,305 at the tree, 32 in shift, 1,462 at global route
     - no overflow in global routing
     - 0 router markers; drc passes
     - 32,012 um2 of cells (53.13% with macros)
     - closure_second.rst
   * - Clean checkout: registers off branch-point buffers, chains ordered on the legal placement, capture-clock ECO; ``make signoff``
     - Routed, filled GDS; ``signoff run``
     - +3.0 ps (signoff, SS)
     - 0 ps
     - +2.1 ps FF; hold cells 4,612 at the tree, 41 in shift, 1,491 at global route
     - no overflow in global routing
     - 0 router markers; drc passes
     - 32,047 um2 of cells (53.19% with macros)
     - closure_third.rst
   * - Release 1.0: ``signoff run --release`` at ``cede7af`` on the build of the run above
     - ``SIGNOFF PASS``, release bars
     - +3.0 ps (signoff, SS)
     - 0 ps
     - +2.1 ps FF
     - no overflow in global routing
     - 0 router markers; drc passes
     - 32,047 um2 of cells (53.19% with macros)
     - release_1_0.rst
   * - Clean rebuild of release 1.0: ``make signoff`` in a fresh clone of ``9840923``
     - ``SIGNOFF FAIL``: electrical, rebuilt
     - +4.3 ps (signoff, SS)
     - 0 ps
     - +2.2 ps FF; hold cells 4,612 at the tree, 41 in shift, 1,481 + 25 at global route
     - not kept
     - 0 router markers; drc passes
     - not kept
     - rebuild_first.rst
   * - Repeat tests: every stage run twice or against the release; mirroring found to follow addresses
     - Global route
     - +0.1 ps (flow, SS)
     - 0 ps
     - equal databases in two clean builds without mirroring
     - not judged
     - not run
     - not judged
     - route_repeat.rst
   * - Clean build without mirroring, slew repaired 30% inside the limit; ``make signoff``
     - Routed, filled GDS; views
     - +6.0 ps (flow ECO stage, SS)
     - 0 ps
     - +2.1 ps FF (flow); hold cells 3,958 at the tree, 12 in shift, 1,499 + 10 at global route
     - no overflow in global routing
     - 0 router markers
     - 32,192 um2 of cells (53% with macros, flow report)
     - rebuild_second.rst
   * - Hold cells by kind; tree-stage and placement experiments from the clean build's databases
     - Global route (experiments)
     - 0.0 ps (flow, SS, best experiment)
     - 0 ps
     - +6.6 ps FF (flow); hold cells 4,614 at the tree, 12 in shift, 1,135 at global route (write-data delay; database count, corrected from the repair's 3,265)
     - not read
     - not run
     - not judged
     - hold_cells_causes.rst
   * - Third clean build, ``make signoff`` in a fresh clone of ``17aa2f2``
     - Routed, filled GDS; views
     - +6.0 ps (flow ECO stage, SS)
     - 0 ps
     - +2.1 ps FF (flow); hold cells 3,958 at the tree, 12 in shift, 1,499 + 10 at global route
     - no overflow in global routing
     - 0 router markers
     - equal to the clean build of ``b7c116c``
     - rebuild_third.rst
   * - Input-port hold: flow against sign-off on the third build's final database
     - Final (analysis sessions)
     - not judged
     - not judged
     - worst input endpoint at FF: +2.07 ps with the SDC read before the extraction, -3.07 ps after it; sign-off -3.94 ps
     - not read
     - not run
     - not judged
     - input_hold_reference.rst
   * - Fourth clean build, ``make signoff`` in a fresh clone of ``bef8e14``
     - Routed, filled GDS; views; sign-off
     - +5.2 ps (sign-off, SS)
     - 0 ps
     - +2.1 ps FF, +6.3 ps TT (sign-off); hold cells 4,154 at the tree, 38 in shift, 1,319 + 15 at global route
     - not read
     - 0 router markers
     - utilization 53.10%
     - rebuild_fourth.rst
   * - ``make signoff`` in a fresh clone of ``26ca9a4`` on a copy of the fourth clean build
     - Sign-off
     - +5.2 ps (sign-off, SS)
     - 0 ps
     - +2.1 ps FF, +6.3 ps TT (sign-off)
     - not read
     - 0 router markers
     - SIGNOFF PASS, 29 passed; every own check passes
     - rebuild_fourth.rst
   * - Tree-stage trials: SRAM branch aim and a charge for far chain hops, to global route
     - Global route (trials, one thread)
     - +0.1 ps (flow, SS, VM)
     - 0 ps
     - +7.0 ps FF (flow); hold cells 2,489 at the tree, 27 in shift, 440 at global route (2,956; clean build 5,526)
     - not read
     - not run
     - stitching half-perimeter 28,183 um against 27,583
     - hold_cells_tree.rst
   * - ``make release`` in a fresh clone of ``4dd50df``, then at ``e77497c`` on that build
     - Routed, filled GDS; views; sign-off with the release bars
     - +5.2 ps (sign-off, SS)
     - 0 ps
     - +2.1 ps FF, +6.3 ps TT (sign-off); hold cells 4,154 at the tree, 38 in shift, 1,334 at global route
     - not read
     - 0 router markers
     - SIGNOFF PASS, 30 passed, every own check passes; databases equal to the fourth clean build
     - release_1_0_1.rst
   * - Detailed route of the release build's global-route database: two arenas, then jemalloc
     - Detailed route, two iterations (probes)
     - not judged
     - not judged
     - not judged
     - not read
     - 24,759 and 3,105 markers, equal to the release build's
     - peak 35.6 GB with jemalloc (40.8 and 45.0 GB with the C library); two arenas too slow
     - route_memory.rst
   * - Clean build of ``f560604`` (route stage of ``4d1710a``): placement without the routability mode, SRAM aim 120 ps, far-hop charge, jemalloc
     - Routed, filled GDS; views; ``make release`` at ``8f4e087``
     - +3.4 ps (sign-off, SS)
     - 0 ps
     - +2.1 ps FF, +1.1 ps TT (sign-off); hold cells 2,421 at the tree, 22 in shift, 816 at global route (3,259)
     - no global-route overflow
     - 0 router markers; detailed route 1 h 19 min, peak 38.5 GB
     - SIGNOFF FAIL (28 passed; clocks, electrical), record 19 of 19, every own check passes; stitching 2.97%, utilization 52.74%
     - closure_1_1.rst, place_routability.rst
   * - Repair build of ``281621b``: ring read-back, BIST status, capture clocking, scan_out strobe, peak workload
     - Routed, filled GDS; views; two ``make signoff`` runs
     - +13.0 ps (sign-off, SS)
     - 0 ps
     - +2.1 ps FF, +5.2 ps TT (sign-off); hold cells 2,636 at the tree, 31 in shift, 1,121 at global route (3,788)
     - not read
     - 0 router markers; detailed route 2 h 55 min beside other runs, peak 38.9 GB
     - SIGNOFF PASS, 29 passed, every own check passes, at ``b24b6c0`` (first run at ``2a437b3``: FAIL on two pending rows and the views copy); power 99.45 mW on the new peak window
     - repair_readback.rst
