First placement of the full RTL
===============================

The full RTL went through synthesis, floorplan, scan swap, power grid and
placement at the planned outline. Timing is the functional mode at SS with
ideal clocks and placement parasitics. It decided two things: the outline
cannot stay at 52% with this cell area, and the bank compare must move out of
the load path of the kept words.

Size
----

.. code-block:: text

   64597 1.04E+04 cells
   16166 4.71E+03   DFFHQNx1_ASAP7_75t_R
   Design area 29433 um^2 64% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Run
   * - Standard cell area
     - 7,200 um2
     - 10,400 um2 synthesized, 12,600 um2 placed with taps and buffers
   * - Flops
     - about 10,000
     - 16,202
   * - Placed cells
     - about 50,000
     - 73,567 (taps aside)
   * - Utilization (cells, taps and macros over the core)
     - 52%
     - 64%

The bank channels hold most of the extra flops: four 128-bit kept words, the
fill and walker word storage and the queues of each bank. Either that storage
comes down or the core grows to about 166 by 332 um at RTL freeze.

Timing
------

.. code-block:: text

   worst slack max -274.03
   tns max -321625.47
   bank[0].u_bank.u_mem_lo.bist_fail_reg/D (SDFHx2_ASAP7_75t_R)  847.12 1121.15 -274.03 (VIOLATED)
   bank[0].u_bank.fill_word[27]_reg/D (SDFHx1_ASAP7_75t_R)  837.40 1044.83 -207.44 (VIOLATED)

All 4,245 failing endpoints are in the banks or their memory ports:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst
     - Path
   * - Kept words and their busy flags
     - 2,060
     - -152 ps
     - ``rd_out`` (240 ps with the macro derate), 64-bit parity tree (about
       300 ps), way choice, load enable with a fanout of 20
   * - Fill word, walker words and other bank registers
     - 1,171
     - -207 ps
     - The same compare into the fill and walker word storage
   * - Bank queue match
     - 691
     - -97 ps
     - Kept-word busy to grant to queue match in one cycle
   * - Bank memory ports
     - 255
     - -274 ps
     - BIST fail bit: expected word built from the broadcast pattern,
       128-bit compare and sticky bit in one cycle
   * - Matrix memory ports
     - 68
     - -140 ps
     - Not read in this run

The fixes are in the RTL: load the read words without a compare-dependent
enable and decide keep, free and way choice one edge later, and register the
BIST pattern in each memory port. Only the bank result register stays fed
straight from ``rd_out``. Congestion in this run ended at a weighted 1.26
after routability inflation, against a target of 1.01, and was not located
further here.

Not checked
-----------

Hold, clock tree, routing and the other three modes were not run. The SRAM
figures rest on the kit's typical-only fakeram views.
