Scan chains and clock trees
===========================

Run cts-1 took the placement of commit c49f286 (POLY_COUNT 4, ROW12, 8
threads, OR_SEED 1729) through ``flow/scripts/cts_setup.tcl``, the tree
builder and ``flow/scripts/cts_finish.tcl``. Figures below are at SS with
placement parasitics, clock wires estimated on M5, one corner loaded
(``DB=4_1_cts.odb`` in a scratch session of the measuring script).

Scan chains
-----------

Eight chains are stitched on the placed database, in serpentine order inside
each domain.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0 to 4
     - clk_core
     - 821 or 822 each
   * - 5
     - rx_fclk0
     - 1,282
   * - 6
     - rx_fclk1
     - 1,282
   * - 7
     - ring_clk
     - 341

The 7,013 SI tie cells went. In the first stitch the port buffers sat at the
pins, and the last flop of chain 0 (``u_tx_lane0.pin_data[122]``) drove the
wire to its scan_out buffer, which made its clock-to-QN 226 ps and its TX pin
206 ps late. The buffers now stand beside the end flops. ``make scan-sim``
passed every chain on the stitched netlist.

Tree structure
--------------

The tree builder puts the 32 clock gates on a tree of their own and delays the
register tree by two root buffers to match it. The SRAM clock pins are taken
off before the tree, and each lane's 142 capture flops are moved onto four
BUFx12f buffers straight off the rx_fclk pin afterwards.

Three ways of hanging the 48 SRAM clock pins on the register tree were tried
on one tree (scratch sessions, same measuring script):

.. list-table::
   :header-rows: 1

   * - SRAM clock pins on
     - clk_core sinks, earliest to latest (ps)
     - skew (ps)
     - latest sink
   * - the nearest register leaf (up to 104 um away)
     - 285.3 to 974.7
     - 689.4
     - an SRAM rclk
   * - a BUFx4 at the macro, fed from the net above the leaf
     - 300.2 to 417.8
     - 117.6
     - an SRAM rclk
   * - a BUFx8 at the macro, fed two levels above the leaf
     - 307.7 to 388.5
     - 80.7
     - an SRAM rclk

The third is in the flow. The register leaves are few near the macro rows,
so every SRAM feed crosses up to 104 um.

Forwarded clocks and repair
---------------------------

Each tx_fclk inverter is moved onto the leaf that clocks most of its lane's TX
registers (40 of them in both lanes). The first repair ran with both corners
loaded and reported all 284 TX pins at -175 ps setup and -178 ps hold at
once, where one corner a session gives -1.4 ps and +12.7 ps at SS. The flow's
repairs now leave the TX ports out (a false path in the flow session only);
the lane report and sign-off time them one corner a session.

Results after repair (8,306 hold buffers, repair at both corners, TX left
out): setup +12.54 ps and hold +2.96 ps in the flow's own report.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion (ps)
     - skew (ps)
     - target
   * - clk_core, registers and SRAM pins
     - 290.2 to 403.7
     - 113.5
     - 350 / 80, missed
   * - rx_fclk0, capture flops
     - 72.5 to 74.9
     - 2.4
     - 120 / 30
   * - rx_fclk1, capture flops
     - 73.3 to 75.8
     - 2.6
     - 120 / 30
   * - rx_fclk0 / rx_fclk1, every sink
     - up to 164.0 / 171.2
     - 91.5 / 97.9
     - none
   * - ring_clk
     - 150.8 to 158.6
     - 7.8
     - none

.. list-table::
   :header-rows: 1

   * - TX pins, one corner a session
     - worst setup slack
     - worst hold slack
   * - SS
     - -1.4 ps (tx1_channel[6])
     - +12.7 ps
   * - FF
     - +19.3 ps
     - +38.3 ps

The capture branch puts the capture flops 90 ps ahead of the FIFO entries,
which the hold repair covers. clk_core misses both targets: the clock-gate
tree is three levels deep with 244 um of average sink wire, and the register
tree waits for it. Its figures after routing are in the sign-off record.

Global route
------------

The first global route stopped in its repair step: the placer could not
legalize one repair buffer (``wire25118``, DPL-0036) within its default reach
of 500 sites and 100 rows. The global-route hook now widens the reach. The
second stopped after the same repair, since the stock script routes again
without ``-allow_congestion``: 30 gcells kept one track of overflow (M5 5, M6
23, M7 2) through 30 extra iterations, all at the inner edges of the macro
rows where the SRAM nets and the M5-only clock nets climb over the macros, with
602,124 um of wire and 25.6% of the derated resources used. The hook now
derates M5 to M7 by 10% in place of the kit's 25%, and lets the later routes
continue with overflow.

.. list-table::
   :header-rows: 1

   * - route
     - M5-M7 derate
     - overflow
     - wire (um)
   * - grt-2
     - 25%
     - 30
     - 602,124
   * - grt-3
     - 10%
     - 0
     - 549,421
