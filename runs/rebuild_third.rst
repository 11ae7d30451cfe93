Third clean build: detailed routing repeats
===========================================

``make signoff`` ran in a fresh clone of ``17aa2f2`` with an empty build
folder and the pinned 12 threads. That commit holds the views and the
integration figures of the clean build of ``b7c116c`` (``rebuild_second.rst``),
and its flow scripts are those of ``b7c116c``. This is the deciding run of
release 1.0.1.

The build equals the earlier one at every stage. The router met the same
number of markers in every iteration (24,571, 3,310, 2,076, 60, 11, 10, 10 and
0), and its routed database is byte for byte the same:

.. list-table::
   :header-rows: 1

   * - Output
     - Clean build of ``b7c116c``
     - This build
   * - ``1_synth.v``
     - ``5a9b7175e474``
     - equal
   * - ``3_1_global_place.odb``
     - ``19d45431d354``
     - equal
   * - ``4_1_clock_tree.odb``
     - ``e53f188847b1``
     - equal
   * - ``5_1_global_route.odb``
     - ``2d68d392dc2b``
     - equal
   * - ``5_2_route.odb``
     - ``4085b574355e``
     - equal
   * - ``5_3_eco.spef``
     - ``d3711919b3da``
     - equal but for its ``*DATE`` line
   * - ``6_final.odb``
     - ``69ea79393749``
     - equal
   * - ``6_final.gds``
     - ``2deb51d87085``
     - equal but for the dates of its library and structures
   * - ``views/pfc_top.lef``, ``pfc_top_slow.lib``, ``pfc_top_fast.lib``
     - committed
     - equal
   * - ``doc/scan_chains.txt``
     - committed
     - equal

Hashes are the first 12 digits of SHA-256. The GDS was compared with the date
fields of its BGNLIB and BGNSTR records set to zero.

Detailed routing took 1 h 47 min and peaked at 44.9 GB (45.9 GB in the earlier
build), with three experiments of 1.4 to 3.2 GB beside its first iteration. The ECO
stage gave the same figures as before: setup +6.0 ps at SS (+196.4 ps in shift) and
hold +2.1 ps at FF in every mode on the flow's extraction, and SLVT 350 of 91,437 cells.

Sign-off
--------

The sign-off run passed every check that had reported when this record was
written except slack, which fails on hold at three input-port endpoints::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  drc          3 of 3 items passed, 1239 s
    PASS  lvs          7 of 7 items passed, 553 s
    PASS  electrical   25 of 25 items passed, 2356 s
    PASS  power        5 of 5 items passed, 4586 s
    FAIL  slack        76 of 84 items passed, 2364 s
            fail hold/func/FF: -0.003937 ns (at least 0), fill_index[1] to u_fill.held_bucket[1]_reg/D; 3 of 37279 endpoints miss, by 0.008804 ns in all
            fail hold/func/TT: -0.002579 ns (at least 0), fill_index[1] to u_fill.held_bucket[1]_reg/D; 2 of 37279 endpoints miss, by 0.00392 ns in all

The same three endpoints fail in all four modes. Setup passes. The worst path
at FF, from sign-off's hold report:

.. list-table::
   :header-rows: 1

   * - Point
     - Time at FF
   * - Launch: reference register ``bank[1].u_bank.read_lo[54]_reg/CLK``
     - 225.7 ps
   * - Data at ``u_fill.held_bucket[1]_reg/D`` (input buffer, one AO21)
     - 275.2 ps
   * - Capture clock at ``u_fill.held_bucket[1]_reg/CLK``
     - 269.5 ps
   * - Required, with 8 ps uncertainty and 1.6 ps library hold
     - 279.1 ps
   * - Slack
     - -3.9 ps

The input delay counts from the register that ``at_mean_arrival`` takes as
the mean clock arrival, and the capturing register lies 43.8 ps after it, near
the edge of the 45.45 ps port-skew band. The ECO stage read every endpoint at
+2.1 ps or more on the flow's extraction, so on input-port hold the flow and
sign-off differ by about 6 ps. The release build of 1.0 did not show it,
because its port registers lay elsewhere in the band. The item stands in
``signoff/pending``.

Beside the run, the own checks passed utilization (53.09%), SLVT share (350
of 91,437 cells), four-state reset (0 unknown of 21,711 samples), MBIST (23,758
cycles), throughput (1,981 lookups per 1,000 cycles), scan shift through all
16 chains, the views and their read-back at both corners. The chain check
failed on its stitching share::

    stitching: 32400 um, 3.43% of 944905 um of routed wire
    FAIL stitching is 3.43% of the wire, over 3.0%

Release 1.0 had 2.95% (27,645 um). Its flow mirrored cells after each
legalization, which also shortened the hops between scan pins, and the flow no
longer mirrors because that step does not repeat (``route_repeat.rst``). The
share of the clean build of ``b7c116c`` was not measured, since its own checks
were stopped. This item stands in ``signoff/pending`` too.

The routing, ir, clocks and remaining checks had not reported when this
record was written, and the run was stopped there, so neither the verdict line
nor the exit status of ``make signoff`` on a failing verdict was seen. Release
1.0.1 is not declared on this build.
