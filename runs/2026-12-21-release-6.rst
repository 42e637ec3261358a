Converged routing and clock leaves, release-6
=============================================

``make signoff`` on a clean clone of commit fbc048f, 8 threads, from an empty
build folder. Once the clock tree of that commit had been read (see below) the
run was stopped in its global route and restarted at commit 0f5c81d, which
upsizes the slow clock leaves; make redid the tree step and what follows. The
route stage ran the router to convergence for the first time. After the first
sign-off the run was restarted once more at commit 9b389a7, which adds the hold
ECO ahead of the final report; make redid only the final report, the GDS, the
views, the own checks and the sign-off. Release-5, a restart of fbc048f from
release-4's placement, was ended at global route by the machine's restart,
with nothing read from it.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min:s)
   * - synthesis (both runs of Yosys)
     - 4:25
   * - floorplan, macros, taps, grid
     - 2:28
   * - placement
     - 11:38
   * - clock tree, scan, port buffers, clock leaves, SRAM taps, repair
     - 8:32
   * - global route, repair and the second design repair
     - 18:56
   * - detailed route (7 iterations) and the TX ECO
     - 82:31
   * - fill and final report
     - 6:02
   * - views and own checks
     - about 13
   * - ``signoff run`` (beside a second one with --record)
     - about 27

From the restart at the tree step to the end of make's own sign-off the run
took 2 hours 38 minutes, so ``make signoff`` takes about 3 hours from an empty
build folder on this machine. The restart at the final report took 48 minutes
to the end of make's own sign-off.

Clock leaves
------------

On fbc048f's tree the worst register clock pin at TT on placement parasitics
was 59.2 ps, and 73.0 ps at SS, on leaves of BUFx8 with 40 flops over up to
85 um. In release-3 sign-off had found 25 clock pins over its 60 ps at TT on
such leaves, about what the worst sink showed at SS on estimated wires.
``clock_leaves.tcl`` now upsizes every leaf whose worst register clock pin is
over 45 ps at SS on placement parasitics, one size a round:

::

   [INFO FLW-0970] Clock leaves over 45 ps at SS: 67, worst 73.1 ps.
   [INFO FLW-0970] Clock leaves over 45 ps at SS: 9, worst 59.5 ps.
   [INFO FLW-0970] Clock leaves over 45 ps at SS: 5, worst 55.2 ps.
   [INFO FLW-0971] Upsized clock leaves 81 times, 3 still over 45 ps, worst 54.0 ps.

At global route the estimate still showed 27 register clock pins over 60 ps
at TT, worst 67.9 ps at u_engine1.u_ana_pipe.a2_same[3]/CLK, whose BUFx24
leaf drives two groups of flops 40 um apart (26 ps at the driver, 20 ps of
wire delay). Sign-off on the extracted wires passed: worst 57.0 ps at the same
pin, none of 7,063 over 60.

Two trials from this run's placement, 4 threads, judged at global route, were
not taken:

.. list-table::
   :header-rows: 1

   * - tree
     - clk_core at SS (ps)
     - skew (ps)
     - clock pins over 60 ps at TT
     - TX setup at SS (ps)
     - hold buffers
   * - release-6 (leaves upsized)
     - 242.1 to 347.0
     - 70.6
     - 27, worst 67.9
     - -6.0 / -13.5
     - 1,571 + 693
   * - with -distance_between_buffers 80
     - 235.4 to 354.2
     - 89.6
     - 20, worst 67.8
     - -17.8 / -11.1
     - 1,377 + 738
   * - with -sink_clustering_max_diameter 40
     - 245.0 to 357.5
     - 81.7
     - 0, worst 57.3
     - -2.9 / -23.1
     - 2,119 + 624

Global route
------------

No overflow (M2 40.8%, M3 50.6% of their derated capacity), 586,815 um. The
stock repair fixed 47 slew violations, the timing repair added 693 hold
buffers (774 endpoints inside the 8 ps margin), and ``groute_finish.tcl``
repaired one net more (2 buffers), after which no pin was over the slew or
capacitance limit on the global routes. ``make clock-report`` there: clk_core
242.1 to 347.0 ps, skew 70.6 ps at SS. ``make lane-report``: TX setup -6.0 /
-13.5 ps at SS, hold +27.6 / +13.9 ps.

Detailed route
--------------

::

   iteration   violations   time
   0              13,413    23:12
   1               1,488    30:31
   2                 732    12:30
   3                  21     5:58
   4, 5                4     0:35
   6                   0     3:47

The router converged with no violation after its seventh iteration, 483,257 um
of wire, 21.3 GB at its peak. The route-stage TX ECO took TX setup at SS from
-5.6 to +3.0 ps with 19 swaps to SLVT, hold +14.2 ps.

Sign-off before the hold ECO
----------------------------

``signoff run signoff/hatchettite_bert.toml -j 6 --record`` in the run's
clone once the GDS was written (28 minutes, beside the views, the own checks
and make's own sign-off). Every check passed but slack:

::

   PASS  placement, size, structure, grid, design, crossings, equiv, parasitics,
         corners, power (176.9 mW), macros, bench (17 of 17), coverage (98.4% lines,
         96.9% branches), constrained, exceptions, sdc, ir (VDD 1.66%), gatesim
         (22 of 22), mutants (30 of 30, control 19 of 20), goals
   pass  rtl, routing, drc (258 rules), lvs, clocks (57.0 ps worst at TT),
         electrical (218.5 ps worst slew at SS); failed only because their
         release-3 rows were still in signoff/pending
   OPEN  slack   hold/func/FF and hold/shift/FF -6.5 ps, 9 of 15,620 endpoints,
                 28.3 ps in all; every setup item passes (worst +3.0 ps)

Eight of the nine hold misses are SRAM write data of
u_engine0.u_tables.g_bank[1].u_cnt, launched from hc_word flops through an
inverter and an SLVT OA211x2 to a macro clocked late on a 124 ps clock slew
at FF. The ninth is scan_in[6] into an RX FIFO flop of lane 1, -2.6 ps,
whose port buffer is already RVT. The global-route repair had left all of
them inside its 8 ps margin.

Hold ECO
--------

``final_eco.tcl`` (commit 9b389a7) plans threshold swaps to RVT at FF alone
and checks them at SS alone, ahead of the final report. On this run's filled
database:

::

   before       hold -6.5 ps
   round 1      9 endpoints under the margin, 8 cells swapped, hold -2.6 ps
   round 2      1 endpoints under the margin, 0 cells swapped, hold -2.6 ps
   after        hold -2.6 ps, 8 cells swapped
   (SS)         0 of 8 swaps taken back

The scan_in[6] path stays, listed in signoff/pending. Its launch is the
port's budget from the mean rx_fclk1 arrival, which the flow's hold repair did
not see with both corners loaded; the port buffer is already RVT, and the
capture flop as SLVT or RVT gave -2.8 and -5.2 ps in a trial at FF. A delay
cell on the net, with a routing ECO, or more hold margin on the scan inputs in
the flow would mend it.

Sign-off after the hold ECO
---------------------------

``signoff run signoff/hatchettite_bert.toml -j 6 --record`` on the final
database of commit 9b389a7 (27 minutes, beside make's own run, which gave the
same verdict with record passing against the new runs/signoff.csv):

::

   SIGNOFF OPEN hatchettite_bert (not signed off): 26 passed; open: slack;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OPEN  slack   hold/func/FF and hold/shift/FF -2.6 ps, scan_in[6] to
                 u_rx_lane1.u_fifo.entry_q[2][137]/SI, 1 of 15,620 endpoints

It wrote runs/signoff.csv: worst setup +3.0 ps, worst hold -2.6 ps, 176.9 mW
at SS, 483,257 um of wire, 50,248 cells at synthesis. The own checks all
passed again, with the clock and lane figures unchanged; SLVT 13.17%.

Own checks on the final database
-------------------------------------------------

All passed. ``make clock-report`` (SS, 6_final.spef): clk_core 211.0 to 314.1
ps, skew 71.8 ps; rx_fclk0 / rx_fclk1 capture flops 69.2 / 73.1 ps, skew 4.6 /
6.9 ps; ring_clk 119.1 to 154.0 ps. At FF clk_core 136.7 to 211.3 ps, skew
55.2 ps. ``make lane-report``:

::

   corner SS                                    corner FF
   rx0 capture setup / hold   153.1 / 107.1 ps  149.5 / 127.0 ps
   rx1 capture setup / hold   154.4 / 102.5 ps  150.0 / 124.0 ps
   tx0 setup / hold             3.0 /  30.6 ps   14.0 /  47.1 ps
   tx1 setup / hold             3.5 /  14.2 ps   16.7 /  33.2 ps
   tx0 pins after fclk        -18.2 to 31.6 ps   -6.4 to 21.9 ps
   tx1 pins after fclk        -33.9 to 28.6 ps  -20.0 to 18.5 ps

``make util-check``: 52,842 standard cells, 49.15% of the core.
``make vt-check``: SLVT 13.18%. ``make scan-sim``: all eight chains (819 to
1,282 flops) shift zeros, ones and random bits on the final netlist.
