ECO 1 with the RX lane resets
=============================

Release 1.2's RX lanes take a reset only while their rx_fclk runs. A lane
whose clock is still through a core reset and the table initialization, as
when a mapper lane comes up after the block, never accepts a segment: its
``ready_stale_q`` is set while the lane's copy of the core reset is low and
clears only when the synchronized engine ready reads low at an rx_fclk edge,
which never happens once the clock starts after the initialization. The FIFO's
write side (pointer, Gray copy, settling count, overflow toggle) is reset at
an rx_fclk edge too, so a core or RX reset with the clock still clears only
the read side. The read side then sees the old (or, at power-up, random) write
pointer and delivers entries that were already delivered or never written,
and goes round the FIFO again when the write pointer jumps to zero on the
first edges.

The mend is part of ECO 1, on release 1.2's routed database beside the loss
summary (*ECO 1: loss summary and RX resets* in *Hatchettite-BERT
architecture*):

* Each lane synchronizes ``core_ready && rst_n`` into rx_fclk. The core reset
  takes that level low at once, and the lane leaves a core reset two rx_fclk
  edges after it ends, by which time its copy holds no sample from before the
  reset, so ``ready_stale_q`` is removed and ``accept_q`` follows the copy.
* ``u_sync_write_reset`` brings the lane's two RX-domain reset copies into
  clk_core, and the FIFO's read settling count passes from 2 to 3 only while
  both read high, so the read side starts only once the write side has taken
  its reset.
* The ring handshake needs no change: each side waits for the other side's
  request or acknowledge to read low three times before a new exchange, and
  a side whose clock is still keeps that level until its first edges reset
  it.

All flops stay synchronous (the reset synchronizers aside), so full scan is
kept: the 8 new flops are synchronizer stages, which the flow keeps out of
the chains, and each removed ``ready_stale_q`` leaves its chain with its
successor taking its scan input.

Bench
-----

The bench's part for these cases is in ``eco/tb.patch`` (*RX lanes with a
still clock* in *Hatchettite-BERT verification*). On the RTL as patched for
the loss summary alone, with ``+verilator+seed+1``:

.. list-table::
   :header-rows: 1

   * - part of the resets run
     - loss summary alone
     - with the mend
   * - rx_clock_late
     - fails: ``lop1: no reacquire event on channel 64``
     - passes
   * - rx_core_reset_still (run without the parts before it)
     - fails: ``lop1: no reacquire event on channel 192``
     - passes
   * - rx_reset_still (run alone)
     - fails: ``read of engine 1 analyzer channel 236 returned
       0000030d004df707, expected 0000000d00646ac9``
     - passes
   * - rx_core_reset_short
     - passes (it guards the mend, below)
     - passes

The delivered run stops at its first failure, rx_clock_late. The two other
rows were taken from a scratch copy of the bench that skips parts, not
committed. With the mend all twelve runs pass in about 20.5 s (the resets run
6.6 s and 116 us of simulated time, against its 150 us watchdog). Each part
was also run from random power-up states (``+verilator+rand+reset+2``, 16
seeds and the all-ones start) while the parts were runs of their own: 63 of
63 pass with the mend and 63 of 63 fail without it, 9 of them on
rx_clock_late with a loss event for a segment that was never sent.

Hand mutations of the mended RTL, each caught by the resets run:

.. list-table::
   :header-rows: 1

   * - mutation
     - first failure
   * - ``ready_level = core_ready``
     - rx_core_reset_short: unexpected loss event on channel 402
   * - settling count ignores ``write_ready``
     - rx_core_reset_still: channel 172, a segment from before the reset
       analyzed
   * - ``write_ready`` from ``write_reset_sync[0]`` only
     - rx_reset_still: channel 236 analyzed again
   * - ``write_ready`` from ``write_reset_sync[1]`` only
     - rx_core_reset_still: channel 172
   * - ``accept_q <= 1'b1``
     - release 1.2's core reset check (channel 124), and the status run

Both edge checks of the lane require edge 3, the edge that a zero-delay
simulation gives, and the interface's edge 4 would fail them.

Plan
----

``make eco1-plan`` synthesizes the patched RTL and compares it with release
1.2's netlist. The planner (eco/scripts/eco1_plan.py) now also takes the
registers that ``ECO1_CHANGED`` in mk/eco.mk names, whose next state changes
with no new register in their fan-in (``accept_q`` and the first stage of
``u_sync_ready`` in each lane), lists the registers that the ECO netlist no
longer has, and marks new flops as synchronizer stages as the flow does. It
found 28 new registers (8 of them synchronizer stages), 16 changed ones
(``read_settle_q[0]`` of each FIFO among them; bit 1 keeps its function) and
2 removed ones, with 331 cone gates (34 synthesis buffers, 30.6 um2) and 9.6
um2 of flops from 156 start registers. The estimates of *ECO 1: loss summary
and RX resets* in *Hatchettite-BERT architecture* were written from it before
the first run: 410 cells added, 170 removed, 720 nets rerouted and 43.9 um2,
so the ECO configuration's bounds are now 820 cells, 1,440 nets and
7,287.7 um2 (before: 380, 650 and 40.6 um2 for the loss summary alone).

The apply stage (eco/scripts/eco1_apply.tcl) creates the synchronizer flops
as the netlist's DFFHQNx1, each on the leaf of the nearest scan flop whose
leaf qualifies, and outside the chains. For a removed flop, the successor in
its chain (through any hold buffers) takes its scan input, and the flop and
its dead cone go. Nets of the old cones are now swept by name, because a
removed flop's output net can be destroyed while its input cone is swept.

Trial
-----

Trial eco1-t27 ran ``make eco1`` from commit 4ffe861 with the apply stage's
later changes below, on release 1.2 rebuilt by ``make finish`` from an empty
build folder on this machine (76 minutes in the last session's machine, 2 hours
42 minutes here, the router's first pass again leaving 14,033 violations). The
first attempt stopped in the repair: the gate that now drives each
``u_sync_ready`` first stage had 268.7 ps of slew at that flop's D pin against
250, and the repair could not buffer before a dont_touch start cell::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_rx_lane1.u_sync_ready.stage1_q$_DFF_P_/D' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net eco1_net_488

The changed registers are now left open to the repair, and the stage stops
(FLW-1029) if the repair resizes one; it resized none. The second attempt ran
the apply and final stages in 84 minutes::

  [INFO FLW-1010] ECO: 359 cells created, 20 of them scan flops and 8 synchronizer stages
  [INFO FLW-1011] ECO: 150 cells of the old cones removed
  [INFO FLW-1027] ECO: 560 obstructions, 3921.8 um, on empty tracks beside 21 untouched clock nets
  [INFO FLW-1025] ECO: 0 touched signal nets beside untouched clock wires routed again with 2 empty tracks

Detailed routing converged in one route (2,968 violations after the first
optimization pass, then 157, 1 and 0). The apply stage now writes its
removed cells (reports 6_eco1_removed.txt): the 136 of the loss summary's
trials, the two ``ready_stale_q`` flops and 12 gates, which the ECO
configuration's frozen exceptions now list.

``signoff run`` of the ECO configuration on eco1-t27 (build/signoff/eco1_t27,
8 jobs) was started before the views were rebuilt, so its rebuilt check could
not run. By the end of this record's session it had given:

``SIGNOFF FAIL ... 28 passed; failed: crossings, rebuilt, record``, in 35
minutes. Passed among the 28: lock, design, bench (12 runs), coverage, mutants,
gatesim, equiv, rtl, structure, frozen 7 of 7 (150 removed cells and 30
clock-tree changes listed), placement, routing, drc, lvs, slack (setup +3.1 ps,
hold +7.5 ps), clocks (worst clock-pin slew 59.976 ps at TT against 60), sdc,
constrained, exceptions, power (177.04 mW), ir (1.64%) and goals 8 of 8
(cells_moved 0, cells_added 436 of 820, nets_rerouted 922 of 1,440, cell area
7,087.4 of 7,287.7 um2). The three failures:

* crossings: below, fixed.
* rebuilt: no views were written.
* record: excepted_endpoints 2,420 against the 2,404 of runs/signoff.csv (eco1-t20's
  rows), the exceptions of the 8 new synchronizer flops. A ``--record`` run
  renews that row at the release.

The first crossing search found the synchronized core reset's new path into
each lane's ``u_sync_ready`` first stage as a crossing of its own. It is now
listed with scheme reset and its reason, and ``signoff run --only crossings``
then passed 12 of 12 (build/signoff/t27_cross).

Views, own checks and the whole sign-off run (eco1-t28)
------------------------------------------------------

Run eco1-t28 took eco1-t27's final database as it stood, with commit 804c852
checked out on the same build and no restart (``make eco1`` found the
database up to date). ``make eco1-views`` wrote the views in 18 minutes and
``make eco1-handoff`` copied the seven views into handoff/release-1.3; the
per-lane reports there were then copied from the own checks' lane report.
Then, side by side, ``make eco1-own-checks`` (4 threads, 47 minutes) and
``signoff run signoff/hatchettite_bert_eco1.toml -j 8 --record --out
build/signoff/eco1_t27b`` (36 minutes).

``SIGNOFF PASS hatchettite_bert_eco1: 30 passed; not applicable: antenna,
levels, faults, record`` (the record check does not apply to a run that
writes the record). Among the 30: lock, rebuilt 7 of 7 on the views now in
handoff/release-1.3, crossings 12 of 12, frozen 7 of 7, equiv, rtl, bench 18
of 18, coverage (lines 98.4%, branches 96.9%), mutants (100%, control logic
95%), gatesim 24 of 24, drc, lvs, slack, clocks 28 of 28, sdc, constrained,
exceptions, power, ir and goals 8 of 8. runs/signoff.csv's rows for
hatchettite_bert_eco1 are now this run's: excepted_endpoints 2,420 (2,404
before), timed endpoints 32,058, synthesized cells 50,109.

All twelve own checks and ``make eco1-interface-check`` passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (release-12)
     - eco1-t25 (loss summary alone)
     - eco1-t28 (both changes)
   * - setup at SS / FF, mode func (signoff)
     - +3.2 / +11.0 ps
     - +3.0 / +11.0 ps
     - +3.1 / +11.0 ps
   * - hold at SS / FF (signoff)
     - +17.2 / +7.5 ps
     - +17.8 / +6.5 ps
     - +17.2 / +7.5 ps
   * - clock pin slew at TT, worst (signoff)
     - 59.98 ps
     - 59.987 ps
     - 59.976 ps (slot_state[0]; none of 7,113 pins over 60)
   * - worst clk_core path inside the block at SS
     - +69.0 ps
     - +59.4 ps
     - +62.5 ps
   * - RX capture setup / hold at SS, worst of both lanes
     - +152.7 / +102.2 ps
     - +152.7 / +102.2 ps
     - +152.7 / +102.2 ps (no pin worse)
   * - TX setup / hold at SS, tx0 and tx1
     - +3.4, +3.2 / +25.3, +30.9 ps
     - +3.3, +3.0 / +25.2, +30.9 ps
     - +3.3, +3.1 / +25.2, +30.9 ps (no pin more than 0.1 ps worse)
   * - lop0 / lop1 / ring_out pin slew at SS
     - 102.7 / 140.0 / 100.5 ps
     - 102.7 / 140.0 / 100.5 ps
     - 102.7 / 140.0 / 100.5 ps
   * - ring_clk insertion at SS (earliest, latest)
     - 114.2, 146.6 ps
     - 115.3, 147.9 ps
     - 114.8, 147.3 ps
   * - ring_out's Liberty setup at SS against the flat timing (limit 5 ps)
     -
     - 4.9 ps
     - 4.8 ps
   * - power (signoff, TT) / static IR drop
     - 176.99 mW / 1.64%
     - 177.03 mW / 1.64%
     - 177.04 mW / 1.64%
   * - cell area / wire length
     - 7,054.7 um2 / 477,558 um
     - 7,087.5 um2 / 485,500 um
     - 7,087.4 um2 / 485,012 um
   * - hold buffers
     - 1,390
     - 1,390
     - 1,398
   * - scan chains (flops)
     - 6,999
     - 7,019
     - 7,017

The ring_clk and interface figures are from the own checks' reports
(build/eco1/reports), the rest from the sign-off run. ring_out's latest
change after ring_clk is 392.8 ps at SS and lop1's 582.7 ps (release 1.2:
391.5 and 576.7 ps). The 8 new hold buffers are the apply stage's, on the
new paths.

Against release 1.2's views: the LEF and the pin order differ only in their
first line; the chain order has the 20 loss-summary flops and no
``ready_stale_q`` (each RX chain one flop shorter, 1,281); the SDC of mode
func differs in its first line and in the 8 synchronizer stages added to the
crossings' max-delay and hold false-path lists; that of mode shift also
names u_tx_lane1.pin_data[56] for the clk_core port budgets (release 1.2:
pin_data[58]; signoff/pending row eco1-sdc-views); the Liberty models differ
in their timing figures.

``make views`` on release 1.2's final database of the same build wrote
release 1.2's views again (15 minutes), and ``signoff run`` of release 1.2's
configuration with only lock, rebuilt, crossings, constrained and sdc
(build/signoff/rel_t27) passed all five: rebuilt 7 of 7 against the views in
handoff/, so the rebuild of release 1.2 on this machine gave its views byte
for byte.

Not run: a release run of release 1.3 (two clean ``make signoff`` runs,
``--release``). On this machine a clean build of release 1.2 and the ECO
takes over four hours.
