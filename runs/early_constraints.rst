Early constraint check on the first placement
=============================================

The first global placement of the full RTL (``build/flow/3_1_global_place.odb``)
was given to ``signoff run --early`` with the four mode SDCs. Lock, placement
and constrained passed. The SDC and exception checks failed:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed
         fail paths: 6 of 40 exceptions match no path in any mode: set_false_path at
         constraints/func.sdc:47, set_false_path at constraints/func.sdc:48, ...
   FAIL  sdc          24 of 40 items passed
         fail input_delay/func: tdi, tms: no [[timing.port]] gives input_ns
         fail driver/func: clk, desc_in_data[0], ...: driven by BUFx4_ASAP7_75t_R, and no
         [[timing.port]] gives its driver
         fail input_delay/shift: desc_in_data[0], ...: no [[timing.port]] gives input_ns

Cause
-----

The six unmatched exceptions were the false paths from ``scan_in`` and to
``scan_out`` in the functional, capture and BIST modes. Before the chains are
stitched, ``scan_in`` drives nothing and ``scan_out`` is a tie cell, so no
path exists for them to match. After stitching they would have hidden the
chain ends in every mode but shift.

The SDC failures were budgets that the SDC states and the specification's
limits do not: the TAP ports, the driver and load of every port, and every
port in shift mode, which the limits cover only in the other three modes.

Fix
---

- The scan ports keep the tester's 2 ns in shift mode and take the descriptor
  budget (455 ps) in the other modes, and the false paths are gone. The
  stitching must then start and end each chain near the east edge.
- The sign-off configuration states the remaining budgets: driver
  ``BUFx4_ASAP7_75t_R`` and 4 fF on every port, half a ``tck`` period into
  ``tms`` and ``tdi`` and a quarter out of ``tdo``, 455 ps at the scan ports,
  and in shift mode at least 364 ps in and 409 ps out on every port.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - exceptions
     - 2 of 3, 6 unmatched
     - 3 of 3, 34 exceptions
   * - sdc
     - 24 of 40
     - 40 of 40
   * - constrained
     - 33 of 33
     - 33 of 33

The early run judges no slack and no reference pins, and with unstitched
chains it does not judge the scan ports' paths. Those wait for the stitched
and routed layout.
