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
