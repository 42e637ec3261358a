SRAM clock taps by arrival (trial clk1)
=======================================

Commit a4b00bf's tree step (``cts_finish.tcl`` with ``sram_retap.tcl``) was run
alone, with ``make do-4_1_cts`` at 6 threads, on the placed database of run
release-2 (commit bc8a2bf, placement density 0.46). The trial also gave the
tree builder ``-delay_buffer_derate 0``; that changed nothing that the logs
show (the register tree kept its three root delay buffers), and the commit
leaves it out. Figures are from ``make clock-report`` on the tree database
(SS, placement parasitics) and from the flow log.

Why: on the same placement, release-2's own tree step (commit bc8a2bf, SRAM
buffers fed two levels above the nearest register leaf) inserted 6,730 hold
buffers, and a first look at a trial with cell padding (below) showed clk_core
at 253.1 to 403.7 ps with 113.5 ps of skew. A probe of the arrivals put the
SRAM clock pins latest of all (316 to 404 ps), late against the 3,288 flops
behind clock gates (290 to 320 ps) and the 850 on the free-running leaves (320
to 380 ps). An SRAM clocked after the flops that feed it needs its 50 ps of
input hold on top, hence the hold buffers.

What changed: once the tree is timed, each SRAM's clock buffer moves to the
free-running tree net whose arrival, plus a fitted delay (constant plus a term
in the distance), lands nearest the lower quartile of the register arrivals.
Six rounds; the best is kept.

::

   [INFO FLW-0962] SRAM taps: target 303.1 ps (lower quartile of 4138 registers), SRAM clock pins at 354.2 to 390.1 ps before.
   [INFO FLW-0966] SRAM taps: kept the best round, SRAM clock pins at 293.0 to 318.1 ps against 303.1 ps.
   [INFO RSZ-0032] Inserted 1811 hold buffers.

   clk_core insertion latest                    356.2 ps  <= 350  missed
   clk_core insertion earliest                  258.9 ps  info
   clk_core skew                                 63.3 ps  <= 80

Result: hold buffers 6,730 to 1,811; clk_core skew within its limit; insertion
6 ps over, set by the flops on the latest free-running leaf (356 ps behind
three root delay buffers that balance the clock-gate tree). Giving the twelve
latest leaves a stronger buffer gained 2.5 ps in a probe and was not kept. In
an SS-only session the worst clk_core setup slack was +95.8 ps (an ICG enable
and SRAM write data at about +100 ps), so clocking the SRAMs earlier cost no
setup. tx1 setup read -7.7 ps, left to the route-stage ECO.

Cell padding in detailed placement (trial pad1)
-----------------------------------------------

Commit 0fbca27 with ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT=1`` on make's command
line, 6 threads, from a floorplan of commit e286ec0: placement at density 0.46
spread the logic over the whole band (the placement picture showed only a thin
empty strip along the east edge), and the tree step inserted 8,306 hold buffers
with flow slack +12.5 / +2.96 ps. It was stopped during global route to free
the cores for the SRAM-tap trial; nothing of it was routed.
