SRAM pin access and the first detailed route
============================================

The block holds ten SRAM macros in two 84 um bands along the north and south
core edges: the eight bank halves (``fakeram_256x128``) and the two matrix
copies (``fakeram7_256x256``). The north band is flipped so that the clock pins
face the middle band. The first routing trial, on the outline of the
specification with a die margin of 1.08 um, stopped in the first iteration of
detailed routing. We traced the failure to the SRAM pins, fixed it in the
floorplan and the power grid, and ran the back end again on the larger outline
(core 172.044 by 343.98 um, die margin 2.16 um).

What the router reported
------------------------

All 45 errors are on pins of four macros (``bank[0].u_mem_hi``,
``bank[2].u_mem_hi`` and both matrix copies). Each failing worker box lies on
the pin column of one of them, and the boxes run the full height of the band,
so the corner pins are not special. ``rd_out[0]`` only happens to be the first
pin of the top box.

.. code-block:: text

   [WARNING DRT-0419] No routing tracks pass through the center of Term bank\[0\].u_bank.u_mem_hi.memory.u_sram.u_macro/rd_out[0]
   [WARNING DRT-0418] Term bank\[2\].u_bank.u_mem_hi.memory.u_sram.u_macro/rd_out[0] has no pins on routing grid
   #macroGenAp            = 14319
   #macroValidPlanarAp    = 0
   #macroValidViaAp       = 3182
   [ERROR DRT-0255] Maze Route cannot find path of net u_rule_matrix.u_mem.memory.u_sram.wdata\[0\] in worker of
   routeBox ( 119700 263340 ) ( 123690 267330 ).
   Failed to find a path between pin u_rule_matrix.u_mem.memory.u_sram.u_macro/wd_in[0] and source aps:
   ( 308 542 3 ) (Idx) / ( 119700 265116 ) (coords)

Cause
-----

The SRAM signal pins are 24 nm squares on M4 at the macro edge, 0.288 um (six
M4 tracks) apart. The M4 tracks lie at 0.012 um plus a multiple of 0.048 um
from the die origin. A pin is therefore on a track only if the macro origin is
a multiple of 0.048 um in R0 or MY, and an odd multiple of 0.024 um in MX or
R180.

- With the core at 1.08 um from the die origin (22.5 M4 pitches), every one of
  the 3,182 macro pins lay half a track off the grid. Pin access found no
  planar access point on any of them, only one via up to M5 for each pin. M3
  cannot be used because the macro obstruction covers M1 to M4.
- Where that via has no room, the net cannot be routed. The core grid put its
  VSS strap on M5 (x 33.72 to 33.84 um) straight over the pin column of
  ``bank[0].u_mem_hi`` and ``bank[2].u_mem_hi`` (x 33.800 to 33.824 um). The
  matrix pins lie 0.19 um east of a worker edge at x 119.70 um. The guide
  enters there on an M4 track 42 nm away from the pin row, and we take it that
  the jog between the two (two V4 vias and a step on M5) does not fit in that
  space.
- On the larger outline (2.16 um, 45 pitches) the south band is on the grid,
  but the flipped north band, flush with the core top, is still 12 nm off for
  its 1,591 pins. The VSS strap (x 34.80 to 34.92 um) again covered the pin
  column of both ``u_mem_hi`` macros at x 34.88 um, so the same failure would
  have come back in the north band.

A flush flipped band and a flush unflipped band cannot both be on the M4 grid
with a core of 1,274 rows. The two band origins must differ by an odd multiple
of 0.024 um, and 259.98 um is not one.

Fix
---

- ``flow/floorplan.tcl`` moves each macro into the core, by less than one M4
  pitch, until ``rd_out[0]`` is on a track. The north band moves 36 nm down
  (y 262.104 um, 36 nm below the core top). The south band and every x
  position stay as they were.
- ``flow/pdn.tcl`` starts the M5 pairs at 3.9 um instead of 0.3 um, so that
  each pair is at least 1.5 um from every SRAM pin column. After ``pdngen`` the
  stage stops with an error if an M5 strap comes within 1 um of a pin column.
  With the old offset it stops on ``bank[0].u_mem_hi``.
- ``flow/scan_stitch.tcl`` follows a flop's SE net back through buffers to
  ``scan_en``. Placement now buffers that net, and the stitch stopped on the
  first flop behind a buffer.

Pin access before and after, counted by the router's pin access step (the
larger outline was measured on the power grid database with only the macros
and taps placed):

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Pins off the M4 grid
     - Planar access
     - Via access
     - M5 strap on a pin column
     - Detailed route
   * - First trial, margin 1.08 um
     - 3,182
     - 0
     - 3,182
     - two macros
     - 45 DRT-0255, stopped
   * - Larger outline, flush
     - 1,591
     - 1,591
     - 1,591
     - two macros
     - not run
   * - Larger outline, fixed
     - 0
     - 3,182
     - 0
     - none
     - no DRT-0255, still running

Run on the larger outline
-------------------------

Scan stitching put the 17,669 scan flops on 16 chains of 1,104 or 1,105 flops
with three lockup latches. The stitching is 29.0 mm, 3.80% of the placed
half-perimeter.

Timing is the functional mode at SS and FF with placement parasitics after
the tree and with the global-route estimate after global routing. The shift
row is the shift mode after its own hold repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Runtime (8 threads)
   * - Clock tree and repair
     - -8.2 ps (TNS -20.4 ps)
     - +19.0 ps
     - +190.8 ps
     - -10.5 ps (TNS -44.0 ps)
     - 12 min
   * - Shift hold repair
     - +45.8 ps
     - +18.3 ps
     - +405.8 ps
     - +8.4 ps
     - 1 min
   * - Global route and repair
     - -12.9 ps (TNS -120.0 ps)
     - +12.4 ps
     - +186.6 ps
     - +1.5 ps
     - 7 min

After the tree the worst setup paths start at the clock pin of
``bank[3].u_mem_lo`` and end on ``bank[3].u_bank.stale_dst`` and
``stale_src`` (-8.2 to -2.2 ps). Read data leave the macro 240 ps after its
clock, then pass a six-level XNOR parity tree and two AO222 levels. The FF
hold misses are scan hops into the BIST registers of ``bank[1].u_mem_hi``
(``local_check_reg``, ``bist_fail_reg``, -10.5 ps) and one functional path
into ``bank[0].u_bank.fill_bucket_q[5]_reg`` (-6.6 ps). Shift hold repair
added 1,109 buffers and cleared all of them. Hold repair after the tree added
2,651 buffers.

Global routing finished without overflow. ``global_route`` stops on
congestion unless it is allowed, and it wrote no congestion report.
Global-route repair started from -307 ps at ``u_ring_regs.cross_rdata[3]_reg``
(+262 ps after the tree), most likely because shift hold repair pads the
functional crossings into clk, as in the first pass. Repair brought it back.

Detailed routing found an access point on every macro pin, all planar, and
passed the first iteration without a DRT-0255. That iteration took 28 minutes
at 8 threads and peaked at 39 GB:

.. code-block:: text

   #macroGenAp            = 3182
   #macroValidPlanarAp    = 3182
   #macroValidViaAp       = 0
   #macroNoAp             = 0
   [INFO DRT-0199]   Number of violations = 32806.
   Total wire length = 1004277 um.

Most of the violations are end-of-line keep-out, shorts and spacing on M2 and
M3. The run was still in its second iteration when this record was written,
so convergence, the final violation count, routed timing, the GDS and the
routed stitching share are not known yet.

Open points
-----------

- The north band lies 36 nm below the core top. ``scripts/check_floorplan.tcl``
  now allows a macro up to one M4 pitch inside the core edge.
- Detailed routing had not finished when this record was written. Its first
  iteration ended at 90% with 20,153 violations after 26 minutes, and no routed
  figure is given here.
- This run predates the shift-mode hold exception for crossings in
  ``constraints/shift.sdc``, which addresses the -307 ps start of global-route
  repair.
- The stitching share is 3.80% of placed half-perimeter, over the 3% rule. The
  routed share has not been measured.
- Setup at SS misses by 12.9 ps at global route, in the bank read paths.
