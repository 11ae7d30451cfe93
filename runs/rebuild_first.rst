Clean rebuild of release 1.0
============================

Release 1.0 was signed off on a build made in steps at three commits
(``release_1_0.rst``). To see whether a clean checkout gives the same block,
``make signoff`` was run on a fresh clone of ``9840923`` (main after the
release, whose stage scripts equal those of the release build), with an empty
build folder and ``NUM_THREADS=12``. It took 3 h 53 min and did not reproduce
the release:

::

   SIGNOFF FAIL pfc (not signed off): 26 passed; failed: electrical, rebuilt;
   not applicable: lock, frozen, antenna, levels, faults, record
   make exit 0

The build folder and logs of this run are not kept on the build machine, so
the figures below are those of its report.

Where the builds parted
-----------------------

Both builds needed 4,612 hold cells after the tree and 41 in shift mode. The
route stage then parted: its two repair rounds added 1,481 and 25 hold cells,
against 1,467 and 24 in the release build. The ECO stage read setup -25.1 ps
at SS over 36 endpoints before its swaps, against -11.6 ps over 35 in the
release build. ``route_repeat.rst`` follows the cause to the mirroring step
of the tree stage, which gave two different databases from one input.

What failed
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release build
     - Clean rebuild of ``9840923``
   * - electrical, slew at SS
     - 0 pins over, worst 0.3084 ns
     - 20 pins over, worst ``_084424_/A1`` 0.3369 ns against 0.32 (5 pins at TT, 10 at FF, in all four modes)
   * - rebuilt
     - committed views equal the built ones
     - ``views/pfc_top_slow.lib`` differs in 3,395 entries (2,832 at FF), for example ``desc_out_valid`` cell_rise 579.69 against 590.58 ps
   * - setup at SS
     - +3.0 ps
     - +4.3 ps
   * - hold at FF
     - +2.1 ps
     - +2.2 ps
   * - IR drop, VDD and VSS
     - 1.11% and 1.29%
     - 1.11% and 1.29%
   * - Detailed route peak memory
     - 41.7 GB
     - 44.9 GB

The two worst slew pins lie on ``net14522``, driven by ``place14522``
(``BUFx5``, 51 loads, placed by the placement repair at 49.8, 236.3 um). The
ECO stage logged ``slew round 1: 2 drivers over the limit, 0 made faster`` in
every mode, because the driver was SLVT already. The slew margin at global
route is the cause (``route_repeat.rst``).

Every own check passed on that build: stitching 2.95%, utilization 53.19%,
MBIST 23,758 cycles and 1,981 lookups per 1,000 cycles.

``make signoff`` exited 0 on the failing verdict, because the recipe dropped
the run's exit status. The target now fails on any verdict but SIGNOFF PASS.
