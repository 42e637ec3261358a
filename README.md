# Hatchettite-BERT

Hatchettite-BERT is a channelized SONET/SDH PRBS generator and analyzer. Two identical engines each take one
segment request and one received segment of up to 16 bytes per clk_core cycle (933.12 MHz), for up to 512
channels each. They generate and check the ITU-T O.150 sequences PRBS-9, -15, -23 and -31 through transition-matrix
XOR networks, count bit errors and loss-of-pattern events per channel, and keep every channel's state in 24
two-port fakeregfile_128x64 SRAMs. RX lanes arrive with their own forwarded clocks and cross into clk_core through
FIFOs, TX lanes leave with tx_fclk, and setup and counter reads go over a byte-wide register ring. The block is built
flat in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl and Python hooks.

![placement density with the macros of both engines](runs/layout_place_row12.png)

The picture is the placement of run place-2 (see runs/): engine 0's twelve macros along the north edge, engine 1's
along the south edge, pins facing west toward the logic and the lanes on the west edge.

## Targets and results

Figures come from commit 57965f8 (CI run place-3 on a clean clone: flow, bench and mutants) unless the row says
otherwise. Timing before the clock tree uses ideal clocks, so latency, skew, hold and the TX window are not measured
yet.

| target | limit | measured | from |
|---|---|---|---|
| throughput, both engines | 238.8 Gb/s | 238.88 Gb/s | bench workload run |
| request pins to TX pins | same for every segment, at most 5 cycles | 5 cycles, every segment | bench, every run |
| cells | about 50,000, POLY_COUNT 4 to 6 | 50,055 at POLY_COUNT 4 | first synthesis, runs/2026-12-20-first-synthesis.rst |
| outline | about 3:2, west edge long, 48% | core 136.836 x 205.200 um, 48.03% | place-3 |
| placed setup slack at SS | WNS no worse than -54 ps | clk_core +147.37 ps (+62.28 ps in place-2), rx_fclk +93.6 ps; TX ports -68.93 ps with ideal clocks, before tx_fclk's latency counts | place-3, runs/README.rst |
| SLVT share | at most 28% of cells | 11.12% | make vt-check on place-2 |
| clk_core insertion and skew | 350 ps, 80 ps | not measured (no tree yet) | |
| rx_fclk insertion and skew | 120 ps, 30 ps | up to 121.7 ps, skew 7.3 ps at SS on a trial tree balanced over all 1,296 sinks (113.5 ps at POLY_COUNT 6); open, in signoff/pending | runs/2026-12-20-tx-lane-study.rst |
| TX data-to-clock skew | within 70 ps of tx_fclk's falling edge | lane 0 pins -22.8 to +23.6 ps at SS (slack +12.2 / +25.7 ps), -5.8 to +16.9 ps at FF, on a trial tree | runs/2026-12-20-tx-lane-study.rst |
| static IR drop | 2.5% per rail | not measured | |
| hold at FF | met | not measured | |
| function | bench, coverage 90% of lines and branches, mutants | 11 of 11 runs pass; lines 98.4%, branches 96.9%; mutants pass with 2 survivors | signoff --only lock,design,bench,mutants (CI) and --only coverage at 5ed2bd0 |

## Status

Not signed off.

Closed: the specification and interface, the reference model and golden vectors, the Murphi models of the table
ordering, the whole RTL at full size (POLY_COUNT 4), the unit and top-level testbenches, the constraints of both
modes, and the flow through detailed placement with its checks, all run in CI. The second review's cases S1 to S5
are built and tested (doc/design_review.rst).

Open: scan chain stitching (scan inputs are tied low), the clock trees, routing, fill, GDS, the hand-off views
(with S6, the LEF's M7 obstructions), the full `signoff run` in both modes, the per-lane report, and RTL freeze.
The rx_fclk insertion estimate (121.7 ps against 120 ps) stands in signoff/pending. Two mutants survive the current bench (the ring
handshake's core-side copy condition, and counter reads of idle banks); neither changes a port in simulation, and
both are listed as weaknesses of the bench. Misses of the project's own targets stand in signoff/pending.

The design follows the architecture in doc/architecture.rst, with the review findings and their fixes in
doc/design_review.rst.

## Tools

The project needs the machine's sign-off command `signoff` (only SIGNOFF PASS is signed off), OpenROAD 26Q2 with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys 0.69 with read_slang, Verilator 5, Icarus
Verilog 13, Python 3.11, and rumur for `make model`.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci-function` and `make ci-flow` side by side |
| `make ci` | lock, model tests, golden-vector check, four-state simulation, unit tests, signoff's design, bench and mutants, and beside them the flow through detailed placement with its flow and floorplan checks and `signoff run --early` on the placed database |
| `make bench`, `make bench-one TEST=ring` | the top-level testbench, as design.json lists its runs |
| `make unit` | the unit testbenches of the engine, analyzer and periphery |
| `make model`, `make model-test`, `make cases` | Murphi models of the table ordering, the Python model's tests, the golden vectors |
| `make place`, `make groute`, `make flow-check` | the flow (ROW12 unless `HB_MACRO_ARRANGEMENT=ROW6X2`), results under build/flow |
| `make xcheck`, `make vt-check`, `make util-check` | the project's own checks |

A CI run took 23.5 and 25.8 minutes on two clean clones (commits 57965f8 and 352a951), most of it the flow (global placement alone about 7 minutes at 8 threads).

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
