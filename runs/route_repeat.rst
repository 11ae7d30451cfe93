Repeat of the flow, and the slew margin at global route
=======================================================

A clean-checkout ``make signoff`` of ``9840923`` did not reproduce the
released database (``rebuild_first.rst``): its route stage added 1,481 and 25
hold cells where the release build added 1,467 and 24, and the block ended
with 20 pins over the slew limit. We looked for the first command whose
output differs between two runs of the same input, and for the cause of the
slew misses.

Stages run again from the release's own inputs
----------------------------------------------

Each stage was run again at 12 threads, with address randomization on as in
every build until then, from the input database of the release build (``make
place`` at ``d45fd05``, ``make route`` at ``2d7a396``, whose stage scripts
equal those of ``9840923``). Every output equals the release's byte for byte:

.. list-table::
   :header-rows: 1

   * - Stage
     - Input
     - Output compared
     - Result
   * - Synthesis
     - RTL
     - ``1_synth.v``
     - equal
   * - Floorplan, scan swap, power grid
     - ``1_synth.v``
     - ``2_1_floorplan.odb``, ``2_2_scan.odb``, ``2_3_pdn.odb``
     - equal
   * - Global placement
     - ``2_3_pdn.odb``
     - ``3_1_global_place.odb``
     - equal
   * - Detailed placement
     - ``3_1_global_place.odb``
     - ``3_2_place.odb``
     - equal
   * - Scan stitching
     - ``3_2_place.odb``
     - ``3_3_scan.odb``
     - equal
   * - Clock tree
     - ``3_3_scan.odb``
     - ``4_1_clock_tree.odb``
     - equal
   * - Repair after the tree
     - ``4_1_clock_tree.odb``
     - ``4_2_cts_repair.odb``
     - equal
   * - Shift-mode hold
     - ``4_2_cts_repair.odb``
     - ``4_cts.odb``
     - equal
   * - Global route and its two repair rounds (script of ``9840923``)
     - ``4_cts.odb``
     - ``5_1_global_route.odb``
     - equal

The global-route part with the new slew margin (below, script of
``fd8faea``) was also run twice side by side from the release's ``4_cts.odb``,
with a database written after each of 20 steps (global route, estimates,
repair of slew, setup and hold, legalization, mirroring). All 20 databases
were equal between the two runs. The global placement of a CI run at 8
threads (``.ci/run`` at ``4220d7d``) also equals the release's, so that stage
does not depend on the thread count.

Mirroring after legalization
----------------------------

A clean build of ``fd8faea`` equalled the release build through scan
stitching, but its tree stage wrote another ``4_1_clock_tree.odb``. The logs
part at the mirroring step after legalization:

::

   release build   [INFO DPL-0022] HPWL after           813330.9 u
                   scan_reorder: after  26185 um of hops, 7861 changes of clock gate, 11792 of clock leaf
   clean build     [INFO DPL-0022] HPWL after           813330.7 u
                   scan_reorder: after  26185 um of hops, 7861 changes of clock gate, 11791 of clock leaf

``optimize_mirroring`` keeps its net boxes in a hash map keyed by the net's
address, copies them out in that order and sorts them by HPWL, so nets of
equal HPWL keep an order that follows their addresses, and the greedy
mirroring that walks them can end differently. With address randomization on,
the addresses change from run to run. Two runs of the tree stage under
``setarch -R`` gave equal databases (and the clean build's). Two clean builds
of ``e20fad5``, side by side with address randomization off, then parted in
the repair after the tree:

::

   first build     [INFO DPL-0020] Mirrored 32786 instances
                   [INFO DPL-0022] HPWL after           819771.1 u
   second build    [INFO DPL-0020] Mirrored 32787 instances
                   [INFO DPL-0022] HPWL after           819771.2 u

The addresses of nets made by repair follow the allocator, which the worker
threads share, so turning randomization off was not enough. No stage mirrors
cells now (``b7c116c``). Mirroring took 0.7 to 1.3% off the HPWL in each of
the seven stages that ran it. OpenROAD still runs with randomization off.

Two clean builds of ``b7c116c``, side by side at 12 threads, each in a fresh
clone with an empty build folder, gave equal databases at every stage
compared: ``1_synth.v``, ``2_3_pdn.odb``, ``3_1_global_place.odb``,
``3_2_place.odb``, ``3_3_scan.odb``, ``4_1_clock_tree.odb``,
``4_2_cts_repair.odb``, ``4_cts.odb`` and ``5_1_global_route.odb``. Both
inserted 3,958 hold cells after the tree, 12 in shift mode and 1,499 and 10 at
global route, and ended global route at setup +0.1 ps at SS and hold +7.0 ps at FF.
Detailed routing was run once, since one run peaks at about 42 GB of the
machine's 48, so its repeat is shown only by the next clean build of the same
stage scripts.

Slew at global route
--------------------

The ``9840923`` build ended with 20 pins over the 0.32 ns slew limit at SS,
the worst at 0.3369 ns on ``net14522`` (51 loads, ``BUFx5`` placed by the
placement repair). Global-route repair works to 20% inside the limit, on the
global-route estimate. On the release database we compared, for every net of
25 loads or more, the worst load slew of that estimate at the end of the
global-route stage with the slew on the flow's own extraction of the final
database, over both corners:

.. list-table::
   :header-rows: 1

   * - Loads
     - Nets
     - Extracted over estimated, mean
     - Extracted over estimated, worst
     - Worst extracted slew
   * - 24 to 29
     - 356
     - 1.02
     - 1.27
     - 290 ps
   * - 30 to 39
     - 446
     - 1.02
     - 1.25
     - 268 ps
   * - 40 to 49
     - 95
     - 1.05
     - 1.32
     - 318 ps
   * - 50 to 59
     - 27
     - 1.05
     - 1.22
     - 280 ps
   * - 60 and more
     - 27
     - 1.09
     - 1.36
     - 296 ps

The worst case, ``net14391`` (45 loads), reads 240 ps on the estimate and
318 ps extracted. The same net ``net14522`` read 264 ps on the estimate, above
the 256 ps that the 20% margin aims at, because the second repair round routes
nets again and repairs only setup and hold. With an error of up to 36%, the
estimate must stay under 235 ps, so slew is now repaired to 30% inside the
limit (224 ps), and in both rounds. On the release's ``4_cts.odb`` the first
round then finds 52 slew misses in place of 19 and buffers 45 nets with 76
buffers, against 14 nets with 27.

The fanout limit was the other choice. The ratio does not fall with fewer
loads (up to 1.27 at 24 to 29 loads), so a fanout limit alone would not have
covered the error.

On the clean build of ``b7c116c`` (``rebuild_second.rst``) the first round
found 47 slew misses and the second 4. The flow's extraction then read one pin
over the limit, ``bank[3].u_bank.p2_sig[3]_reg/D`` at 324.1 ps in shift mode,
whose driver the ECO stage made one flavour faster. The margin therefore
leaves an odd net to the ECO stage, which is not where the miss arises.
