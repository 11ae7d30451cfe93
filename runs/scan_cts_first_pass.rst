Scan stitch, clock tree and a first route
=========================================

We took the detailed placement of the full RTL through scan stitching, the
clock trees, functional and shift hold repair, and global and detailed
routing. Timing is at SS and FF with placement parasitics, and at global route
with its own estimate. Detailed routing stopped in its first iteration, so no
routed figure is given here.

Scan chains
-----------

The 16,166 scan flops form 16 chains of 1,010 or 1,011 flops. The clk flops
are cut into sectors by bearing from the scan ports on the east edge, so each
chain leaves its ``scan_in`` and comes back to its ``scan_out`` without a long
wire. The 167 ``ring_clk`` and 68 ``tck`` flops sit in one chain, spliced into
its clk run near the ring node and the TAP, with three lockup latches. Every
chain starts and ends on clk, because the scan ports are timed against clk.

.. code-block:: text

   chains: 16, 1010 to 1011 flops
   scan flops: 16166, 16166 on chains
   lockup latches: 3
   order: worst run 0.95 times its nearest-neighbour tour
   stitching: 23880 um, 3.21% of 744589 um of placed half-perimeter

The first order cut the clk flops by recursive bisection, took the flop
centres, and gave 29.1 mm by the pin-to-pin measure of
``scripts/check_scan.tcl``. Three changes brought it down:

- The order now measures each hop from the QN pin to the next SI pin, which
  lie a cell width apart, and it adds an Or-opt round after 2-opt.
- The stitch ran a detailed placement that undid the mirroring of 4,378 flops,
  which moved their pins after the order was chosen. ``optimize_mirroring``
  now follows every detailed placement in the back-end scripts.
- Sectors replaced the bisection. They removed most of the 3.4 mm of wire
  between the ports and the regions, and lengthened the hops by about as
  much, but they keep every chain end near its port.

.. list-table::
   :header-rows: 1

   * - Order
     - Stitching
     - Share of placed half-perimeter
   * - Centres, bisection, mirroring lost
     - 29.1 mm
     - 3.87%
   * - Pins, sectors, mirroring kept
     - 24.9 mm
     - 3.34%
   * - Pins, sectors, 2-opt and Or-opt
     - 23.9 mm
     - 3.21%

After the clock tree the same chains measure 29.0 mm (3.54%), because the
hold buffers on scan hops add their detours. The share is judged against
routed wire, which is longer than the half-perimeter, so it is still open.

Clock tree
----------

The tree builder put the registers behind the 148 clock gates on branches that
arrived early against the free-running registers: at SS the free-running
median was 505 ps and gates arrived up to 65 ps early. In a first run on the
same placement, hold repair stopped at its buffer limit after 16,601 buffers.

.. code-block:: text

   [INFO RSZ-0032] Inserted 16601 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The fix is a buffer ahead of the clock input of each early gate, one more per
round while it is still more than half a buffer early. Two rounds placed 56
buffers and left every gate within 19 ps of that median. Each SRAM then gets a clock buffer of its own beside its clock pin,
fed from the free-running tree where it lands 22 to 51 ps ahead of the mean
of its input registers.

.. list-table::
   :header-rows: 1

   * - Functional timing (ps)
     - Tree as built
     - Gates balanced
     - After repair
   * - Setup, SS
     - -353
     - -306
     - -136 (4,316 endpoints)
   * - Hold, SS
     - -124
     - -97
     - +12.7
   * - Hold, FF
     - -98
     - -59
     - +8.1
   * - Hold buffers
     -
     -
     - 13,466

Hold repair in shift mode runs in a session of its own on the shift
constraints. It added 361 buffers and left shift hold at +12.7 ps (SS) and
+7.3 ps (FF). Because shift relates the three clocks, it also padded the
functional crossings into clk, and the functional setup at global route fell
to -274 ps on ``u_ring_regs.cfg_commit_addr`` before repair. The shift
constraints need a hold exception for crossings that end on D pins.

Routing
-------

Global routing finished without overflow (``global_route`` stops on
congestion), and its repair left -144 ps of setup at SS and +5 ps of hold at
both corners. Detailed routing stopped in its first iteration, at 27 GB:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net bank\[0\].u_bank.entry\[21\] in worker of
   routeBox ( 31920 279300 ) ( 35910 283290 ).

All 45 such errors are on pins of four macros (``rd_out``, ``wd_in`` and
``addr_in`` of ``bank[0].u_mem_hi``, ``bank[2].u_mem_hi`` and both matrix
copies), at the pins nearest the north or south core edge, where the macros
are flush with the core. For example ``bank[0].u_mem_hi`` ``rd_out[0]`` lies
60 nm below the top of its macro.

Open points
-----------

- Functional setup misses by 136 ps at SS after the tree, mostly in the banks.
- The scan stitching share is 3.54% of placed half-perimeter with the hold
  buffers. It has not been measured against routed wire.
- Detailed routing fails on macro pin access (DRT-0255), so there is no GDS,
  DRC count or routed timing yet. The finish script was run on the globally
  routed database and wrote the DEF, netlist and GDS.
- Port-register skew against the mean arrival and clock-pin slew at the
  typical corner were not measured.
