# Hatchettite-BERT

Hatchettite-BERT is a channelized SONET/SDH PRBS generator and analyzer. Two identical engines each take one
segment request and one received segment of up to 16 bytes per clk_core cycle (933.12 MHz), for up to 512
channels each. They generate and check the ITU-T O.150 sequences PRBS-9, -15, -23 and -31 through transition-matrix
XOR networks, count bit errors and loss-of-pattern events per channel, and keep every channel's state in 24
two-port fakeregfile_128x64 SRAMs. RX lanes arrive with their own forwarded clocks and cross into clk_core through
FIFOs, TX lanes leave with tx_fclk, and setup and counter reads go over a byte-wide register ring. The block is built
flat in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl and Python hooks.

![placement density after global route](runs/layout_grt_row12.png)

The picture is the placement density of run release-1 after the clock tree and global route (see runs/): engine 0's
twelve macros along the north edge, engine 1's along the south edge, pins facing west toward the logic and the lanes
on the west edge. The logic crowds into the west two thirds of the band between the macro rows, the likely reason
why detailed routing did not converge.

## Targets and results

Figures come from run release-1 (`make finish` on a clean clone of commit 8cd5f68, with the two tree-step hooks of
0e7e8e4, in the run record *First full pass, release-1*) at global route, unless the row says otherwise. The run did not finish
detailed routing, so these are not sign-off figures: timing uses parasitics from the global routes, at SS (FF where
named) with 5% derates and 25/8 ps uncertainty, one corner a session, from `make lane-report` and `make clock-report`.

| target | limit | measured | from |
|---|---|---|---|
| throughput, both engines | 238.8 Gb/s | 238.88 Gb/s | signoff bench at 968cb2d |
| request pins to TX pins | same for every segment, at most 5 cycles | 5 cycles, every segment | signoff bench at 968cb2d |
| cells | about 50,000, POLY_COUNT 4 to 6 | 50,055 at synthesis (24 macros included); 57,546 standard cells after the tree and global route, 7,529 of them hold buffers | release-1 |
| outline | about 3:2, west edge long, 48% | core 136.836 x 205.200 um, die 138.996 x 207.360 um; 50.37% after global route | release-1, `make util-check` |
| SLVT share | at most 28% of cells | 12.39% | release-1, `make vt-check` |
| clk_core insertion and skew | 350 ps, 80 ps at SS | 253.3 to 381.2 ps, skew 90.3 ps (missed) | release-1 |
| rx_fclk insertion and skew over the capture flops | 120 ps, 30 ps at SS | 77.7 / 79.8 ps, skew 4.5 / 4.8 ps | release-1 |
| RX capture margins | setup and hold slack at SS and FF | setup +159.9 / +160.9 ps, hold +97.9 / +96.3 ps at SS; +153.3 / +153.4 and +123.1 / +122.2 ps at FF | release-1 |
| TX data-to-clock skew | within 70 ps of tx_fclk's falling edge | pins -17.4 to +39.1 ps (tx0), -23.2 to +37.5 ps (tx1) at SS, setup slack -7.7 / -7.0 ps (missed), hold +32.3 / +25.8 ps; at FF setup +11.0 / +13.8 ps, hold +50.2 / +45.9 ps | release-1 |
| hold at FF | met | flow's own report +1.89 ps after the tree (both corners, TX out) | release-1 |
| scan | eight chains by clock domain, none ending on a synchronizer | 821 to 1,282 flops, all eight pass `make scan-sim` on the global-routed netlist | release-1 |
| detailed routing | no violation | not converged, 17,695 violations after iteration 0 | release-1 |
| M7 reservation in the LEF | reserved third open, own tracks obstructed | `make views-lef-check` passes on a floorplan at e286ec0; release-1's straps block 60 of 724 reserved tracks | run record *First full pass, release-1* |
| static IR drop | 2.5% per rail | not measured (no routed database) | |
| function | bench, coverage 90% of lines and branches, mutants | 11 of 11 runs pass; lines 98.4%, branches 96.9%; mutants 100% and 90% in control logic, 2 survivors | signoff --only lock,design,bench,coverage,mutants at 968cb2d |

## Status

Not signed off. The first full pass reached detailed routing, which did not converge, so there is no routed
database, GDS or SPEF yet, and `signoff run` has judged only the function checks (all passing) and the early
checks of the global-routed database. The full run of every check in both modes waits for a routed database.

RTL freeze is declared: the RTL is that of commit c49f286, and no report, review finding or failing test of the full
pass asked to change it. From here an RTL change needs such a reason. Coverage (90% of lines and branches) runs in CI.

Closed: the specification and interface, the reference model and golden vectors, the Murphi models of the table
ordering, the whole RTL at full size (POLY_COUNT 4), the unit and top-level testbenches, the constraints of both
modes, the flow through global route with scan chains stitched by clock domain and the clock trees, the scripts of
the hand-off views (`make views`), and the project's own checks (scan shift simulation, four-state simulation,
per-lane report, clock figures, utilization, SLVT share, LEF check), each seen to fail on a bad input. The second review's cases S1 to S5 are built and tested
(doc/design_review.rst).

Open, each in signoff/pending with its figure:
- detailed routing (not converged in release-1), and with it fill, the GDS, the SPEF, the hand-off GDS and Liberty
  from extracted parasitics, and the full `signoff run` in both modes (`route`);
- clk_core insertion and skew at SS, 381.2 ps and 90.3 ps against 350 ps and 80 ps (`clock-report`);
- TX setup at SS, -7.7 ps and -7.0 ps, to be mended by an ECO on the routed database (`lane-report`);
- the M7 straps of release-1, 16 nm off their tracks; fixed in the grid script and not yet routed (`views-lef-check`);
- `make signoff` from a clean checkout has not yet run to its end, so its run time is not known.

Two mutants survive the bench (the ring handshake's core-side copy condition, and counter reads of idle banks);
neither changes a port in simulation, and both are listed as weaknesses of the bench.

## Tools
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
threads). On a clean clone, release-1 took 49.5 minutes from an empty build
folder to the end of global route, and 31.5 minutes for the first detailed-routing iteration.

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
