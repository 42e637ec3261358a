V7 enclosure at the M7 strap ends and M1-M3 gaps by edge length (grid-1, grid-eco1, grid-eco1b)
===============================================================================================

Release 1.2's layout (release-12) and release 1.3's (eco1-t27) break rule V7.M7.EN.1
of the ASAP7 design rule manual (*V7 design rules*: 11 nm of M7 round a V7 cut on at
least two opposite sides) at the ends of the M7 supply straps. Sign-off's drc check
passed both, because on a die of 294 windows of 10 um it runs the deck on 59 drawn
windows, and its default draw reported no short cut.

The M7 supply straps
--------------------

The straps are one M7 track wide (32 nm), as wide as a V7 cut, so each cut needs
its 11 nm along the strap, above and below. pdngen fills each M7 x M8 crossing
with a column of cuts that reaches 4 nm from the M8 strap's edges, but ends the M7
straps at or inside the outer edges of the first and last M8 straps (a VDD strap
runs from 1.833 to 205.920 um; the lowest M8 strap spans 1.280 to 2.880 um and the
highest VDD one ends at 205.920 um). On
the grid database of this build, before the mend, the stage's new check found 180
of the 60,480 V7 cuts short (FLW-1032): one row of 60 at each of y = 1.300, 201.580
and 205.900 um, both nets, the first place being (1.232, 1.300) um. The flow's deck,
run on the grid database's layers M4 to M9 alone, gave 60 V7.M7.EN.1 markers (one
per marked region) before the mend and none after it.

``flow/scripts/pdn_via_enclosure.tcl``, sourced by the grid stage's hook, adds to
each strap, for each short cut, a piece as wide as the strap reaching 11 nm past the
cut (180 pieces, ``FLW-1034``), and the stage stops on any cut still short
(``FLW-1033``: all 60,480 cuts have 11 nm). ``make flow-check`` also removes the
pieces from the grid database and requires the check to fail (FLW-1032, 180 of
60,480), and the mend to put back as many pieces as were removed. The LEF view is
unchanged: it obstructs every M7 track of the block's own over the whole height.

Gaps at short edges
-------------------

The manual's M1-M3 table (*M1-M3 design rules*, which apply to M2 and M3 as well)
sets the gap between two edges by their lengths: 18 nm between two edges over
36 nm (S.1), 25 nm between an edge of at most 36 nm and a longer one (S.2, tip to
side), 27 nm between two of 24 to 36 nm (S.3), and 31 nm where both are under
24 nm (S.4) or one is under 24 and the other 24 to 36 nm (S.5). The flow's deck
codes its S.2 as a gap under 25 nm between two edges that are both at most 36 nm,
and S.5 not at all, so tip-to-side gaps of 18 to 24 nm pass it. ``make gap-check``
(``flow/scripts/check_gaps.py``) measures every facing pair of edges on M1, M2 and
M3 over the whole GDS, gaps within one polygon included, and holds each to its rule.
``make gap-cases`` draws one layout with a gap 1 nm under each rule, which must fail
on that rule alone, a layout with every kind of gap at its rule, which must pass,
and a file that is no layout, which must fail; it runs in CI.

On the stock gcd design of the flow (asap7, 4 threads), the check found M3.S.2
misses of 21 nm beside the supply grid's M3 pads. The M2-M5 stacks of the grid leave
M3 pads 90 x 34 nm across the M3 tracks; their 34 nm ends are short edges, and the
technology LEF gives the router 18 nm from any edge over 25 nm long.
``flow/scripts/pdn_gap_guard.tcl``, sourced by the global-route hook, puts a routing
obstruction 7 nm past each short edge of the supply vias' M3 pads (38,472 pads in
this design), so that the router keeps 25 nm. On gcd the guarded route had no M3
miss; its other misses were on M2, beside a DFFHQx4 cell's own M2, a cell this
design does not use, and at two 28 nm V2 pads.

Runs
----

grid-1 is ``make finish`` from an empty build folder on a new machine of the same
kind, 8 threads, OR_SEED 1729, with commit d924145's flow (the global route was
stopped once in its pin access and started again with the guard); grid-eco1 is
``make eco1`` on grid-1's final database. Each ran once, with no change between.

.. list-table::
   :header-rows: 1

   * - figure
     - release-12 / eco1-t27
     - grid-1 / grid-eco1
   * - V7 cuts short of 11 nm of M7 (grid stage check)
     - 180 of 60,480 (this build's grid before the mend)
     - 0 of 60,480
   * - detailed routing
     - 14,033 after the first iteration, none after seven
     - 15,452 after the first, none after seven (2,194, 1,242, 29, 5, 5, 0)
   * - TX ECO after routing
     - 66 cells to SLVT
     - 55 cells to SLVT
   * - ECO 1's detailed route
     - none at the end of the one route
     - none at the end of the one route (247, 187, 17, 0 in its last iterations)
   * - M2 and M3 gaps (gap check)
     - not measured
     - none under their rule
   * - M1 gaps (gap check)
     - not measured
     - 15,174 under their rule (S.2: 7,961, least 18 nm; S.4: 4,940, least 19 nm;
       S.5: 2,273, least 20 nm)

Every M1 miss of grid-1 lies within 30 nm of a V1 cut (a count over the whole
layout): they are the router's V1 landings on the kit cells' M1 pins. The via's M1
pad (18 x 22 nm) sits on the pin and leaves an 11 nm step or a tip 18 to 30 nm from
the pin's own or a neighbouring cell's M1. The kit's cells alone, each checked on
its own, have no miss. The technology LEF gives the router 18 nm on M1 with a tip
keep-out of 18.25 nm; mending these needs routing rules for M1 that hold the
manual's gaps, and a new detailed route. They stand in signoff/pending (gap-check,
eco1-gap-check).

Sign-off's drc check drew other windows with ``--seed``: seed 2, whose draw holds
the first place above, passed with no marker outside the kit's stock list
(drc_violations 0) on grid-1's GDS.

Views, own checks and sign-off (grid-1, grid-eco1)
--------------------------------------------------

``make own-checks`` on grid-1 wrote the views and ran the own checks: all pass but
the gap check (M1, above). ``make handoff`` then copied the seven views into
handoff/, with the per-lane reports: the LEF, the pin order and the chain order are
release-12's bytes, and the Liberty models and the SDC views differ (the SDC views
name other reference registers: ring_clk u_ring_node.out_valid, rx_fclk0
u_rx_lane0.u_fifo.entry_q[3][30], rx_fclk1 u_rx_lane1.u_fifo.entry_q[7][47], and in
mode shift clk_core u_tx_lane1.pin_channel[5]). ``signoff run
signoff/hatchettite_bert.toml -j 5 --record`` gave SIGNOFF PASS (29 checks, record
written). ``make eco1-own-checks`` and ``make eco1-handoff`` did the same for
grid-eco1, whose ``signoff run signoff/hatchettite_bert_eco1.toml -j 7 --record``
failed on sdc alone.

.. list-table::
   :header-rows: 1

   * - figure
     - grid-1
     - grid-eco1
   * - sign-off
     - SIGNOFF PASS, 29 checks (drc_violations 0, 39,014 stock markers)
     - 29 checks pass; sdc fails: the rx_fclk1 budgets, counted from
       u_rx_lane1.u_fifo.entry_q[3][65] as the ECO's constraints name it from
       release-12's layout, are 1.4 ps off the mean clock arrival at TT
   * - setup, hold
     - +3.0 ps at SS, +8.4 ps at FF
     - +2.9 ps at SS, +6.9 ps at FF
   * - clock-pin slew at TT
     - 56.7 ps (slot_state[0])
     - 56.7 ps
   * - power, IR drop
     - 176.98 mW, 1.64%
     - 177.04 mW, 1.64%
   * - goals of the ECO
     -
     - cells_moved 0, cells_added 436, nets_rerouted 943, cell area 7,080.4 um2
   * - hold buffers, SLVT share
     - 1,328, 13.58%
     - 1,336, 13.71%
   * - worst clk_core path inside the block at SS
     - +58.3 ps
     - +56.0 ps
   * - TX setup at SS (lane report)
     - +3.1 / +3.0 ps
     - +3.1 / +2.9 ps
   * - interface check against grid-1
     -
     - fails: ring_in slew 61.4 to 61.5 ps at SS, 29.0 to 29.7 ps at FF; every
       other figure passes

grid-eco1 had three misses that the trial on release-12's layout did not have: the
sdc check, the ring_in slew, and SDC views whose ring and RX references differ from
release 1.2's. The first and the third follow from the ECO's constraints, which
named release-12's reference registers; the ring_in slew comes with the ECO routed
again on the new layout, and its cause was not examined (signoff/pending,
eco1-eco1-interface-check).

The ECO's database does not read those constraints: its stages load release 1.2's
final SDC (``6_eco1_start.sdc``), and ``make eco1`` found grid-eco1's database up to date once the patch
named grid-1's registers (u_ring_node.out_valid, u_rx_lane0.u_fifo.entry_q[3][30],
u_rx_lane1.u_fifo.entry_q[7][47]; read_data[18] for func clk_core, as before). Run
grid-eco1b wrote the views of the same database again from the patched constraints
(``make eco1-own-checks``, ``make eco1-handoff``) and ran ``signoff run
signoff/hatchettite_bert_eco1.toml -j 12 --record``; a first start of that run
stopped on the pending row of the sdc miss, which nothing failed under any more,
and the row was removed before the run was started again.

.. list-table::
   :header-rows: 1

   * - figure
     - grid-eco1b
   * - sign-off
     - SIGNOFF PASS, 30 checks (rebuilt 7 of 7, frozen, crossings, sdc 25 of 25
       items, drc, lvs, bench, coverage, mutants, gatesim; record written);
       setup +2.9 ps at SS, hold +6.9 ps at FF, clock-pin slew 56.7 ps at TT,
       177.04 mW, IR 1.64%; goals cells_moved 0, cells_added 436, nets_rerouted
       943, cell area 7,080.4 um2
   * - SDC views against grid-1's
     - the first line and the u_sync_write_reset crossings in both modes; in mode
       shift the clk_core reference, u_tx_lane1.pin_data[68] for pin_channel[5]
   * - own checks
     - all pass but the gap check (15,211 M1 gaps) and the interface check
       (ring_in slew, as grid-eco1); Liberty model within 4.5 ps of the flat timing

``runs/layout_final_grid1.png`` is grid-1's final routed database, drawn by ``make
layout-picture``; at this scale it looks as release-12's.
