Release 1.0.1
=============

Release 1.0.1 is the design at commit ``e77497c``. It was declared on a
clean-checkout build of ``4dd50df`` and two ``make release`` runs on that
build, the second at ``e77497c``. ``make release`` is ``make signoff`` with
the release bars: it builds the flow and the views, runs the project's own
checks, compares the integration figures with the run, and runs ``signoff
run signoff/pfc.toml -j 12 --release`` in place of ``--record``, so that the
clean-checkout sign-off and the release run are one run on one build, and
make's exit status follows the verdict and every own check.

The flow files and constraints of ``4dd50df`` and ``e77497c`` equal those of
``bef8e14``, whose clean-checkout build ``rebuild_fourth.rst`` describes. The
two commits add the ``release`` target, the committed views, chain list,
integration figures and run records of that build, and (``e77497c``) the
naming of the sign-off run in the generated integration figures.

The build
---------

``make release`` ran in a fresh clone of ``4dd50df``, with an
empty build folder and the pinned 12 threads, on a machine that had replaced
the one of the earlier builds. It took 3 h 53 min (13,957 s) in all.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to power grid
     - 2 min
     - ``1_synth.v`` ``5a9b7175e474``, equal to the earlier builds
   * - Global placement
     - 14.5 min
     - ``3_1_global_place.odb`` ``19d45431d354``, equal
   * - Detailed placement, scan stitching
     - 4 min
     - ``3_2_place.odb`` ``5ddbf13ffb81``, equal to the fourth build
   * - Tree, its repair, shift hold
     - 15 min
     - ``4_1_clock_tree.odb`` ``894ce6d0eed1``, equal; hold cells 4,154,
       then 38 in shift
   * - Global route and its repair
     - 17 min
     - ``5_1_global_route.odb`` ``5535a155d827``, equal; 1,319 + 15 hold
       cells; setup +0.2 ps at SS and hold +6.7 ps at FF on the flow's
       estimate
   * - Detailed route
     - 1 h 06 min, peak 45.0 GB
     - ``5_2_route.odb`` ``13701843e052``, equal; markers 24,759, 3,105, ...,
       0; 934,582 um, 1,028,845 vias
   * - ECO stage, fill, GDS, views
     - 23 min
     - ``6_final.odb`` ``8b0c3078fa72``, equal; the rebuilt abstract and
       both models equal the committed ones byte for byte

Hashes are the first 12 digits of SHA-256. Every database equals that of the
fourth clean build, so the flow repeated at its pinned thread count a third
time, on another machine.

First ``make release``, at ``4dd50df``
--------------------------------------

The sign-off run ended::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  electrical   25 of 25 items passed, 1913 s
   PASS  slack        84 of 84 items passed, 1915 s
   PASS  ir           2 of 2 items passed, 5276 s
   PASS  clocks       44 of 44 items passed, 5308 s
   PASS  routing      6 of 6 items passed, 5356 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pfc: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check beside it passed: utilization 53.10%, SLVT 541 of 91,471
cells (0.59%), four-state reset (0 unknown of 21,711 samples), scan shift
through all 16 chains (17,729 flops), MBIST (23,758 cycles), netlist
throughput (1,981 lookups per 1,000 cycles), the chain check (stitching
27,370 um, 2.93% of 935,557 um), the views, and the read-back at both
corners. The comparison of the integration figures then failed::

   FAIL integration figures: doc/integration_figures.rst differs from the build

and make exited 2. The only lines that differed named the sign-off run by
its output folder, ``signoff/release`` in place of the committed
``signoff/pfc``; every figure was equal. The generator now names the run by
its configuration (``e77497c``), and the comparison and its bad-input target
pass on this build and run.

Second ``make release``, at ``e77497c``
---------------------------------------

The clone was brought to ``e77497c``, where ``make -q final views`` finds
nothing to rebuild, and ``make release`` ran again on the same build: make
rebuilt nothing and ran the sign-off run and the own checks again.

It took 92 min and ended::

   SIGNOFF PASS pfc: 30 passed; not applicable: frozen, antenna, levels, faults

with lock, rebuilt, slack (84 of 84), clocks, ir, routing and record (19 of
19) passing as before. Every own check passed beside it, with the same
figures as the first run, and the integration figures and drop map compared
equal to the build. make exited 0.

Figures
-------

The slack figures per mode are those of ``rebuild_fourth.rst``, whose
sign-off read the same final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.0
     - Specification
   * - Setup slack, SS
     - +5.2 ps (func, capture, bist), +137.6 ps (shift)
     - +3.0 ps, +155.8 ps
     - not negative
   * - Hold slack, FF / TT
     - +2.1 ps / +6.3 ps (every mode)
     - +2.1 ps at FF
     - not negative
   * - Static drop at peak
     - VDD 1.08% (7.5 mV), VSS 1.32% (9.2 mV)
     - VDD 1.11%, VSS 1.29%
     - at most 2.4%
   * - Power at peak, TT
     - 90.67 mW (estimate, SRAM models typical only)
     - 90.76 mW
     - reported
   * - Routed wire
     - 934,582 um, 1,028,845 vias, 0 markers
     - 936,991 um, 1,033,447 vias
     - M2 to M7 for signals
   * - Stitching share
     - 2.93%
     - 2.95%
     - at most 3%
   * - Utilization
     - 53.10%
     - 53.19%
     - 52 +/- 2
   * - Hold cells: tree, shift, global route
     - 4,154, 38, 1,334
     - 4,612, 41, 1,491
     - (aim of the next release: 3,000 in all)
   * - Throughput, final netlist
     - 1,981 lookups per 1,000 cycles
     - 1,981
     - at least 1,800
   * - MBIST, final netlist
     - 23,758 cycles
     - 23,758
     - under 50,000

Deciding runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Verdict
     - Record
   * - ``make signoff``, fresh clone of ``9840923``
     - clean
     - FAIL: electrical, rebuilt
     - ``rebuild_first.rst``
   * - ``make signoff``, fresh clone of ``b7c116c``
     - clean
     - stopped after the first checks
     - ``rebuild_second.rst``
   * - ``make signoff``, fresh clone of ``17aa2f2``
     - clean
     - stopped; slack and the stitching share failed
     - ``rebuild_third.rst``
   * - ``make signoff``, fresh clone of ``bef8e14``
     - clean
     - FAIL: slack (pending row only), rebuilt (models of the earlier build)
     - ``rebuild_fourth.rst``
   * - ``make signoff``, fresh clone of ``26ca9a4``
     - copy of the ``bef8e14`` build (make rebuilt nothing)
     - PASS, every own check passed
     - ``rebuild_fourth.rst``
   * - ``signoff run --release`` on that copy, at ``b4f3b03``
     - copy of the ``bef8e14`` build
     - every check that had reported passed (lock to macros); stopped when
       the machine was restarted, and that build went with the machine
     - this record
   * - ``make release``, fresh clone of ``4dd50df``
     - clean
     - SIGNOFF PASS, every own check passed; the figure comparison failed on
       the run's folder name, make exit 2
     - this record
   * - ``make release`` at ``e77497c`` on that build
     - clean build of ``4dd50df`` (make rebuilt nothing)
     - SIGNOFF PASS, every own check passed, make exit 0
     - this record

What these runs did not cover
-----------------------------

- Timing and power through the SRAMs rest on typical-only macro models and
  are estimates.
- The drc check ran its deck on 130 of the die's 648 windows, as sign-off
  draws them.
