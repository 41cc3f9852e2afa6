r13: revision 2 routed on a trial outline of 228 um
====================================================

The RTL of revision 2 (commit bffe0a6, LANE_FIFO_DEPTH 4, the same RTL as the freeze commit a3fa37c) was
laid out with the new floorplan scripts (as committed in e138f3e) at DIE_SIDE 228, the side that the
synthesized area suggested, and with the clock branches of the 200 um plan. The run had two jobs: to
measure the standard-cell area after the clock trees and hold repair, from which the outline is frozen,
and to find what the flow misses at the new size.

``make finish`` at 6 threads ran from synthesis to the merged GDS in about 15 minutes. The sign-off
command's timing family (``--only timing``, own output folder) passed on this layout: parasitics,
electrical, slack (45 of 45) and corners.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 39,743 (18,973 flops), 18,230 um2 with the macros
   * - Placed cells as sign-off counts them (final DEF, no taps or fill)
     - 56,405
   * - S, standard cells, taps and tie cells (``make freeze-outline``)
     - 11,404 um2, 64,798 instances
   * - Outline from S at 52%
     - A = 42,279 um2, bounding box 227.1 x 227.1 um
   * - Setup core_clk after routing (flow's view, SS)
     - +29.3 ps
   * - Global route
     - 42 gcell edges over the adjusted capacity by 43 tracks, all with free tracks
   * - Router markers
     - 0

Two faults showed in the clock report (own script, on this layout):

.. code-block:: text

   FAIL SRAM clock pins slow spread                      93.5 ps  (limit at most 30)
   FAIL SRAM clock pins fast spread                      79.6 ps  (limit at most 30)
   FAIL hold buffers on macro inputs                    442.0 buffers (limit at most 250)

The SRAM branch still had the 200 um plan's chain of buffers (root, trunk, lower, upper), so the upper
banks came about 300 ps after the core clock pin while the C&M buffer's gate, driven from the root
across the open lower leg, came at 187 ps. The late upper banks also made hold repair put 442 buffers on
macro inputs. The fix, derived from the new floorplan in commit 098bdb0, splits the trunk between the
bank pairs and drives the C&M buffer's gate through a detour of the same depth. The remaining hold miss
that the flow's two-mode view shows (−31 ps on the scan enable of lane capture flops in shift mode) is not
seen by sign-off, which times each mode alone and passed.
