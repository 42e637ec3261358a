# Hatchettite-BERT

Hatchettite-BERT is a channelized SONET/SDH PRBS generator and analyzer. Two identical engines each take one
segment request and one received segment of up to 16 bytes per clk_core cycle (933.12 MHz), for up to 512
channels each. They generate and check the ITU-T O.150 sequences PRBS-9, -15, -23 and -31 through transition-matrix
XOR networks, count bit errors and loss-of-pattern events per channel, and keep every channel's state in 24
two-port fakeregfile_128x64 SRAMs. RX lanes arrive with their own forwarded clocks and cross into clk_core through
FIFOs, TX lanes leave with tx_fclk, and setup and counter reads go over a byte-wide register ring. The block is built
flat in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl and Python hooks.

![final routed layout of release-7](runs/layout_final_release7.png)

The picture is the final routed database of run release-7 (M4 and M5 wires over the cells and macros, drawn by
`make layout-picture`), which release-8, the release run, built again wire for wire: engine 0's twelve macros
along the north edge, engine 1's along the south edge, pins facing west toward the logic, and the lanes on the west
edge.

## Targets and results

Figures come from run release-8, the release run of release 1.0 (`make signoff` on a clean clone of commit a482a65
beside the locked limits, from an empty build folder, with no restart; run record *Release-8, the release run*), on
its final database, with parasitics extracted from the detailed routes (6_final.spef), at SS and FF one corner a
session with 5% derates and 25/8 ps uncertainty, unless the row says otherwise. Release-8 repeated release-7's layout
exactly, so every figure is also release-7's.

| target | limit | measured | from |
|---|---|---|---|
| throughput, both engines | 238.8 Gb/s | 238.88 Gb/s | release-8, signoff bench |
| request pins to TX pins | same for every segment, at most 5 cycles | 5 cycles, every segment | release-8, signoff bench |
| cells | about 50,000, POLY_COUNT 4 to 6 | 50,248 at synthesis (24 macros included); 54,736 standard cells in the final database | release-8, `make util-check` |
| outline | about 3:2, west edge long, 48%, frozen at RTL freeze | core 136.836 x 205.200 um, die 138.996 x 207.360 um (28,822.2 um2), as frozen; 49.72% in the final database | release-8, `make util-check`, signoff goals |
| SLVT share | at most 28% of cells | 12.91% | release-8, `make vt-check` |
| clk_core insertion and skew | 350 ps, 80 ps at SS | 219.7 to 316.4 ps, skew 68.1 ps (at FF 142.2 to 225.3 ps, skew 62.8 ps) | release-8, `make clock-report` |
| rx_fclk insertion and skew over the capture flops | 120 ps, 30 ps at SS | 69.8 / 73.5 ps, skew 5.5 / 7.1 ps (at FF 39.5 / 42.2 ps, skew 5.6 / 7.2 ps) | release-8, `make clock-report` |
| clock-pin slew | 60 ps at TT | 56.8 ps worst, none of 7,063 register clock pins over | release-8, signoff clocks |
| RX capture margins | setup and hold slack at SS and FF | setup +153.0 / +155.1 ps, hold +106.1 / +101.0 ps at SS; +149.4 / +150.6 and +126.4 / +123.1 ps at FF | release-8, `make lane-report` |
| TX data-to-clock skew | within 70 ps of tx_fclk's falling edge | pins -26.0 to +32.8 ps (tx0), -23.0 to +29.0 ps (tx1) at SS, setup slack +3.0 / +3.1 ps after the route-stage ECO (72 cells to SLVT), hold +20.4 / +26.1 ps; at FF setup +12.3 / +12.0 ps, hold +38.9 / +50.5 ps | release-8, `make lane-report` |
| setup and hold | no negative slack in either mode | setup +3.0 ps worst (TX at SS), hold +5.5 ps worst (SRAM write data at FF), in both modes; no endpoint within 3 ps of hold | release-8, signoff slack, `make hold-near-report` |
| scan port hold at global route | every scan port with margin, one corner loaded at FF, both modes | +16.0 ps worst (scan_in[2]), scan_in[6] +26.8 ps (3.0 ps in release-6), against 8 ps | release-8, `make port-hold-report` |
| scan | eight chains by clock domain, none ending on a synchronizer | 337 to 1,282 flops; all eight pass `make scan-sim` on the final netlist | release-8, `make scan-sim` |
| detailed routing | no violation | none, after seven iterations (13,644 after the first) | release-8, signoff routing |
| M7 reservation in the LEF | reserved third open, own tracks obstructed | passes on the final database's LEF | release-8, `make views-lef-check` |
| static IR drop | 2.5% per rail | VDD 1.66% worst (10.4 mV), VSS 1.60%, at 177.1 mW | release-8, signoff ir and power |
| function | bench, coverage 90% of lines and branches, mutants | 17 of 17 runs pass; lines 98.4%, branches 96.9%; mutants 30 of 30 and 19 of 20 in control logic with the probe bench, 30 of 30 and 18 of 20 by the top-level bench alone, which binds at a release | release-8, signoff bench, coverage and mutants |

## Exit criteria and hand-off

| exit criterion | state |
|---|---|
| every target holds in both modes, and the outline has not changed since RTL freeze | met in release-8: SIGNOFF PASS in both modes, outline as frozen |
| the per-lane report shows every RX capture flop and every TX pin within budget at both corners | met in release-8 (`make lane-report`, SS and FF; reports in handoff/) |
| the hand-off views are delivered and the full sign-off run passes with them | met in release-8 but for one item: handoff/ holds the seven views, sign-off's rebuilt check finds each equal to the view the run built, and `signoff run --release` gives SIGNOFF PASS; the own check of the Liberty model fails at SS on scan-input hold (8.0 ps above the flat timing against a 5 ps tolerance) and stands in signoff/pending |

| view | built by | kept |
|---|---|---|
| GDS, netlists (with and without supply pins), SPEF | `make views`, build/views | built, not committed |
| LEF with the M7 reservation | `make views`, build/views | handoff/, release-8 |
| Liberty model at SS and FF | `make views`, build/views | handoff/, release-8 |
| SDC of modes func and shift | `make views`, build/views | handoff/, release-8 |
| pin order, scan chain order | `make views`, build/views | handoff/, release-8 |
| per-lane report at SS and FF | `make lane-report`, build/views | handoff/, copied from release-8's own checks |
| interface timing sheet | `make interface-report` | doc/interface_timing.rst |

## Status

Release 1.0 is commit a482a65, built and judged by run release-8. `make signoff` on a clean clone of it beside the
lock, from an empty build folder, ended with status 0, and its own `signoff run` gave **SIGNOFF PASS** (30 checks
pass, among them lock, rebuilt and record; frozen, antenna, levels and faults are N/A). `signoff run --record` on the
same build gave SIGNOFF PASS and the same figures as release-7, and `signoff run --release` after it gave
**SIGNOFF PASS** (30 checks pass, the record check among them, with the release bars, under which the probe bench does not count). The seven hand-off views in handoff/ are byte for byte the views that the run built.

One own check fails and stands in signoff/pending: views-liberty-check, at SS, on the hold of the scan inputs. The
Liberty model puts it 8.0 ps above the flat timing (43.9 against 35.9 ps, scan_in[2]), against a tolerance of 5 ps;
every other compared group is within 4.5 ps at SS and within 2.9 ps at FF. The scan inputs' boundary nets (about
20 fF of wire from pin to first buffer) are the cause: the scalar model times them as a ramp at the pin through
the net's RC, the flat timing as the driver's load. The integration notes tell the chip to take scan-input hold
from the flat view. The other nine own checks pass: xcheck, scan-sim, lane-report, clock-report, port-hold-report,
hold-near-report, util-check, vt-check and views-lef-check. The check's FF half was stopped by the SS failure in the
run and was run afterwards on the same database (it passes); own checks now run with -k.

What release-8 changed against release-7 (the layout is the same):
- the own reports read the kit's sequential Liberty without the clock gates' falling-arc condition, so
  port-hold-report and hold-near-report see mode shift (release-7's run failed port-hold-report on this);
- `make views` writes the pin order and the scan chain order, and the Liberty model is written at the slew of the
  SDC's driver at each pin, with the SPEF read again after the output loads (run record *Liberty model against the
  flat timing*);
- the Liberty model's check against the flat timing is an own check;
- handoff/ holds the seven views, listed under [[rebuilt]], and the per-lane reports of the run.

RTL freeze is declared: the RTL is that of commit c49f286, and no report, review finding or failing test asked to
change it. Coverage (90% of lines and branches) runs in CI.

Closed: the specification and interface, the reference model and golden vectors, the Murphi models of the table
ordering, the whole RTL at full size (POLY_COUNT 4), the unit and top-level testbenches and the probe bench of
tests/mutants, the constraints of both modes, the flow from RTL to GDS with scan chains stitched by clock domain, the
clock trees, the route-stage TX ECO and the final hold ECO, the hand-off views (`make views`), the per-lane report,
the interface timing sheet (*Hatchettite-BERT interface timing*), and the project's own checks (scan shift
simulation, four-state simulation, per-lane report, clock figures, scan port hold, utilization and outline, SLVT
share, LEF check), each seen to fail on a bad input.

Open:
- the Liberty model's scan-input hold at SS (views-liberty-check, in signoff/pending). Next step: a buffer at each
  scan input pin, as the flow already puts one at far output pins (the stitching step now places each chain's input
  buffer at its first flop, 1 to 131 um from the pin), which changes the layout and so needs a run of its own and
  new hand-off views.

Weaknesses of the bench and the checks:
- One mutant survives, the core-side copy condition of the held ring access (rtl/hb_ring_handshake.sv line 179).
  Inverted, it changes the copy only while acc_valid is low, where nothing reads it, and the ring node holds its
  access word from before the request until the response, so no port or macro pin differs in zero-delay
  simulation (the worked case is in tests/mutants/README.rst). hb_held_access_check catches it on the RTL only,
  because the flattened netlist of the mutants check keeps no internal name for the probe to attach to.
- By the top-level bench alone, which is what counts at a release, a second mutant survives in control logic:
  rtl/hb_ana_pipe.sv line 558, the counter-bank read enable of engine 1 (a2_valid && a2_channel[1:0] == b[1:0])
  stuck at 1. Only the probe bench (hb_bank_read_check) catches it. The release bar (14 of 20) holds at 18 of 20.
- The Liberty model is 8.0 ps optimistic on scan-input hold at SS (above); figures within the 5 ps tolerance can
  still change the sign of a slack near zero, and the model carries neither TX timing against tx_fclk nor output
  hold (both named in the integration notes with the view that does).
- Two registers of the rtl check (u_engine0/1.u_ana_pipe.y_error_carry[7]) rest on 20,000 random cycles, not a proof.
- `make xcheck` cannot show an unknown value on a reset pin, because Icarus takes an unknown asynchronous reset as
  released.
- The SRAM macro has a typical view only, so every path through it, and the macros' power and IR drop, are estimates.

## Tools

The project needs the machine's sign-off command `signoff` (only SIGNOFF PASS is signed off), OpenROAD 26Q2 with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys 0.69 with read_slang, Verilator 5, Icarus
Verilog 13, Python 3.11, rumur for `make model`, and ImageMagick's `convert` for `make layout-picture`.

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
| `make views` | GDS, LEF, Liberty at SS and FF, netlists, SPEF, the SDC of both modes, the pin order and the scan chain order in build/views, with the LEF check |
| `make handoff` | copies the committed hand-off views (LEF, Liberty, SDC, pin and chain order) from build/views into handoff/ |
| `make scan-sim`, `make xcheck`, `make lane-report`, `make clock-report`, `make port-hold-report`, `make vt-check`, `make util-check`, `make views-lef-check`, `make views-liberty-check` | the project's own checks; the per-lane report goes into build/views; the last compares the Liberty model with the flat timing per port group at SS and FF |
| `make hold-near-report` | every endpoint within 3 ps of hold on the final database, one corner and mode a session |
| `make interface-report` | the figures of the interface timing sheet at SS and FF in both modes |
| `make layout-picture` | the picture of the final routed layout at the top of this file |

A CI run takes 21 to 24 minutes on a clean clone with an empty HOME, most of it the flow (global placement alone 6
minutes at 8 threads, beside the function checks): 20.6 minutes at 68887ce, beside release-8's final stage and own
checks, and 23.6 minutes at ba809a7 with the machine otherwise idle (synthesis 3.4, floorplan 3.1, placement 13.0,
flow and floorplan checks 2.7, early sign-off 1.5). Until 68887ce the
flow synthesized the same netlist twice, once for the shared synthesis and once more for the macro arrangement's
variant, whose new synthesis stamp was newer than the shared netlist; CI then took 23 to 28 minutes (24.0 at
a482a65). The variant now takes the stamp with the netlist. No check of CI was found that could be dropped or
shortened without losing what it checks.

`make signoff` from an empty build folder (release-8) took 3 hours 39 minutes on this machine: 30 minutes to the
end of the tree step, global route 30, detailed route and TX ECO 89, fill, final report, hold ECO and views 21, own
checks 17, and `signoff run` 32, beside a run with --record (42 minutes); `signoff run --release` after it took 27 minutes. With
68887ce the synthesis takes about 3.5 minutes less.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/macros holds the own two-port SRAM model for simulation |
| tb/ | the top-level testbench and the kit-cell models for own simulations |
| tests/ | unit testbenches, the four-state check, the probe bench of tests/mutants, golden vectors and the LEF check's small block in tests/cases |
| model/ | the Python reference model, its tests and the Murphi models |
| constraints/ | the SDC of both modes |
| flow/ | ORFS settings and the project's hooks |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface, review table, verification plan, integration notes |
| runs/ | the runs table and the records of runs that decided something |
| handoff/ | the hand-off views of the release, generated by `make views` and copied by `make handoff` |
