Release 1.0
===========

Release 1.0 is the design at commit ``cede7af``. It was signed off with
``signoff run signoff/pfc.toml -j 12 --release`` on the build of the third
clean-checkout closure run (``closure_third.rst``). That build came from an
empty build folder in a fresh clone: ``make place`` at ``d45fd05``, ``make
route`` at ``2d7a396``, and ``make final views`` at ``a1cb4fa``. From
``a1cb4fa`` to ``cede7af`` only the committed views, ``signoff/pending``,
documents and run records change, so ``make final views`` at ``cede7af``
finds nothing to do on that build (``make -q final views`` returns 0).

The release run read the same 42 inputs, by content hash, as the ``make
signoff`` run of ``242f81b`` that first gave SIGNOFF PASS. It adds the lock
check against the locked files, which passes, and the record check against
``runs/signoff.csv``, in which all 19 figures lie within their 2%.

Verdict
-------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 414 s
   PASS  gatesim      24 of 24 items passed, 771 s
   PASS  slack        84 of 84 items passed, 1667 s
   PASS  clocks       44 of 44 items passed, 4974 s
   PASS  ir           2 of 2 items passed, 5100 s
   PASS  routing      6 of 6 items passed, 5403 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pfc: 30 passed; not applicable: frozen, antenna, levels, faults

   real    90m21.017s

The four checks that do not apply are ``frozen`` (the configuration freezes
nothing), ``antenna`` (the kit has no antenna rules), ``levels`` (no macro is
a hardened block of ours) and ``faults`` (no project fault is listed).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - Specification
   * - Setup slack, SS
     - +3.0 ps (func, capture, bist), +155.8 ps (shift)
     - not negative
   * - Hold slack, FF
     - +2.1 ps (every mode)
     - not negative
   * - Clock-pin slew, TT
     - 36.8 ps
     - at most 60 ps
   * - Port skew, clk at SS
     - 36.8 ps (``head_key[42]``), 0 of 2,554 port registers over
     - at most 45.45 ps
   * - Static drop at peak
     - VDD 1.11% (7.8 mV), VSS 1.29% (9.0 mV)
     - at most 2.4%
   * - Power at peak, TT
     - 90.76 mW (estimate, SRAM models typical only)
     - reported
   * - Routed wire
     - 936,991 um, 1,033,447 vias, 0 opens, 0 shorts, 0 violations
     - M2 to M7 for signals
   * - Throughput, sustained workload
     - 1,978 lookups per 1,000 cycles
     - at least 1,800
   * - Die
     - 61,307 um2
     - at most 61,500 um2
   * - Mutants
     - 29 of 30 over all modules, 20 of 20 in control logic
     - 85% and 70%

What this run did not cover
---------------------------

- The project's own checks (scan chains, four-state reset, SLVT share,
  utilization, MBIST cycles, netlist throughput, the views and the chip-top
  read-back) were not run again at ``cede7af``. They passed beside the ``make
  signoff`` run of ``242f81b`` on the same build, whose design inputs are the
  ones this run read.
- The mutant draw left survivor 16 (``sram_ce`` of bank 3's low macro stuck
  at 1), which changes only power. The bar passes with it. The testbench
  check that catches it came after this release.
- Timing and power through the SRAMs rest on typical-only macro models and
  are estimates.
