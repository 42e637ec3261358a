ECO 1 trials on a copy of release 1.2's build
==============================================

ECO 1 adds the loss summary (loss_seen and loss_channel in each engine's
status word) to release 1.2's routed database. Before any release run it was
tried on a copy of run release-12's build folder, whose final database is the
one that make rebuilds for release 1.2. Every trial ran the apply stage
(eco/scripts/eco1_apply.tcl) in flow variant eco1 at 8 threads with OR_SEED
1729, from the same start database, the same ECO netlist and the same plan.
This record gives the plan's estimates, what each trial found, and the state
the trials reached.

Plan and estimates
------------------

``make eco1-synth`` synthesizes the patched RTL with the project's synthesis
script in 1 min 38 s. Against release 1.2's netlist the planner
(eco/scripts/eco1_plan.py) finds 20 new registers and 10 changed ones
(``u_ring_access.rsp_rdata`` 1 and 16 to 24), whose cones start at 144
registers of the start database. The estimates of *ECO 1: loss summary* in
*Hatchettite-BERT architecture* were written from the planner's first
version, which saw through every synthesis buffer (285 gates), before the
first trial:

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - bound of the ECO configuration
   * - cells added
     - 380
     - 760
   * - nets rerouted
     - 650
     - 1,300
   * - cells removed
     - 150
     - none
   * - cell area added
     - 40.6 um2
     - 7,284.4 um2 in all
   * - cells moved
     - 0
     - 0

From trial 6 on the planner keeps the 42 synthesis buffers that lie inside
new logic and sees through the 44 at start registers only, so it copies 327
gates (30.9 um2) and 20 flops (7.3 um2).

Trials
------

.. list-table::
   :header-rows: 1

   * - trials
     - found
     - change that followed
   * - eco1-t1
     - lifting fillers in a window round each new cell took 2,907 fillers
       and ran for minutes
     - fillers are lifted for legalization and put back under their own
       names wherever no new cell took their sites (332 removed)
   * - eco1-t2 to t5
     - new loads on the roots of buffered start nets (the core reset's
       ``u_rst_core_sync.rst_n``, 446 ps of slew at SS); the resizer inside
       an incremental global route stops with RSZ-0074, and beside
       dont_touch start cells with RSZ-3006
     - new loads join the nearest leaf branch of the start net's buffer
       tree; repair runs on the global routes outside the incremental route,
       as the flow's global-route stage does, with every start net and start
       cell set dont_touch
   * - eco1-t6, t7
     - 848 setup misses on placement estimates over the whole block; new
       nets of synthesis gates at 330 to 358 ps of slew
     - synthesis buffers inside new logic are kept, and start nets with more
       than six new loads, or with new loads more than 15 um from their
       driver, drive them through new BUFx4 cells (68)
   * - eco1-t8
     - DPL-0036: the fillers put back left no room for cells that the
       resizer had upsized
     - fillers are lifted again around the second legalization
   * - eco1-t9 to t11
     - the detailed router passes over the whole block (about 13 minutes
       an iteration, 23 GB); 3,034 violations after the first pass, 431
       after the second. The loss_channel paths had +2.3 ps of setup at SS on
       the global routes after the far-driver buffers went in
     - setup repair of the new cells with a 60 ps margin (21 threshold
       swaps, worst new path +68.8 ps on the global routes)
   * - eco1-t12 to t14
     - after the second pass the router stops with DRT-1231, "Pin
       u_engine0.u_ana_pipe.a1_data[40]$_DFF_P_/SI does not have access
       point", a pin 40 um from the nearest new cell on a net that the ECO
       did not touch, which the router ripped up. The error ends the
       process, so it cannot be caught. Global routes of every net first
       (t13) and routing again the nets of the 272 start cells beside new
       cells (t14) did not change it
     - t15 also routes that net again from the start (ECO1_REROUTE_PINS)
   * - eco1-t15
     - the same stop after the second pass (403 violations), now on
       u_rx_lane1.u_fifo.entry_q[7][36]$_DFFE_PP_/SE, another untouched net
     - t16 adds that pin and runs the router's pin access (``pin_access``)
       ahead of detailed routing
   * - eco1-t16
     - the router converges: 4,204, 402, 325, 12 and 0 violations in five
       passes (24 min 54 s), and check_antennas finds no violation. The
       filler placer then places 88,410 fillers over the 87,660 that had been
       put back (overlap check failed, DPL-0033), and the stage stops before
       writing its database
     - the routed database is written before the fill, and the rows are
       filled afresh after remove_fillers
   * - eco1-t17
     - stopped by the end of a session in the router's pin access
     - none
   * - eco1-t18
     - the t16 settings with the fill afresh: the router converges the same
       way (4,204, 402, 325, 12, 0), 88,410 fillers, and the stage writes
       release 1.3's database. Its final stage without an inner ECO leaves
       the worst clk_core path inside the block at +40.8 ps at SS
       (u_ring_access.table_index[0] to loss_channel[10]), under release
       1.1's +46.3 ps
     - the final stage runs release 1.2's inner ECO (4 cells to LVT, +56.5
       ps); sign-off then fails only nets_rerouted, 1,473 against 1,300
   * - eco1-t19
     - the nets of the 272 start cells beside new cells (t14's change) are
       no longer routed again: the router converges in five passes (3,311,
       401, 365, 5, 0). nets_rerouted 999, but the clock pin slew of the
       untouched leaf of ``u_engine0.u_gen_pipe.slot_state[0]`` rises from
       59.98 to 60.007 ps at TT, over sign-off's 60 ps. The router had
       rerouted 42 clock nets that the ECO did not touch, among them
       clk_core's root (clknet_0_clk_core_regs) and ring_clk's root
       (clknet_0_ring_clk, which moved ring_clk's whole tree 2.4 ps later at
       SS)
     - the clock nets that the ECO does not touch are written as FIXED
       wires for the detailed router and back to ROUTED after it, and the
       stage stops if any of them changed
   * - eco1-t20
     - 696 clock nets fixed; the router converges in five passes (3,053,
       152, 110, 5, 0) and leaves every one of them as it was. The leaf of
       ``slot_state[0]`` still rises, to 60.013 ps at TT: its own wire and
       every clock wire above it are release 1.2's, so what moved it are
       signal wires that the router moved beside them (coupling in the
       extraction)
     - every net that the ECO does not touch, signal nets too, is fixed for
       the detailed router in the same way
   * - eco1-t21
     - 52,947 untouched nets fixed: the router passes 3,034, 133, 83, 44, 38,
       37 and 37 violations and stops converging, since it can no longer
       move the wires it conflicts with; the run was stopped after the
       seventh pass
     - the apply stage keeps t20's setting (clock nets fixed)
   * - eco1-t22
     - a non-default rule with one empty track on M5 and up for every
       touched signal net (673). Set before global routing, the parasitics
       estimate crashed on the rule's missing lower layers, and with every
       layer in it the second incremental global route stopped with a
       garbled ODB-0269. Set just before detailed routing, the router's
       first pass took 34 minutes (t20: 10) and left 5,968 violations, and
       the second ran as slowly; the run was stopped
     - the rule goes only on the nets that run beside untouched clock
       wires, after a first detailed route: eco/scripts/eco1_adjacent.py
       reads the routed DEF and weighs each touched signal net's parallel
       run beside untouched clock wires by the tracks between (1, 0.4 and
       0.2 for one, two and three pitches, as the extracted coupling of
       t20's aggressors fell: about 0.1 fF a weighed um). On t20's wires
       the nets with most run were the ones that the extraction showed on
       the clk_core branch above the slot_state[0] leaf (eco1_net_223,
       0.58 fF) and on ring_clk's root (eco1_net_166 and 152, 0.7 fF each)
   * - eco1-t23
     - two empty tracks on M3 and up for the 132 touched signal nets with at
       least 1 weighed um beside untouched clock wires on any layer: the
       second detailed route's first pass left 7,651 violations, 3,627 of
       them metal spacing on M3; the run was stopped
     - the rule and the measure keep to the clock layers, M5 and up, with
       at least 0.5 weighed um (30 nets)
   * - eco1-t24
     - 30 nets routed again with two empty tracks on M5 and up; the second
       detailed route converges in five passes (813, 130, 82, 5, 0; 62 min for
       both routes). Sign-off of the ECO configuration: 30 checks pass and
       clocks fails as before, 60.013 ps at TT on the slot_state[0] leaf: the
       clk_core branch above it is still 0.65 fF over release 1.2's, now from
       net17067, a start net with three new loads that the second route moved
       beside it (0.84 fF) while eco1_net_223 left it. ring_clk's root took
       0.36 fF instead of 0.77, and views-liberty-check passes (ring_out setup
       at SS 5.0 ps from the flat timing). nets_rerouted 996 (t20: 880),
       cells_added 426, power 177.04 mW; all twelve own checks and
       ``make eco1-interface-check`` pass
     - before the first detailed route, the empty tracks beside the clock
       wires that matter are held by obstructions, so that one route keeps
       new wires off them (eco1-t25, below)
   * - eco1-t25
     - on a release 1.2 rebuilt on a new machine: obstructions on 3,921.8 um
       of empty track (560 stretches) on M5 and M6, up to three tracks each
       side of the untouched wires of 21 clock nets (the slot_state[0] leaf,
       the clk_core nets above it, ring_clk's tree). One detailed route
       converges (3,091 violations after the first pass, 0 at the end;
       about 21 min), and no touched net is then found beside those wires,
       so there is no second route. Sign-off of the ECO configuration:
       SIGNOFF PASS, slot_state[0] leaf 59.987 ps at TT. nets_rerouted 877
     - none
   * - eco1-t26
     - ``make eco1-views``, ``make eco1-own-checks`` and ``signoff run`` from
       commit 3f073a8 with no restart: t25's DEF and netlist byte for byte,
       the same views, SIGNOFF PASS and all twelve own checks
     - none

Figures of the apply stage in eco1-t15, before detailed routing: 347 cells
created (327 gates and 20 flops), 136 cells of the old cones removed, 139 new
loads moved to leaf branches, 68 new start-net buffers, 11 repair buffers, 10
cells resized for slew and 21 threshold swaps for setup, 449 fillers removed
under new cells. No start cell moved (the stage stops if one does). Every new
flop sits ahead of a clk_core scan flop on an ungated leaf with at most two
new sinks, of leaves 11 to 20 of clk_core, whose worst clock pin was 27.6 to
48.5 ps at TT on release 1.2's extracted wires; the leaf of
``u_engine0.u_gen_pipe.slot_state[0]`` (59.98 ps) took none. On the global
routes the new and touched endpoints have +68.7 ps of setup at SS and +7.1 ps
of hold at FF, and hold repair inserted nothing. Each trial's first pass of
the detailed router took 12 to 13 minutes and 23 GB over the whole block.

Functional checks of the ECO's sources
---------------------------------------

``make xcheck`` on the patched RTL passes after all resets together and each
reset alone. The ECO configuration's lock, design, bench, coverage and
mutants checks pass on the patched copy (lines 98.4%, branches 96.9%,
mutants 30 of 30 and 19 of 20 in control logic, the one survivor being
release 1.2's in ``hb_ring_handshake``). Release 1.2's configuration still
passes lock, design and bench.

Release 1.3's database from eco1-t20
-------------------------------------

The apply stage of eco1-t20 is the one that make runs (eco/scripts/eco1_apply.tcl,
its net selection since moved into a procedure, with the same nets), and its
final stage runs release 1.2's inner ECO (eco/scripts/eco1_final.tcl, 4 cells
to LVT). On its final database: ``signoff run`` of the ECO configuration
passed every check but clocks (and rebuilt and record, which wanted the views
and record that are now committed), with frozen 7 of 7 (136 removed cells and
20 added flops listed under except), equiv, rtl, bench, coverage (lines
98.4%, branches 96.9%), mutants (30 of 30, 19 of 20), gatesim, slack, drc
and lvs. Eleven of the twelve own checks and ``make eco1-interface-check``
pass; views-liberty-check fails on ring_out setup at SS (model 4113.6 ps,
flat 4119.1 ps, 5.5 ps apart against 5). Goals: cells_moved 0, cells_added
426 (760), nets_rerouted 880 (1,300), cell area 7,087.5 um2 (7,284.4; 32.8
um2 added against the estimated 40.6), 136 cells removed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (release-12)
     - release 1.3 (eco1-t20)
     - release 1.3 (eco1-t25)
   * - setup at SS / FF, mode func (signoff)
     - +3.2 / +11.0 ps
     - +3.0 / +11.0 ps
     - +3.0 / +11.0 ps
   * - hold at SS / FF (signoff)
     - +17.2 / +7.5 ps
     - +18.1 / +6.5 ps
     - +17.8 / +6.5 ps
   * - worst clk_core path inside the block at SS
     - +69.0 ps
     - +61.7 ps (+40.8 before the inner ECO, in eco1-t18)
     - +59.4 ps
   * - RX capture setup / hold at SS, worst of both lanes
     - +152.7 / +102.2 ps
     - +152.8 / +102.2 ps (no pin more than 0.2 ps worse)
     - +152.7 / +102.2 ps (no pin worse)
   * - TX setup / hold at SS, tx0 and tx1
     - +3.4, +3.2 / +25.3, +30.9 ps
     - +3.4, +3.0 / +25.3, +30.9 ps
     - +3.3, +3.0 / +25.2, +30.9 ps
   * - TX pins after tx_fclk at SS (tx0, tx1)
     - -21.3 to +31.4, -18.9 to +37.1 ps
     - -21.2 to +31.4, -18.9 to +37.1 ps
     - -21.1 to +31.3, -18.9 to +37.1 ps
   * - clock pin slew at TT, leaf of slot_state[0] (untouched)
     - 59.98 ps
     - 60.01 ps (sign-off: 60.013, over 60)
     - 59.99 ps (sign-off: 59.987)
   * - clock pin slew at TT, the ten leaves that took new flops
     - 26.2 to 48.5 ps
     - 29.8 to 54.9 ps (leaf 13: 35.6 to 53.0, leaf 20: 48.5 to 54.9)
     - 29.8 to 54.8 ps, worst pin of each
   * - lop0 / lop1 / ring_out pin slew at SS
     - 102.7 / 140.0 / 100.5 ps
     - 102.7 / 140.0 / 100.5 ps
     - 102.7 / 140.0 / 100.5 ps
   * - ring_clk insertion at SS (min, mean, max)
     - 114.2, 130.2, 146.6 ps
     - 116.5, 132.7, 149.2 ps
     - 115.3, 131.5, 147.9 ps
   * - power (signoff, TT)
     - 176.99 mW
     - 177.04 mW
     - 177.03 mW
   * - static IR drop, worst rail
     - 1.64%
     - 1.64%
     - 1.64%
   * - cell area
     - 7,054.7 um2
     - 7,087.5 um2
     - 7,087.5 um2
   * - wire length
     - 477,558 um
     - 485,495 um
     - 485,500 um (to four digits)
   * - hold buffers
     - 1,390
     - 1,390
     - 1,390

The per-lane and slew rows come from ``make eco1-interface-check``, which
measured both databases in the same build; it was seen to fail on a copy of
release 1.2's lane report with one TX pin's setup 2.1 ps lower and on an
interface report with lop1's slew 0.1 ps higher, and on a missing report.
The clock pin slews at TT come from eco/scripts/eco1_leaves.tcl on each
final database.

Trial eco1-t25: tracks held beside the clock wires
--------------------------------------------------

On a new machine, ``make finish`` rebuilt release 1.2 from an empty build
folder (synthesis to the final stage in 76 minutes; the router's first pass
left 14,033 violations, as in release-12, and release 1.2's seven hand-off
views came out byte for byte: ``signoff run`` of release 1.2's configuration
with only lock, rebuilt, sdc and constrained passed them). ``make eco1`` then
ran the apply stage as committed, with one change: before detailed routing,
eco/scripts/eco1_reserve.py reads a DEF of the block with the touched nets
unrouted and finds, on M5 and up, the empty stretches of track up to three
tracks each side of the untouched wires of the slot_state[0] leaf, of every
clk_core net above it, and of ring_clk's tree (21 nets; the leaf is the only
clk_core leaf at or over 57 ps at TT on release 1.2's extracted wires, the
next being 49.2 ps). A stretch is kept only where no shape of any net comes
within the layer's spacing across the track or two pitches along it, and
where no shape on the next track ends within a pitch of its ends. The stage
puts an obstruction one wire wide on each (560 stretches, 3,921.8 um, on M5
and M6), routes, and removes them. The script was run first on release
1.2's final DEF, and on a hand-made DEF whose stretches were worked out by
hand.

The apply stage took about 28 minutes, detailed routing about 21 of them (from
the stage's log as it ran and the databases' dates), and the final stage 7. The extracted capacitance of the clock nets that had moved in
eco1-t24, against release 1.2's: the branch above the slot_state[0] leaf
(clknet_1_1_0_clk_core_regs) -0.13 fF (t24: +0.65), the leaf +0.03 fF,
clk_core's root +0.08 fF, ring_clk's root +0.04 fF (t24: +0.36). On this
database:

- ``signoff run`` of the ECO configuration, 31 checks: SIGNOFF PASS (clocks:
  59.987 ps at TT on the slot_state[0] leaf, none of 7,083 clock pins over
  60; frozen 7 of 7; equiv; rtl; bench 18 of 18; coverage lines 98.4% and
  branches 96.9%; mutants 30 of 30 and 19 of 20 in control logic; gatesim;
  slack; drc; lvs; ir 1.64%; goals 8 of 8 with cells_moved 0, cells_added
  426, nets_rerouted 877 and cell area 7,087.5 um2; record 20 of 20; rebuilt
  7 of 7 on the views that handoff/release-1.3 now holds).
- All twelve own checks and ``make eco1-interface-check`` pass on it:
  views-liberty-check's ring_out setup at SS is 4.9 ps from the flat timing
  (limit 5), inner setup +59.4 ps at SS, 1,390 hold buffers.
- A first ``signoff run`` of the same database, with the ECO's constraints
  naming release 1.2's reference register for clk_core in mode shift too,
  failed sdc: in mode shift that register (u_tx_lane1.pin_data[58]) left the
  ports' 3.0 ns budgets 6.7 ps short against the ECO's mean clock arrival at
  SS. That mode now takes the register nearest the mean
  (u_tx_lane1.pin_data[49]); views-liberty-check had also stopped on the
  stand-in reference of the Liberty model's check, which the constraints
  now pass through.

This is a trial, not a release run: the build had two stops and restarts
(an ECO that stopped on a reroute pin name that make had expanded, and a
sign-off target that ran the ECO again, which make now avoids), the dates
of three inputs whose content had not changed were set back by hand so that
make would not redo finished stages, and it ran on uncommitted scripts.

Trial eco1-t26: the ECO again by make from committed scripts
-------------------------------------------------------------

With eco1-t25's results set aside, ``make eco1-views`` on the same release
1.2 build ran the ECO again from commit 3f073a8's scripts and make rules,
with no restart and no date set by hand (apply stage 3,091 violations after
the router's first pass and 0 at its end, as in t25). Its final DEF and
netlist are t25's byte for byte, its SPEF differs only in the date line, and
its seven views equal those in handoff/release-1.3. ``make eco1-own-checks``
passed all twelve own checks and the interface check, and ``signoff run``
of the ECO configuration gave SIGNOFF PASS (31 checks; clocks 59.987 ps at
TT, nets_rerouted 877, cells_added 426, record 20 of 20, rebuilt 7 of 7).
Release 1.2's part of ``make signoff`` was not run on this build beyond
lock, rebuilt, sdc and constrained.

State
-----

Release 1.3 is not signed off as a release. Its database from trials
eco1-t25 and eco1-t26 (the same layout, which make rebuilds) passes sign-off
and every own check;
handoff/release-1.3 holds its views. Its SDC view of mode shift names
another clk_core reference register than release 1.2's, and its LEF and SDC
views differ from release 1.2's in the comment line that names their
database (signoff/pending, rows eco1-sdc-views and eco1-lef-bytes). No
release run of release 1.3 was made.
