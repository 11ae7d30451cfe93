Fourth clean build: own mirroring, port budgets with the wires in
=================================================================

``make signoff`` ran in a fresh clone of ``bef8e14`` with an empty build folder
and the pinned 12 threads. That commit changes the flow in two ways against
``17aa2f2`` (``rebuild_third.rst``):

- every legalization is followed by the flow's own mirroring pass
  (``flow/mirror.tcl``), which visits cells by name;
- the port budgets are referred to the register nearest the mean clock arrival
  once the wires are in (``input_hold_reference.rst``).

Its views and integration figures are those of the earlier build, so the
sign-off run was expected to fail ``rebuilt``, and the figure check to fail;
the run decides whether the two changes close the two items that the third
build failed. They do.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - This build
     - Third build (``17aa2f2``)
   * - Synthesis to global placement
     - equal databases (``1_synth.v`` ``5a9b7175e474``, ``3_1_global_place.odb`` ``19d45431d354``)
     - same
   * - Global placement
     - 24 min
     - 24 min
   * - Mirroring, after each legalization
     - 21,370 to 29,662 cells flipped, 5,647 to 10,287 um of half-perimeter
       wire gained, 46 to 102 s a pass, seven passes
     - none
   * - Chain hops after the order on the legal placement
     - 26,092 um, 7,804 changes of clock gate
     - 30,218 um, 7,694
   * - Hold cells: tree, shift, global route
     - 4,154, 38, 1,319 + 15 (5,526)
     - 3,958, 12, 1,499 + 10 (5,479)
   * - Detailed route
     - 1 h 41 min, peak 44.5 GB; markers 24,759, 3,105, 1,997, 42, 17, 4, 4, 0
     - 1 h 47 min, peak 44.9 GB
   * - Routed wire, vias
     - 934,582 um, 1,028,845
     - 943,947 um, 1,039,148
   * - ECO stage, func, before its swaps (flow's extraction)
     - setup -24.4 ps at SS (58 endpoints), hold +0.8 ps at FF
     - setup -6.3 ps (8 endpoints), hold +2.1 ps
   * - ECO stage, shift, before its swaps
     - hold -7.2 ps at SS, -8.6 ps at FF (41 endpoints)
     - hold -12.7 ps at SS, -5.1 ps at FF (6 endpoints)
   * - ECO stage, after
     - setup +5.2 ps at SS; hold +0.8 ps (shift) and +1.2 ps (func) at FF, 4 and
       2 endpoints under its 2 ps margin; 262 cells made faster for setup, 65
       changed for hold, 57 capture clock cells made faster
     - setup +6.0 ps, hold +2.1 ps
   * - SLVT
     - 541 of 91,471 cells (0.59%)
     - 350 of 91,437 (0.38%)

Hashes are the first 12 digits of SHA-256. Global placement is unchanged, since
before the tree the port budgets carry no reference register. From the place
stage on the databases differ, as intended: ``3_2_place.odb`` ``5ddbf13ffb81``,
``4_1_clock_tree.odb`` ``894ce6d0eed1``, ``5_1_global_route.odb``
``5535a155d827``, ``5_2_route.odb`` ``13701843e052``, ``6_final.odb``
``8b0c3078fa72``.

A legalization puts every cell back into its row's orientation, so each pass
flips most cells again; each database is written after a pass.

Stitching share
---------------

The chain check gave the placed and routed shares below. On a placed database
it measures against half-perimeter wire.

.. list-table::
   :header-rows: 1

   * - Database
     - Third build
     - This build
   * - ``4_1_clock_tree.odb`` (placed)
     - 3.69% (30,268 of 821,118 um)
     - 3.21% (26,138 of 813,257 um)
   * - ``4_cts.odb`` (placed)
     - 3.88% (32,105 of 826,939 um)
     - 3.34% (27,318 of 819,053 um)
   * - ``6_final.odb`` (routed)
     - 3.43% (32,400 of 944,905 um), fails
     - 2.93% (27,370 of 935,557 um), passes

Release 1.0, whose flow mirrored by ``optimize_mirroring``, had 2.95%.

Sign-off
--------

The sign-off run on this build::

    PASS  lock         3 of 3 items passed
    FAIL  rebuilt      1 of 3 items passed
            fail views/pfc_top_slow.lib: 7993 entries differ from build/views/pfc_top_slow.lib
            fail views/pfc_top_fast.lib: 7944 entries differ from build/views/pfc_top_fast.lib
    PASS  electrical   25 of 25 items passed
    FAIL  slack        84 of 85 items passed
            fail pending/*: nothing fails under the pending row pfc:slack: remove the row

The run ended::

    SIGNOFF FAIL pfc (not signed off): 27 passed; failed: slack, rebuilt; not applicable: frozen, antenna, levels, faults, record

and ``make signoff`` then ended with ``signoff: not signed off (sign-off run
exit 1)`` and exit status 2, so the target fails on a failing verdict. Its
integration figure check failed too, as it had to, since the committed figures
were the earlier build's. Clocks, ir, routing, drc, lvs, power (90.67 mW),
macros and every other check passed. The integration figures, the drop map and
``runs/signoff.csv`` of this run are committed with the models.

``rebuilt`` fails because the committed models were the third build's; the
abstract is equal. ``slack`` fails only on its pending row, which asked to be
removed. The worst figures per mode, from the run's ``sta.tsv``:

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
     - +5.2 ps
     - +138.2 ps
     - +188.6 ps
     - +11.5 ps
     - +6.3 ps
     - +2.1 ps
   * - shift
     - +137.6 ps
     - +332.3 ps
     - +434.0 ps
     - +11.5 ps
     - +6.3 ps
     - +2.1 ps

The worst hold path at FF runs from ``bank[2].u_bank.kept[1].stored[18]_reg``
to ``bank[2].u_bank.read_lo[26]_reg``. The input-port endpoints that failed on
the third build are no longer among the worst.

Own checks beside the run, all passing: utilization 53.10%, SLVT 541 of 91,471
cells (0.59%), four-state reset (0 unknown of 21,711 samples), scan shift
through all 16 chains (17,729 flops), MBIST (23,758 cycles), throughput (1,981
lookups per 1,000 cycles), the chain check, the views and their read-back at
both corners.

Sign-off at the commit that holds this build's views
----------------------------------------------------

``make signoff`` then ran in a fresh clone of ``26ca9a4``, which holds this
build's models, chain list, integration figures, drop map and
``runs/signoff.csv`` and an empty pending list, with its flow files equal to
``bef8e14``'s. Its build folder was a copy of this build's ``flow`` and
``views`` folders; ``make -q final views`` found nothing to rebuild, and make
rebuilt nothing. The sign-off run took 1 h 19 min and ended::

    SIGNOFF PASS pfc: 29 passed; not applicable: frozen, antenna, levels, faults, record

with ``rebuilt`` and ``slack`` (84 of 84 items) passing, the figures of the run
above, and ``make signoff`` exited 0. Every own check passed beside it:
utilization, SLVT, four-state reset, scan shift, MBIST, throughput, the chain
check (2.93%), the views, the read-back at both corners and the integration
figures against the run. The ``--release`` run on this build has not been
made, so release 1.0.1 is not declared yet.
