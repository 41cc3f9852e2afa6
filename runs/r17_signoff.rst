r17: sign-off at the end of closure, with the views read back
===============================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ff846cd, with an empty build
folder, beside the locked limits: synthesis, the flow at 6 threads, the views, the whole sign-off with 8
jobs and the project's own checks, now including the read-back of every view, in 54 minutes. Against r15
the commit adds the bench case for entries caught out of order (ebf80bd), the dated copy in the clock
leaf stage, the GDS merge without floorplan guides, the SDC of each mode in the views and their read-back.
The final DEF is byte for byte that of r15 and r16, and the figures in ``runs/signoff.csv`` are the same.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        45 of 45 items passed, 1136 s
   PASS  gatesim      14 of 14 items passed, 1218 s
   PASS  power        10 of 10 items passed, 1707 s
   PASS  routing      6 of 6 items passed, 2110 s
   PASS  ir           2 of 2 items passed, 2228 s
   PASS  clocks       49 of 49 items passed, 2311 s
   SIGNOFF PASS cmux: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks all passed: ``floorplan check: all passed``, the clock report ``every limit met``,
``views-check: 9 passed, 0 failed``, ``scan shift result: 17 passed, 0 failed``, ``xprop result: 10
passed, 0 failed``, and the outline measurement. ``make signoff`` exited with status 0.

.. list-table:: Against r15
   :header-rows: 1

   * - Figure
     - r15 (cb4c5b4)
     - r17 (ff846cd)
   * - Checks passed
     - 27 (lock not applicable in that clone)
     - 28
   * - Mutants, all and control
     - 100%, 85% (3 survivors)
     - 100%, 90% (2 survivors: bfn[8] and the pipeline flush)
   * - Bench summed run time
     - 40.4 s
     - 39.0 s
   * - Slacks, IR drop, power, cells, clock figures
     - as in r15
     - the same layout and the same figures

The per-lane skew report (``doc/skew_report.rst``) is generated from this run's clock report. What stays
open is listed in the README and the review table: the two surviving mutants, the bench time near its
limit, and the release, which waits for the outline goal in the locked limits.
