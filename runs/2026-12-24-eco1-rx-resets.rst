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

PLAN

Trial
-----

TRIAL
