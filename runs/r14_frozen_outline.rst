r14: revision 2 on the frozen outline of 227.1 um
=================================================

The outline frozen from r13 (227.1 um, notch from x 136.08 and y 125.01 on the site and row grids) was
laid out with the derived clock branches. The first attempt stopped in the clock tree stage:

.. code-block:: text

   [ERROR FLW-0042] scan_clk reaches rebuffer1048, which is no buffer or clock mux

Placement repair had put a clock inverter (CKINVDCx20) on scan_clk, which the tree stage rebuilds and did
not recognise. Commit 098bdb0 lets the trunk rebuild pass clock inverters, and the run went on to the
merged GDS.

The floorplan check on the global placement (``make check-floorplan CHECK_STAGE=5_gplace``) passed:

.. code-block:: text

   ok    outline bounding box         227.100 x 227.100 um (DIE_SIDE 227.100)
   ok    lane 1 band density          41.1% (limit 65%) of 16.0 x 37.9 um
   ok    region remapper density      27.9% (limit 65%)
   ok    region output_frame density  57.3% (limit 65%), 5306.1 um2 of cells in 9260.4 um2 of rows
   ok    region framer density        39.1% (limit 65%)
   ok    region control density       14.6% (limit 65%)
   ok    bank address pins            135.8 um (limit 200 um) over 108 pins
   ok    bank data pins               179.4 um (limit 200 um) over 768 pins
   floorplan check: all passed

.. list-table:: Before and after the clock branch fix
   :header-rows: 1

   * - Figure
     - r13 (228 um)
     - r14 (227.1 um)
   * - SRAM clock pin spread, slow / fast
     - 93.5 / 79.6 ps
     - 18.0 / 22.0 ps
   * - SRAM branch lead on driving registers, slow / fast
     - −61.8 / −49.7 ps
     - −38.2 / −32.3 ps
   * - Hold buffers on macro inputs (budget 250)
     - 442
     - 207
   * - core_clk insertion and skew, slow
     - 326.7 / 43.3 ps
     - 323.4 / 42.4 ps
   * - Setup core_clk after routing (flow's view, SS)
     - +29.3 ps
     - +68.1 ps
   * - Global route
     - 42 edges over adjusted capacity, free tracks
     - 35 edges over adjusted capacity, free tracks
   * - Router markers
     - 0
     - 0
   * - Placed cells (sign-off's count)
     - 56,405
     - 57,632

The clock report passed every limit on this layout. The timing ECO added 1,020 hold buffers while
chasing the two-mode view's scan-enable misses at the lane capture flops, which it cannot touch (their
branch is kept out of repair); this raised the placed count. The placed timing of this run (6_place, ideal clocks, placement parasitics, SS) shows the paths that the
floorplan review asked for:

.. code-block:: text

   cycle c + 5: u_remapper/odd_q[37] -> u_output_frame/g_buffer[0].g_word[55].stored_q[37]   +281.2 ps
   write strobe: u_remapper/odd_write_q -> u_output_frame/g_buffer[0].g_word[9].u_gate       +372.0 ps
   emission select: g_buffer[1].g_word[15].select_q -> u_output_frame/iq_data_q[10]           +129.9 ps

In the floorplan trial at 228 um the worst cycle c + 5 path ran 194 um from start to end, and the
emission select 57 um directly and 261 um through its buffer tree.
