r03: clock trees on the placed design
=====================================

The trees were built on the placed design of r02 with both corners loaded (SS for setup, FF for
hold, the macros' typical view in both). Each trial below changed one thing and was judged on the
tree builder's own latency report at the slow corner, on estimated wires.

The first tree, with the stock clock gates (ICGx1) and LVT buffers from BUFx4 up, put core_clk at
325 to 403 ps, over the 350 ps insertion target. The path report showed why: every gated branch
paid about 80 ps in the ICGx1, and the free branches were then built to wait for it. Swapping the
208 gates for ICGx4 in SLVT, the clock muxes for SLVT AO22x2, and keeping to BUFx12f, BUFx16f and
BUFx24 cut the tree by about 100 ps. The 16 gates of the output FIFO still sat on leaf buffers,
so their flops trailed the tree by some 60 ps. The stage now clocks a core gate one level higher
when its flops trail the median by more than 25 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - core_clk latency (ps)
     - core_clk skew (ps)
     - rx_clk0 latency (ps)
   * - ICGx1, LVT BUFx4 to BUFx12f
     - 325 to 403
     - 78
     - 304 to 393
   * - the same in SLVT
     - 286 to 363
     - 77
     - 305 to 355
   * - ICGx4, SLVT BUFx8 to BUFx16f
     - 248 to 319
     - 71
     - 240 to 269
   * - SLVT clock muxes, BUFx12f to BUFx24
     - 218 to 286
     - 68
     - 210 to 250

The capture flops were first left on the lane trees behind a buffer of their own. The tree
builder then took that buffer as a sink and balanced it with the lane, which put the capture flops
at 347 to 419 ps. They are now taken off before the tree and hung on one BUFx12f beside the clock
mux afterwards: 115 to 135 ps at the slow corner on estimated wires.

The SRAM clock pins are taken off the core tree too, and get a branch of their own from the core
mux. Each macro clock pin loads 25 fF, so three clustered buffers without leaves drove 150 to
240 fF each and reached the banks at 300 ps. With a leaf buffer beside each pin the branch reaches
the 15 pins in four levels, at 176 to 245 ps. That is no earlier than the earliest register that
drives a macro input (212 ps), so the branch leads by -37 ps instead of the planned 85 to 100 ps.
Delaying the flop tree behind the mux would add to the lead, but the core insertion was already
317 ps in this estimate, and the stage stops before the 350 ps limit.

Hold repair with a 5 ps margin then added 4,181 buffers, most of them on scan paths between
branches and on macro inputs. Setup closed at +25 ps on estimated wires.
