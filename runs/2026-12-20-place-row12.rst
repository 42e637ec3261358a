Placement at POLY_COUNT 4
=========================

Commit f3af286, ``make place flow-check HB_MACRO_ARRANGEMENT=ROW12`` at 8
threads. The synthesis counted 50,055 cells (24 macros included). The floorplan
script sized the outline from this netlist with 7,013 scan flops swapped in:
6,743.4 um2 of cells and 6,741.5 um2 of macros at 48% give a core of
136.836 x 205.200 um (die 138.996 x 207.360 um), height to width 1.500. The
floorplan check read 48.33% after the floorplan repair.

Worst slack by path group after detailed placement, from the flow's own report:

.. list-table::
   :header-rows: 1

   * - group
     - worst slack (ps)
   * - clk_core
     - +62.28
   * - rx_fclk0 / rx_fclk1
     - +93.82 / +93.80
   * - ring_clk
     - +3,692.84
   * - crossings (set_max_delay)
     - +201.57
   * - tx_fclk0 / tx_fclk1
     - -74.19 / -70.50

Every register-to-register path and every budget but TX meets timing with
margin. The TX misses are the ideal-clock view: before the tree tx_fclk is
taken at its source with no latency, so the 115 ps or so of clock-to-QN,
inverter and port buffer count against an edge that in fact leaves the block
through ``hb_fclk_cell`` (INVx2, HB3xp67, BUFx4) about as late. The TNS of
-17,080.76 ps is those 284 pins. The TX window is judged after the tree, by the
lane study and the per-lane report.

Four alarm pins (lop1_channel) exceed the 250 ps transition limit of the SDC by
up to 1.24 ps. Repair after the tree is expected to size their drivers.

``make flow-check`` passed: every endpoint constrained (the forwarded-clock
ports aside, which are clock sources), no constraint matching nothing, macros
legal, VDD and VSS connected. The floorplan check passed: utilization, macro
orientation (R0 north, MX south), keep-outs, 2.5 um pin-side channels, pin
sides, scan cells (7,013 SDFH, 44 synchronizer stages kept, 20 reset
synchronizer flops with an asynchronous reset left as they are) and routing
layers M2 to M7 for signals.

Stage times: synthesis 153 s, floorplan with scan swap 94 s, macros 24 s,
taps 23 s, grid 30 s, global placement 433 s, resize 138 s, detailed
placement 214 s; 23.6 minutes in all with the checks.

Not yet run on this database: chain stitching (scan inputs are tied low), the
clock trees, routing, and the hold check.
