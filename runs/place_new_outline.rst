Placement at the outline of RTL freeze
======================================

The previous placement (``place_second_rtl.rst``) missed the clock by 183 ps in
the bank compare at 66.5% utilization. Three changes went into this run:

- The bank RTL takes the kept-word decision and the stale queue count off the
  compare path (commit ``ef4d3e9``). Only the stale flag that keeps a word, the
  stale request and the bank result still load from the macro output.
- The core grows to 172.044 x 343.98 um, derived from the measured cell area
  (about 13,900 um2 after the scan swap) and the macros (16,822 um2) at 52%.
- ``place.tcl`` runs ``repair_timing -setup`` before detailed placement, with
  SLVT libraries loaded so that repair can swap the threshold voltage of the few
  cells on the compare paths.

Synthesis gives 73,158 cells. Global placement ended at -100 ps, and repair
closed the remaining 218 failing endpoints:

.. code-block:: text

   [INFO RSZ-0094] Found 218 endpoints with setup violations.
   final |  3 | 143 | 3 | 2 | 0 | +0.0% | 0.830 | -7462.4 | 0.0 | 0 | bank\[3\].u_bank.stale_src\[0\]\[5\]_reg/D
   [INFO RSZ-0051] Resized 143 instances: 30 up, 0 up match, 0 down, 113 VT
   Design area 30905 um^2 52% utilization.
   worst slack max -0.73
   tns max -1.44

The worst path after detailed placement starts at ``rst_n`` and runs through
the test-mode bypass of the reset synchronizer. The placement scripts free
``test_mode`` so that its net gets buffered, which lets this path appear here.
In the func SDC ``test_mode`` is held at 0, so sign-off does not time it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second RTL, planned outline
     - This run
   * - Worst setup slack (func, SS, ideal clocks)
     - -183 ps
     - -0.73 ps
   * - Total negative slack
     - -25.7 ns
     - -1.44 ps
   * - Utilization (cells and macros over core)
     - 66.5%
     - 51.9% (``check_utilization.tcl``), 52.2% with taps (``check_floorplan.tcl``)
   * - Placed cells without taps
     - about 80,000
     - 81,973
   * - SLVT cells
     - 0
     - 96 (0.12%)

The floorplan check passes all seven rule groups. ``signoff --early`` on the
global placement passes lock, placement, constrained, exceptions and sdc in
every mode. Not run here: hold, the clock trees and routing.
