Scan enable and test enable in the flow
=======================================

The second placement of the full RTL used the outline of the specification
(core 152.01 by 304.02 um) and the pin plan with desc_in and desc_out bits
level on M6. Timing improved with the new bank RTL, but the scan enable was
never buffered:

.. code-block:: text

   worst slack max -161.97
   tns max -20321.91
   bank[0].u_bank.p2_sig[1]_reg/SE       320.00 108701.27 -108381.27 (VIOLATED)
   17789 SE pins over the slew limit

Cause
-----

The functional SDC holds ``scan_en`` at 0, and repair_design leaves a
constant net alone, so its 17,639 loads hung on the input buffer. The same
held for the test enable of the 152 clock gates (``test_mode & scan_en``),
which the functional SDC also makes constant.

Freeing ``scan_en`` alone in the flow buffered the net, but then timed it
from the port at speed with a 455 ps budget, through a chain of eight
buffers:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_ring_node.result_data[21]_reg
       1031.33 v load_slew3238/Y (BUFx16f_ASAP7_75t_R)
   worst slack max -2393.13

Fix
---

The placement scripts free ``scan_en`` and ``test_mode`` after reading the
functional SDC, so that repair buffers both nets and later stages see the
shift paths, and cut the paths that start at them. Every mode SDC holds both
constant, or leaves ``test_mode`` free with ``scan_en`` held in shift, so
sign-off never times those paths either. The SDC files are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - scan_en held
     - scan_en free, timed
     - Both free, cut
   * - WNS
     - -162 ps
     - -2,393 ps
     - -183 ps
   * - TNS
     - -20.3 ns
     - -19,000 ns
     - -25.7 ns
   * - Pins over the slew limit
     - 17,789
     - 152
     - 0
   * - Utilization
     - 66%
     - 66%
     - 66.5%

The run with both nets free also took newer bank RTL, so the last column
mixes the fix with that change. The 283 endpoints that still fail are all in
the banks: the stale group registers (``stale_src``, ``stale_dst``,
``stale_count``, -163 ps), ``kept_busy`` (-183 ps) and ``sreq_valid``, each
fed from ``rd_out`` through the parity tree and the hit logic in one cycle.

The floorplan check passes every rule but utilization (66.5% against
52 +/- 3%). The flow checks of ``make ci-flow`` and the early sign-off run
(lock, placement, constrained, exceptions, sdc) pass in every mode. Hold,
the clock tree and routing were not run, and global routing was not reached
for a congestion map. The placer's estimate ended at 1.08 against a target of
1.01.
