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
`make layout-picture`). Release 1.2's release run, release-12, has the same placement and routes; its final stage
changed the threshold of five cells and no wire. Engine 0's twelve macros lie along the north edge, engine 1's
along the south edge, pins facing west toward the logic, the lanes on the west edge, and a pair of M5 straps runs
down each channel between macros to feed the rows at the channels' pin ends. Release 1.1's layout (run release-9)
is in runs/layout_final_release9.png.

## Targets and results

The table holds release-12's figures. Release-12's layout breaks rule V7.M7.EN.1 at 180 V7 cuts of the supply grid,
which sign-off's drc check did not read (see Status); the mended layout's figures, run grid-1, are in Status.
Figures come from run release-12 (`make signoff` on a clean clone of commit f52d9e4 beside the locked limits, from
an empty build folder, with no restart, then `signoff run --release` on the same build; run record *Release 1.2,
the inner ECO and the release runs*), on its final database, with parasitics extracted from the detailed routes
(6_final.spef), at SS and FF one corner a session with 5% derates and 25/8 ps uncertainty, unless the row says
otherwise. Release 1.1's figures (runs release-9 and release-10) are in the table of that record and in run record
*Release-10, the clean run of release 1.1*.

| target | limit | measured | from |
|---|---|---|---|
| throughput, both engines | 238.8 Gb/s | 238.88 Gb/s | release-12, signoff bench |
| request pins to TX pins | same for every segment, at most 5 cycles | 5 cycles, every segment | release-12, signoff bench |
| cells | about 50,000, POLY_COUNT 4 to 6 | 50,248 at synthesis (24 macros included); 51,928 standard cells in the final database | release-12, `make util-check` |
| outline | about 3:2, west edge long, 48%, frozen at RTL freeze | core 136.836 x 205.200 um, die 138.996 x 207.360 um (28,822.2 um2), as frozen; 49.13% in the final database | release-12, `make util-check`, signoff goals |
| cell area (release 1.2) | at most release 1.1's 7,243.8 um2, a goal of sign-off | 7,054.7 um2 | release-12, signoff goals |
| SLVT share | at most 28% of cells | 13.60% | release-12, `make vt-check` |
| clk_core insertion and skew | 350 ps, 80 ps at SS | 220.2 to 305.7 ps, skew 52.7 ps, SRAM clock pins included (at FF 140.8 to 210.7 ps, skew 49.6 ps) | release-12, `make clock-report` |
| SRAM clock pin slew (release 1.2) | 80 ps at SS on the extracted wires | 59.0 ps worst of 48 pins (33.4 ps at FF) | release-12, `make clock-report` |
| SRAM clock routes (release 1.2) | global route within 1.5 times the pins' distance, checked by the global-route stage | every net within the check; 1.1 to 4.1 um of route, pins 0.4 to 2.5 um apart, taken 5 um apart below 5 um | release-12, global-route stage |
| rx_fclk insertion and skew over the capture flops | 120 ps, 30 ps at SS | 69.0 / 73.0 ps, skew 5.1 / 6.8 ps (at FF 39.0 / 42.0 ps, skew 5.3 / 7.1 ps) | release-12, `make clock-report` |
| clock-pin slew | 60 ps at TT | 59.98 ps worst (u_engine0.u_gen_pipe.slot_state[0]), none of 7,063 register clock pins over | release-12, signoff clocks |
| RX capture margins | setup and hold slack at SS and FF | setup +152.7 / +154.6 ps, hold +107.0 / +102.2 ps at SS; +149.3 / +150.3 and +126.8 / +123.5 ps at FF | release-12, `make lane-report` |
| TX data-to-clock skew | within 70 ps of tx_fclk's falling edge | pins -21.3 to +31.4 ps (tx0), -18.9 to +37.1 ps (tx1) at SS, setup slack +3.4 / +3.2 ps after the route-stage ECO (66 cells to SLVT), hold +25.3 / +30.9 ps; at FF setup +12.0 / +11.0 ps, hold +43.6 / +51.0 ps | release-12, `make lane-report` |
| setup and hold | no negative slack in either mode | setup +3.2 ps worst (TX at SS), hold +7.5 ps worst at FF, in both modes; no endpoint within 3 ps of hold | release-12, signoff slack, `make hold-near-report` |
| worst clk_core path inside the block (release 1.2) | no worse than release 1.1's +46.3 ps at SS | +69.0 ps after the final stage's inner ECO (5 cells to LVT) | release-12, `make inner-setup-report` |
| hold buffers (release 1.2) | at most 2,270, half of release 1.1's 4,541 | 1,390, 1,368 of them HB4xp67 | release-12, `make hold-buffer-check` |
| scan port hold at global route | every scan port with margin, one corner loaded at FF, both modes | +15.2 ps worst (scan_in[6]), against 8 ps | release-12, `make port-hold-report` |
| scan | eight chains by clock domain, none ending on a synchronizer | 337 to 1,282 flops; all eight pass `make scan-sim` on the final netlist | release-12, `make scan-sim` |
| detailed routing | no violation | none, after seven iterations (14,033 after the first) | release-12, signoff routing |
| M7 reservation in the LEF | reserved third open, own tracks obstructed | passes on the final database's LEF | release-12, `make views-lef-check` |
| Liberty model against the flat timing | every port group within 5 ps at SS and FF | within 4.5 ps at both corners | release-12, `make views-liberty-check` |
| static IR drop | 2.5% per rail | VDD 1.64% worst (10.3 mV), VSS 1.59%, at 176.99 mW | release-12, signoff ir and power |
| function | bench, coverage 90% of lines and branches, mutants | 17 of 17 items pass; lines 98.4%, branches 96.9%; mutants 30 of 30 and 19 of 20 in control logic with the probe bench, 30 of 30 and 18 of 20 by the top-level bench alone, which binds at a release | release-12, signoff bench, coverage and mutants |

## Exit criteria and hand-off

| exit criterion | state |
|---|---|
| every target holds in both modes, and the outline has not changed since RTL freeze | not met now: release-12, the release run of release 1.2, gave SIGNOFF PASS with the outline as frozen, but its layout breaks rule V7.M7.EN.1 at 180 V7 cuts (Status). The mended layout (grid-1) gives SIGNOFF PASS on a trial build, with M1 gaps listed as a miss (signoff/pending, gap-check), and has no release run |
| the per-lane report shows every RX capture flop and every TX pin within budget at both corners | met in release-12 (`make lane-report`, SS and FF; reports in handoff/) |
| the hand-off views are delivered and the full sign-off run passes with them | handoff/ now holds the views of the mended layout (grid-1, commit d924145), with which `signoff run --record` gave SIGNOFF PASS (29 checks, rebuilt 7 of 7); no release run of them was made. Release-12 had met this for release 1.2 (commit f52d9e4) on its own layout |

| view | built by | kept |
|---|---|---|
| GDS, netlists (with and without supply pins), SPEF | `make views`, build/views | built, not committed |
| LEF with the M7 reservation | `make views`, build/views | handoff/, release 1.2's mended layout (written by run grid-1; the same bytes as release-12's) |
| Liberty model at SS and FF | `make views`, build/views | handoff/, release 1.2's mended layout (written by run grid-1) |
| SDC of modes func and shift | `make views`, build/views | handoff/, release 1.2's mended layout (written by run grid-1; reference registers differ from release-12's) |
| pin order, scan chain order | `make views`, build/views | handoff/, release 1.2's mended layout (written by run grid-1; the same bytes as release-12's) |
| per-lane report at SS and FF | `make lane-report`, build/views | handoff/, from run grid-1's own checks |
| interface timing sheet | `make interface-report` | doc/interface_timing.rst, release-12's figures |

## Status

**The supply grid of release 1.2's layout as released (release-12) and of release 1.3's trial (eco1-t27) breaks
rule V7.M7.EN.1 of the design rule manual (*V7 design rules*) at 180 V7 cuts: the one-track M7 straps ended at or
inside the outer edge of their first and last M8 straps, so the outermost cut of each column there had 0 to 4 nm of
M7 along the strap against 11 nm. Sign-off's drc check runs the deck on 59 drawn windows of the die's 294, and its
default draw reported none of these cuts. Commit d924145 mends the grid and guards the supply vias' M3 pads; runs
grid-1 (release 1.2's flow from an empty build folder) and grid-eco1 (ECO 1 on grid-1) rebuilt both layouts, and
their views are now in handoff/ and handoff/release-1.3 (release 1.3's from run grid-eco1b, once the ECO's constraints
named grid-1's reference registers). No release run of the mended layouts was made (run record
*V7 enclosure at the M7 strap ends and M1-M3 gaps by edge length*).**

- The grid stage lengthens each M7 strap to 11 nm past its outermost V7 cuts (180 pieces) and stops on any cut
  still short; `make flow-check` takes the pieces out again and requires the check to fail.
- The flow's deck does not hold the manual's M1-M3 gaps at short edges (*M1-M3 design rules*: 25 nm from an edge
  of at most 36 nm to a longer one, 31 nm between tips under 24 nm). The own check `make gap-check` measures them
  on the whole GDS. The global-route stage now keeps signal wires 25 nm from the 34 nm ends of the supply grid's M3
  pads (38,472 pads). On grid-1, M2 and M3 have no miss; M1 has 15,174 (grid-eco1: 15,211), every one within 30 nm
  of a V1 cut, where the router's V1 pads on the kit cells' M1 pins leave steps and tips 18 to 30 nm from other M1.
  They stand in signoff/pending (gap-check, eco1-gap-check); a mend needs M1 routing rules that hold the manual's
  gaps and a new detailed route.
- Sign-off's drc check with `--seed 2` (whose draw holds the first short cut, at (1.232, 1.300) um), `--seed 3` and
  `--seed 4` passed on grid-1's GDS with no marker outside the kit's stock list.

| figure | grid-1 (release 1.2, mended) | grid-eco1 and grid-eco1b (release 1.3, mended) |
|---|---|---|
| sign-off (`signoff run --record`) | SIGNOFF PASS (29 checks; lock, rebuilt 7 of 7, drc, lvs among them; record written); clock-pin slew 56.7 ps at TT against 60 | grid-eco1 (views from constraints naming release-12's registers): SIGNOFF FAIL on sdc alone, 1.4 ps off the mean clock arrival at TT on rx_fclk1. grid-eco1b (grid-1's registers named, same database): SIGNOFF PASS (30 checks; rebuilt 7 of 7, frozen, crossings, sdc, drc, lvs among them; record written); clock-pin slew 56.7 ps at TT; goals: cells_moved 0, cells_added 436 of 820, nets_rerouted 943 of 1,440, cell area 7,080.4 um2 |
| own checks | all pass but gap-check (M1, listed) | all pass but gap-check (M1, listed) and the interface check (ring_in slew 61.4 to 61.5 ps at SS, 29.0 to 29.7 ps at FF, listed) |
| setup / hold | setup +3.0 ps at SS (TX), hold +8.4 ps at FF | setup +2.9 ps at SS (TX), hold +6.9 ps at FF |
| detailed routing | no violation after seven iterations (15,452 after the first) | no violation at the end of the one route |
| TX setup at SS (lane report) | +3.1 / +3.0 ps after the route-stage ECO (55 cells to SLVT) | +3.1 / +2.9 ps |
| clk_core insertion and skew at SS | 220.7 to 308.4 ps, skew 55.0 ps; SRAM clock pins 59.0 ps | 221.7 to 308.2 ps, skew 53.6 ps; SRAM clock pins 59.0 ps |
| worst clk_core path inside the block at SS | +58.3 ps | +56.0 ps |
| hold buffers | 1,328 | 1,336 |
| SLVT share, cell area | 13.58%, 7,047.8 um2, 49.11% | 13.71%, 7,080.4 um2, 49.23% |
| Liberty model against the flat timing | within 4.5 ps at SS and FF | within 4.5 ps |
| power, IR drop | 176.98 mW, 1.64% (10.3 mV) | 177.04 mW, 1.64% |

**Release 1.3, ECO 1 on release 1.2, is not released: no release run of it was made. Its trial on release-12's
layout (eco1-t28) gave SIGNOFF PASS. On the mended layout, grid-eco1's sign-off failed on sdc by 1.4 ps while the
ECO's constraints named release-12's reference registers; with grid-1's named (grid-eco1b, same database) it gave SIGNOFF PASS.
The interface check's ring_in slew and the gap check's M1 gaps stand in signoff/pending. It adds the loss summary to each engine's status word and lets each RX lane take a reset while its rx_fclk is
still. Release 1.2 stays the released design, and the figures under Targets and results are still release-12's
(commit f52d9e4).**

Release 1.2's RX lanes take a reset only while rx_fclk runs: a lane whose clock starts after the block has left
reset never accepts, and a core or RX reset with the clock still makes the FIFO deliver old segments. ECO 1 mends
this (*Hatchettite-BERT architecture*, Resets and *ECO 1: loss summary and RX resets*; *Hatchettite-BERT
interface*, Resets): each lane synchronizes the engine ready gated by the synchronized core reset and drops
ready_stale_q, and the FIFO's read side starts only once a synchronized copy of the lane's two resets
(u_sync_write_reset) shows the write side out of reset. The ring handshake needed no change. Every flop but the
synchronizers stays scanned. The resets run of the patched bench gains four parts (rx_clock_late,
rx_core_reset_still, rx_reset_still, rx_core_reset_short), which fail on the RTL with the loss summary alone and pass
with the mend; five hand mutations of the mend are each caught (run record *ECO 1 with the RX lane resets*).

ECO 1's specification, plan, review (*Hatchettite-BERT design review*, E1 to E18, written for the loss summary),
patches (eco/), planner, apply and final stages, and configuration (signoff/hatchettite_bert_eco1.toml) are in
place, and `make eco1` writes release 1.3's final database. Trial eco1-t27 (commit 4ffe861 with the repair opened to
the changed registers, on release 1.2 rebuilt by `make finish` from an empty build folder) applied both changes in
one detailed route; run eco1-t28 (commit 804c852 on the same build, no restart) wrote its views, ran the own checks
and gave **SIGNOFF PASS** of the ECO configuration (run record *ECO 1 with the RX lane resets*):

| target of release 1.3 | eco1-t28, on eco1-t27's database (both changes) | eco1-t25 and t26 (loss summary alone) |
|---|---|---|
| 1: SIGNOFF PASS of both configurations from one clean `make signoff` | not run as a release. On the trial build `signoff run --record` of the ECO configuration gave SIGNOFF PASS (30 checks): rebuilt 7 of 7, crossings 12 of 12, frozen 7 of 7, equiv, rtl, bench 18 of 18, coverage (lines 98.4%, branches 96.9%), mutants, gatesim, drc, lvs, slack (setup +3.1 ps at SS, hold +7.5 ps at FF), clocks (59.976 ps at TT against 60), power 177.04 mW, ir 1.64% and goals (cells_moved 0, cells_added 436 of 820, nets_rerouted 922 of 1,440, cell area 7,087.4 of 7,287.7 um2) | SIGNOFF PASS of the ECO configuration on the trial build (31 checks; clocks 59.987 ps at TT on the slot_state[0] leaf against 60; cells_added 426, nets_rerouted 877, cell area 7,087.5 um2) |
| 2: the twelve own checks on the ECO database | all twelve pass (hold buffers 1,398, inner setup +62.5 ps at SS, scan-sim of all 8 chains, xcheck, views-liberty-check with ring_out 4.8 ps from the flat timing) | all twelve pass (hold buffers 1,390, inner setup +59.4 ps at SS, scan-sim with the 20 new flops, xcheck, views-liberty-check with ring_out 4.9 ps from the flat timing) |
| 3: the interface does not move | passes: no lane figure more than 0.1 ps worse, TX setup +3.3 / +3.1 ps at SS, lop and ring pin slews unchanged | passes: no lane figure more than 0.2 ps worse, TX setup +3.3 / +3.0 ps at SS, lop and ring pin slews unchanged |
| 4: LEF, SDC and Liberty views | in handoff/release-1.3; the LEF and SDC views differ from release 1.2's in their comment line, and the shift view names another clk_core reference register (pin_data[56]) | the same, with pin_data[49] |
| 5: the patched bench's named tests and mutants | pass: bench 12 runs, coverage lines 98.4% and branches 96.9%, mutants, gatesim (eco1-t28's sign-off run and CI) | pass |

The table is eco1-t28's, on release-12's layout. Each miss stands in signoff/pending (rows eco1-sdc-views,
eco1-lef-bytes) with its cause. Neither sign-off nor an own check judges those two, so they do not fail `make
signoff`. On the mended layout (grid-eco1, grid-eco1b; Status above) target 3 misses on the ring_in slew
(eco1-eco1-interface-check) and the gap check on M1 (eco1-gap-check). runs/signoff.csv holds grid-eco1b's record of
the ECO configuration; no release run of release 1.3 was made.

**Release 1.2 is commit f52d9e4, built and judged by run release-12** (its layout breaks V7.M7.EN.1, as above): `make signoff` on a clean clone of f52d9e4
beside the lock (the limits file identical to the lock), from an empty build folder, 8 threads, no restart and no
local change, ended with status 0. All twelve own checks passed, and its `signoff run` gave **SIGNOFF PASS** (30
checks; lock, rebuilt 7 of 7 and record 20 of 20 among them; not applicable: frozen, antenna, levels, faults).
`signoff run --release` on the same build then gave **SIGNOFF PASS** with the same 30 checks (17 minutes).
Run release-11, `make signoff` on a clean clone of 4f3bdb3 (the same flow), had built the same layout and
passed the same way, and release-12's databases are release-11's byte for byte. Later commits add records, documents
and the README only.

Release 1.2 keeps release 1.1's function, outline, pins and macro placement, and against release 1.1 (run record
*Release 1.2, the inner ECO and the release runs*, which has the whole table):
- each SRAM in a channel between macros is clocked through two buffers in four short rows at the pin end of its
  channel, whose rails come from a pair of M5 straps down the channel; the SRAM clock pins have 59.0 ps of slew at SS
  (release 1.1: 227 to 229 ps) and clk_core's skew is 52.7 ps (70.4 ps);
- the global-route stage stops when an SRAM clock net's route exceeds 1.5 times its pins' distance (pins closer than
  5 um taken 5 um apart), and `make sram-clk-route-check` stops release 1.1's clock-tree database there (sram_clk_0,
  ratio 2.97);
- scan chains are ordered by clock leaf once the tree is built, and the hold repairs take the kit's delay cells
  HB1xp67 to HB4xp67: 1,390 hold buffers (4,541), scan inputs 185 (1,975), SRAM inputs 223 (783);
- the final stage swaps to LVT the cells of clk_core paths inside the block under 55 ps of setup at SS (5 cells),
  so that the worst such path is +69.0 ps (+46.3 ps; +42.8 ps before the swaps);
- cell area 7,054.7 um2 (7,243.8 um2, now a goal of sign-off), power 176.99 mW (177.1 mW), TX setup +3.2 ps, hold
  +7.5 ps at FF (+4.6 ps).

The figures of release 1.2 under Targets and results, the interface timing sheet, the integration notes and the
per-lane reports in handoff/ are release-12's (the per-lane reports were copied from run r12-e, whose are the same).
handoff/ holds release 1.2's views, which run r12-c wrote and release-11 and release-12 rebuilt byte for byte, and
runs/signoff.csv is r12-c's record, which both release runs matched.

Release 1.1 is commit 56773ed, built and judged by run release-10 (`make signoff` on a clean clone beside the lock,
SIGNOFF PASS with all ten own checks, and `signoff run --release` SIGNOFF PASS; run record *Release-10, the clean run
of release 1.1*). Release 1.0 is commit a482a65, built and judged by run release-8 (run record *Release-8, the
release run*).

RTL freeze is declared: the RTL is that of commit c49f286, and no report, review finding or failing test asked to
change it. Coverage (90% of lines and branches) runs in CI.

Closed: the specification and interface, the reference model and golden vectors, the Murphi models of the table
ordering, the whole RTL at full size (POLY_COUNT 4), the unit and top-level testbenches and the probe bench of
tests/mutants, the constraints of both modes, the flow from RTL to GDS with scan chains stitched by clock domain, the
clock trees, the route-stage TX ECO and the final hold ECO, the hand-off views (`make views`), the per-lane report,
the interface timing sheet (*Hatchettite-BERT interface timing*), the Liberty model's agreement with the flat timing
(release-9), and the project's own checks (scan shift simulation, four-state simulation, per-lane report, clock
figures, scan port hold, utilization and outline, SLVT share, LEF check, Liberty model check, hold-buffer count,
worst path inside the block, V7 enclosure of the supply grid, M1-M3 gaps by edge length), each seen to fail on a bad
input.

The interface also states the ring output during a ring reset (reset table), the invert setting that sends the
ITU-T O.150 signal of each sequence (*Hatchettite-BERT architecture*, polynomial table), the clk_core edge from
which the busy timer counts (*Ring accesses*) and the word that a plain status read returns (*Loss summary and
read-and-clear*); these describe what every release does.

Open: release 1.2's layout as released (release-12) breaks V7.M7.EN.1; the mended layout (grid-1) has no release run
(two clean `make signoff`, `--record`, handoff, `--release`), and its M1 gaps at the router's V1 pads miss the design
rule manual's table (signoff/pending, gap-check: 15,174). Release 1.2 needs rx_fclkN to run during every reset of the
core and of its lane (stated in the interface and the integration notes). The interface timing sheet and the
integration notes still carry release-12's figures. Of release 1.3: the release runs; its M1 gaps (eco1-gap-check:
15,211); the ring_in slew of the interface check (eco1-eco1-interface-check); the shift SDC view's clk_core reference
register, and the LEF's and SDC views' comment line. The weaknesses
below stand.

Weaknesses of the bench, the checks and the flow:
- Sign-off's drc check reads 59 of the die's 294 windows. Besides the default draw, only the draws of seeds 2, 3
  and 4 were run on grid-1's GDS, so about half of the die has not been read by the kit's deck. The own checks
  cover two rules on the whole die: the V7 enclosure of the supply grid (grid stage) and the M1-M3 gaps by edge
  length (`make gap-check`). The same edge-length gaps of LISD and LIG, which lie inside the kit's cells, are not
  measured.
- The lane-clock parts of the resets run require the first segment at rx_fclk edge 3, the edge a zero-delay
  simulation gives; edge 4, which the interface allows when the ready synchronizer resolves late, would fail them.
  rx_core_reset_short sees a segment wrongly taken during the table initialization only through a loss alarm, up to
  about edge 100 of the initialization, because the initialization overwrites the tables. The resets run now ends
  at 116 us of simulated time against its 150 us watchdog. The mend's own logic drew one mutant in the sign-off
  draw (caught); five hand mutations were tried, all caught.
- ECO 1's detailed routing reaches no violation only with two untouched nets named in mk/eco.mk routed again
  (their pins had no access point once the router ripped them up, DRT-1231); a rebuild that differs in any way may
  stop on another pin. The ECO's new wires, through coupling in the extraction, moved ring_clk's whole tree 2.4 ps
  later at SS and the slot_state[0] leaf over 60 ps at TT with those clock wires unchanged; fixing every untouched net
  for the router (eco1-t21) kept it from converging. Holding the empty tracks beside the clock wires that matter
  (eco1-t25) brought the leaf to 59.987 ps, 0.013 ps under the limit, and to 59.976 ps with the reset mend (eco1-t27): on M4 and below nothing is held, and the leaf's
  own wire still took 0.03 fF there. The ECO repairs its new paths at global route with a 60 ps setup
  margin, which after routing left +40.8 ps on its worst path until the final stage's inner ECO.
- ECO 1's status run takes edge c of a read-and-clear as exactly the fourth clk_core edge after the ring request;
  the fifth, which the interface allows when the request synchronizer resolves late, never occurs in zero-delay
  simulation. Mutant draws with seeds 2 and 3 left survivors in release 1.2's logic (seed 2 under the bar of 26 of
  30); the default draw, which sign-off uses, passes. The draws put one mutant in the new logic, so the new logic's
  tests were judged by 18 hand-made mutations, all caught.
- One mutant survives, the core-side copy condition of the held ring access (rtl/hb_ring_handshake.sv line 179).
  Inverted, it changes the copy only while acc_valid is low, where nothing reads it, and the ring node holds its
  access word from before the request until the response, so no port or macro pin differs in zero-delay
  simulation (the worked case is in tests/mutants/README.rst). hb_held_access_check catches it on the RTL only,
  because the flattened netlist of the mutants check keeps no internal name for the probe to attach to.
- By the top-level bench alone, which is what counts at a release, a second mutant survives in control logic:
  rtl/hb_ana_pipe.sv line 558, the counter-bank read enable of engine 1 (a2_valid && a2_channel[1:0] == b[1:0])
  stuck at 1. Only the probe bench (hb_bank_read_check) catches it. The release bar (14 of 20) holds at 18 of 20.
- The SRAM clock route check takes pins closer than 5 um as 5 um apart, since the nets of 0.4 to 1 um that the
  channel rows leave take 1.1 to 4.1 um of route on cells of 0.54 um. Taken literally, the bound of 1.5 times the
  pins' distance fails those nets (ratios up to 3.27 in release-12). In each channel the feeding buffer was meant for
  the channel's mouth and the detailed placer put it in the channel row beside the buffer at the pins; the
  arrangement works (SRAM clock pins 289 to 317 ps at the tree step against 303 ps), but why the second buffer keeps
  the taps' model on target was not measured.
- The register clock pin slew at TT is 59.98 ps against sign-off's 60 ps (u_engine0.u_gen_pipe.slot_state[0]);
  release 1.1 had 56.7 ps. It passes with almost nothing to spare.
- The RX FIFO entries (370 hold buffers) and the TX pin registers (260) keep the skew of the RX capture branch and of
  the TX registers' leaves (run record *Release 1.2 at global route*). Neither cause was changed.
- The hold repairs' delay cells are slow at SS (two HB4xp67 take 303 ps on r12-c's worst path inside the block).
  The final stage's inner ECO swaps cells to LVT only on clk_core paths inside the block under 55 ps of setup at SS;
  paths to ports are left to the TX ECO.
- The output slews at the alarm and ring pins rose with release 1.2's layout (lop1 140.0 ps at SS, against 54.0 ps
  on release-7's), within the constraints' 250 ps. The cause was not examined.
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
| `make ci` | lock, model tests, golden-vector check, the gap check's cases, four-state simulation, unit tests, signoff's design, bench, coverage and mutants, and beside them the flow through detailed placement with its flow and floorplan checks, the V7 enclosure check on bad grids, and `signoff run --early` on the placed database |
| `make signoff` | the whole flow to GDS (`make finish`), the hand-off views (`make views`), every own check on the final database, and `signoff run` in both modes; then the same for ECO 1 (`make eco1-signoff`); an own check that fails must stand in signoff/pending |
| `make eco1-src`, `make eco1-synth` | release 1.2's sources with the patches of eco/ applied in build/eco1/src, and their synthesis by the project's script (the ECO's netlist) |
| `make eco1`, `make eco1-views`, `make eco1-own-checks`, `make eco1-signoff`, `make eco1-handoff` | ECO 1 on release 1.2's final database (flow variant eco1), its views in build/eco1/views, the own checks on it, `signoff run` of signoff/hatchettite_bert_eco1.toml, and its views into handoff/release-1.3 |
| `make eco1-interface-check` | per-lane figures (RX capture setup and hold, TX pin timing, skew and setup) and alarm and ring pin slews of ECO 1's final database against release 1.2's, both measured in the same build; fails on a figure more than 2 ps worse, a TX setup at or below zero, or a slew above release 1.2's; one of the ECO's own checks |
| `make function-eco1` | the ECO configuration's lock, design, bench, coverage and mutants on the patched copy; part of CI |
| `make bench`, `make bench-one TEST=ring` | the top-level testbench, as design.json lists its runs |
| `make unit` | the unit testbenches of the engine, analyzer and periphery |
| `make model`, `make model-test`, `make cases` | Murphi models of the table ordering, the Python model's tests, the golden vectors |
| `make place`, `make cts`, `make route`, `make finish`, `make flow-check` | the flow stage by stage (ROW12 unless `HB_MACRO_ARRANGEMENT=ROW6X2`), results under build/flow |
| `make views` | GDS, LEF, Liberty at SS and FF, netlists, SPEF, the SDC of both modes, the pin order and the scan chain order in build/views, with the LEF check |
| `make handoff` | copies the committed hand-off views (LEF, Liberty, SDC, pin and chain order) from build/views into handoff/ |
| `make scan-sim`, `make xcheck`, `make lane-report`, `make clock-report`, `make port-hold-report`, `make hold-near-report`, `make inner-setup-report`, `make vt-check`, `make util-check`, `make hold-buffer-check`, `make views-lef-check`, `make views-liberty-check` | the project's own checks; the per-lane report goes into build/views; the clock report holds the SRAM clock pins to 80 ps of slew at SS; the last compares the Liberty model with the flat timing per port group at SS and FF |
| `make hold-near-report` | every endpoint within 3 ps of hold on the final database, one corner and mode a session |
| `make inner-setup-report` | the worst clk_core path inside the block (register to register, SRAMs included) in mode func, held to release 1.1's +46.3 ps at SS; one of the own checks |
| `make interface-report` | the figures of the interface timing sheet at SS and FF in both modes |
| `make sram-clk-guides` | the global-route stage's first route on a copy of the clock-tree database (`SRAM_GUIDES_ODB`), with the route guides of each SRAM clock net against the distance between its pins; a report with no bound |
| `make sram-clk-route-check` | the global-route stage's own check of the SRAM clock routes, run by the stage on a copy of the clock-tree database (`SRAM_GUIDES_ODB`) and ended after the first route; fails where the stage would |
| `make gap-check`, `make gap-cases` | every facing pair of edges of M1, M2 and M3 on the whole final GDS held to the design rule manual's gaps by edge length (*M1-M3 design rules*, S.1 to S.5), one of the own checks; and the check on small drawn layouts, one gap under each rule, a good layout and a broken file, part of CI |
| `make hold-buffer-check` | counts the hold buffers (instances named hold<N>, which every hold repair of the flow inserts) against 2,270; one of the own checks |
| `make hold-census` | the hold buffers by endpoint class and by stage, and the hold check at the endpoints they serve, at FF on `REPORT_ODB`; a report with no bound |
| `make layout-picture` | the picture of the final routed layout at the top of this file |

A CI run takes 12 to 29 minutes on a clean clone with an empty HOME, most of it the flow (global placement alone 6
minutes at 8 threads, beside the function checks): 15.7 minutes at 3857967 on a new machine otherwise idle; 18.4 minutes at 1341135 beside release 1.3's views and own checks; 28.3 minutes at 0a595b2 with a slower machine otherwise idle; 27.8 minutes at 4ffe861, on a slower machine beside release 1.2's
final stage and an ECO run; 13.2 minutes at 61a7c41 with the machine otherwise idle; 13.0 minutes at 1c1b0bf, beside an ECO's detailed routing; 14.4 minutes at 6120b95 with the machine otherwise idle; 13.3 minutes at 0ba690b, which adds the ECO configuration's function checks, beside an ECO trial's detailed routing; 12.1 minutes at a6f75dc with the machine otherwise idle; 13.9 minutes at 9367ce2, beside release-12's detailed routing; 12.3 minutes at 401f41b and 12.7 at 0b45df0, beside other runs of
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
run` 16), and `signoff run --release` after it 17 minutes. Release-11 took 1 hour 48 minutes (15 minutes to the end
of the tree step, global route 12, detailed route and TX ECO 40, final report with the inner and hold ECOs 7, then
views, own checks and `signoff run`), beside other runs.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/macros holds the own two-port SRAM model for simulation |
| tb/ | the top-level testbench and the kit-cell models for own simulations |
| tests/ | unit testbenches, the four-state check, the probe bench of tests/mutants, golden vectors and the LEF check's small block in tests/cases |
| model/ | the Python reference model, its tests and the Murphi models |
| constraints/ | the SDC of both modes |
| flow/ | ORFS settings and the project's hooks |
| eco/ | ECO 1 (release 1.3): patches of the RTL, the testbench and design.json against release 1.2, and the ECO's planner and scripts |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface, review table, verification plan, integration notes |
| runs/ | the runs table and the records of runs that decided something |
| handoff/ | the hand-off views of the release, generated by `make views` and copied by `make handoff` |
