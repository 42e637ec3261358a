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

ECO 1: loss summary
===================

The specification change and the ECO plan of release 1.3 (see *ECO 1: loss
summary* in *Hatchettite-BERT architecture*) were checked the same way before
the RTL patch was written, by working concrete cases through them. E1 to E7
are serious and E8 to E18 minor. The bench's named tests are sections of
``+test=status``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - The changed response bits hold their value through a feedback
       multiplexer, so their cones in the ECO netlist start at
       ``rsp_rdata[16]$_DFFE_PP_`` itself, a name that the database has as
       ``rsp_rdata[16]$_SDFFCE_PP0P_``. The cones of the new flops start at
       flops that the database does not have yet.
     - Start registers are matched by name without the synthesis suffix, the
       new flops are created before any connection, and the plan stops on a
       start point that it cannot match.
     - ECO run (plan and apply logs), sign-off ``equiv`` of the ECO
       configuration
   * - E2
     - high
     - The nearest leaf with room can sit behind a clock gate of a pipeline.
       With its enable low at the edge of a loss, loss_seen stays 0.
     - Only clk_core leaves with nothing but buffers and inverters between
       them and the clock pin are taken.
     - ECO run (leaf table), ``+test=status``, sign-off ``equiv``
   * - E3
     - high
     - A leaf was to be judged by the new flop's own pin. A far sink of the
       same leaf can pass 60 ps at TT while the new pin reads less.
     - A leaf is taken only when its worst sink is at or below 55 ps at TT on
       release 1.2's extracted wires, with at most two new sinks a leaf, and
       every clock pin is judged again at TT by sign-off on the ECO database.
     - ECO run (leaf table), sign-off ``clocks`` and ``electrical``
   * - E4
     - high
     - A new flop F stitched after flop A but clocked by a later leaf fails
       hold on the shift path from A at FF, and shift paths are not timed
       with scan_en at 0.
     - F goes ahead of its chain neighbour B and takes B's leaf, so the path
       from A keeps the timing it had into B and the path from F into B has
       no skew. The flow's constraints leave scan_en free, so shift paths are
       timed in the ECO's sessions, and sign-off times mode shift.
     - ``make scan-sim`` on the ECO database, sign-off ``slack`` (mode shift)
   * - E5
     - high
     - Repair of new nets alone misses existing paths that the ECO loads or
       reroutes (the Y stage registers drive 40 to 60 um more wire), and
       sinks that share a leaf with a new flop.
     - Every net whose pins change is rerouted and counted as touched, and
       every endpoint on a touched net is reported and repaired at SS and FF.
     - ECO run, sign-off ``slack`` at SS and FF in both modes
   * - E6
     - high
     - The final stage's inner and hold ECOs act on the whole design after
       the rows are filled, so they could change untouched paths.
     - The ECO's final stage writes the database and GDS without those ECOs.
       They are threshold swaps only and would move no cell.
     - Sign-off ``frozen`` (placement), ECO run record
   * - E7
     - high
     - Choosing changed registers by a changed suffix can miss a register
       whose next state changed while its suffix did not.
     - A register is changed when its cone in the ECO netlist reads a new
       register. Only the new registers' inputs and the status word change in
       the RTL, so no other register can change. Sign-off ``equiv`` of the
       ECO configuration proves the whole database against the ECO netlist.
     - Sign-off ``equiv`` and ``rtl`` of the ECO configuration
   * - E8
     - medium
     - The new flops' scan-enable pins were not connected.
     - Each new flop takes the scan-enable net of its chain neighbour.
     - ``make scan-sim``, sign-off ``gatesim``
   * - E9
     - medium
     - The nearest scan flop can be a ring_clk flop of ``hb_ring_access``'s
       neighbourhood, which would join a clk_core flop to chain 7.
     - Only flops on clk_core leaves are candidates.
     - ``make scan-sim``, sign-off ``crossings``
   * - E10
     - medium
     - The leaf of ``u_engine0.u_gen_pipe.slot_state[0]`` (59.98 ps at TT) can
       still rise by coupling to a new route beside it.
     - Its slew is judged at TT on the ECO database by sign-off.
     - Sign-off ``clocks`` and ``electrical``
   * - E11
     - medium
     - Placing a cell at the mean of its connected pins is undefined while
       those pins are on other new cells.
     - Cells are placed in rounds from the placed start points inwards.
     - ECO run
   * - E12
     - medium
     - The estimate of nets rerouted left out repair buffers' nets and the
       input nets of removed cells.
     - The estimate was recounted to 650 before the first ECO run.
     - Sign-off ``goals`` of the ECO configuration
   * - E13
     - medium
     - An area bound equal to the area that the ECO adds can never fail.
     - The bound is release 1.2's plus the plan's estimate of the added area,
       fixed before the first ECO run.
     - Sign-off ``goals`` of the ECO configuration
   * - E14
     - medium
     - A loss was tied to the edge at which the lop pins rise, but back to
       back losses do not rise again, and the clear table read differently
       for pairs of losses.
     - A loss belongs to the edge that loads the alarm register, and the
       fields after edge c are given by one rule, with the paired cases in
       the table.
     - ``+test=status``
   * - E15
     - medium
     - Edge c had no bound, so a clear 40 cycles late would have passed.
     - Edge c is placed in clk_core edges after the ring request, and during
       the table initialization.
     - ``+test=status``
   * - E16
     - medium
     - "Zero after a core reset" ignored losses and overflows after traffic
       resumes.
     - The row is limited to reads before the first such event.
     - ``+test=status``
   * - E17
     - medium
     - A ring reset can lose a cleared summary with its response.
     - No design fix, since holding the clear would need an acknowledgement
       from the master. Software reads the counters after such a reset.
     - ``+test=status``
   * - E18
     - medium
     - A write or plain read did not say what it does to the overflow bit.
     - A write and a plain read change no field of the status word.
     - ``+test=status``

One further point was noted and left: the specification gives no bound on how
long the core side still reads segments after rst_rxN_n falls. That text is
release 1.2's and the loss summary follows the lop pins whatever the bound.
