Runs
====

Each run that decided something has a record below. Setup slack is at SS
and hold slack at FF, both in ps. Figures before the sign-off rest on the
flow's own estimates or extraction, and every figure that passes through
the SRAMs rests on their typical-only views and is an estimate.
``signoff.csv`` holds the figures of the last recorded sign-off run, which
the sign-off's record check compares with.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `01 <01-first-synthesis.rst>`_
     - ``f2be9ab``
     - synthesis
     -
     -
     -
     -
     -
     - 35,917 cells
   * - `02 <02-first-placement.rst>`_
     - ``fac3c84``
     - placement
     - +27.1
     - 0
     -
     -
     -
     - 53% of 211.968 x 296.755 um
   * - `03 <03-first-route.rst>`_
     - ``5f633f8``
     - sign-off, FAIL (bench)
     - +84.4
     - 0
     - +8.3
     - 0
     - 0
     - 55.1% of 211.968 x 296.755 um
   * - `04 <04-fifo48-signoff.rst>`_
     - ``2a4bec1``
     - sign-off, FAIL (stale pending rows, clock check)
     - +76.0
     - 0
     - +5.7
     - 0
     - 0
     - 54.0% of 215.040 x 301.056 um
   * - `05 <05-frozen-rtl.rst>`_
     - ``6a642aa``
     - sign-off, stopped after FAIL (ir 0.614%)
     - passed
     -
     - passed
     -
     -
     - 54.0% of 215.040 x 301.056 um
   * - `06 <06-signoff-pass.rst>`_
     - ``c783a91``
     - SIGNOFF PASS; own clock check FAIL (chain port +21.0 ps)
     - +36.8
     - 0
     - +9.6
     - 0
     - 0
     - 53.9% of 215.040 x 301.056 um
   * - `07 <07-review-cases-signoff.rst>`_
     - ``3a74ea8``
     - SIGNOFF PASS; own checks pass
     - +38.4
     - 0
     - +5.3
     - 0
     - 0
     - 54.0% of 215.040 x 301.056 um
   * - `08 <08-release-1.0.rst>`_
     - ``c9b1131``
     - SIGNOFF PASS (record); own checks pass; release 1.0 at ``d0dfdee``
     - +41.0
     - 0
     - +9.0
     - 0
     - 0
     - 54.2% of 215.040 x 301.056 um
   * - `09 <09-release-1.0.1.rst>`_
     - ``d04edde``
     - SIGNOFF PASS (record and release); own checks and pair bench pass; release 1.0.1 at ``229c8b7``
     - +40.7
     - 0
     - +10.1
     - 0
     - 0
     - 54.3% of 215.040 x 301.056 um
   * - `10 <10-clock-tree-and-hold.rst>`_
     - ``964f535`` to ``8408ed4``
     - trial layouts of the clock tree and hold repair to fill, the sign-off's power and slack on some
     - +34.5 to +49.1
     - 0
     - +4.0 to +9.6
     - 0
     - 0
     - 52.6% to 53.1% of 215.040 x 301.056 um
   * - `11 <11-release-1.1.rst>`_
     - ``7e9b031``
     - SIGNOFF PASS (record and release); own checks and pair bench pass; release 1.1 at ``633aba1``
     - +34.5
     - 0
     - +6.2
     - 0
     - 0
     - 52.6% of 215.040 x 301.056 um
   * - `12 <12-release-1.2.rst>`_
     - ``4ed75f6``
     - SIGNOFF PASS (record and release) of release 1.1's block and of the ECO'd block; own checks and pair bench pass on both; release run at ``7a0ef55``; release 1.2 at ``02d3241``
     - +34.5
     - 0
     - +6.2
     - 0
     - 0
     - 52.6% of 215.040 x 301.056 um
   * - `13 <13-release-1.2.1.rst>`_
     - ``0187041``
     - SIGNOFF PASS (record) of release 1.1's block and of the ECO'd block of release 1.2.1; own checks and pair bench pass on both
     - +34.4
     - 0
     - +6.3
     - 0
     - 0
     - 52.6% of 215.040 x 301.056 um
