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

The sign-off run of this build had not ended when this record was written.
