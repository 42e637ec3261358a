# Hatchettite-BERT

Hatchettite-BERT is a channelized SONET/SDH PRBS generator and analyzer. Two identical engines each take one
segment request and one received segment of up to 16 bytes per clk_core cycle (933.12 MHz), for up to 512
channels each. They generate and check the ITU-T O.150 sequences PRBS-9, -15, -23 and -31 through transition-matrix
XOR networks, count bit errors and loss-of-pattern events per channel, and keep every channel's state in 24
two-port fakeregfile_128x64 SRAMs. RX lanes arrive with their own forwarded clocks and cross into clk_core through
FIFOs, TX lanes leave with tx_fclk, and setup and counter reads go over a byte-wide register ring. The block is built
flat in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl and Python hooks.

![final routed layout of run r12-c](runs/layout_final_r12c.png)

The picture is the final routed database of run r12-c (M4 and M5 wires over the cells and macros, drawn by
`make layout-picture`), whose views handoff/ holds: engine 0's twelve macros along the north edge, engine 1's
along the south edge, pins facing west toward the logic, the lanes on the west edge, and a pair of M5 straps down
each channel between macros, which feed the rows at the channels' pin ends. Release 1.1's layout (run release-9)
is in runs/layout_final_release9.png.

## Targets and results

The table holds release 1.1's figures; release 1.2's candidate, run r12-c, is under Status. Figures come from run release-9 (`make signoff` on a clean clone of commit ab83a41 beside the locked limits, from an
empty build folder, with no restart; run record *Release-9, scan inputs buffered at their pins*), on its final
database, with parasitics extracted from the detailed routes (6_final.spef), at SS and FF one corner a session with
5% derates and 25/8 ps uncertainty, unless the row says otherwise. Run release-10 (`make signoff` on a clean clone of
commit 56773ed, run record *Release-10, the clean run of release 1.1*) built the same layout again: the same repair
counts and routes, its seven compared views byte for byte those in handoff/, and every figure below, its own checks'
and sign-off's, the same to the last digit printed. Release 1.1 (56773ed) is that layout; release 1.0 (commit
a482a65, run release-8) is release-7's layout, and its figures are in run record *Release-8, the release run*.

| target | limit | measured | from |
|---|---|---|---|
| throughput, both engines | 238.8 Gb/s | 238.88 Gb/s | release-9, signoff bench |
| request pins to TX pins | same for every segment, at most 5 cycles | 5 cycles, every segment | release-9, signoff bench |
| cells | about 50,000, POLY_COUNT 4 to 6 | 50,248 at synthesis (24 macros included); 55,067 standard cells in the final database | release-9, `make util-check` |
| outline | about 3:2, west edge long, 48%, frozen at RTL freeze | core 136.836 x 205.200 um, die 138.996 x 207.360 um (28,822.2 um2), as frozen; 49.81% in the final database | release-9, `make util-check`, signoff goals |
| SLVT share | at most 28% of cells | 12.87% | release-9, `make vt-check` |
| clk_core insertion and skew | 350 ps, 80 ps at SS | 216.7 to 316.2 ps, skew 70.4 ps (at FF 142.8 to 230.5 ps, skew 67.4 ps) | release-9, `make clock-report` |
| rx_fclk insertion and skew over the capture flops | 120 ps, 30 ps at SS | 69.7 / 73.9 ps, skew 5.3 / 8.4 ps (at FF 39.3 / 42.5 ps, skew 5.5 / 8.9 ps) | release-9, `make clock-report` |
| clock-pin slew | 60 ps at TT | 56.7 ps worst, none of 7,063 register clock pins over | release-9, signoff clocks |
| RX capture margins | setup and hold slack at SS and FF | setup +153.1 / +154.8 ps, hold +106.2 / +100.7 ps at SS; +149.4 / +149.6 and +126.5 / +122.9 ps at FF | release-9, `make lane-report` |
| TX data-to-clock skew | within 70 ps of tx_fclk's falling edge | pins -27.1 to +32.8 ps (tx0), -22.1 to +30.0 ps (tx1) at SS, setup slack +3.8 / +3.1 ps after the route-stage ECO (83 cells to SLVT), hold +19.1 / +27.2 ps; at FF setup +13.3 / +11.9 ps, hold +38.0 / +51.1 ps | release-9, `make lane-report` |
| setup and hold | no negative slack in either mode | setup +3.1 ps worst (TX at SS), hold +4.6 ps worst (RX lane 1 capture register to FIFO entry at FF), in both modes; no endpoint within 3 ps of hold | release-9, signoff slack, `make hold-near-report` |
| scan port hold at global route | every scan port with margin, one corner loaded at FF, both modes | +13.7 ps worst (scan_in[6]; 3.0 ps in release-6), against 8 ps | release-9, `make port-hold-report` |
| scan | eight chains by clock domain, none ending on a synchronizer | 337 to 1,282 flops; all eight pass `make scan-sim` on the final netlist | release-9, `make scan-sim` |
| detailed routing | no violation | none, after seven iterations (14,064 after the first) | release-9, signoff routing |
| M7 reservation in the LEF | reserved third open, own tracks obstructed | passes on the final database's LEF | release-9, `make views-lef-check` |
| Liberty model against the flat timing | every port group within 5 ps at SS and FF | within 4.5 ps at both corners; scan_in hold -1.3 ps at SS (+8.0 ps on release-7's layout) | release-9, `make views-liberty-check` |
| static IR drop | 2.5% per rail | VDD 1.66% worst (10.4 mV), VSS 1.60%, at 177.1 mW | release-9, signoff ir and power |
| function | bench, coverage 90% of lines and branches, mutants | 17 of 17 items pass (11 runs); lines 98.4%, branches 96.9%; mutants 30 of 30 and 19 of 20 in control logic with the probe bench, 30 of 30 and 18 of 20 by the top-level bench alone, which binds at a release | release-9, signoff bench, coverage and mutants |

## Exit criteria and hand-off

| exit criterion | state |
|---|---|
| every target holds in both modes, and the outline has not changed since RTL freeze | met in release-10, the clean run of release 1.1 (SIGNOFF PASS, outline as frozen), as in release-9 and in release-8, the release run of release 1.0 |
| the per-lane report shows every RX capture flop and every TX pin within budget at both corners | met in release-10 and release-9 (`make lane-report`, SS and FF; reports in handoff/) |
| the hand-off views are delivered and the full sign-off run passes with them | met in release-10 for release 1.1 (commit 56773ed): the seven views that release-10 rebuilt byte for byte, every own check passing on them, and both make's `signoff run` and `signoff run --release` giving SIGNOFF PASS with rebuilt, lock and record passing. handoff/ now holds run r12-c's views (release 1.2's candidate, not a release) |

| view | built by | kept |
|---|---|---|
| GDS, netlists (with and without supply pins), SPEF | `make views`, build/views | built, not committed |
| LEF with the M7 reservation | `make views`, build/views | handoff/, run r12-c (release 1.1's, from release-9, at commit 56773ed) |
| Liberty model at SS and FF | `make views`, build/views | handoff/, run r12-c (release 1.1's, from release-9, at commit 56773ed) |
| SDC of modes func and shift | `make views`, build/views | handoff/, run r12-c (release 1.1's, from release-9, at commit 56773ed) |
| pin order, scan chain order | `make views`, build/views | handoff/, run r12-c (release 1.1's, from release-9, at commit 56773ed) |
| per-lane report at SS and FF | `make lane-report`, build/views | handoff/, copied from run r12-c's own checks |
| interface timing sheet | `make interface-report` | doc/interface_timing.rst |

## Status

**Release 1.2 is in progress** (its targets: SRAM clock pins at most 80 ps of slew at SS, every SRAM clock net's
global route within 1.5 times its pins' distance, at most 2,270 hold buffers, no more cell area than release 1.1's
7,243.8 um2, and nothing given away, the worst clk_core path inside the block at SS no worse than +46.3 ps among
it). The flow of this commit builds run r12-c's layout (run record *Release 1.2 at global route: the hold buffers'
cause and the SRAM clocks*; r12-c was made from a copy of an earlier run's placement with the same inputs, not from a
clean clone): each SRAM in a channel between macros is clocked through two buffers in four short rows at the pin
end of its channel, scan chains are ordered by clock leaf once the tree is built, and the hold repairs take the
kit's delay cells HB1xp67 to HB4xp67. On r12-c's final database, with the extracted wires at SS:
- SRAM clock pin slew 59.0 ps (release 1.1: 227 to 229 ps), clk_core insertion 305.7 ps and skew 52.7 ps, SRAM
  clock pins included (316.2 and 70.4 ps);
- 1,390 hold buffers (release 1.1: 4,541), 1,368 of them HB4xp67, checked by `make hold-buffer-check`;
- every SRAM clock net's global route within the stage's check (nets of 0.4 to 2.5 um, routes of 1.1 to 4.1 um;
  pins closer than 5 um are taken 5 um apart);
- all eleven own checks pass (the ten of release 1.1 and hold-buffer-check); TX setup +3.4 / +3.2 ps after 66 SLVT
  swaps (83 in release 1.1), hold +7.5 ps at FF with no hold ECO swap (+4.6 ps);
- **missed: the worst clk_core path inside the block at SS is +42.8 ps** (u_engine1.u_ana_pipe.ha_channel[3] to
  wdata_in[9] of u_engine1.u_tables.g_bank[2].u_ana.u_macro), 3.5 ps worse than release 1.1's +46.3 ps. Two
  HB4xp67 hold cells on it take 131 and 172 ps at SS, against about 38 ps at FF in the Liberty table: the hold
  repair picks the cell by its delay per area over the corners' least delay, and setup only has to stay above zero.
  A 50 ps setup margin for the hold step alone (run r12-d, stopped at global route) changed the path by 0.5 ps.
r12-c's sign-off: make's `signoff run` (handoff/ and runs/signoff.csv still release 1.1's) gave SIGNOFF FAIL on
rebuilt and record alone (28 passed; the views and the cell area had changed, 7,054.7 against 7,243.8 um2); with
r12-c's views copied into handoff/, `signoff run --record` on the same build gave **SIGNOFF PASS** (29 passed; record
not applicable, as it wrote runs/signoff.csv) with the cell-area goal met. This commit carries those views and that
runs/signoff.csv. Still open for release 1.2: the worst path inside the block above, a clean `make signoff` of the
release commit beside the lock with `signoff run --release`, and the interface timing sheet and integration notes,
which still carry release-7's figures.

Release 1.0 is commit a482a65, built and judged by run release-8: `make signoff` on a clean clone beside the lock
gave **SIGNOFF PASS** (30 checks, lock, rebuilt and record among them), and `signoff run --release` gave **SIGNOFF
PASS**. One own check failed there and stood in signoff/pending: the Liberty model's scan-input hold at SS, 8.0 ps
above the flat timing against a 5 ps tolerance, because each scan input drove up to 131 um of wire to a buffer
beside its chain's first flop.

Commit ab83a41 puts that buffer at the scan_in pin. Run release-9 is `make signoff` of ab83a41 on a clean clone
beside the lock, from an empty build folder, 8 threads, no restart:
- all ten own checks pass: xcheck, scan-sim, lane-report, clock-report, port-hold-report, hold-near-report,
  util-check, vt-check, views-lef-check and views-liberty-check (every port group within 4.5 ps at SS and FF;
  scan_in hold at SS -1.3 ps);
- its `signoff run` gave SIGNOFF FAIL on the rebuilt check alone (29 checks pass, record among them): the commit
  still held the Liberty models, SDCs and chain order of release-7's layout. The run with --record gave the same
  verdict and wrote runs/signoff.csv.

The commits after it (cfb8afc, and 56773ed with records and README only) hold release-9's views in handoff/ and
its runs/signoff.csv, and signoff/pending is empty.

**Release 1.1 is commit 56773ed, built and judged by run release-10**: `make signoff` on a clean clone of 56773ed
beside the lock (the limits file identical to the lock), from an empty build folder, 8 threads, no restart and no
local change, ended with status 0. All ten own checks passed, its `signoff run` gave **SIGNOFF PASS** (30 checks;
lock, rebuilt 7 of 7 and record 20 of 20 among them; not applicable: frozen, antenna, levels, faults), and `signoff
run --release` on the same build gave **SIGNOFF PASS** with the same 30 checks. The run built release-9's layout
again stage for stage, so runs/signoff.csv stands as release-9 wrote it. Later commits add records, the README and
the diagnostic report `make sram-clk-guides`, which no stage of the flow uses.

RTL freeze is declared: the RTL is that of commit c49f286, and no report, review finding or failing test asked to
change it. Coverage (90% of lines and branches) runs in CI.

Closed: the specification and interface, the reference model and golden vectors, the Murphi models of the table
ordering, the whole RTL at full size (POLY_COUNT 4), the unit and top-level testbenches and the probe bench of
tests/mutants, the constraints of both modes, the flow from RTL to GDS with scan chains stitched by clock domain, the
clock trees, the route-stage TX ECO and the final hold ECO, the hand-off views (`make views`), the per-lane report,
the interface timing sheet (*Hatchettite-BERT interface timing*), the Liberty model's agreement with the flat timing
(release-9), and the project's own checks (scan shift simulation, four-state simulation, per-lane report, clock
figures, scan port hold, utilization and outline, SLVT share, LEF check, Liberty model check), each seen to fail on
a bad input.

Open: release 1.2 (above); nothing of release 1.1's sign-off. The weaknesses below stand.

Weaknesses of the bench, the checks and the flow:
- One mutant survives, the core-side copy condition of the held ring access (rtl/hb_ring_handshake.sv line 179).
  Inverted, it changes the copy only while acc_valid is low, where nothing reads it, and the ring node holds its
  access word from before the request until the response, so no port or macro pin differs in zero-delay
  simulation (the worked case is in tests/mutants/README.rst). hb_held_access_check catches it on the RTL only,
  because the flattened netlist of the mutants check keeps no internal name for the probe to attach to.
- By the top-level bench alone, which is what counts at a release, a second mutant survives in control logic:
  rtl/hb_ana_pipe.sv line 558, the counter-bank read enable of engine 1 (a2_valid && a2_channel[1:0] == b[1:0])
  stuck at 1. Only the probe bench (hb_bank_read_check) catches it. The release bar (14 of 20) holds at 18 of 20.
- Release 1.1's SRAM clock nets were not bounded in global routing: its first route sent sram_clk_0 over the macros,
  106.6 um of route for 35.9 um between its pins, and its SRAM clock pins had 227 to 229 ps of slew at SS on the
  extracted wires. The flow of this commit clocks each channel SRAM through two buffers in rows at the pin end of
  its channel and stops the global-route stage when an SRAM clock net's route exceeds 1.5 times its pins' distance
  on the router's grid (`make sram-clk-route-check` stops release 1.1's clock-tree database there). Pins closer than
  5 um are taken 5 um apart, since the nets of 1 um that the channel rows leave take 2.4 to 4.1 um of route on cells
  of 0.54 um; the literal 1.5 times would fail them. In each channel the feeding buffer was meant for the channel's
  mouth and the detailed placer put it in the channel row beside the buffer at the pins; the arrangement works (SRAM
  clock pins 289 to 317 ps at the tree step against 303 ps), but why the second buffer keeps the taps' model on
  target was not measured.
- Of release 1.1's 4,541 hold buffers, 660 served RX FIFO entries and 625 TX pin registers, by design of the RX
  capture branch and by the TX registers' leaves arriving about 60 ps after the generator's (run record *Release 1.2
  at global route*); r12-c keeps 364 and 260 of them at global route. Neither cause was changed.
- The hold repairs' delay cells are slow at SS (two HB4xp67 cells take 303 ps on r12-c's worst path inside the
  block), which cost the worst clk_core path inside the block 3.5 ps against release 1.1 (+42.8 against +46.3 ps).
- Liberty model figures within the 5 ps tolerance can still change the sign of a slack near zero, and the model
  carries neither TX timing against tx_fclk nor output hold (both named in the integration notes with the view that
  does).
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
| `make scan-sim`, `make xcheck`, `make lane-report`, `make clock-report`, `make port-hold-report`, `make vt-check`, `make util-check`, `make hold-buffer-check`, `make views-lef-check`, `make views-liberty-check` | the project's own checks; the per-lane report goes into build/views; the clock report holds the SRAM clock pins to 80 ps of slew at SS; the last compares the Liberty model with the flat timing per port group at SS and FF |
| `make hold-near-report` | every endpoint within 3 ps of hold on the final database, one corner and mode a session |
| `make interface-report` | the figures of the interface timing sheet at SS and FF in both modes |
| `make sram-clk-guides` | the global-route stage's first route on a copy of the clock-tree database (`SRAM_GUIDES_ODB`), with the route guides of each SRAM clock net against the distance between its pins; a report with no bound |
| `make sram-clk-route-check` | the global-route stage's own check of the SRAM clock routes, run by the stage on a copy of the clock-tree database (`SRAM_GUIDES_ODB`) and ended after the first route; fails where the stage would |
| `make hold-buffer-check` | counts the hold buffers (instances named hold<N>, which every hold repair of the flow inserts) against 2,270; one of the own checks |
| `make hold-census` | the hold buffers by endpoint class and by stage, and the hold check at the endpoints they serve, at FF on `REPORT_ODB`; a report with no bound |
| `make layout-picture` | the picture of the final routed layout at the top of this file |

A CI run takes 12 to 24 minutes on a clean clone with an empty HOME, most of it the flow (global placement alone 6
minutes at 8 threads, beside the function checks): 12.3 minutes at 401f41b and 12.7 at 0b45df0, beside other runs of
the flow on a faster machine; 17.4 minutes at eccb177 with the machine otherwise idle; 20.9
minutes at ab83a41 (whose change CI does not reach, as it
stops after placement), beside release-9's own sign-off runs; 20.6 minutes at 68887ce, beside release-8's final
stage and own checks; and 23.6 minutes at ba809a7 with the machine otherwise idle (synthesis 3.4, floorplan 3.1, placement 13.0,
flow and floorplan checks 2.7, early sign-off 1.5). Until 68887ce the
flow synthesized the same netlist twice, once for the shared synthesis and once more for the macro arrangement's
variant, whose new synthesis stamp was newer than the shared netlist; CI then took 23 to 28 minutes (24.0 at
a482a65). The variant now takes the stamp with the netlist. No check of CI was found that could be dropped or
shortened without losing what it checks.

`make signoff` from an empty build folder took 3 hours 39 minutes in release-8 on this machine: 30 minutes to the
end of the tree step, global route 30, detailed route and TX ECO 89, fill, final report, hold ECO and views 21, own
checks 17, and `signoff run` 32, beside a run with --record (42 minutes); `signoff run --release` after it took 27
minutes. Release-9 took 4 hours 24 minutes (28 minutes to the end of the tree step with 68887ce's single synthesis,
global route 86, detailed route and TX ECO 89, final report and hold ECO 4, views 17, own checks 15, `signoff run`
25). Release-10 took 2 hours 13 minutes on a faster machine of the same kind (15 minutes to the end of the tree
step, global route 42, detailed route and TX ECO 41, final report and hold ECO 2, views 9, own checks 8, `signoff
run` 16), and `signoff run --release` after it 17 minutes.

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
