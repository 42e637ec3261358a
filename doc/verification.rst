==============================
Hatchettite-BERT verification
==============================

The design is verified against *Hatchettite-BERT architecture* and
*Hatchettite-BERT interface*. A reference model in Python is written from them
before the RTL, and it produces golden vectors. The self-checking top-level
testbench is written from the same documents, independently of the RTL, and
carries its own reference. Unit testbenches cover each unit's hazards at a
level that the top cannot reach in a short run. The installed ``signoff``
command then judges the bench, coverage, mutants, gate-level runs and the
layout. A check that cannot run fails. Every check of the project's own must
be seen to fail once on a broken copy of its unit or input, made in the build
folder and never committed, before its passes are trusted.


Reference model
===============

The package ``model/`` uses the Python standard library only. It holds the six
O.150 sequences with the bit order, state convention and window of the
specification, the generator (with zero-state substitution, inversion and
inject), the analyzer (prediction, error count over the valid bytes, sync
state machine, reseed, saturating counters) and the tables and ring at
transaction level.

At transaction level the segments of one engine are processed strictly in
order, and a ring access takes effect between two segments. The model
therefore does not say which segments in flight a ring access affects. The
bench and the unit tests check those cases against the outcomes in
*Hatchettite-BERT interface* (section Where requests meet).

``make model-test`` runs ``model/test_model.py``. It compares the sequences
with a separate serial LFSR, checks the period 2^n - 1 of PRBS-9, PRBS-11 and
PRBS-15, checks that the state after c bytes equals the last n bits sent, and
covers the sync rules, counter saturation and frame round trips.


Golden vectors
==============

``model/gen_cases.py`` writes the vectors into ``tests/cases/``, and
``tests/cases/README.rst`` gives their columns. ``make cases`` regenerates
them, and ``make cases-check`` regenerates them into the build folder and fails
on any difference from the committed files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``patterns.txt``
     - every polynomial, count, inversion and inject, from all ones, a fixed
       state and the all-zero state, with the next state and the TX word
   * - ``sequences.txt``
     - the first 256 bits of each sequence from all ones
   * - ``analyzer.txt``
     - directed scenarios for forwarding distances 1 to 5 across a loss and a
       reacquire, all-zero and inverted all-ones input, and reseed at 1, 3, 4
       and 16 bytes, with the expected result of every segment
   * - ``ring_frames.txt``
     - request frames and expected responses for read, write, read-and-clear,
       status and hop counts, for blocks at positions 0 and 2


Testbench
=========

``tb/hatchettite_bert_tb.sv`` instantiates the design once as ``dut`` and
drives every port. Its reference has a serial LFSR per polynomial, per-channel
generator and analyzer state, the sync state machine and counters, and a ring
master that builds frames, collects responses and times out. It reads the
built POLY_COUNT from the status word and skips polynomials that are not
built. Verilator 5 builds it (``make bench``), and it runs once for each entry
of ``bench.plusargs`` in ``design.json`` with ``+period_ns=1.071674`` added.
A run passes when its last line is ``BENCH PASS``, and all runs together take
less than 40 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``+test=workload``
     - full load on both request ports and both RX lanes with 16-byte
       segments and back-to-back repeats, every TX segment, counters read back
       at the end. Prints ``FIGURE throughput_gbps`` (goal 238.8 or more) and
       ``FIGURE tx_latency_cycles`` (goal 5 or less), and gives the activity
       for power.
   * - ``+test=patterns``
     - every built polynomial and count with inversion and inject, bit-exact,
       and ``patterns.txt`` replayed
   * - ``+test=forwarding``
     - same-channel sequences 5,5 and 5,9,5 and 5,9,9,5 and 5,x,x,x,5 across a
       loss and a reacquire, with counters and alarms, and ``analyzer.txt``
       replayed
   * - ``+test=lockup``
     - all-zero input and inverted all-ones input after a loss never
       reacquire, and a request right after the table clear sends the
       all-ones-state pattern
   * - ``+test=ring``
     - writes, reads and read-and-clear against traffic on the channel in
       every cycle and every third cycle, read-and-clear sums, the held write
       on a busy write port with no replayed bytes, the busy answer, hop
       counts and cut-short frames
   * - ``+test=resets``
     - each reset alone in mid-traffic and at each step of a ring access, a
       transfer at the first accepted edge and at the edges before it (see
       `Reset edges`_), and reset values read back after a core reset
   * - ``+test=reseed``
     - loss and reacquire for every built polynomial at 1, 3, 4 and 16 bytes
   * - ``+test=phases +phase=250``, ``+test=phases +phase=700``
     - RX lanes at two phases against clk_core
   * - ``+test=saturation``
     - counters preset near their limits by ring writes, then saturated

Reset edges
-----------

Each reset is asserted alone while requests run on both engines and a ring
access is in flight. Edge 1 is the first edge of the port's clock at which the
synchronized domain samples the pin high, and edge 0 the last at which the pin
is low. A transfer is offered at every edge in the table, and the bench fails
when an ignored one has any effect or a taken one differs from the reference.

.. list-table::
   :header-rows: 1

   * - Reset
     - Port
     - Ignored
     - Taken
     - Effect checked
   * - rst_core_n
     - req0, req1
     - every request sampled up to clk_core edge 130
     - edge 131
     - reset-state pattern on the TX pins after edge 135
   * - rst_core_n
     - rx0, rx1
     - rx_fclk edge 2 after clk_core edge 130
     - rx_fclk edge 3
     - analyzer word after one clean segment
   * - rst_core_n
     - ring_in
     - read whose last byte is sampled at ring_clk edge 1
     - last byte at ring_clk edge 2
     - reset word returned after the table initialization
   * - rst_rx0_n, rst_rx1_n
     - rx0, rx1
     - rx_fclk edges 0, 1 and 2
     - rx_fclk edge 3
     - counters and analyzer word
   * - rst_ring_n
     - ring_in
     - frame starting at ring_clk edge 3
     - frame starting at edge 4, valid low at edge 3
     - response frame

The interface gives only a bound for the RX lanes after a core reset, so the
bench checks the edge the RTL gives. The ready flag rises at clk_core edge 130,
crosses a two-flop synchronizer on rx_fclk and then enables the capture of the
next edge through accept_q, so the first rx_fclk edge after clk_core edge 130
counts as edge 1 in that row. The ignored segments carry bit flips, so taking
one of them shows in the counters or in the analyzer state.

Status summary
--------------

Release 1.3 adds loss_seen and loss_channel to the status word. The bench's
changes for it are held in ``eco/tb.patch``, and ``eco/design.patch`` adds
the run ``+test=status``. ``make eco1-src`` applies both with the RTL patch to
a copy under ``build/eco1``.

The reference loads an engine's summary from the loss events on its lopN
pins, each at the clk_core edge after which it is first visible there,
because the summary is loaded at the same edge as the alarm output register.
For a status access the ring master takes L as the ring_clk edge that
samples the last byte and places edge c at the fourth clk_core edge after the
first one that follows L + 2. A zero-delay simulation never resolves the
request synchronizer late, so the fifth edge that the interface allows is not
accepted. The word returned is the reference word as it stood before edge c,
and a read-and-clear keeps only the loss events from edge c on.

A loss is made with one errored segment after a ring write of an analyzer
word in sync with three errored segments in its history. On an idle lane the
delay from a segment to its loss is constant, so the previous loss gives the
delay and the bench can place a loss on a chosen edge. The bench fails when a
loss lands on another edge than the one planned. Each test prints its name
and ``pass``.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - zero after reset
     - both engines read zero fields by operations 0 and 3
   * - loss on one engine
     - a loss on engine 0 (channel 0x155) sets its fields and leaves engine
       1 at zero, and a loss on engine 1 (channel 0x0AA) leaves engine 0's
   * - reacquire
     - a reacquire leaves cleared fields at zero and set fields unchanged
   * - second loss
     - a later loss and a loss at the next edge keep the first channel
   * - plain read with overflow
     - lane 1 at 0.8 times the clk_core period overflows its FIFO, and
       operations 0 and 3, twice each, return overflow and both fields
       unchanged
   * - write
     - writes of zeros and of ones are answered done with zero data and
       change no field
   * - read-and-clear
     - read-and-clear of the other three tables leaves the fields, and of
       the status word returns overflow and both fields, clears them and
       leaves the other engine's
   * - clear at edge c
     - each row of the clear table, with loss_seen 0 and 1 before the
       losses, on engine 0 with L + 2 at 0.25 to 0.45 of a clk_core period
       after an edge and on engine 1 at 0.7 to 0.9 (20 cases)
   * - core reset
     - with loss_seen set on both engines and traffic running, a
       read-and-clear whose last byte is sampled at ring_clk edge 2 of the
       release (edge c 131) returns zero fields for both engines, and the
       next loss sets them
   * - rx0 reset, rx1 reset
     - with loss_seen set and the other lane and both request ports
       running, a read-and-clear whose edge c is the first clk_core edge
       after the pin rises returns the fields as they were, and a loss whose
       segment entered the analyzer before the reset sets the cleared fields

RX lanes with a still clock
---------------------------

From release 1.3 on, rx_fclkN may be still during a reset and the table
initialization. The bench holds a lane's clock low through ``rx_clock_on``,
and ``eco/tb.patch`` adds the parts below to the resets run, all on lane 1
and engine 1, since sign-off allows twelve runs and the twelve are taken. The
run starts with rx_fclk1 held from power-up for rx_clock_late, then makes
release 1.2's reset checks and then the other three parts. Each part prints
its name and ``pass``.
Every reset pin falls at time 0, because the simulator applies an
asynchronous reset only at an edge, and without one the reset flops of a lane
whose clock has no edge yet would keep their power-up value. A channel is
primed by a ring write as hunting with seven clean segments and the state on
the sent pattern, so that one clean segment gives a reacquire event on lop1.
Any lop1 event that no test segment explains fails the run.

.. list-table::
   :header-rows: 1

   * - Part
     - Checks
   * - rx_clock_late
     - rx_fclk1 has no edge from power-up until about 4.7 us after the
       resets are released, while lane 0 and both request ports carry
       traffic. Engine 1's status word reads 0x400 before it starts. Of
       segments with bit flips on a channel in sync at its edges 1, 2 and 3,
       only that of edge 3 is taken, and likewise at edges 1 to 3 after
       rst_rx1_n is held low for three of its edges. 16 segments sent from
       its 10th edge and 16 more sent from edge 20 of the release each
       reacquire, with the analyzer and counter words read back
   * - rx_core_reset_still
     - 20 segments are analyzed, rx_fclk1 stops, and rst_core_n is held low
       for three cycles. Once the tables are initialized and 16 channels
       written again, rx_fclk1 restarts and all 16 segments sent from its
       10th edge reacquire. The 20 earlier channels read the reset word with
       zero counters, and the status word reads 0x400
   * - rx_reset_still
     - 20 segments reacquire, rx_fclk1 stops, and rst_rx1_n is held low for
       three clk_core cycles and released. rx_fclk1 then runs 200 edges with
       nothing sent, and the 20 channels' analyzer and counter words are
       unchanged
   * - rx_core_reset_short
     - rx_fclk1 runs 0.3 ns after clk_core, and rst_core_n is low from 0.1 to
       0.25 ns after a clk_core edge, so an rx_fclk1 edge samples the engine's
       ready before the core's ready register falls. Errored segments at every
       rx_fclk1 edge until edge 2 after clk_core edge 130 are ignored (eight
       channels in sync with three errored segments in their history, whose
       rows are initialized late, would give a loss), and of edges 1 to 3
       after edge 130 only that of edge 3 is taken

Both edge checks require edge 3, the edge that a zero-delay simulation gives,
and would fail on edge 4, which the interface allows when the ready
synchronizer resolves late. A segment taken during the initialization leaves
no trace in the tables, which the initialization overwrites, so
rx_core_reset_short sees one only through a loss alarm up to about edge 100.
   * - ring reset
     - a read-and-clear dropped in the node by a reset asserted 2 ns after L
       leaves the fields, which the frame with its first byte at ring_clk
       edge 4 reads, and one reset after its edge c clears them although its
       response is lost
   * - ring reset before edge c - 1, before edge c
     - on each engine, with loss_seen set and traffic running, rst_ring_n
       falls a quarter clk_core period after edge c - 2 or after edge c - 1
       of a read-and-clear. The frame at ring_clk edge 4 reads the fields
       kept in the first case, where the core takes the access and drops
       it, and cleared in the second

The run takes about 1 s. Traffic in the reset tests comes from channels that
receive clean segments only, so that no loss other than the planned ones
changes the fields while a read is in flight.


Unit tests
==========

Each script builds its testbenches with Verilator into its own build folder
and exits non-zero on a failure.

.. list-table::
   :header-rows: 1

   * - Script
     - Covers
   * - ``tests/unit/run_gen.sh``
     - PRBS networks and windows against a serial LFSR for every polynomial
       and count, the generator pipeline at distances 1 to 4, inversion,
       inject, zero-state substitution, the 5-cycle latency, ring accesses
       against traffic with the held word, the busy answer, and the SRAM
       model's result for a read and a write of one word at one edge
   * - ``tests/unit/run_ana.sh``
     - ``hb_ana_pipe`` against a sequential reference at distances 1 to 5
       across a loss and a reacquire, lock-up inputs, ring accesses and
       read-and-clear against traffic, the held word and the busy answer
   * - ``tests/unit/run_peri.sh``
     - the RX FIFO at several phases with overflow and each reset alone, a
       chain of four ring nodes with hop counts, insertion and a node reset in
       mid-frame, and the handshake with each side reset at each step


Coverage, mutants and gate-level runs
=====================================

These are judged by ``signoff`` from the bench runs above.

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - From
   * - mutants
     - 26 of 30 caught over all modules and 14 of 20 in control logic
     - the first landing whose bench passes
   * - coverage
     - 90% of lines and branches over all runs, in CI
     - RTL freeze
   * - gate-level
     - every run passes on the synthesized and the final netlist, from three
       random starts and from all ones
     - the first netlist

A surviving mutant is answered with a better test. The gate-level runs use the
project's own model of the macro and hold scan_en at 0.

The probe bench ``hb_mutant_tb`` (tests/mutants) wraps the top-level
testbench and runs ``+test=ring`` and ``+test=resets`` with two internal
probes. A counter bank's read enable must only be asserted two edges after a
segment read the same engine's analyzer bank, or for a pending ring read or
read-and-clear of that bank. The core-side copy of a ring access must only
change at the edge that raises ``acc_valid``, and equal the ring side's word
there. It counts for coverage and mutants, but not for gate-level runs or a
release. The mutants check simulates a flattened netlist that keeps no
internal names, so the second probe acts on RTL runs only.


Project checks
==============

The following scripts cover targets that ``signoff`` does not measure. Each
fails on a missing tool or file, a time-out or a line it does not understand,
and each was seen to fail on a bad input (run record *The project's own checks
on bad inputs*).
``make signoff`` runs them all on the final database, and a check that fails
there must stand in ``signoff/pending`` under its own name.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - scan shift simulation (``make scan-sim``)
     - each of the eight chains of the final netlist, traced from its scan_in
       through SI and QN to its scan_out, stays in one clock domain and ends on
       no synchronizer, and zeros, ones and random bits shifted at 10 ns come
       out after the traced length with the traced inversion, with no X
   * - four-state simulation (Icarus, ``make xcheck``)
     - no control output (the valids, the forwarded clocks,
       ``ring_out_valid``) and no field qualified by a valid is unknown on the
       RTL from X, in 800 clk_core cycles after all resets are released
       together and then in 400 cycles after each reset pin alone is asserted
       for 40 cycles in mid-traffic and released, each of which must also show
       TX segments on both lanes and a ring response
   * - per-lane report (``make lane-report``)
     - every RX capture flop has setup and hold slack, and every TX pin has
       setup and hold slack against its tx_fclk edge, for each lane at SS and
       at FF, one corner a session
   * - utilization (``make util-check``)
     - cells and macros over the core lie between 40% and 75% (the floorplan
       check holds the floorplan to 48% within 1 point)
   * - SLVT share (``make vt-check``)
     - at most 28% of cells are SLVT
   * - clock figures (``make clock-report``)
     - clk_core within 350 ps of insertion and 80 ps of skew over its
       registers and SRAM clock pins, each rx_fclk within 120 ps and 30 ps
       across its capture flops, at SS
   * - M7 obstructions of the hand-off LEF (``make lef-check``)
     - size and pins match the database, every reserved M7 track is free of
       obstruction across the block, and every other M7 track is obstructed
   * - gaps by edge length (``make gap-check``)
     - on the whole final GDS, every facing pair of edges of M1, M2 and M3 is
       at least the gap that the ASAP7 design rule manual's M1-M3 table sets
       for their lengths (S.1 to S.5: 18, 25, 27, 31 and 31 nm); seen to fail
       on small drawn layouts, one gap under each rule (``make gap-cases``,
       in CI)

The flow adds its own checks before global placement in CI: no unconstrained
endpoint, no constraint that matches nothing, no illegal macro and no
unconnected supply, and a script that holds the placed design to the
floorplan and scan targets. The grid stage stops on any V7 cut of the supply
grid with less than 11 nm of M7 along its strap, and ``make flow-check``
requires that check to fail on the grid with the strap pieces that hold the
enclosure removed.


Estimates
=========

fakeregfile_128x64 has only a typical Liberty view, timed with a 10% derate,
and its power is taken as 1.8 mW. Timing through the macro pins, power and IR
drop rest on these figures and are estimates.
