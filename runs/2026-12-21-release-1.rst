First full pass, release-1
==========================

``make finish`` on a clean clone of commit 8cd5f68 with an empty build folder,
8 threads, OR_SEED 1729. The two tree-step hooks of commit 0e7e8e4 (scan port
buffers beside the chain ends, TX ports out of the flow's repairs) had been
left out of 8cd5f68, and were copied into the clone's flow inputs during
placement, before the tree step read them. The run reached detailed routing
and did not converge there, so there is no routed database, GDS or full
sign-off run from it.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min:s)
   * - synthesis
     - 2:58
   * - floorplan, macros, taps, grid
     - 2:51
   * - placement
     - 11:19
   * - clock tree, scan stitching and repair
     - 9:16
   * - global route and repair
     - 22:41
   * - detailed route, iteration 0
     - 31:29

Clock tree and global route
---------------------------

The tree step inserted 7,144 hold buffers and left the flow's own worst slack
at +1.23 ps setup and +1.89 ps hold (TX ports out). Global route had no
overflow (M5 to M7 derated 10%) and added 385 hold buffers. The figures below
are from ``make lane-report`` and ``make clock-report`` on ``5_1_grt.odb``,
with parasitics from the global routes, one corner a session.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - clk_core insertion, registers and SRAM pins
     - 253.3 to 381.2 ps
     - 159.7 to 279.9 ps
     - 350 ps at SS, missed
   * - clk_core skew
     - 90.3 ps
     - 97.3 ps
     - 80 ps at SS, missed
   * - rx_fclk0 / rx_fclk1 capture insertion, latest
     - 77.7 / 79.8 ps
     - 42.6 / 43.6 ps
     - 120 ps
   * - rx_fclk0 / rx_fclk1 capture skew
     - 4.5 / 4.8 ps
     - 4.6 / 4.4 ps
     - 30 ps
   * - rx0 / rx1 capture setup slack
     - +159.9 / +160.9 ps
     - +153.3 / +153.4 ps
     - 0
   * - rx0 / rx1 capture hold slack
     - +97.9 / +96.3 ps
     - +123.1 / +122.2 ps
     - 0
   * - tx0 / tx1 setup slack
     - -7.7 / -7.0 ps
     - +11.0 / +13.8 ps
     - 0, missed at SS
   * - tx0 / tx1 hold slack
     - +32.3 / +25.8 ps
     - +50.2 / +45.9 ps
     - 0

The TX lanes sit about 20 ps late in their window at SS: the setup side
misses by 7.7 ps while the hold side has 26 ps. Speeding the late data paths
by a threshold swap on the routed database (same footprint, no rerouting) is
the planned ECO.

On the same database, ``make util-check`` gave 50.37% (7,402.5 um2 of
cells, 57,546 cells), ``make vt-check`` 12.39% SLVT, and ``make scan-sim`` on
its netlist passed all eight chains (821 to 1,282 flops, 5,128 shift cycles)
through the hold buffers that repair put on the scan paths.

Detailed route
--------------

Iteration 0 ended with 17,695 violations, nearly all on M2 and M3:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    150      0     38      0     49      0      1      0
   EOL                  0   1104      0    249      0     71      0      7      0      5      0      0
   Metal Spacing       50    440      0   1002      0    122      0     29      0     26      0      0
   Recheck             12   2623      0   1588      0    343      0     52      0     11      0      1
   Short                0   1771     60    451     13     75      6     47      4     77      1      3
   eolKeepOut           0   5967      0    817      0    313      0     93      0     24      0      0

Iteration 1 stood at 10,254 violations at 60% after 28 minutes. At that pace
the route would not have ended within the session, so it was stopped. Global route, which saw no
overflow, derates M2 to M4 by the kit's 25% only, and the violations sit on
M2 pin access in the logic band between the macro rows. The placement
density picture of this run (``layout_grt_row12.png``) shows why: the placer
packs the 57,546 cells (7,529 of them hold buffers) into the west two thirds
of the band, pulled toward the lane pins and the macros' west-facing pins, and
leaves the east third nearly empty. The next run lowers the placement density
target so that the logic spreads over the whole band, puts cell padding on
detailed placement, derates M2 and M3 further at global route so that its
picture matches the router's, and cuts the hold buffers of the SRAM and
capture-branch paths.

M7 straps
---------

The LEF check on this run's views failed: the M7 straps sat 16 nm west of
their tracks (pdngen takes the offset to the centre line), within 16 nm of the
wires on 60 of the 724 reserved tracks. With the half width dropped from the
offset (commit e286ec0), the check on a fresh floorplan passes (667 pins
match, 724 reserved tracks open, 1,448 own tracks obstructed). That floorplan
is not yet routed.
