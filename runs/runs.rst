Runs
====

Each row is one run that decided something. Slacks are at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and the specification's uncertainty. Before the clock tree they use ideal clocks and estimated
wires. Overflow is the global router's, DRC the router's marker count. Area is standard-cell area
including taps, over the L's 32,800 um2. The record of each run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core_clk (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``r01_synthesis``
     - fcf1751
     - synthesis, LANE_FIFO_DEPTH 8 and 16
     - -57.9 (ideal, depth 16)
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,337 (depth 16, macros included)
   * - ``r02_placement``
     - 0059bda
     - detailed placement
     - +123.0
     - 0
     - not timed
     - 0.1% of the die over 100% in the estimate
     - not routed
     - 7,424
