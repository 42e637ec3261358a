One-lane TX timing and rx_fclk estimate
=======================================

``flow/scripts/tx_lane_study.tcl`` builds a trial clock tree on the placed
database (SLVT buffers, clusters of 40 sinks), then times lane 0 in sessions of
one corner each (SS, then FF), with 5% derates and the 25 ps and 8 ps
uncertainties. Placement was the ROW12 run at POLY_COUNT 6.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - TX0 common-path pessimism credit
     - 28.7 ps
     - 17.2 ps
   * - TX0 OCV of the unshared cells, setup / hold
     - 18.4 / 17.3 ps
     - 11.7 / 11.1 ps
   * - window left, late / early
     - 26.6 / 44.7 ps
     - 33.3 / 50.9 ps
   * - 142 pins after the tx_fclk edge
     - 23.4 to 74.4 ps
     - 14 to 41 ps
   * - TX0 setup / hold slack
     - -39.3 / +71.8 ps
     - -4.0 / +66.9 ps
   * - rx_fclk insertion, capture flops
     - 109.2 to 113.5 ps
     - 66 to 71 ps
   * - RX capture-flop skew
     - 4.4 ps or less
     - 3.3 ps or less
   * - RX capture setup / hold slack
     - 201 / 53 ps
     - 183 / 91 ps

The credit and the window match the plan (about 31 ps late and 48 ps early at
SS). The lane's spread of 51 ps fits in the 71 ps window, but the whole lane
sat late: tx_fclk went through an INVx2 and a BUFx4 (about 60 ps) while each
TX pin is reached through the register's clock-to-QN, an inverter and the port
buffer (about 125 ps). An HB3xp67 hold buffer (about 55 ps at SS) was added
between the inverter and the driver of ``hb_fclk_cell``. The study has not
been repeated on the new cell, so the TX window is open until the per-lane
report after the clock tree.

The rx_fclk trees stay within 120 ps only with SLVT buffers in clusters of
about 40. The stock LVT clustering gave about 150 ps, so the clock-tree
settings of each rx_fclk must be set by the project and not left at the
defaults. The port driving cell adds about 12 ps of the insertion.

Repeat on the POLY_COUNT 4 placement
------------------------------------

The study was run again on run place-2 (commit f3af286), first with the
HB3xp67 delay cell and then with the cell swapped to HB2xp67 in a copy of the
database (``dbInst swapMaster`` on ``u_tx_lane0/1.u_fclk.u_delay``), with the
same trial tree.

.. list-table::
   :header-rows: 1

   * - figure
     - HB3xp67, SS
     - HB2xp67, SS
     - HB2xp67, FF
   * - TX0 common-path pessimism credit
     - 35.1 ps
     - 35.1 ps
     - 21.0 ps
   * - window left, late / early
     - 25.1 / 42.8 ps
     - 26.3 / 44.0 ps
     - 34.2 / 51.6 ps
   * - 142 pins after the tx_fclk edge
     - -48.1 to -1.0 ps
     - -22.8 to +23.6 ps
     - -5.8 to +16.9 ps
   * - TX0 setup / hold slack
     - +35.6 / -0.9 ps
     - +12.2 / +25.7 ps
     - +19.8 / +48.3 ps
   * - rx_fclk0 / rx_fclk1 insertion, capture flops
     - 112.7 to 120.0 / 115.7 to 121.7 ps
     - same
     - 67.9 to 73.5 / 69.9 to 74.6 ps
   * - RX capture-flop skew
     - 7.3 / 6.0 ps
     - same
     - 5.6 / 4.7 ps

HB3xp67 overshot by 0.9 ps on the early side at SS, and HB2xp67 puts the lane
in the window at both corners, so ``hb_fclk_cell`` uses HB2xp67.

The trial tree of rx_fclk1 reaches 121.7 ps on this placement, 1.7 ps over
the 120 ps limit, where the POLY_COUNT 6 placement gave 113.5 ps. The rx_fclk
trees therefore need their own settings when the clock trees are built (fewer
levels with larger buffers, or the capture flops' column closer to the pin),
and this stays open until the per-lane report after the tree.

A third trial on the same database, with clusters of 100 sinks and SLVT
BUFx12, BUFx16f and BUFx24, made the trees slower (rx_fclk0 117.2 to
122.0 ps, rx_fclk1 120.7 to 124.2 ps at SS): the larger clusters load each
buffer more than the saved level gains. A tree balanced over all 1,296 sinks of
a lane sits at the limit, while the limit applies to the 142 capture flops,
which lie within 34 um of the pin. The next step is a tree in which the capture
flops hang near the root and the FIFO entries deeper, with the capture-to-FIFO
hold paths repaired. The miss stands in signoff/pending as rx_fclk_insertion.

A fourth trial, in a scratch copy of the study script, put the 1,154 other
sinks of each lane behind one inserted BUFx12 before the tree step. The tree
builder then made the capture tree deeper, not shallower (capture flops 129.9 to
146.2 ps, skew up to 15.6 ps, hold at the capture flops -14.1 ps at SS) and left
the FIFO side 400 ps later. It is not the way forward; a hand-built capture
branch, with the builder given only the FIFO side, is the next trial.
