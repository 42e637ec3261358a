SRAM clock taps and a routed database, release-3
================================================

``make signoff`` on a clean clone of commit a4b00bf, 8 threads, started with an
empty build folder. It ran beside release-2 (until that was stopped in its
detailed route), the trial clk1 and a CI dry run, so its stage times up to
global route are longer than the machine gives alone. Detailed routing was
stopped in its second iteration and the run restarted from the route stage at
commit 7ca7927, which stops the router after that iteration; make redid only
the route stage and what follows.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min:s)
   * - synthesis
     - 3:39
   * - floorplan, macros, taps, grid
     - 3:26
   * - placement
     - 16:47
   * - clock tree, scan stitching, SRAM taps and repair
     - 24:26
   * - global route and repair
     - 20:55
   * - detailed route, iteration 0 (first start, beside other runs)
     - 35:38

Clock tree: the SRAM taps came out as in trial clk1 (SRAM clock pins 293.0 to
318.1 ps against a target of 303.1 ps, placement parasitics), 1,811 hold
buffers at the tree and 415 more at global route; flow slack -18.20 / +4.98 ps
(both corners, TX out; the setup miss is scan_en into the RX FIFOs, which
both sign-off modes hold constant).

Global route: no overflow, with M2 at 40.6% and M3 at 50.4% of their derated
capacity. ``make util-check`` and ``make vt-check`` on the global-routed
database: 52,446 standard cells (release-1: 57,546), 49.02% of the core, SLVT
13.53%.

At global route (SS, global-route parasitics), ``make clock-report``:

::

   clk_core insertion latest                    363.5 ps  <= 350  missed
   clk_core insertion earliest                  245.1 ps  info
   clk_core skew                                 87.0 ps  <= 80  missed
   rx_fclk0 capture insertion latest             80.8 ps  <= 120
   rx_fclk0 capture skew                          6.5 ps  <= 30
   rx_fclk1 capture insertion latest             85.2 ps  <= 120
   rx_fclk1 capture skew                          8.1 ps  <= 30

The latest sinks are flops on one free-running leaf (363 ps), the earliest one
SRAM (276.5 ps): the global routes moved the SRAM arrivals that the taps had
set with placement parasitics (276.5 to 345 ps against 293 to 318).

``make lane-report`` at global route: RX capture setup +160.9 / +162.4 ps and
hold +95.1 / +90.0 ps at SS, +152.9 / +153.5 and +121.5 / +118.3 ps at FF; TX
setup +5.5 / -4.8 ps and hold +15.3 / +24.5 ps at SS, +19.5 / +13.6 and +39.3 /
+45.2 ps at FF; pins -31.0 to +26.2 ps (tx0) and -21.2 to +32.3 ps (tx1) after
the tx_fclk edge at SS.

Detailed routing from the restart (8 threads, alone but for the reports):

::

   [INFO DRT-0199]   Number of violations = 13244.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 1557.       (iteration 1, 44:05)
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0     21      0     13      0      9      0      2
   EOL                  0    144     10      0      5      0      2      0      0      0
   Metal Spacing       12     34    190      0     11      0      4      0      4      0
   Recheck              5    123     74      0      5      0      0      0      0      0
   Short                0     54     38      0     11      0      0      0      1      0
   eolKeepOut           0    711     50      0     15      0      6      0      3      0

The second iteration took the violations from 13,244 to 1,557, so detailed
routing is converging at this density; the flow stopped there as set.

Route-stage ECO (``tx_eco.tcl``, SS alone, parasitics extracted from the
routed wires): TX setup -3.5 ps before, +3.0 ps after 18 swaps to SLVT (17
output buffers and one inverter); TX hold at SS stayed +23.8 ps.

Final database (``make util-check``, ``make vt-check``): 52,446 standard cells,
49.02% of the core, SLVT 13.57%.

``make clock-report`` on the final database (SS, 6_final.spef): clk_core
211.7 to 320.1 ps, skew 79.8 ps; rx_fclk0 / rx_fclk1 capture flops 71.3 / 73.1
ps, skew 7.4 / 9.9 ps; the lanes' whole trees 158.1 / 160.4 ps; ring_clk 125.5
to 153.7 ps. At FF clk_core 139.3 to 213.2 ps, skew 55.4 ps. It passes: the
global-route estimates (363.5 ps, 87.0 ps) were pessimistic against the
extracted wires.

``make lane-report`` on the final database passes at SS and FF:

::

   corner SS                                    corner FF
   rx0 capture setup / hold   152.5 / 103.7 ps  149.2 / 124.2 ps
   rx1 capture setup / hold   152.4 / 101.3 ps  148.1 / 122.6 ps
   tx0 setup / hold             4.7 /  23.8 ps   18.5 /  43.1 ps
   tx1 setup / hold             3.0 /  26.8 ps   16.4 /  47.4 ps
   tx0 pins after fclk        -24.1 to 34.3 ps  -10.5 to 21.2 ps
   tx1 pins after fclk        -20.8 to 31.5 ps   -6.0 to 20.0 ps

``make scan-sim`` on the final netlist (6_final.v): all eight chains shift
zeros, ones and random bits (5,128 shift cycles, seed 1), chain lengths 821 to
1,282 as stitched.

Own checks (``make signoff``'s own-check half, on the final database): xcheck,
scan-sim, lane-report, clock-report, util-check, vt-check and views-lef-check
all passed. The views were built from the final database with its SPEF.

Sign-off: ``signoff run signoff/hatchettite_bert.toml -j 6 --record`` in the
run's clone, started once the GDS was written. The clone has no lock beside
it, so lock was N/A there. By check:

::

   PASS  placement, size, structure, design, grid, equiv, crossings, parasitics,
         corners, exceptions, constrained, sdc, power, macros, bench (17 of 17),
         coverage, gatesim (22 of 22), ir (VDD 1.66% worst drop)
   N/A   rebuilt, frozen, lock (in the clone), antenna (the kit has no antenna rules)
   FAIL  lvs          54 shorts, VDD and VSS among them
   FAIL  electrical   31 pins over 250 ps slew at SS (scan_out[2..7], lop1_channel[0] 355.9 ps,
                      23 SE pins on one scan_en branch)
   FAIL  slack        hold/func/FF and hold/shift/FF -0.28 ps, two scan inputs
   FAIL  clocks       25 of 7,077 clock pins over 60 ps slew at TT, worst 73.3 ps
   FAIL  routing      the router's violations by rule (711 M2 end-of-line keep-outs first)
   FAIL  rtl          232 of 7,060 registers unmatched: synthesis re-encoded u_ring_node.frame_mode_q
   FAIL  drc          6 markers in 3 rules (M4.AUX.3, V4.S.1-2-3, V5.S.1-2-3) in 59 of 294 windows

Verdict: SIGNOFF FAIL, 20 passed; failed rtl, routing, drc, lvs, slack,
clocks, electrical (all seven now in signoff/pending); mutants and goals
passed; levels, faults, rebuilt and frozen N/A; record N/A, as this run wrote
runs/signoff.csv (worst setup +3.0 ps, worst hold -0.28 ps, 176.7 mW at SS,
480,267 um of wire). The run took about 43 minutes at -j 6, beside the views
and the own checks for its first 20.

``make signoff`` run time, in pieces: 73 minutes from the empty build folder
to the end of global route, 96 minutes from the route stage to the GDS, 18
minutes for the views and the own checks, and the 43 minutes of the sign-off
run above; make's own ``signoff run`` was stopped once started, as it repeated
the one above.
