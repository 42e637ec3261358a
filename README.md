# Hatchettite-BERT

Hatchettite-BERT is a channelized SONET/SDH PRBS generator and analyzer. Two identical engines each take one
segment request and one received segment of up to 16 bytes per clk_core cycle (933.12 MHz), for up to 512
channels each. They generate and check the ITU-T O.150 sequences PRBS-9, -15, -23 and -31 through transition-matrix
XOR networks, count bit errors and loss-of-pattern events per channel, and keep every channel's state in 24
two-port fakeregfile_128x64 SRAMs. RX lanes arrive with their own forwarded clocks and cross into clk_core through
FIFOs, TX lanes leave with tx_fclk, and setup and counter reads go over a byte-wide register ring. The block is built
flat in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl and Python hooks.

![placement density after global route](runs/layout_grt_release6.png)

The picture is the placement density of run release-6 after the clock tree and global route (drawn by
flow/scripts/layout_png.tcl, see runs/): engine 0's twelve macros along the north edge, engine 1's along the south
edge, pins facing west toward the logic and the lanes on the west edge. At a placement density of 0.46 the logic
fills the band between the macro rows but for a strip along the east edge.

## Targets and results

Figures come from run release-6 (`make signoff` on a clean clone of commit fbc048f, restarted at the tree step at
commit 0f5c81d and at the final report at commit 9b389a7; run record *Converged routing and clock leaves,
release-6*) on its final database, with parasitics extracted from the detailed routes (6_final.spef), at SS and FF
one corner a session with 5% derates and 25/8 ps uncertainty, unless the row says otherwise.

| target | limit | measured | from |
|---|---|---|---|
| throughput, both engines | 238.8 Gb/s | 238.88 Gb/s | release-6, signoff bench |
| request pins to TX pins | same for every segment, at most 5 cycles | 5 cycles, every segment | release-6, signoff bench |
| cells | about 50,000, POLY_COUNT 4 to 6 | 50,248 at synthesis (24 macros included); 52,842 standard cells in the final database, 2,264 of them hold buffers | release-6, `make util-check` |
| outline | about 3:2, west edge long, 48% | core 136.836 x 205.200 um, die 138.996 x 207.360 um; 49.15% in the final database | release-6, `make util-check` |
| SLVT share | at most 28% of cells | 13.17% | release-6, `make vt-check` |
| clk_core insertion and skew | 350 ps, 80 ps at SS | 211.0 to 314.1 ps, skew 71.8 ps (at FF 136.7 to 211.3 ps, skew 55.2 ps) | release-6, `make clock-report` |
| rx_fclk insertion and skew over the capture flops | 120 ps, 30 ps at SS | 69.2 / 73.1 ps, skew 4.6 / 6.9 ps | release-6, `make clock-report` |
| clock-pin slew | 60 ps at TT | 57.0 ps worst, none of 7,063 register clock pins over | release-6, signoff clocks |
| RX capture margins | setup and hold slack at SS and FF | setup +153.1 / +154.4 ps, hold +107.1 / +102.5 ps at SS; +149.5 / +150.0 and +127.0 / +124.0 ps at FF | release-6, `make lane-report` |
| TX data-to-clock skew | within 70 ps of tx_fclk's falling edge | pins -18.2 to +31.6 ps (tx0), -33.9 to +28.6 ps (tx1) at SS, setup slack +3.0 / +3.5 ps after the route-stage ECO (19 cells to SLVT), hold +30.6 / +14.2 ps; at FF setup +14.0 / +16.7 ps, hold +47.1 / +33.2 ps | release-6, `make lane-report` |
| setup and hold | no negative slack in either mode | setup +3.0 ps worst (TX at SS); hold -2.6 ps at FF on one scan input (scan_in[6]) in both modes, every other of 15,620 endpoints met | release-6, signoff slack |
| scan | eight chains by clock domain, none ending on a synchronizer | 819 to 1,282 flops; all eight pass `make scan-sim` on the final netlist | release-6 |
| detailed routing | no violation | none, after seven iterations (13,413 after the first) | release-6, signoff routing |
| M7 reservation in the LEF | reserved third open, own tracks obstructed | passes on the final database's LEF | release-6, `make views-lef-check` |
| static IR drop | 2.5% per rail | VDD 1.66% worst (10.5 mV), at 176.9 mW | release-6, signoff ir and power |
| function | bench, coverage 90% of lines and branches, mutants | 17 of 17 runs pass; lines 98.4%, branches 96.9%; mutants 30 of 30 and 19 of 20 in control logic, one survivor | release-6, signoff bench, coverage and mutants |

## Status

Not signed off. Sign-off of release-6 gives SIGNOFF OPEN: 26 checks pass, and the one open item is hold at FF,
2.6 ps short on one scan input (scan_in[6] into an RX FIFO flop of lane 1) in both modes.

Release-6 is the first pass whose router converged: scan, clock trees, repair at both corners, global and detailed
routing with no violation, the route-stage TX ECO, fill, the final hold ECO, the GDS, the final database, the
hand-off views and a full `signoff run` of every check in both modes.

RTL freeze is declared: the RTL is that of commit c49f286, and no report, review finding or failing test of the
passes so far asked to change it. From here an RTL change needs such a reason. Coverage (90% of lines and branches)
runs in CI.

Closed: the specification and interface, the reference model and golden vectors, the Murphi models of the table
ordering, the whole RTL at full size (POLY_COUNT 4), the unit and top-level testbenches and the probe bench of
tests/mutants, the constraints of both modes, the flow from RTL to GDS with scan chains stitched by clock domain, the
clock trees, the route-stage TX ECO and the final hold ECO, the scripts of the hand-off views (`make views`), and the
project's own checks (scan shift simulation, four-state simulation, per-lane report, clock figures, utilization,
SLVT share, LEF check), each seen to fail on a bad input and each passing on release-6's final database. The second
review's cases S1 to S5 are built and tested (doc/design_review.rst).

Sign-off of release-6 (`signoff run --record` on its final database after the hold ECO, from the clean clone of the
run, where the lock check has no lock to compare and is N/A), by class:
- function: design, bench (17 of 17), coverage (98.4% of lines, 96.9% of branches), gatesim (22 of 22, on the
  synthesised and the final netlist) and mutants (30 of 30, 19 of 20 in control logic) pass.
- logic: size, structure, rtl (7,076 of 7,078 registers proved, 2 on 20,000 random cycles), equiv and crossings pass.
- layout: placement, macros, grid, routing (no violation), power (176.9 mW at SS) and ir (VDD 1.66% worst drop)
  pass; antenna N/A (the kit has no antenna rules).
- decks: lvs (no short, no open) and drc (258 rules, no marker) pass.
- timing: corners, parasitics, constrained, sdc, exceptions, electrical (worst slew 218.3 ps at SS against 250) and
  clocks (worst clock-pin slew 57.0 ps at TT against 60) pass; slack is open on the one hold item above, every
  setup item passes (worst +3.0 ps, TX at SS).
- project: goals pass (238.88 Gb/s, 5 cycles); levels, faults, rebuilt and frozen N/A; record N/A in this run,
  which wrote runs/signoff.csv (worst setup +3.0 ps, worst hold -2.6 ps, 176.9 mW, 483,257 um of wire).

Open, in signoff/pending with its figure: hold at FF on scan_in[6] (-2.6 ps). Its launch is the port's budget from
the mean rx_fclk1 arrival, which the flow's hold repair did not see with both corners loaded, and the final hold ECO
(threshold swaps only) has no slower cell on that path. Mending it needs a delay cell on the net and a routing ECO,
or more hold margin on the scan inputs in the flow. The own checks all pass on release-6's final database (xcheck,
scan-sim, lane-report, clock-report, util-check, vt-check, views-lef-check).

The probe bench (tests/mutants) catches the mutant that keeps the counter banks' read enables on. One mutant
survives, the ring handshake's core-side copy condition: it changes neither a port nor a macro pin in any run, and
the mutants check simulates a flattened netlist in which the probe that catches it on the RTL finds no signal to
watch. It is listed as a weakness of the bench.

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
threads); dry runs at 945227a, with the probe bench, and at 5e05d7a took 23.4 and 22.7 minutes, the first at the
lowest priority beside release-6's global route.

`make signoff` from an empty build folder (release-6) takes about 3 hours on this machine: 21 minutes to detailed
placement, then 2 hours 38 minutes from the restart at the tree step to the end of make's own sign-off (tree step 9
minutes, global route 19, detailed route and TX ECO 83, fill and final report 6, views and own checks 13, and
`signoff run` 27, beside a second run with --record). The restart at the final report for the hold ECO took 48
minutes to the end of make's sign-off, again beside a run with --record.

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
