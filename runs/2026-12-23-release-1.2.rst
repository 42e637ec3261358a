Release 1.2, the inner ECO and the release runs
===============================================

Run r12-c (record *Release 1.2 at global route: the hold buffers' cause and
the SRAM clocks*) met four of release 1.2's five targets on its final
database, and missed the fifth: its worst clk_core path inside the block at
SS was +42.8 ps against release 1.1's +46.3 ps. This record holds the cause,
the final-stage ECO that mends it, run r12-e that tried the ECO on r12-c's
routed database, and the two clean runs of the release, release-11 and
release-12. Every run was made at 8 threads with OR_SEED 1729.

.. list-table::
   :header-rows: 1

   * - run
     - made from
     - what it did
   * - r12-e
     - a copy of r12-c's build folder, flow of 4f3bdb3 before its planner
       procedures moved into eco_procs.tcl
     - the final stage again with the inner ECO, then views, own checks and
       ``signoff run``
   * - release-11
     - clean clone of 4f3bdb3 beside the lock, empty build folder
     - ``make signoff``, no restart
   * - release-12
     - clean clone of f52d9e4 beside the lock, empty build folder
     - ``make signoff``, no restart, then ``signoff run --release`` on the
       same build

Cause
-----

The worst path ran from u_engine1.u_ana_pipe.ha_channel[3] to wdata_in[9] of
u_engine1.u_tables.g_bank[2].u_ana.u_macro. The SRAM input needs 50 ps of
hold, so the repairs put two HB4xp67 delay cells (RVT) on it, which take
about 38 ps each at FF in the Liberty table and 131 and 172 ps at SS on the
extracted wires. The hold repair only keeps setup above zero, and a 50 ps
setup margin for the hold step alone (run r12-d) moved the path by 0.5 ps at
global route, because the repair weighs setup before the cell goes in.

Fix
---

The final stage now runs a threshold-swap ECO ahead of the hold ECO
(flow/scripts/inner_eco.tcl, HB_INNER_ECO_MARGIN_PS 55 and
HB_INNER_ECO_HOLD_MARGIN_PS 8 in flow/config.mk). In a session of SS alone,
every register-to-register path of clk_core under 55 ps of setup gets one
cell a round moved to its LVT twin of the same outline and pins, hold
buffers first. A session of FF alone then applies the plan and takes back any
swap that leaves a path through its cell under 8 ps of hold, as the SS
session does at SS. No wire changes. A new own check, ``make
inner-setup-report`` (flow/scripts/inner_setup.tcl), holds the worst such
path to +46.3 ps at SS in mode func. On r12-c's final database it fails:

::

   clk_core inner setup    42.8 ps  >= 46.3  missed
   inner-setup report failed

In r12-e the ECO swapped five cells, four HB4xp67 and one OA211x2:

::

   before       inner setup 42.8 ps, setup 3.2 ps
   round 1      3 paths under the margin, 3 cells swapped, inner setup 52.5 ps
   round 2      1 paths under the margin, 1 cells swapped, inner setup 53.4 ps
   round 3      1 paths under the margin, 1 cells swapped, inner setup 69.0 ps
   after        inner setup 69.0 ps, setup 3.2 ps, hold 17.2 ps, 5 cells swapped, 0 taken back for hold
   ...
   before       hold 7.5 ps
   after        hold 7.5 ps, 0 of 5 swaps taken back

The seven compared views came out byte for byte r12-c's, all twelve own
checks passed (``inner-setup-report`` at +69.0 ps), and ``signoff run`` gave
SIGNOFF PASS with 30 checks, rebuilt 7 of 7 and record 20 of 20 among them:
the swaps moved none of the recorded figures at their printed precision.

The release runs
----------------

Release-11 is ``make signoff`` on a clean clone of 4f3bdb3 beside the lock
(the limits file identical to the lock), from an empty build folder, no
restart, 01:45 to 03:33 beside run r12-e's last steps and the start of
release-12. Its floorplan, placement and clock-tree databases are r12-c's
byte for byte, and its final DEF and netlist r12-e's. Its global-route,
routed and final databases are not byte for byte those of r12-c's build
folder (whose stages ran with the scripts as they were before two
refactors); why was not examined, since the DEF, the views and every figure
that sign-off records are the same. Detailed routing went from 14,033 violations
after the first iteration to 0 after the seventh, and the inner ECO made
r12-e's five swaps. Stage times: synthesis to placement 9 minutes, tree
step 6:20, global route 12:27, detailed route and TX ECO 39:24, final report
with both ECOs 7:21. All twelve own checks passed, and its ``signoff run``
gave:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hatchettite_bert: 30 passed; not applicable: frozen, antenna, levels, faults

Commit f52d9e4 adds only the per-lane reports' database path (by its path
in the checkout) and those reports in handoff/. Release-12 is ``make
signoff`` on a clean clone of f52d9e4 beside the lock, from an empty build
folder, no restart, followed by ``signoff run --release`` on the same build.

Release-12 ran from 02:57 to 04:52 beside release-11's sign-off, a CI run
and the last steps of r12-e (16 minutes to the end of the tree step, global
route 11:10, detailed route and TX ECO 43:45, final report with both ECOs
7:38). Its databases from the tree step to the final one, its final DEF and
netlist and its seven compared views are release-11's byte for byte, and its
per-lane reports are those in handoff/. ``make interface-report`` on its
final database gives the interface sheet's figures, line for line those of
r12-e. All twelve own checks passed:

::

   xcheck passed
   scan-sim passed
   lane-report passed
   clock-report passed
   port-hold-report passed
   hold-near-report passed
   inner-setup-report passed
   util-check passed
   vt-check passed
   hold-buffer-check passed
   views-lef-check passed
   views-liberty-check passed

make's ``signoff run``:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  slack        42 of 42 items passed, 165 s
   PASS  clocks       28 of 28 items passed, 592 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hatchettite_bert: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run --release`` on the same build, 17 minutes:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hatchettite_bert: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.2 against release 1.1
-------------------------------

Release 1.1's figures are release-9's and release-10's final database (the
hold-buffer classes from census-1.1, the same layout rebuilt to global
route). Release 1.2's are release-12's. Slack and clock figures are at SS on
the extracted wires unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - hold buffers, total
     - 4,541 (all BUFx2 but one)
     - 1,390 (1,368 HB4xp67)
   * - scan inputs
     - 1,975
     - 185
   * - RX FIFO entries and RX lane
     - 679
     - 380
   * - SRAM inputs
     - 783
     - 223
   * - TX pin registers
     - 625
     - 260
   * - analyzer and generator pipes
     - 290
     - 273
   * - engine, ring, scan enable and other
     - 189
     - 69
   * - SRAM clock pin slew
     - 227 to 229 ps at the worst SRAM, 138 to 146 ps at the next ten
     - 59.0 ps worst (``make clock-report``)
   * - SRAM clock route against pins' distance
     - sram_clk_0 2.97 after the first route (106.6 um for 35.9 um)
     - every net within the check; sram_clk nets of 1.0 to 2.5 um routed in
       2.4 to 4.1 um, feed nets of 0.4 um in 1.1 to 1.9 um (5 um floor)
   * - clk_core insertion and skew, SRAM clock pins included
     - 316.2 ps, 70.4 ps
     - 305.7 ps, 52.7 ps
   * - register clock pin slew at TT (sign-off)
     - 56.7 ps
     - 59.98 ps (limit 60)
   * - worst clk_core path inside the block
     - +46.3 ps
     - +69.0 ps
   * - TX setup after the route-stage ECO
     - +3.8 / +3.1 ps (83 cells to SLVT)
     - +3.4 / +3.2 ps (66 cells to SLVT)
   * - worst hold (sign-off)
     - +4.6 ps at FF
     - +7.5 ps at FF, no hold ECO swap
   * - cell area (sign-off)
     - 7,243.8 um2
     - 7,054.7 um2
   * - standard cells
     - 55,067
     - 51,928
   * - power (sign-off)
     - 177.1 mW
     - 176.99 mW
   * - IR drop, VDD
     - 1.66%
     - 1.64%
   * - tree stage, global-route stage (wall time, repairs included)
     - 5:30, 50:52 (census-1.1)
     - 6:20, 12:27 (release-11)

Not met, or not checked
-----------------------

- Target 2 is held with a floor: pins closer than 5 um are taken 5 um apart
  (HB_SRAM_CLK_ROUTE_FLOOR_UM), because the nets of 0.4 to 1 um that the
  channel rows leave take 1.1 to 4.1 um of route on cells 0.54 um wide. Taken
  literally, the 1.5 bound fails those nets (ratios up to 3.27).
- The register clock pin slew at TT is 59.98 ps against sign-off's 60 ps
  (u_engine0.u_gen_pipe.slot_state[0]), where release 1.1 had 3.3 ps to spare.
  It passes, but with almost nothing left.
- The RX FIFO entries (370 buffers) and the TX pin registers (260) keep the
  skew of their designed clock branches, and were not changed.
- The time of the hold repairs alone was not measured; the table gives the
  stages' wall times, with both corners loaded.
- The output slews at the alarm and ring pins rose (lop1 140.0 ps at SS
  against 54.0 ps on release-7's layout), within the 250 ps limit of the
  constraints. The cause was not examined.
