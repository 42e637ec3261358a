=================================
Hatchettite-BERT design review
=================================

Before design work the plan was checked by working concrete cases through it,
and only faults that could be shown with a failing case were kept. R1 to R9
come from the first pass over the plan and S1 to S6 from a second pass over the
revised plan. Every fix is now part of *Hatchettite-BERT architecture*. Bench
runs are named by their plusargs, and unit tests by the script that runs them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - All forwarding was resolved in A2, but the sync fields form in A4 and
       the counters in A5. Channel 5 at 100 errors receives segments with 3
       and 2 errors back to back and ends at 102. The sequence 5, 9, 5 with
       errors raises a second loss event. The A4 in-sync output also steered
       the A3 segment of another channel.
     - Each field is forwarded into the stage that uses it, with one-cycle
       loops in G3, A3, A4 and A5. The A4 in-sync output selects only for a
       live segment of the same channel.
     - ``+test=forwarding``, ``tests/unit/run_ana.sh``
   * - R2
     - high
     - A hunting channel reseeds from an unequipped (all-zero) input, predicts
       zeros, and declares sync after 8 segments without counting an error.
       Cleared generator words sent zeros, and an inverted channel locked onto
       AIS the same way.
     - The generator replaces an all-zero state by all ones, the analyzer
       counts a segment predicted from an all-zero state as errored, the
       reseed removes the inversion, and the initialization writes an all-ones
       PRBS-9 state.
     - ``+test=lockup``, ``tests/unit/run_ana.sh``
   * - R3
     - high
     - A ring write to a channel that traffic reads every third cycle (one
       STS-768c), on a bank that other channels keep busy, waits for a free
       cycle without limit, and the single outstanding access blocks the
       whole ring.
     - A ring write becomes the youngest producer of its word, reads capture
       an in-flight write-back, counters have read-and-clear, and any access
       still waiting after 1,024 cycles is answered busy.
     - ``+test=ring``, ``tests/unit/run_gen.sh``, ``tests/unit/run_ana.sh``
   * - R4
     - high
     - rst_ring_n alone during a pending access leaves the core holding the
       old request, and its acknowledge later completes an unrelated read. A
       core reset alone replays the last access after the clear.
     - Each side's reset reaches the other side of the handshake through a
       synchronizer, both restart from idle, and an access discarded by a
       reset gets no response.
     - ``+test=resets``, ``tests/unit/run_peri.sh``
   * - R5
     - medium
     - The generator's state was the next n bits to send while the reseed took
       the last n bits received. A reseeded PRBS-31 channel then predicted 31
       bits late (54 of 128 bits wrong) and never reacquired.
     - The state is the last n bits of the sequence, and the next state is the
       n-bit window that ends at the segment's last bit, over predicted or
       received bits alike.
     - ``+test=reseed``, ``+test=patterns``, ``model/test_model.py``
   * - R6
     - high
     - TX registers on an early branch fall outside sign-off's window of
       53.6 ps around the mean clk_core arrival, the early branch gains nothing
       because the shared path is credited anyway, and the 25 ps setup
       uncertainty of tx_fclk was left out of the 70 ps window.
     - The TX registers stay on the main tree, tx_fclk comes through an
       inverter and a delay cell from the lane's own net, and the budget is
       31 ps late and 48 ps early at SS. Mode shift and ring_clk have their
       own period entries in the limits.
     - one-lane TX timing study at SS and FF, per-lane report, sign-off port
       budgets
   * - R7
     - high
     - Clock gates on the FIFO entries add a level to rx_fclk. The mean
       insertion over its 1,290 sinks is then about 141 ps against 120 ps,
       and the capture flops sit 64 ps from that mean.
     - No clock gates on rx_fclk. The FIFO entries are written through hold
       multiplexers.
     - placement-stage rx_fclk estimate, per-lane report after clock tree
       synthesis
   * - R8
     - medium
     - A single row of twelve macros with their channels fills nearly the
       whole width of the planned core, so the macros and not the 48%
       utilization set the outline. The cell area used was a figure from
       after repair, and an itemized count gives 29,000 to 35,000 cells
       rather than 50,000.
     - The outline comes from the first synthesis area with scan cells at 48%,
       and the macro arrangement is chosen between two candidates at global
       route. A short count is reported and the planned size corrected, with
       no logic added.
     - first synthesis cell count, floorplan run record comparing ROW12 and
       ROW6X2
   * - R9
     - medium
     - The platform's Verilog model of fakeregfile_128x64 has one port and ORs
       its writes, so the clear does nothing, written-back states stick at all
       ones, and the netlist does not bind to it.
     - The project has its own two-port model with the LEF's pin names, masked
       writes and a defined result for a read and a write of one word at one
       edge.
     - bench on RTL, ``tests/unit/run_gen.sh`` (same-edge read and write);
       the bench on both netlists is planned with the gate-level runs
   * - S1
     - high
     - A ring write to channel X waits in H_g because the bank's write port is
       busy in every cycle. A request of X takes H_g, sends its bytes and
       writes back, but H_g still ranks as the youngest producer, so the next
       request of X takes it again and sends the same bytes.
     - The held word ranks older than any segment that took it, and it is
       discarded at that segment's write-back.
     - ``+test=ring``, ``tests/unit/run_gen.sh``, ``tests/unit/run_ana.sh``
   * - S2
     - high
     - A read-and-clear reads the SRAM and writes zero while a segment of the
       channel is between its counter read and its write-back. The write-back
       then restores the old count, or, if the segment is killed, its errors
       are lost.
     - With a segment in flight the clear happens at its A5. The sum is
       returned, C takes zero, and younger segments keep their additions.
     - ``+test=ring``, ``tests/unit/run_ana.sh``
   * - S3
     - high
     - Counters read with the analyzer word at edge a+1 and written at a+6 need
       forwarding from five older segments, but only C fed A4 and A5. In
       5, x, x, 5 the first segment writes at a+3, after the read, and its
       errors are lost.
     - Counters are read in A3 (edge a+3), and every producer whose write edge
       is at or after the read edge forwards: C into A5, C into A4 and W_c
       into A4.
     - ``+test=forwarding``, ``tests/unit/run_ana.sh``
   * - S4
     - high
     - A response carried a hop count like a request. Passed on with hop 0, it
       was taken by the next block as a request.
     - Every response starts at hop 255 and is never taken. The master takes
       all responses and finds the sender from the hop count left.
     - ``+test=ring``, ``tests/unit/run_peri.sh``
   * - S5
     - medium
     - A node reset in the middle of a passing frame resumes counting from
       that point, reads a data byte as a hop count, and misaligns every later
       frame at that node and after it.
     - Frames are delimited by valid, frames cut short or too long are
       discarded, and after a reset the node ignores its input until valid has
       been low.
     - ``+test=resets``, ``+test=ring``, ``tests/unit/run_peri.sh``
   * - S6
     - high
     - The M7 routing obstructions that keep the block off the reserved tracks
       were also to go into the LEF. The chip's router would then see the
       reserved third blocked and the block's own M7 wires open.
     - The LEF shows the reserved third open and obstructs the block's own M7
       tracks. The routing obstructions are used only while the block is
       routed.
     - ``make views-lef-check``: passes on a floorplan with the M7 straps
       centred on their tracks; the first full pass, with the straps 16 nm off,
       fails it on 60 of 724 reserved tracks
