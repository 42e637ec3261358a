# Hatchettite-BERT

Hatchettite-BERT is a channelized SONET/SDH PRBS generator and analyzer. Two identical engines each take one
segment request and one received segment of up to 16 bytes per clk_core cycle (933.12 MHz), for up to 512
channels each. They generate and check the ITU-T O.150 sequences PRBS-9, -15, -23 and -31 through transition-matrix
XOR networks, count bit errors and loss-of-pattern events per channel, and keep every channel's state in 24
two-port fakeregfile_128x64 SRAMs. RX lanes arrive with their own forwarded clocks and cross into clk_core through
FIFOs, TX lanes leave with tx_fclk, and setup and counter reads go over a byte-wide register ring. The block is built
flat in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl and Python hooks.

![placement density after global route](runs/layout_grt_release3.png)

The picture is the placement density of run release-3 after the clock tree and global route (see runs/): engine 0's
twelve macros along the north edge, engine 1's along the south edge, pins facing west toward the logic and the lanes
on the west edge. At a placement density of 0.46 the logic fills the band between the macro rows but for a thin strip
along the east edge; release-1 (runs/layout_grt_row12.png) had packed it into the west two thirds.

## Targets and results

Figures come from run release-3 (`make signoff` on a clean clone of commit a4b00bf, restarted at the route stage at
commit 7ca7927; run record *SRAM clock taps and a routed database, release-3*) on its final database, with parasitics
extracted from the detailed routes (6_final.spef), at SS and FF one corner a session with 5% derates and 25/8 ps
uncertainty, unless the row says otherwise. The final database is routed but not clean: detailed routing stopped
after its second iteration with 1,557 violations (see Status).

| target | limit | measured | from |
|---|---|---|---|
| throughput, both engines | 238.8 Gb/s | 238.88 Gb/s | signoff bench at 968cb2d |
| request pins to TX pins | same for every segment, at most 5 cycles | 5 cycles, every segment | signoff bench at 968cb2d |
| cells | about 50,000, POLY_COUNT 4 to 6 | 50,055 at synthesis (24 macros included); 52,446 standard cells in the final database, 2,226 of them hold buffers | release-3, `make util-check` |
| outline | about 3:2, west edge long, 48% | core 136.836 x 205.200 um, die 138.996 x 207.360 um; 49.02% in the final database | release-3, `make util-check` |
| SLVT share | at most 28% of cells | 13.57% | release-3, `make vt-check` |
| clk_core insertion and skew | 350 ps, 80 ps at SS | 211.7 to 320.1 ps, skew 79.8 ps | release-3, `make clock-report` |
| rx_fclk insertion and skew over the capture flops | 120 ps, 30 ps at SS | 71.3 / 73.1 ps, skew 7.4 / 9.9 ps | release-3, `make clock-report` |
| RX capture margins | setup and hold slack at SS and FF | setup +152.5 / +152.4 ps, hold +103.7 / +101.3 ps at SS; +149.2 / +148.1 and +124.2 / +122.6 ps at FF | release-3, `make lane-report` |
| TX data-to-clock skew | within 70 ps of tx_fclk's falling edge | pins -24.1 to +34.3 ps (tx0), -20.8 to +31.5 ps (tx1) at SS, setup slack +4.7 / +3.0 ps after the route-stage ECO (18 cells to SLVT), hold +23.8 / +26.8 ps; at FF setup +18.5 / +16.4 ps, hold +43.1 / +47.4 ps | release-3, `make lane-report` |
| scan | eight chains by clock domain, none ending on a synchronizer | 821 to 1,282 flops; all eight pass `make scan-sim` on the final netlist | release-3 |
| detailed routing | no violation | 1,557 violations after the second iteration (stopped there on purpose) | release-3 |
| M7 reservation in the LEF | reserved third open, own tracks obstructed | passes on the final database's LEF | release-3, `make views-lef-check` |
| static IR drop | 2.5% per rail | VDD 1.66% worst (10.4 mV), at 176.7 mW | release-3, signoff ir and power |
| function | bench, coverage 90% of lines and branches, mutants | 11 of 11 runs pass; lines 98.4%, branches 96.9%; mutants 100% and 90% in control logic, 2 survivors | signoff --only lock,design,bench,coverage,mutants at 968cb2d |

## Status

Not signed off. Release-3 is the first pass through every stage: scan, clock trees, repair at both corners, global
and detailed routing, the route-stage TX ECO, fill, the GDS, the final database, the hand-off views and a full
`signoff run` of every check in both modes. Detailed routing was stopped after its second iteration on purpose
(`DETAILED_ROUTE_END_ITERATION = 1` in flow/config.mk), with 1,557 violations left (from 13,244 after the first), so
that the whole sign-off could run on a routed database this time; the layout checks fail on those violations.

RTL freeze is declared: the RTL is that of commit c49f286, and no report, review finding or failing test of the
passes so far asked to change it. From here an RTL change needs such a reason. Coverage (90% of lines and branches)
runs in CI.

Closed: the specification and interface, the reference model and golden vectors, the Murphi models of the table
ordering, the whole RTL at full size (POLY_COUNT 4), the unit and top-level testbenches, the constraints of both
modes, the flow through fill and GDS with scan chains stitched by clock domain, the clock trees (clk_core 320.1 ps,
skew 79.8 ps; rx_fclk capture flops 71.3 / 73.1 ps, skew 7.4 / 9.9 ps at SS), the route-stage TX ECO (TX setup
+4.7 / +3.0 ps at SS), the scripts of the hand-off views (`make views`), and the project's own checks (scan shift
simulation, four-state simulation, per-lane report, clock figures, utilization, SLVT share, LEF check), each seen to
fail on a bad input; on release-3's final database the scan shift simulation, the per-lane report, the clock figures,
utilization and SLVT share pass. The second review's cases S1 to S5 are built and tested (doc/design_review.rst).

Sign-off of release-3 (`signoff run --record` on its final database, from the clean clone of the run, where the
lock check has no lock to compare and is N/A; the function checks with the lock pass at 968cb2d), by class:
- function: design, bench (17 of 17), coverage and gatesim (22 of 22, on the synthesised and the final netlist) pass;
  mutants pass.
- logic: size, structure, equiv and crossings pass; rtl fails: synthesis re-encoded the ring node's state register,
  so 232 of 7,060 registers (230 of them in u_ring_node) were not matched to the RTL.
- layout: placement, macros, grid, power and ir (VDD 1.66% worst drop) pass; antenna N/A (the kit has no antenna
  rules); routing fails (the router's 1,557 violations, listed by rule).
- decks: lvs fails (54 shorts on the routing violations); drc fails with 6 markers in 3 rules (an M4 bend, V4 and V5
  spacing) in the 59 of 294 windows that the deck ran on.
- timing: corners, parasitics, constrained, sdc and exceptions pass; slack fails by 0.28 ps of hold at FF on two scan
  inputs (every setup item passes in both modes); electrical fails on 31 pins over the SDC's 250 ps slew at SS
  (scan_out ports, two lop1 ports, one scan_en branch); clocks fails on 25 of 7,077 clock pins over 60 ps of slew at
  TT (worst 73.3 ps).
- project: goals pass (238.88 Gb/s, 5 cycles); levels, faults, rebuilt and frozen N/A; record N/A in this run,
  which wrote runs/signoff.csv (worst setup +3.0 ps, worst hold -0.28 ps, 176.7 mW, 480,267 um of wire).

The verdict was SIGNOFF FAIL (20 passed; failed rtl, routing, drc, lvs, slack, clocks, electrical); with those seven
now in signoff/pending a run of the same database gives SIGNOFF OPEN.

Open, each in signoff/pending with its figure: detailed routing (`route`), and with it lvs, routing and drc; rtl,
slack, electrical and clocks as above. The own checks all pass on release-3's final database (xcheck, scan-sim,
lane-report, clock-report, util-check, vt-check, views-lef-check).

Two mutants survive the bench (the ring handshake's core-side copy condition, and counter reads of idle banks);
neither changes a port in simulation, and both are listed as weaknesses of the bench.

## Tools

The project needs the machine's sign-off command `signoff` (only SIGNOFF PASS is signed off), OpenROAD 26Q2 with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys 0.69 with read_slang, Verilator 5, Icarus
Verilog 13, Python 3.11, and rumur for `make model`.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci-function` and `make ci-flow` side by side |
| `make ci` | lock, model tests, golden-vector check, four-state simulation, unit tests, signoff's design, bench, coverage and mutants, and beside them the flow through detailed placement with its flow and floorplan checks and `signoff run --early` on the placed database |
| `make signoff` | the whole flow to GDS (`make finish`), the hand-off views (`make views`), every own check on the final database, and `signoff run` in both modes; an own check that fails must stand in signoff/pending |
| `make bench`, `make bench-one TEST=ring` | the top-level testbench, as design.json lists its runs |
| `make unit` | the unit testbenches of the engine, analyzer and periphery |
| `make model`, `make model-test`, `make cases` | Murphi models of the table ordering, the Python model's tests, the golden vectors |
| `make place`, `make cts`, `make route`, `make finish`, `make flow-check` | the flow stage by stage (ROW12 unless `HB_MACRO_ARRANGEMENT=ROW6X2`), results under build/flow |
| `make views` | GDS, LEF, Liberty at SS and FF, netlists, SPEF and the SDC of both modes in build/views, with the LEF check |
| `make scan-sim`, `make xcheck`, `make lane-report`, `make clock-report`, `make vt-check`, `make util-check` | the project's own checks |

A CI run took 23.5, 25.8 and 23.6 minutes on clean clones with an empty HOME (commits 57965f8, 352a951 and c5617c5,
the last with coverage in the function half), most of it the flow (global placement alone about 7 minutes at 8
threads); a dry run at a4b00bf took 29.4 minutes at the lowest priority beside release-3's global and detailed route.
`make signoff` on a clean clone (release-3) took about 3 hours 50 minutes in all, measured in pieces: 73 minutes from
an empty build folder to the end of global route (beside other runs), 96 minutes from the route stage to the GDS (two
detailed-routing iterations, 35:38 and 44:05), 18 minutes for the views and the own checks, and 43 minutes for
`signoff run`, which was run beside them with --record once the GDS was written; make's own `signoff run` was
stopped, as it repeated that run.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/macros holds the own two-port SRAM model for simulation |
| tb/ | the top-level testbench and the kit-cell models for own simulations |
| tests/ | unit testbenches, the four-state check, golden vectors in tests/cases |
| model/ | the Python reference model, its tests and the Murphi models |
| constraints/ | the SDC of both modes |
| flow/ | ORFS settings and the project's hooks |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface, review table, verification plan, integration notes |
| runs/ | the runs table and the records of runs that decided something |
