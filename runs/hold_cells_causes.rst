Hold cells, placement time and route memory of the clean build
================================================================

These are measurements on the clean build of ``b7c116c``
(``rebuild_second.rst``) and experiments started from its databases. None of
the experiments is part of the flow yet, and none was routed in detail. They
prepare the next closure run, which aims at no more than 3,000 hold cells, a
shorter global placement and a detailed route that leaves room beside it.

Hold cells by endpoint
----------------------

The final database holds 5,479 hold cells (3,958 after the tree, 12 in shift,
1,499 + 10 at global route). Each was followed forward through buffers and up
to four logic levels to the pins that it delays:

.. list-table::
   :header-rows: 1

   * - Pin delayed
     - Hold cells
   * - Scan input of a flop (a chain hop)
     - 3,403
   * - SRAM write data
     - 1,765
   * - SRAM address, enables
     - 76
   * - Data input of a flop
     - 145
   * - Several kinds
     - 90

The reorder-slot gates, which the record of the release build named as the
cause, account for little of this. Their flops take hold cells mostly on
chain hops into another slot's branch.

Chain hops
^^^^^^^^^^

On the tree-stage database, 2,759 of the 17,710 flop-to-flop hops held less
than the 5 ps repair margin at FF. Grouped by the skew of the hop at SS
(capture clock minus launch clock):

.. list-table::
   :header-rows: 1

   * - Skew at SS
     - Hops
     - Short of hold at FF
   * - below -10 ps
     - 1,672
     - 260
   * - -10 to 0 ps
     - 7,367
     - 422
   * - 0 to 10 ps
     - 6,978
     - 687
   * - 10 to 20 ps
     - 984
     - 765
   * - 20 ps and more
     - 709
     - 625

A hop whose capture clock comes 10 ps or more after its launch clock nearly
always needs a cell. Hops with little skew at SS still fail in about one case
in ten, because the derate acts on the part of the two clock paths that they
do not share.

SRAM write data
^^^^^^^^^^^^^^^

The SRAM model asks 50 ps of hold at every corner. The write-data registers
drive the macro through one inverter, and the tree step places the macro
clock 20 to 50 ps ahead of its input registers at SS. At FF that becomes too
little. The walker SRAM's ``wd_in[5]`` showed -13.2 ps at FF on the tree-stage
estimate, with the macro clock 10.8 ps after the write-data register. Global
route then repairs to 28 ps more at every SRAM pin.

Experiments on the clock-tree stage
-----------------------------------

Each started from the clean build's scan-stitched placement (``3_3_scan.odb``)
with the flow of ``17aa2f2`` and one change, at 3 or 4 threads. The counts are
the repair's own ``RSZ-0032`` lines, except in the last row, which gives the
cells of the saved databases (see the correction below):

.. list-table::
   :header-rows: 1

   * - Change
     - Tree
     - Shift
     - Global route
     - Setup at the tree, SS
   * - None (clean build, 12 threads)
     - 3,958
     - 12
     - 1,499 + 10
     - -0.1 ps
   * - Late gates moved up their clock path (37 gates)
     - 4,285
     - not run
     - not run
     - +0.1 ps
   * - Chains reordered by skew in place of the gate and leaf charges
     - 4,158
     - not run
     - not run
     - -0.3 ps
   * - Reorder by skew, and the write-data gates delayed until their data
       pins hold 30 ps at FF
     - 4,614
     - 12
     - 1,135
     - -2.7 ps

The last run used 34 BUFx4 cells ahead of the ten write-data gates, in four
rounds, and left the write data at 19.6 ps or more at FF. Global route then
read setup 0.0 ps at SS and hold 6.6 ps at FF, against +0.1 and +7.0 ps on
the clean build. In all, 5,761 hold cells stood against 5,479, so the change
did not pay. The delayed gates clock the write-data registers late, and the
hold misses move from the macro pins onto the data and scan inputs of those
registers.

Correction. This record first gave 2,179, 12 and 1,052 + 22 for that run, 3,265
in all, taken from the repair's ``RSZ-0032`` lines. That line counts
insertions, and where a miss needs more delay than one cell an insertion
places several. The figures above are the hold cells counted by name in the
run's saved databases (``4_2_cts_repair``, ``4_cts`` and
``5_1_global_route``). In the runs without delayed gates the misses are
small, and on the fourth clean build the line and the database agree (4,154
at the tree). The databases of the other two trial rows are no longer on the
machine, so their figures are the lines' and were not counted again.

The reorder by skew charges 0.04 um per ps that a hop's capture clock comes
more than 10 ps after its launch clock. It cut such hops only from 1,818 to
1,637, and on its own it cost 200 hold cells, because it dropped the charge
for a change of gate. It needs a larger charge, kept beside the gate charge.

Global placement time
---------------------

Global placement took 23 min at 12 threads in the clean build of ``b7c116c``,
and 27 min in a second clean build that ran beside other jobs. In the second,
the first timing-driven repair inside it took 21 minutes::

    04:34:19         0 |     +0.0% |       0 |       0 |             0 |     78129
    04:55:14     final |     +3.1% |     572 |    4050 |          1019 |         0

The second, at an overflow of 0.195, took 36 s. The routability passes took
about 3 minutes. We tried three changes at 3 to 8 threads:

- routability mode off: placement took 25 min at 8 threads, since the repair
  is still there. The tree then took 4,730 hold cells, and global route read
  setup +0.6 ps at SS and hold +7.0 ps at FF;
- ``scan_en`` held at 0, so that its net of 17,730 loads is not buffered: the
  first repair still took 20 min;
- the timing-driven points moved to overflows of 0.30 and 0.20: the first
  repair had not ended after 20 min and was stopped. A repair after a
  placement without timing had not ended after 14 min either.

Stack samples of the running repair (``gdb``, 13 samples 15 to 20 s apart in
two runs, one with ``scan_en`` free and one with it held) found it nearly each
time inside ``RepairDesign::repairNet``, rebuilding a net's Steiner tree
(``pdr::primDijkstra``) or reducing its wire to a pi model, and once updating
delays. Repair estimates a net again after each buffer that it inserts, so a
net of many loads is estimated over and over, and the cost grows faster than
the number of its loads. Which nets cost the most was not found. The repair of
about 1,000 nets costs the time wherever it runs, so the CI aim will not be met
by the routability setting alone. Global-route overflow of the
run without routability mode was not read, because the route stage prints no
overflow when there is none.

Detailed route memory
---------------------

The router's own log of the clean build gives its resident size::

    before detailed route                 5.5 GB
    iteration 0, 10% to 100%             16.9 GB to 39.1 GB
    iteration 1                          up to 45.9 GB (peak)
    iterations 2 and 3                   44.7 GB, then 40.5 GB

Memory grows by 33 GB in the first iteration and is not given back between
iterations, while the routed design itself is far smaller. One explanation is
that the twelve router threads allocate and free in heaps of their own, which
the allocator keeps. It has not been tested yet.

Not run
-------

No experiment was routed in detail, so none of these figures is a sign-off
figure. The scan-stitch share of the reordered chains (30,099 um of hops
before legalization against 30,218 um) was not measured after routing.
