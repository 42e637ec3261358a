Runs
====

Each run below was made from the commit named, with the flow pinned at 8
threads (4 for the earlier runs) and OR_SEED 1729. Slack is at SS (WC
Liberty, 0.63 V, 100 C) with 5% derates, 25 ps setup and 8 ps hold
uncertainty, ideal clocks before the clock tree and propagated ones after it.
Hold is not timed before the tree. Release-3 is the first run with a routed
database; its router was stopped after its second iteration on purpose, so
the database still holds routing violations. Release-6 is the first whose
router converged. A figure marked "flow" is the flow's own report, with both corners
loaded and the TX ports left out; lane figures come from ``make lane-report``,
one corner a session. Area is the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - core (um)
   * - arrangement ROW12, POLY_COUNT 6
     - fcf9572 (RTL before the A5 response fix)
     - global route
     - -68.5
     - -16,911
     -
     - 0
     -
     - 138.672 x 207.900
   * - arrangement ROW6X2, POLY_COUNT 6
     - fcf9572 (same netlist)
     - global route
     - -73.5
     - -17,340
     -
     - 13,663
     -
     - 138.672 x 207.900
   * - place-2 ROW12, POLY_COUNT 4
     - f3af286
     - detailed placement
     - -74.19 (TX ports), +62.28 (clk_core)
     - -17,080.76
     -
     -
     -
     - 136.836 x 205.200
   * - place-3 ROW12, POLY_COUNT 4, CI on a clean clone
     - 57965f8 (HB2xp67 in the fclk cell)
     - detailed placement
     - -68.93 (TX ports), +147.37 (clk_core)
     - -17,080.11
     -
     -
     -
     - 136.836 x 205.200

   * - cts-trial, stock tree step on place-3
     - 57965f8
     - clock tree (stopped, ODB-0370)
     -
     -
     -
     -
     -
     - 136.836 x 205.200
   * - cts-1, tree and global route in the working build
     - 17b44f2 with the hook fixes of 0e7e8e4 and 7588a70
     - global route (stopped in its repair, DPL-0036, then GRT-0116)
     - +12.54 (flow, TX out); clk_core 403.7 ps insertion at SS
     -
     - +2.96 (flow)
     - 30
     -
     - 136.836 x 205.200
   * - release-1, clean clone
     - 8cd5f68 with the hook fixes of 0e7e8e4
     - detailed route iteration 1 (stopped, not converging)
     - TX -7.7 at SS, RX +159.9, flow +1.23 at the tree
     -
     - +25.8 (TX at SS), +1.89 (flow)
     - 0
     - 17,695 after iteration 0
     - 136.836 x 205.200
   * - pad1, cell padding 1 in detailed placement
     - 0fbca27, padding on make's command line, 6 threads
     - global route (stopped to free the cores)
     - +12.54 (flow, TX out) at the tree
     -
     - +2.96 (flow)
     -
     -
     - 136.836 x 205.200
   * - release-2, clean clone
     - bc8a2bf
     - detailed route iteration 1 (stopped for release-3)
     - -2.13 (flow, TX out) at the tree
     -
     - +3.80 (flow)
     - 0
     - 13,403 after iteration 0
     - 136.836 x 205.200
   * - release-3, clean clone
     - a4b00bf, restarted at the route stage at 7ca7927
     - final database, GDS, views and a full sign-off run
     - TX +4.7 / +3.0 at SS after the ECO, RX +152.4 (lane report)
     -
     - -0.28 at FF on two scan inputs (signoff); TX +23.8 at SS
     - 0
     - 1,557 after iteration 1 (stopped there)
     - 136.836 x 205.200
   * - clk1, tree step alone on release-2's placement
     - a4b00bf's tree step, 6 threads
     - clock tree
     - -18.20 (flow, scan_en to the RX FIFOs); +95.8 clk_core at SS
     -
     - +4.98 (flow)
     -
     -
     - 136.836 x 205.200
   * - release-4, clean clone
     - 9eeb030
     - detailed route iteration 0 (ended by the machine's restart)
     - TX -5.3 / -8.8 at SS, RX +160.9 (lane report at global route)
     -
     - TX +28.8 / +17.0 at SS (lane report)
     - 0
     - 13,278 after iteration 0
     - 136.998 x 205.200 (not measured; the synthesis of release-6)
   * - release-6, clean clone
     - fbc048f, restarted at the tree step at 0f5c81d and at the final report at 9b389a7
     - final database, GDS, views and a full sign-off run, router converged
     - +3.0 (signoff, TX at SS after the route-stage ECO); RX +153.1 (lane report)
     -
     - -2.6 at FF on one scan input (signoff, after the hold ECO)
     - 0
     - 0 after iteration 6
     - 136.998 x 205.200 (grown by three sites from the synthesis area)
   * - dbb80, tree with -distance_between_buffers 80 on release-6's placement
     - 0f5c81d's tree step, 4 threads
     - global route
     - TX -17.8 / -11.1 at SS (lane report); clk_core skew 89.6 at SS
     -
     - TX +30.5 / +19.7 at SS
     - 0
     -
     - 136.998 x 205.200
   * - dia40, tree with -sink_clustering_max_diameter 40 on release-6's placement
     - 0f5c81d's tree step, 4 threads
     - global route
     - TX -2.9 / -23.1 at SS (lane report); clk_core skew 81.7 at SS
     -
     - TX +24.2 / +33.8 at SS
     - 0
     -
     - 136.998 x 205.200
   * - release-7, clean clone beside the lock
     - dea42d1
     - final database, GDS, views and full sign-off runs, no restart
     - +3.0 (signoff, TX at SS after the route-stage ECO); RX +153.0 (lane report)
     -
     - +5.5 at FF (signoff, SRAM write data); no endpoint within 3 ps
     - 0
     - 0 after iteration 6
     - 136.836 x 205.200 (frozen)
   * - release-8 (release 1.0), clean clone beside the lock
     - a482a65
     - final database, GDS, views, own checks, sign-off with --record and --release, no restart; release-7's layout again
     - +3.0 (signoff, TX at SS after the route-stage ECO); RX +153.0 (lane report)
     -
     - +5.5 at FF (signoff, SRAM write data); no endpoint within 3 ps
     - 0
     - 0 after iteration 6
     - 136.836 x 205.200 (frozen)
   * - release-9, clean clone beside the lock
     - ab83a41 (scan inputs buffered at their pins)
     - final database, GDS, views, own checks (all ten pass), sign-off with --record; rebuilt fails, as the commit held release-7's views; with the next commit (cfb8afc, this run's views) checked out on the same build, --release gives SIGNOFF PASS
     - +3.1 (signoff, TX at SS after the route-stage ECO, 83 cells to SLVT); RX +153.1 (lane report)
     -
     - +4.6 at FF (signoff, RX lane 1 capture to FIFO entry); no endpoint within 3 ps
     - 0
     - 0 after iteration 6
     - 136.836 x 205.200 (frozen)
   * - release-10 (release 1.1), clean clone beside the lock
     - 56773ed (release-9's views in handoff/)
     - final database, GDS, views, own checks (all ten pass), make's sign-off and --release both SIGNOFF PASS, no restart; release-9's layout and views again, byte for byte
     - +3.1 (signoff, TX at SS after the route-stage ECO, 83 cells to SLVT); RX +153.1 (lane report)
     -
     - +4.6 at FF (signoff, RX lane 1 capture to FIFO entry); no endpoint within 3 ps
     - 0
     - 0 after iteration 6
     - 136.836 x 205.200 (frozen)
   * - census-1.1, clean clone
     - 2e1933d (release 1.1's flow)
     - global route (stopped in detailed routing); its databases for the hold-buffer census
     - -1.4 (flow); +34.6 at SS without the TX ports, -18.0 with them
     -
     - -1.0 at FF (4,541 hold buffers)
     - 0
     -
     - 136.836 x 205.200 (frozen)
   * - r12-a, from census-1.1's placement
     - working tree before 9841b97 (delay cells for hold repair, SRAM buffers inside the macro row)
     - global route (stopped in detailed routing)
     - not read
     -
     - 2,783 hold buffers
     -
     -
     - 136.836 x 205.200 (frozen)
   * - r12-b, from census-1.1's tap cells
     - working tree before 9841b97 (channel rows, scan chains by leaf, one SRAM buffer at the pins)
     - global route (stopped in detailed routing); its first attempt stopped at the SRAM clock route check
     - -18.7 (flow)
     - -424 (flow)
     - 1,400 hold buffers; clk_core skew 93.9 ps at SS on the global routes (missed)
     - 0
     -
     - 136.836 x 205.200 (frozen)
   * - r12-c, from r12-b's placement
     - 9841b97 (two buffers per channel SRAM), flow inputs as committed but for comments
     - final database, GDS, views, own checks (all eleven pass), sign-off (see the record)
     - +3.2 (signoff, TX at SS after the route-stage ECO, 66 cells to SLVT); +42.8 inside the block at SS
     -
     - +7.5 at FF (signoff); 1,390 hold buffers
     - 0
     - 0 after iteration 6
     - 136.836 x 205.200 (frozen)
   * - r12-d, from r12-c's synthesis
     - the commit after 401f41b, run with HB_HOLD_SETUP_MARGIN_PS=50 (a setup margin for the hold step)
     - global route (stopped in detailed routing); floorplan and placement byte for byte r12-c's
     - +39.6 inside the block at SS (r12-c +39.1 at global route)
     -
     - +13.0 at FF; 1,387 hold buffers
     -
     -
     - 136.836 x 205.200 (frozen)
   * - r12-e, from a copy of r12-c's build folder
     - 4f3bdb3's flow before its planner procedures moved into eco_procs.tcl (the inner ECO)
     - final stage again, views, own checks (all twelve pass), ``signoff run`` SIGNOFF PASS; views byte for byte r12-c's
     - +3.2 (signoff, TX at SS); +69.0 inside the block at SS after 5 swaps to LVT (r12-c +42.8)
     -
     - +7.5 at FF (signoff); 1,390 hold buffers
     - 0
     - 0 after iteration 6
     - 136.836 x 205.200 (frozen)
   * - release-11, clean clone beside the lock
     - 4f3bdb3 (the inner ECO; r12-c's views in handoff/)
     - final database, GDS, views, own checks (all twelve pass), make's sign-off SIGNOFF PASS, no restart; r12-e's final DEF and views byte for byte
     - +3.2 (signoff, TX at SS); +69.0 inside the block at SS
     -
     - +7.5 at FF (signoff); 1,390 hold buffers
     - 0
     - 0 after iteration 6
     - 136.836 x 205.200 (frozen)
   * - release-12 (release 1.2), clean clone beside the lock
     - f52d9e4 (release-11's layout, lane reports named by their path in the checkout)
     - final database, GDS, views, own checks (all twelve pass), make's sign-off and --release both SIGNOFF PASS, no restart; release-11's databases and views byte for byte
     - +3.2 (signoff, TX at SS); +69.0 inside the block at SS
     -
     - +7.5 at FF (signoff); 1,390 hold buffers
     - 0
     - 0 after iteration 6
     - 136.836 x 205.200 (frozen)
   * - eco1-t1 to eco1-t11, ECO 1 trials from a copy of release-12's build folder
     - 00e04b3 to 431441d (the ECO's plan and apply stage as they grew)
     - apply stage to global route (the last ones into detailed routing); no start cell moved
     - +68.8 on the new and touched endpoints at SS, global routes (from t11 on, with a 60 ps repair margin)
     -
     - +7.1 at FF on those endpoints, global routes; no hold buffer inserted
     -
     -
     - 136.836 x 205.200 (frozen)
   * - eco1-t12 to eco1-t15, ECO 1 detailed routing
     - 431441d to 0ba690b
     - detailed routing, stopped each time after the second pass by DRT-1231 on a pin of an untouched net
     - as eco1-t11
     -
     - as eco1-t11
     -
     - 3,038 to 4,179 after the first pass, 401 to 431 after the second
     - 136.836 x 205.200 (frozen)
   * - eco1-t16, ECO 1 with the router's pin access first
     - 40dad3b
     - detailed routing converged, no antenna violation; the fill then overlapped the fillers put back (DPL-0033) and no database was written
     - as eco1-t11
     -
     - as eco1-t11
     -
     - 0 after the fifth pass
     - 136.836 x 205.200 (frozen)
   * - eco1-t18 to eco1-t20, ECO 1 to a final database
     - d68d32d and the changes of the next commit (t18: fill afresh; t19: no rerouting beside new cells; t20: untouched clock nets fixed for the router)
     - final database, GDS, views, own checks and sign-off of the ECO configuration; t20: every check but clocks passes (60.013 ps on an untouched leaf at TT), views-liberty-check fails by 0.5 ps, nets_rerouted 880
     - +3.0 (signoff, TX at SS); +61.7 inside the block at SS after the inner ECO
     -
     - +6.5 at FF (signoff); 1,390 hold buffers
     - 0
     - 0 after the fifth pass
     - 136.836 x 205.200 (frozen)
   * - eco1-t21, every untouched net fixed for the router
     - as eco1-t20
     - detailed routing stopped converging (37 violations after seven passes) and was stopped
     - as eco1-t20 at global route
     -
     -
     -
     - 37 after the seventh pass
     - 136.836 x 205.200 (frozen)
   * - eco1-t22 to eco1-t24, touched nets spaced from untouched clock wires
     - t22, t23: changes of commit 425681e before it; t24: 425681e
     - t22, t23 stopped in detailed routing (router three times as slow; 3,627 M3 spacing violations); t24: 30 nets routed again with two empty tracks on M5 and up, sign-off fails only clocks (60.013 ps), all twelve own checks pass, nets_rerouted 996
     - as eco1-t20
     -
     - as eco1-t20
     - 0
     - 0 after the fifth pass of each route
     - 136.836 x 205.200 (frozen)
   * - eco1-t25, empty tracks held beside the sensitive clock wires
     - the commit that adds eco/scripts/eco1_reserve.py, on release 1.2 rebuilt from an empty build folder
     - one detailed route; SIGNOFF PASS of the ECO configuration (slot_state[0] leaf 59.987 ps at TT), all twelve own checks and the interface check pass, nets_rerouted 877; not a release run
     - +3.0 (signoff, TX at SS); +59.4 inside the block at SS after the inner ECO
     -
     - +6.5 at FF (signoff); 1,390 hold buffers
     - 0
     - 0 at the end of the one route
     - 136.836 x 205.200 (frozen)
   * - eco1-t26, the ECO again by make, no restart
     - 3f073a8, on the same release 1.2 build
     - t25's final DEF and netlist byte for byte and its views; SIGNOFF PASS of the ECO configuration, all twelve own checks pass; not a release run
     - as eco1-t25
     -
     - as eco1-t25
     - 0
     - 0 at the end of the one route
     - 136.836 x 205.200 (frozen)
   * - eco1-t27, the ECO with the RX lanes' reset mend
     - 4ffe861 with the repair opened to the changed registers, on release 1.2 rebuilt from an empty build folder
     - one detailed route; 28 sign-off checks pass (clocks 59.976 ps, goals: cells_added 436, nets_rerouted 922); crossings fixed after it, rebuilt and record not met (no views; the record's excepted endpoints); own checks not run
     - +3.1 (signoff)
     -
     - +7.5 (signoff)
     - 0
     - 0 at the end of the one route
     - 136.836 x 205.200 (frozen)
   * - eco1-t28, views, own checks and a whole sign-off run on eco1-t27's database, no restart
     - 804c852, on the same build
     - views and handoff/release-1.3; SIGNOFF PASS of the ECO configuration with --record (30 checks), all twelve own checks and the interface check pass; not a release run
     - +3.1 (signoff)
     -
     - +7.5 at FF (signoff); 1,398 hold buffers
     - 0
     - 0 at the end of the one route
     - 136.836 x 205.200 (frozen)
   * - grid-1, release 1.2's flow with the supply grid mended and the M3 supply pads guarded, from an empty build folder on a new machine
     - d924145
     - final database, views into handoff/, own checks (all but the gap check pass: 15,174 M1 gaps), SIGNOFF PASS with --record (29 checks)
     - +3.0 (signoff)
     -
     - +8.4 at FF (signoff); 1,328 hold buffers
     - 0
     - 0 after seven iterations (15,452 after the first)
     - 136.836 x 205.200 (frozen)
   * - grid-eco1, ECO 1 on grid-1's final database
     - d924145, on the same build
     - final database, views into handoff/release-1.3, own checks (all but the gap check and the interface check's ring_in slew pass), SIGNOFF FAIL with --record on sdc alone (rx_fclk1 budgets 1.4 ps off the mean at TT; listed in signoff/pending until grid-eco1b), 29 checks pass
     - +2.9 (signoff)
     -
     - +6.9 at FF (signoff); 1,336 hold buffers
     - 0
     - 0 at the end of the one route
     - 136.836 x 205.200 (frozen)
   * - grid-eco1b, grid-eco1's database with its views written again from constraints naming grid-1's reference registers
     - this commit's eco/constraints.patch, on the same build
     - views into handoff/release-1.3, own checks (all but the gap check and the interface check's ring_in slew pass), SIGNOFF PASS of the ECO configuration with --record (30 checks)
     - +2.9 (signoff)
     -
     - +6.9 at FF (signoff); 1,336 hold buffers
     - 0
     - 0 at the end of the one route
     - 136.836 x 205.200 (frozen)

Records:

* `First synthesis and POLY_COUNT <2026-12-20-first-synthesis.rst>`_
* `Macro arrangement at global route <2026-12-20-macro-arrangement.rst>`_
* `One-lane TX timing and rx_fclk estimate <2026-12-20-tx-lane-study.rst>`_
* `Placement at POLY_COUNT 4 <2026-12-20-place-row12.rst>`_
* `The project's own checks on bad inputs <2026-12-20-check-evidence.rst>`_
* `Stock clock tree on the CI placement <2026-12-20-cts-trial.rst>`_
* `Scan chains and clock trees <2026-12-20-clock-tree.rst>`_
* `First full pass, release-1 <2026-12-21-release-1.rst>`_
* `Spread placement, release-2 <2026-12-21-release-2.rst>`_
* `SRAM clock taps by arrival (trials clk1 and pad1) <2026-12-21-sram-taps.rst>`_
* `SRAM clock taps and a routed database, release-3 <2026-12-21-release-3.rst>`_
* `Port buffers and hold margin, release-4 (stopped in detailed route) <2026-12-21-release-4.rst>`_
* `Converged routing and clock leaves, release-6 <2026-12-21-release-6.rst>`_
* `Port budgets at global route and the hold margin from the measured spread, release-7 <2026-12-21-release-7.rst>`_
* `Liberty model against the flat timing (release-7's final database) <2026-12-21-liberty-model.rst>`_
* `Release-8, the release run (release 1.0) <2026-12-22-release-8.rst>`_
* `Release-9, scan inputs buffered at their pins <2026-12-22-release-9.rst>`_
* `Release-10, the clean run of release 1.1 <2026-12-22-release-10.rst>`_
* `Release 1.2 at global route: the hold buffers' cause and the SRAM clocks (census-1.1, r12-a, r12-b, r12-c) <2026-12-22-release-12-global-route.rst>`_
* `Release 1.2, the inner ECO and the release runs (r12-e, release-11, release-12) <2026-12-23-release-1.2.rst>`_
* `ECO 1 trials on a copy of release 1.2's build (eco1-t1 to eco1-t24) <2026-12-23-eco1-trials.rst>`_
* `ECO 1 with the RX lane resets (eco1-t27, eco1-t28) <2026-12-24-eco1-rx-resets.rst>`_
* `V7 enclosure at the M7 strap ends and M1-M3 gaps by edge length (grid-1, grid-eco1, grid-eco1b) <2026-12-25-supply-grid-gaps.rst>`_

``signoff.csv`` is written by ``signoff run --record``: its rows for
hatchettite_bert by run grid-1, on its final database with its views in
handoff/, and its rows for hatchettite_bert_eco1 by run grid-eco1b, on grid-eco1's final
database with its views in handoff/release-1.3. The sign-off's record check
compares later runs with it. Before them, run r12-c's rows (which release-11 and
release-12 matched) and eco1-t28's stood there.

``layout_place_row12.png`` is the placement density of run place-2 with the
macros of both engines, ``layout_grt_row12.png`` the global-routed block of run
release-1, ``layout_grt_release3.png`` and ``layout_grt_release6.png`` those of
runs release-3 and release-6. Each was drawn by ``flow/scripts/layout_png.tcl``
(``HB_PNG_DB``, ``HB_PNG_FILE``, ``openroad -gui`` with ``QT_QPA_PLATFORM=offscreen``).
``layout_final_release7.png``, ``layout_final_release9.png`` and
``layout_final_r12c.png``, the final routed databases of release-7, release-9
and r12-c (whose routes release-12 has), were drawn by ``make
layout-picture`` (flow/scripts/layout_final.tcl), as was
``layout_final_eco1_t25.png``, the final database of trial eco1-t25 (ECO 1
on release 1.2's routes; the new flops lie about 95 um from the west edge, among the ring access logic,
and are not told apart in the picture), and ``layout_final_eco1_t27.png``, the final
database of trial eco1-t27 (ECO 1 with the RX lanes' reset mend; it looks the same at this size).

Since release-1 the RTL is frozen: it is the RTL of commit c49f286, which no
report, review finding or failing test of the full pass asked to change.

Run place-3 is the CI run of ``.ci/run`` on a clean clone with an empty HOME:
it passed in 23 minutes 29 seconds (function checks about 11 minutes beside
the flow's 23). Its worst slack by group at SS was clk_core +147.37 ps,
rx_fclk0/1 +93.91/+93.56 ps, ring_clk +3,686.76 ps, crossings +238.83 ps, and
tx_fclk0/1 -68.08/-68.93 ps with ideal clocks. The clk_core figure
moved by 85 ps from place-2 (+62.28 ps, worst path the ring access's channel
register to a generator bank write enable) after a one-cell netlist change, so
the placement-stage margin of clk_core is not yet a stable figure.
