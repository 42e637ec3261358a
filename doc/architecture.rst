==============================
Hatchettite-BERT architecture
==============================

Hatchettite-BERT generates and checks PRBS test patterns for up to 1,024
SONET/SDH channels. It contains two identical engines, and each engine serves
512 channels with one segment request and one received segment in every
clk_core cycle. A request names a channel, a byte count and an error-inject
bit, and the engine sends that many bytes of the channel's pattern on its TX
lane five cycles later. A received segment arrives on an RX lane with its own
forwarded clock, crosses into clk_core through a FIFO, and is compared with the
bytes that the channel's analyzer state predicts. Bit errors and
loss-of-pattern events are counted for each channel.

Per-channel state is kept in 24 fakeregfile_128x64 SRAMs, twelve for each
engine. Setup and counter reads reach the tables over a byte-wide register ring
on ring_clk. The top module is ``hatchettite_bert``, implemented flat in ASAP7
with clk_core at 933.12 MHz (period 1.071674 ns), six times the 155.52 MHz line
reference. At 16 bytes per cycle each engine carries 119.44 Gb/s, and the block
238.88 Gb/s.

.. list-table::
   :header-rows: 1

   * - Engine
     - Request port
     - TX lane
     - RX lane
     - Alarms
   * - 0
     - ``req0_*``
     - ``tx0_*``, ``tx_fclk0``
     - ``rx0_*``, ``rx_fclk0``
     - ``lop0_*``
   * - 1
     - ``req1_*``
     - ``tx1_*``, ``tx_fclk1``
     - ``rx1_*``, ``rx_fclk1``
     - ``lop1_*``

The parameter ``POLY_COUNT`` (4 to 6) sets how many polynomials are built in.
It is 4, the value whose synthesis comes nearest the planned 50,000 cells, and
testbenches never override it.

.. list-table::
   :header-rows: 1

   * - POLY_COUNT
     - cells after synthesis (24 macros included)
     - area (um2, macros included)
   * - 4
     - 50,055
     - 12,837
   * - 5
     - 51,745
     - 13,049
   * - 6
     - 54,007
     - 13,344

Each further polynomial adds about 1,700 to 2,300 cells, fewer than the 3,000
first estimated. The ports, frames and table words as seen from outside are
specified in *Hatchettite-BERT interface*.


Segments and patterns
=====================

A segment carries 1 to 16 bytes on a 128-bit word, and its count field holds
the byte count minus one. Byte k occupies word bits 8k+7 to 8k, byte 0 is the
earliest, and bit 7 is the earliest bit of each byte. Sequence bit i (0 being
the earliest) therefore sits at word bit 8(i div 8) + 7 - (i mod 8). Bytes
beyond the count are driven as zero on TX and ignored on RX.

Each channel runs one polynomial of ITU-T O.150, optionally inverted.

.. list-table::
   :header-rows: 1

   * - Index
     - Sequence
     - Polynomial
     - n
     - m
     - Built when
     - Invert for O.150
   * - 0
     - PRBS-9
     - x^9 + x^5 + 1
     - 9
     - 5
     - always
     - 0
   * - 1
     - PRBS-15
     - x^15 + x^14 + 1
     - 15
     - 14
     - always
     - 1
   * - 2
     - PRBS-23
     - x^23 + x^18 + 1
     - 23
     - 18
     - always
     - 1
   * - 3
     - PRBS-31
     - x^31 + x^28 + 1
     - 31
     - 28
     - always
     - 1
   * - 4
     - PRBS-11
     - x^11 + x^9 + 1
     - 11
     - 9
     - POLY_COUNT >= 5
     - 0
   * - 5
     - PRBS-20
     - x^20 + x^3 + 1
     - 20
     - 3
     - POLY_COUNT = 6
     - 0

An index of POLY_COUNT or more (6 and 7 included) runs PRBS-9, but the tables
keep the index as written and return it on a read.

State
-----

The state of a channel is the last n bits of its sequence, held in a 31-bit
field ``s[30:0]``. ``s[0]`` is the newest bit and ``s[n-1]`` the oldest. Every
word that the engine writes has ``s[30:n]`` at zero, and those bits are ignored
on input. For x^n + x^m + 1 the next bit is ``s[n-1] ^ s[m-1]``, which is
b(t) = b(t-n) xor b(t-m).

Extended sequence and window
----------------------------

The pattern bits p_0 to p_127 are the next 128 bits of the sequence. Appended to
the state, oldest bit first, they form the extended sequence e of n + 128 bits,
with e[j] = s[n-1-j] for j < n and e[n+i] = p_i. After a segment of c bytes the
new state is the window e[8c] to e[8c+n-1], oldest first.

This is the modulo-2 case of the transition-matrix method (the paper on
parallel PRTS generation and checking by transition matrix, Section II). The
jumps T^8 to T^128 are windows of the extended sequence, so no matrix is
stored. One XOR network for each built polynomial computes p from s
(``hb_prbs_net``), a POLY_COUNT:1 multiplexer picks the channel's polynomial,
and a 16:1 multiplexer on the count picks the window (``hb_prbs_window``).
Constant functions build the networks from the polynomial table at
elaboration.

Lock-up, inversion and inject
-----------------------------

A state whose n bits are all zero locks the LFSR. The generator replaces it by
n ones before use. The analyzer does not replace it and counts a segment
predicted from an all-zero state as errored, so an unequipped input (all zeros)
or AIS on an inverted channel (all ones) never reaches sync.

An inverted channel sends the complement of its pattern bits in the valid
bytes. The analyzer removes the inversion from the received bits before it
compares them and before it reseeds from them.

Inject inverts word bit 7 (the first bit of the segment) after the inversion.
It changes only the sent word. The state advances over the pattern bits as
usual.


Generator pipeline
==================

Each engine takes one request per cycle and never stalls. A request offered on
the pins in cycle c is sampled at edge c+1, and every edge number below counts
from that cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
     - Register at the end
   * - G0
     - c
     - request pins
     - G0 request register beside the pins (edge c+1)
   * - G1
     - c+1
     - read address and enable to bank ``channel[1:0]``, word ``channel[8:2]``
       (read sampled at edge c+2)
     - G1
   * - G2
     - c+2
     - read data selected by bank, forwarding from R, W and the holding
       register H_g
     - G2 (state, polynomial, invert and the request)
   * - G3
     - c+3
     - last-moment forward from R, zero-state substitution, XOR network,
       window select, inversion, inject, byte masking
     - R (next state word, pattern and request, edge c+4)
   * - G4
     - c+4
     - TX output register loaded from R, write-back of R's word
       (captured at edge c+5)
     - TX output register (edge c+5), W takes a copy of R's word

The TX pins show the segment in cycle c+5 for every request. The loop that
must close in one cycle runs from R through the 2:1 forward multiplexer, the
zero-state substitution, the XOR network, the polynomial select and the window
select back to R.

Forwarding
----------

A segment takes each field from the youngest older live segment of the same
channel whose write edge is at or after its own read edge. If there is none it
takes the holding register H of that table when H holds the channel, and
otherwise the SRAM word. A segment is live unless a ring write has killed it
(see `Ring accesses`_).

For the generator the read edge is c+2 and the producer k requests older
writes at edge (c-k)+5. Forwarding is needed while (c-k)+5 >= c+2, that is for
k <= 3. The producer at k = 3 writes at the very edge of the read, and the read
returns the old word, so W keeps that word for one cycle.

.. list-table::
   :header-rows: 1

   * - Producer
     - Write edge
     - Taken from
     - Into
   * - k = 1
     - c+4
     - R (2:1 multiplexer in front of the network)
     - G3
   * - k = 2
     - c+3
     - R
     - G2
   * - k = 3
     - c+2
     - W
     - G2
   * - ring word
     -
     - H_g
     - G2
   * - k >= 4
     - c+1 or earlier
     - SRAM
     - G2

The priority is R, then W, then H, then the SRAM.


Analyzer pipeline
=================

The RX FIFO's read side loads the A0 register, and a segment that enters A0 at
edge a then moves one stage per cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
     - Register at the end
   * - A0
     -
     - FIFO read side
     - A0 (edge a)
   * - A1
     - a
     - read address and enable to the analyzer bank (read sampled at edge a+1)
     - A1
   * - A2
     - a+1
     - analyzer read data selected, LFSR fields forwarded from X, Y, W_a and
       H_a, sync fields from Y, W_a and H_a
     - A2
   * - A3
     - a+2
     - last-moment LFSR forward from X, sync-field forward from Y, prediction,
       removal of the inversion, compare into a 128-bit error vector over the
       valid bytes, zero-state flag, advance and reseed candidates, in-sync
       select, next LFSR state, counter read address (read sampled at edge a+3)
     - X (edge a+3)
   * - A4
     - a+3
     - last-moment sync forward from Y, error popcount, sync state machine,
       alarm event, counter read data selected with forwarding from C, W_c and
       H_c
     - Y (edge a+4), the full analyzer word with the error count and events
   * - A5
     - a+4
     - analyzer write-back of Y's word (captured at edge a+5), last-moment
       counter forward from C, saturating adds
     - C (edge a+5), W_a takes a copy of Y's word
   * -
     - a+5
     - counter write-back of C (captured at edge a+6)
     - W_c takes a copy of C

The next LFSR state is chosen in A3 from two candidates. A channel that was in
sync before the segment advances to the window of its predicted extended
sequence. A hunting channel reseeds from the window of its state followed by
the uninverted received bits, which is the same window as the generator's. The
in-sync bit that makes the choice comes from the A4 state machine when the
segment in A4 is a live segment of the same channel, and from the segment's
own word otherwise. The 128-bit error reduction sits in A4 and never enters the
LFSR loop.

The one-cycle loops are:

* A3: X, 2:1 forward multiplexer, XOR network, window select, candidate select,
  X.
* A4: sync fields of Y, 2:1 forward multiplexer, state machine, Y.
* A5: C, 2:1 forward multiplexer, 40-bit add, saturation, C.

Sync state machine
------------------

A segment is errored when it has at least one bit error in its valid bytes or
was predicted from an all-zero state.

.. list-table::
   :header-rows: 1

   * - Before the segment
     - Update
     - Event
   * - in sync
     - history becomes {history[14:0], errored}, and the bit errors are added
       to the error counter. When the new history holds 4 or more errored
       segments, in_sync, history and clean count go to zero and the loss
       counter adds one.
     - loss (``lop_lost`` = 1)
   * - hunting
     - no bit errors are counted. The clean count becomes 0 after an errored
       segment and clean + 1 otherwise. When it reaches 8, in_sync goes to one
       and history and clean count go to zero.
     - reacquire (``lop_lost`` = 0)

Both counters saturate, the error counter at 2^40 - 1 and the loss counter at
65,535. Each segment gives at most one event, and the alarm output register at
the north edge takes it from Y.

Forwarding by field
-------------------

Each field is forwarded into the stage that uses it. The analyzer word is read
at edge a+1 and written at edge a+5, so producers with (a-k)+5 >= a+1, that is
k <= 4, are forwarded. The counter word is read at edge a+3 and written at edge
a+6, so (a-k)+6 >= a+3 gives k <= 3.

.. list-table::
   :header-rows: 1

   * - Producer
     - LFSR fields (state, polynomial, invert)
     - Sync fields (in_sync, clean count, history)
     - Counters
   * - k = 1
     - X into A3
     - Y into A4 (and the A4 state machine into the A3 in-sync select)
     - C into A5
   * - k = 2
     - X into A2
     - Y into A3
     - C into A4
   * - k = 3
     - Y into A2
     - Y into A2
     - W_c into A4
   * - k = 4
     - W_a into A2
     - W_a into A2
     - SRAM
   * - ring word
     - H_a into A2
     - H_a into A2
     - H_c into A4

A segment keeps the value that it has taken until the stage that consumes it.
Each stage compares only the registers that can hold a producer younger than
the ones already taken.


Tables and memories
===================

Each engine has three tables, and each table has four banks of one
fakeregfile_128x64 (128 words of 64 bits, one read port and one write port).
The bank is ``channel[1:0]`` and the word is ``channel[8:2]``, so consecutive
channels fall into different banks.

.. list-table::
   :header-rows: 1

   * - Table
     - Ring index
     - Contents
     - Reset word
   * - generator
     - 0
     - state, polynomial, invert
     - state 0x1FF, PRBS-9, not inverted
   * - analyzer
     - 1
     - state, polynomial, invert, in_sync, clean count, error history
     - state 0x1FF, PRBS-9, not inverted, hunting, counts zero
   * - counters
     - 2
     - 40-bit bit errors, 16-bit loss events
     - zero
   * - status
     - 3
     - RX FIFO overflow of the engine's lane (sticky), POLY_COUNT
     - overflow clear

The status table is a register in ``hb_ring_access`` and ignores the channel.
The bit layout of every word is given in *Hatchettite-BERT interface*. A ring
write stores the word as given, with the bits that the table does not define
stored as zero.

After the core reset each engine initializes all twelve macros in parallel in
128 cycles, writing word address i in cycle i. The request port and the RX lane
accept nothing until it ends, and ring accesses wait.

The read data of a macro holds while its read enable is low. A read and a write
of one word at the same edge return the old word. Both clock pins are on
clk_core without gating. The platform's Verilog model of this macro has one
port and ORs its writes, so the project uses its own two-port model
(``rtl/macros/fakeregfile_128x64.sv``, pin names as in the LEF, masked writes)
for RTL and netlist simulation. The model is never synthesized. Every macro
sits behind the wrapper ``hb_sram``.


Ring accesses
=============

The ring node (``hb_ring_node``) on ring_clk parses frames and hands one access
at a time to ``hb_ring_access`` on clk_core through a four-phase handshake.
``hb_ring_access`` decodes the engine, table and operation, serves the status
table itself, and passes the other tables to slots in the owning pipeline. It
takes a new access only when idle. Accesses use port cycles that traffic leaves
free, and the pipelines never stall for them.

Writes and the holding register
-------------------------------

Each table has a one-word holding register H_T (H_g, H_a, H_c). A write to
table T for channel X is accepted at an edge e when H_T is free or already
holds X. At e, H_T takes X and the word and becomes the youngest producer of
that word, and the response "done" is sent. The word is in effect for every
later segment and access from then on.

At the same edge every live segment of X that has passed T's compare point
(read edge before e, write edge at or after e) is killed for T. It loses its
write-back to T and its forwarding of T's fields. Its other outputs (TX bytes,
alarm, other tables) are unchanged. Younger segments take H_T by the
forwarding rule, in which H_T ranks below every segment that has taken it.

H_T retires in one of two ways:

* It is written to the SRAM in a cycle in which the bank's write port is free,
  a port freed by a killed write-back included. It stays forwardable through
  the cycle after its write edge, because a read at that edge returns the old
  word.
* A live segment of X that took H_T writes back. H_T is discarded at that write
  edge, because the segment's word supersedes it. Otherwise a later segment
  could take H_T again and replay bytes.

A write that waits for H_T to be free counts toward the busy timer.

Reads
-----

A read of table T for channel X returns the newest value. If a live segment of
X is in flight for T (read edge passed, write not yet done), the read captures
the next write-back of X (R for the generator, Y's word for the analyzer, C for
the counters). Otherwise it returns H_T if H_T holds X. Otherwise it reads the
SRAM in a cycle in which no segment reads that bank.

Read-and-clear
--------------

Read-and-clear applies to the counters and the status table, and acts as a
read on the other tables. If a live segment of X is in flight for the
counters, the sum that it forms at A5 is returned and C takes zero in its
place, so its write-back and its forwards give zero. Younger segments in flight
keep their additions, and successive read-and-clears therefore add up to every
error and loss counted. With no segment in flight the newest word is read (H_c
when it holds the channel, else the SRAM in a free read cycle), and a write of
zero into H_c is accepted at that same edge as a write. Read-and-clear of the status table returns the word and clears the
sticky bit.

Busy answer
-----------

An access not completed within 1,024 clk_core cycles of its arrival at
``hb_ring_access`` is answered busy and dropped, with the tables unchanged.
Only an access that waits, for a free port cycle or for the holding register,
can run out of time, for example a read of a quiet channel on a bank that
traffic reads in every cycle. Once a pipeline has committed an access (H
accepted, C cleared, SRAM read started) it completes it normally, even after
the time has run out. Waiting for the table
initialization counts toward the 1,024 cycles.


Protocol models
===============

The ordering rules between the pipelines and the ring are model-checked with
Murphi (rumur). ``make model`` builds and runs both models in
``model/murphi/``. It fails if rumur is missing, if a model reports an error,
or if a model runs past 300 s.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time (4 threads)
   * - ``ring_access.m``
     - one table slot, one access outstanding, access numbers modulo 2
     - 160
     - below 1 s
   * - ``table_pipeline.m``
     - one bank, two channels, words modulo 4, 0 or 1 error per segment
     - 3,834,992
     - about 60 s

``ring_access.m`` covers the exchange between ``hb_ring_access`` and a table
slot, clocked on clk_core. The arrival of an access, the commit, the slot's
done or busy answer, the expiry of the timer, the end of the table
initialization, a core reset and a ring-side abort can each happen at any
edge. The model checks that every access gets exactly one response (done or
busy) unless a reset or an abort discards it, that an aborted access gets no
response, that busy is never given after the access took effect, and that
slot_valid stays high until slot_done. A liveness property checks that once
resets and new accesses stop, every access ends and both sides return to idle.

``table_pipeline.m`` follows the generator pipeline (read at G1, forward select
in G2, last-moment forward from R in G3, write-back from R, W) and the counter
pipeline (read in A3, select from C, W_c and H_c in A4, last-moment forward
from C and the add in A5, write-back from C one edge later) cycle by cycle,
with the SRAM words, the holding registers H_g and H_c and the ring slot. A
generator word is abstracted as a state that advances by one per segment, and
a counter word as a sum of errors. Each segment is checked against the serial
result of its channel (a generator segment ordered at its read edge, a counter
segment at A5). After the pipeline drains, the word in H or in the SRAM must
equal the serial result. Every read must return the serial result at a point
between two segments, and read-and-clear results added to the final count must
give every error counted. An access that is not answered busy must complete at
the latest 5 edges after the last segment enters its table.

The models leave out the analyzer table, whose pipeline has the generator's
shape with one more producer distance, and the sync state machine, counter
saturation, the status table, the other banks and the second engine. The
1,024-cycle timer is an expiry that can come at any edge. The tables are run
one at a time, because together the state count passes 86 million without
finishing in five minutes. They share only the ring access, which serves one
access at a time.

Rules fixed by the models
-------------------------

* A segment killed by a ring write still forwards its fields to the younger
  segments killed by the same write. Their TX bytes, alarms and other tables
  would otherwise start from a word that misses the older segment, and the
  younger one repeats its bytes. The compare is "same channel and the same
  live state". This is exact because two writes to one table are at least
  two edges apart.
* A segment is in flight for a ring read or read-and-clear from its read edge
  up to and including its write edge, which is the same window as the kill.
  A read that reads the SRAM at the write edge of a segment of its channel
  would return the old word, because the read at that edge misses the write.
* A read-and-clear whose only in-flight segment has passed A5 waits one edge
  and then reads H_c or the SRAM.
* H is free for another channel from the edge after its SRAM write, because it
  stays forwardable through that cycle. A write of the same channel can
  replace it at any edge. H is written to the SRAM at the first edge at which
  the bank's write port is free.
* A read that captures a write-back returns the word of the oldest live
  segment in flight, which includes that segment.
* After its done pulse the slot waits for slot_valid to fall before it takes
  another access, and ``hb_ring_access`` takes its next access no earlier than
  the edge after it has seen slot_done. If both happen at one edge, slot_valid
  never falls and the next access hangs without any response.
* An abort of an access that waits for the table initialization ends it at
  once. An abort of an access in a slot waits for slot_done and drops the
  response.
* A slot commits at an edge only if slot_expired was low before that edge.

Clocks, resets and crossings
============================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Registers
   * - clk_core
     - south edge pin, chip spine
     - 1.071674 ns
     - engines, tables, TX output registers, FIFO read sides, alarms,
       ``hb_ring_access``
   * - rx_fclk0, rx_fclk1
     - west edge pin in the middle of its RX lane
     - 1.071674 ns, phase unknown
     - capture register and FIFO write side of its lane
   * - ring_clk
     - north edge pin
     - 8 ns
     - ``hb_ring_node`` and the ring side of the handshake
   * - tx_fclk0, tx_fclk1
     - clk_core inverted, through ``hb_fclk_cell``
     - 1.071674 ns
     - none (output only)

The forwarded clocks share the line reference with clk_core but are
asynchronous to it and to each other. ring_clk is asynchronous to all.

Resets
------

Each domain has an active-low reset pin and a reset synchronizer
(``hb_reset_sync``, two flops, asserted asynchronously, released
synchronously). These are the only flops with an asynchronous reset. All other
flops take a synchronous reset from the synchronized reset, or none where they
hold only data. Each domain can be reset alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - Kept
   * - rst_core_n
     - flushes both pipelines, empties both FIFOs (the read side directly, the
       write side through a synchronized copy in each RX domain), lowers the TX
       and alarm valids, drops a ring access in progress without a response,
       clears the status bits and reinitializes the tables in 128 cycles
     - nothing
   * - rst_rx0_n, rst_rx1_n
     - empties that lane's FIFO on both sides (the read side through a
       synchronized copy)
     - tables, analyzer pipeline, other lane
   * - rst_ring_n
     - drops frames in flight and any access not yet performed, then ignores
       ring input until ring_in_valid has been low for one cycle
     - tables, both engines

The core leaves reset two edges after rst_core_n is sampled high. With edge 1
being the first clk_core edge that samples the pin high, the table
initialization writes at edges 3 to 130, and the first request accepted is the
one sampled into G0 at edge 131. An RX lane reset alone lets the lane accept
from edge 3 of its rx_fclk, counted the same way, provided that the core is
ready. While the core is in reset or initializing the lanes accept nothing, and
they accept again within four rx_fclk cycles after the initialization ends.

From release 1.3 on, these rules also hold when rx_fclkN is still through a
reset or the initialization. Each lane synchronizes the engine's ready gated by
the synchronized core reset, so the core reset takes that level low at once
rather than at a clk_core edge. A lane leaves a core reset two rx_fclk edges
after it ends, and by then its copy of the level holds no sample from before
the reset. The write side of a FIFO takes a reset only at an rx_fclk edge and
keeps its pointer while the clock is still, so the read side ends its settling
count only once a synchronized copy of the lane's two resets
(``u_sync_write_reset``) shows the write side out of reset.

The ring handshake (``hb_ring_handshake``) carries each side's reset to the
other side through a reset synchronizer. Both sides then restart from idle, and
each waits for the other side's request or acknowledge to be low before a new
exchange. An access discarded by a reset gets no response. A side whose clock
is still during a reset keeps its request or acknowledge until its first edges
reset it, and the other side waits for that level to be low, so the ring needs
no clock during a reset.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - RX FIFO entries (8 x 141 bits of data, channel and count)
     - rx_fclkN to clk_core
     - written through hold multiplexers, read only behind the synchronized
       write pointer
   * - FIFO write and read pointers
     - both ways
     - Gray code through ``hb_sync``
   * - FIFO overflow
     - rx_fclkN to clk_core
     - toggle through ``hb_sync``, one-cycle pulse in clk_core
   * - engine ready
     - clk_core to rx_fclkN
     - ``hb_sync`` without reset, gated by the synchronized core reset from
       release 1.3 on
   * - RX lane resets, seen by the FIFO's read side (release 1.3 on)
     - rx_fclkN to clk_core
     - ``hb_sync``, one stage pair for each reset
   * - ring request and acknowledge
     - both ways
     - four-phase through ``hb_sync``
   * - access and response data
     - both ways
     - held stable while request or acknowledge is high
   * - reset copies
     - clk_core to each RX domain and to ring_clk, each RX domain and ring_clk
       to clk_core
     - ``hb_reset_sync``

Only valid segments enter the FIFO. Because the clocks share a reference, the
occupancy seen by the write side stays at the round trip of the two pointers
(the write pointer through two flops into clk_core, the read into A0, and the
read pointer back through two flops), about six cycles, so eight entries are
enough. A write into a full FIFO drops the segment and sets the engine's sticky
overflow bit. An overflow therefore points to a frequency offset between the
lane and clk_core.

Clock gates (``hb_clock_gate``, an ICG cell with scan_en on its test enable)
are used only on the wide clk_core data registers. There are none in the
rx_fclk domains, where a gate level would push the insertion delay past its
limit, none on the TX output registers and none on the tx_fclk drivers.
tx_fclkN is clk_core inverted through ``hb_fclk_cell`` (INVx2, then the hold
buffer HB2xp67 as the delay cell and BUFx4 as the driver, kit cells instanced),
fed from the same clk_core net as the lane's TX output registers and never
through a multiplexer.


Modes and scan
==============

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - scan_en
   * - func
     - clk_core, rx_fclk0 and rx_fclk1 at 1.071674 ns, ring_clk at 8 ns
     - 0
   * - shift
     - clk_core, rx_fclk0, rx_fclk1 and ring_clk at 10 ns
     - 1

The block has full scan with eight chains, and no chain crosses a clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
   * - 0 to 4
     - clk_core
   * - 5
     - rx_fclk0
   * - 6
     - rx_fclk1
   * - 7
     - ring_clk

The RTL ties scan_out to zero. Synthesis maps flops to plain cells, and the
flow swaps every flop except the synchronizer stages (``hb_sync`` and
``hb_reset_sync``) for the scan flop of the same drive and stitches the chains
by script. No chain ends on a synchronizer's first stage.


Floorplan
=========

Outline
-------

The outline is a rectangle of about 3:2 with the long side on the west, so its
height is 1.5 times its width. The core is sized for 48% utilization from the
first synthesis area with scan cells swapped in, A_cells, and the macro area
of 24 x 8.36 um x 33.6 um = 6,741.5 um2:

* core area A = (A_cells + 6,741.5 um2) / 0.48
* width W = sqrt(2A / 3), height H = 1.5 W

The outline is frozen at RTL freeze.

Engines and macros
------------------

Engine 0 takes the north half and engine 1 the south half, mirrored about the
midline. Each engine's tables sit east of its logic in the order generator,
analyzer, counters. All macro pins are on the west edge of the macro (M4), so
every macro faces west toward its logic, in orientation R0 in the north half
and MX in the south half, with a channel of about 2.5 um on the pin side. The
macro arrangement must not set the width, and two candidates are compared at
global route by wire length and the congestion map:

.. list-table::
   :header-rows: 1

   * - Candidate
     - Arrangement
     - Space needed per engine
   * - ROW12
     - one row of twelve along the engine's outer edge
     - 12 x (8.36 + 2.5) um = 130.3 um of width
   * - ROW6X2
     - two rows of six in the engine's outer east corner
     - 65.2 um wide, 67.2 um tall plus the channels

ROW12 is taken only where the core is wide enough for it beside the lane
strip. The macros block M1 to M4, and their nets leave on M5 to M7 over them.
A column of one macro and its channel (10.86 um) offers about 408 vertical
tracks, which are 226 on M5 at 48 nm, 113 on the two thirds of M7 at 64 nm
that the block may use, and 69 on M3 in the channel at 36 nm. A column of two
stacked macros carries up to 420 nets (210 signal pins each), or 292 where the
tied write-mask pins are served by tie cells beside the macros. The congestion
map must confirm this.

Pins
----

The west edge carries the lanes and the request ports, 301 pins for each
engine in its own half. From the outer corner toward the midline the order is:

.. list-table::
   :header-rows: 1

   * - Position in each half
     - Pins
     - Count
   * - outer (nearest the engine's macros)
     - TX lane with tx_fclkN beside it
     - 143
   * - middle
     - request port
     - 15
   * - inner (nearest the midline)
     - RX lane with rx_fclkN in its middle
     - 143

The lane registers form a strip along the west edge. The 301 pins of one half
need only 14.4 um of M4 at 48 nm, so they are spread along the half. The north
edge carries lop*, ring_in*, ring_out*, ring_clk and rst_ring_n, and the ring
node sits near the middle of that edge. The south edge carries clk_core (clear
of the macros), rst_core_n, rst_rx0_n, rst_rx1_n and the scan ports.

Routing layers and the M7 reservation
-------------------------------------

Signals route on M1 to M7, and M8 and M9 carry power. The chip reserves one
third of the M7 tracks over the block, every third track, evenly spread, for
its own buses. While the block is routed, routing obstructions cover the
reserved tracks. The hand-off LEF shows the reserved tracks open and
obstructs the block's own M7 tracks, so the chip's router can use exactly the
reserved third. The routing obstructions are never written into the LEF.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps at a pitch derived from the IR
budget, and M8 and M9 straps that form the supply pins. Macro grids join the
macros' M4 supply stripes from M5. Via stacks from M6 up to M8 pass M7 only on
the block's own tracks. Static IR drop must stay within 2.5% per rail at SS
(15.75 mV of 0.63 V) with 1.8 mW for each macro, which is 43.2 mW or 68.6 mA
for the 24 macros alone.

Clock trees
-----------

clk_core has one tree for registers and SRAM clock pins together, built with
large buffers and clock wires on M5 and above, within 350 ps of insertion and
80 ps of skew at SS. The TX output registers stay on this tree. Each rx_fclk
has a local tree over its lane's capture register and FIFO write side (about
1,290 sinks), within 120 ps of insertion and 30 ps of skew across the capture
flops. ring_clk has a small local tree at the ring node. At most 28% of cells
are SLVT.


Timing derivations
==================

The period T is 1,071.674 ps. Setup uncertainty is 25 ps, hold uncertainty
8 ps, and 5% derates apply early and late to cells and nets (10% to the macro,
which has only a typical view).

RX capture
----------

The data at the pins is valid from 170 ps before to 170 ps after each rising
edge of rx_fclk. Against the pin of rx_fclk this gives an input delay of
T - 170 = 901.67 ps (maximum) and 170 ps (minimum). With L the clock insertion
from the rx_fclk pin to a capture flop and D the data delay from the data pin
to the same flop, the slacks are:

* setup: 170 + L - D - t_setup - 25 - 0.05 (L + D)
* hold: 170 + D - L - t_hold - 8 - 0.05 (L + D)

The sum of the two does not depend on D - L, so placement only moves the window
between setup and hold. The capture flops sit in a column at the lane's pins
to keep D - L small at both corners. With L at its limit of 120 ps:

.. list-table::
   :header-rows: 1

   * - Case
     - L (ps)
     - D (ps)
     - Setup slack
     - Hold slack
   * - D = L
     - 120
     - 120
     - 133 - t_setup
     - 150 - t_hold
   * - D = L + 60
     - 120
     - 180
     - 70 - t_setup
     - 207 - t_hold
   * - D = L - 60
     - 120
     - 60
     - 196 - t_setup
     - 93 - t_hold

D - L is held within about 60 ps either way at SS and FF, which leaves at
least 70 ps less the flop's setup time and 93 ps less its hold time. The 30 ps
skew limit across the capture flops is part of that spread.

TX skew window
--------------

Every TX signal must change within 70 ps of the falling edge of its lane's
tx_fclk at the pins. tx_fclk is a generated clock on its port, and the output
delays count against it at that pin with a window of 70 ps (minimum) and
-70 ps (maximum), setup and hold on the same edge. With A the data arrival at
a TX pin minus the tx_fclk arrival at its pin:

* late side: A <= 70 - 25 = 45 ps
* early side: A >= -(70 - 8) = -62 ps

The lane's registers and ``hb_fclk_cell`` hang on the same clk_core net, and
the delay cell matches the registers' clock-to-output delay. A TX pin is
reached through the register's clock-to-QN, an inverter and the port buffer,
about 125 ps at SS. An inverter and BUFx4 alone gave about 60 ps, which put the
lane 23 to 74 ps after tx_fclk and missed the late side by 39 ps in the
one-lane study. With HB3xp67 between them the lane moved to 48 ps before
tx_fclk and missed the early side by 0.9 ps at SS. HB2xp67 centres it: the
lane's pins lie 22.8 ps before to 23.6 ps after tx_fclk at SS, with 12.2 ps
of setup and 25.7 ps of hold slack, and 19.8 ps and 48.3 ps at FF. Common path
pessimism removal then credits the whole shared tree. Without that credit, 10%
of a shared path of up to 350 ps (35 ps) would exceed what is left on the late
side. Only the unshared cells take OCV, about 14 ps at SS (5% of about 280 ps
on the two sides together), which leaves 45 - 14 = 31 ps on the late side and
62 - 14 = 48 ps on the early side for the spread across the lane's 142 pins.

The TX registers cannot move to an early branch of the tree, because sign-off
holds port registers within 53.6 ps (5% of T) of the mean clk_core arrival. An
early branch also gains nothing, since the shared path is credited anyway.

Request, alarm and ring budgets
-------------------------------

The request and alarm delays count from the mean clk_core arrival at the
registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
     - Left inside the block
   * - request inputs
     - 520 ps
     - T - 520 - 25 = 526.7 ps
   * - alarm outputs
     - 430 ps
     - T - 430 - 25 = 616.7 ps
   * - ring inputs and outputs
     - 3,600 ps against ring_clk
     - 8,000 - 3,600 - 25 = 4,375 ps

The request and alarm registers therefore sit at their pins. The latency from
the request pins to the TX pins is five cycles (G0 to G4), with no spare
stage.

Crossing bounds
---------------

Every crossing path and every asynchronous reset input is bounded by a maximum
delay of 1.0 ns that ignores clock latency, with its hold check removed.

* The bits of a Gray pointer reach the synchronizer within 1.0 ns, less than
  one period of the launching clock, so every sample is a value that the
  pointer held. The margin is 71.7 ps.
* A FIFO entry is read into A0 no earlier than two clk_core edges after its
  write pointer was first sampled, and its data was launched no later than
  that pointer. Its data path has 2T - 1.0 ns = 1.14 ns of margin.
* The access and response data of the handshake are held from before the
  request or acknowledge rises, and the receiving side uses them no earlier
  than two of its own edges after it first samples that signal. This leaves
  the same margin at clk_core and far more at ring_clk.

ECO 1: loss summary and RX resets (release 1.3)
===============================================

Release 1.3 adds loss_seen and loss_channel to each engine's status word (see
the status table in *Hatchettite-BERT interface*), and lets each RX lane take
a reset while its rx_fclk is still (see `Resets`_). It is made as a functional
ECO on release 1.2's routed database, so release 1.2 stays buildable as it
was. Its RTL and bench are not edited. The change is kept in ``eco/`` as
patches, which make applies to a copy under ``build/eco1/``.

The constraints are patched likewise (``eco/constraints.patch``). The port
budgets count from the register nearest the mean clock arrival, and the new
clk_core sinks move that mean, so the copy names release 1.2's reference
registers instead and release 1.3's SDC views name the same pins. In mode
shift the clk_core budgets still count from the register nearest the new
mean, since release 1.2's register there lies 6.7 ps before it at SS and the
ports' shift budgets would fall short. The ECO configuration of sign-off
and release 1.3's views read the copy; the own reports read the project's
constraints.

RTL change
----------

Each analyzer pipeline gives its Y stage's loss (``y_valid && y_loss``) and,
gated by it, ``y_channel`` to ``hb_ring_access``. The tap is taken one stage
ahead of the alarm output register, so the lop pin nets carry no new load,
and the summary register is loaded at the same edge as that register.
``hb_ring_access`` holds the summary of each engine in ``loss_seen`` (one
flop) and ``loss_channel`` (nine flops), next to ``overflow_sticky``, and the
read-and-clear that clears the overflow bit clears them. The gating keeps the
Y registers' names in the synthesized netlist, because a plain alias of
``y_channel`` renames them after the new port.

Each RX lane synchronizes ``core_ready && rst_n`` (``rst_n`` being the
synchronized core reset) in place of ``core_ready``. ``ready_stale_q``, which
held acceptance after a core reset until the copy had read low, is removed,
and ``accept_q`` follows the copy alone. A two-bit ``hb_sync``
(``u_sync_write_reset``) brings the lane's two RX-domain reset copies into
clk_core, and the FIFO's read settling count passes from 2 to 3 only while
both read high.

Database change
---------------

Synthesis of the patched RTL with the project's script gives the ECO's
netlist. Against release 1.2's netlist it has 28 new registers (the two
summaries and the two lanes' ``u_sync_write_reset``), 16 changed ones and two
removed ones (``ready_stale_q`` of each lane). Ten changed registers are the
response register bits ``u_ring_access.rsp_rdata`` 1 and 16 to 24, and two are
bit 0 of each FIFO's ``read_settle_q``, all of which now read a new register.
The response bits' names differ only in the synthesis suffix (``$_DFFE_PP_``
for ``$_SDFFCE_PP0P_``), and the database keeps the old names. The other four,
``accept_q`` and the first stage of ``u_sync_ready`` in each lane, read no new
register and are named to the plan (``ECO1_CHANGED`` in ``mk/eco.mk``). Every other register of the netlist has the same function as in
release 1.2, which the equivalence check of the ECO configuration proves.
The rest of the netlist was restructured by ABC and is not used.

The ECO runs on release 1.2's final database as make rebuilds it, in these
steps:

#. The plan walks the ECO netlist back from the D pin of each new and changed
   register to register outputs, and takes the gates that it meets, seeing
   through synthesis buffers. A register is changed when its cone reads a new
   register or when it is named to the plan, and removed when the ECO netlist
   has no register of its name. Each start register is matched to the database's register of
   the same name without the synthesis suffix, and the plan stops on any
   start point that it cannot match.
#. The plan's gates, 20 scan flops (SDFHx1, LVT, like every other flop) and
   8 synchronizer flops (DFFHQNx1, outside the chains as in the flow) are
   created and connected, and the changed registers' D pins move to their
   new cones. A removed flop's successor in its scan chain takes its scan
   input, and the flop is deleted. Gates and hold buffers of the old cones
   that then drive nothing are removed.
#. New cells are placed in rounds at the mean of their placed neighbours.
   A new load on a start net that drives a buffer tree joins the branch whose
   buffer is nearest. The fillers are lifted, the new cells are legalized
   with every start cell locked, and every filler that no new cell overlaps
   is put back under its own name.
#. Each new flop goes into a clk_core chain just ahead of the nearest scan
   flop B whose leaf qualifies, and takes B's leaf and scan enable. A leaf
   qualifies when only buffers and inverters lie between it and clk_core, its
   worst clock pin is at or below 55 ps at TT on release 1.2's extracted
   wires, and it has taken fewer than two new flops. The shift path into the
   new flop is the one that went into B, and the new flop drives B on the
   same leaf. The leaf of ``u_engine0.u_gen_pipe.slot_state[0]`` (59.98 ps)
   does not qualify. Each synchronizer flop takes the leaf of the nearest
   scan flop whose leaf qualifies and joins no chain. The chain order view is
   written again.
#. Every net whose pins changed is touched. Its wires are removed and it is
   routed again globally. For the repair every other net and every start
   cell is set dont_touch, so slew, capacitance, setup and hold (13 ps at FF
   on the global routes, as in the flow) are repaired on the touched nets
   and the new cells alone, with the flow's hold cells.
#. Two pins on which the detailed router found no access point once it had
   ripped up their untouched nets (DRT-1231) have their nets routed again,
   and the router's pin access runs ahead of detailed routing. Every clock
   net that the ECO does not touch is handed to the router as a FIXED wire
   and written back as ROUTED after it, and the stage stops if any such net
   changed, so that the router cannot move the clock trees' trunks.
#. Before detailed routing, the empty tracks on the clock layers (M5 and
   up) up to three tracks on each side of the untouched wires of two kinds
   of clock net are held by obstructions one wire wide: the nets above every
   clk_core leaf whose worst clock pin is at or over 57 ps at TT on release
   1.2's extracted wires (only the leaf of
   ``u_engine0.u_gen_pipe.slot_state[0]``, 59.98 ps against the limit of
   60), and ring_clk's tree, whose latency the ring port budgets follow. A
   stretch is held only where no shape comes within the layer's spacing
   across the track or two pitches along it, and where it ends no shape on
   the next track ends within a pitch. The obstructions are removed once
   routing is done.
#. Detailed routing routes the touched and new nets, and antennas are
   repaired. Touched signal nets that then still run beside those clock
   wires on M5 and up for at least 0.5 um, counting a run one track away in
   full, two tracks away at 0.4 and three at 0.2, lose their wires and are
   routed again with two empty tracks beside them on those layers. Both
   steps keep the ECO's wires from adding coupling to clock trees that it
   must leave as they were.
#. The rows are filled afresh. The final stage of the flow writes release
   1.3's final database and GDS beside release 1.2's with release 1.2's inner
   ECO (threshold swaps on clk_core paths inside the block under 55 ps of
   setup at SS, each kept only where hold at FF stays at 8 ps or more), which
   after routing reaches only the ECO's new paths, and without the hold ECO.

Plan estimates
--------------

These estimates were made from the ECO netlist before the first ECO run with
the RX reset change. The netlist gives 331 cone gates (297 and 34 synthesis
buffers, 30.6 um2), 20 scan flops and 8 synchronizer flops (9.6 um2) from 156
start registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Basis
   * - cells added
     - 410
     - 331 gates, 28 flops and about 50 repair and hold buffers
   * - cells removed
     - 170
     - the per-bit response multiplexers of the 10 changed bits and their hold
       buffers, the old cones of the six other changed registers, and the two
       ``ready_stale_q`` flops with their cones
   * - nets rerouted
     - 720
     - the new cells' nets (about 410), the 156 start nets, the 16 old D nets,
       about 50 scan, scan-enable and clock nets, and about 90 input nets of
       removed cells
   * - cells moved
     - 0
     - every start cell is locked during legalization
   * - cell area added
     - 43.9 um2
     - 30.6 um2 of gates, 9.6 um2 of flops and 50 buffers of 0.073 um2

The estimates for the loss summary alone, made before its first run, were 380
cells added, 150 removed, 650 nets rerouted and 40.6 um2. The ECO
configuration bounds cells_added and nets_rerouted at twice the estimates, and
raises release 1.2's cell-area bound of 7,243.8 um2 by the estimated 43.9 um2
to 7,287.7 um2.
