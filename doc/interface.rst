===========================
Hatchettite-BERT interface
===========================

``hatchettite_bert`` has a request port, a TX lane, an RX lane and an alarm
output for each of its two engines, and one register ring for both. Engine 0
owns the ports numbered 0 and engine 1 those numbered 1. The engines share
only the ring, and the same channel number on the two engines names two
separate channels. Budgets count from the mean clk_core arrival at the block's
registers unless a clock pin is named.


Ports
=====

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Description
   * - clk_core
     - in
     - 1
     - south
     - 933.12 MHz core clock
   * - rx_fclk0, rx_fclk1
     - in
     - 1
     - west
     - 933.12 MHz forwarded with the RX lane, phase unknown
   * - ring_clk
     - in
     - 1
     - north
     - 125 MHz ring clock
   * - tx_fclk0, tx_fclk1
     - out
     - 1
     - west
     - clk_core inverted, forwarded with the TX lane
   * - rst_core_n
     - in
     - 1
     - south
     - asynchronous, active low
   * - rst_rx0_n, rst_rx1_n
     - in
     - 1
     - south
     - asynchronous, active low
   * - rst_ring_n
     - in
     - 1
     - north
     - asynchronous, active low

In shift mode all four input clocks run at 100 MHz.

Request ports
-------------

Shown for port 0. Port 1 (``req1_*``) is alike.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Timing
   * - req0_valid
     - in
     - 1
     - clk_core
     - input delay 520 ps maximum, 0 ps minimum
   * - req0_channel
     - in
     - 9
     - clk_core
     - as req0_valid
   * - req0_count
     - in
     - 4
     - clk_core
     - as req0_valid
   * - req0_inject
     - in
     - 1
     - clk_core
     - as req0_valid

TX lanes
--------

Shown for lane 0. Lane 1 (``tx1_*``, ``tx_fclk1``) is alike.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Timing
   * - tx0_valid
     - out
     - 1
     - clk_core
     - changes within 70 ps of the falling edge of tx_fclk0 at the pins
   * - tx0_channel
     - out
     - 9
     - clk_core
     - as tx0_valid
   * - tx0_count
     - out
     - 4
     - clk_core
     - as tx0_valid
   * - tx0_data
     - out
     - 128
     - clk_core
     - as tx0_valid
   * - tx_fclk0
     - out
     - 1
     -
     - reference for the lane

The TX data is launched on the rising edge of clk_core, which is the falling
edge of tx_fclk. The receiver samples on the rising edge of tx_fclk, where the
window leaves T/2 - 70 = 465.8 ps of setup and of hold at the pins.

RX lanes
--------

Shown for lane 0. Lane 1 (``rx1_*`` on rx_fclk1) is alike.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Timing
   * - rx0_valid
     - in
     - 1
     - rx_fclk0
     - valid from 170 ps before to 170 ps after each rising edge of rx_fclk0
       at the pins
   * - rx0_channel
     - in
     - 9
     - rx_fclk0
     - as rx0_valid
   * - rx0_count
     - in
     - 4
     - rx_fclk0
     - as rx0_valid
   * - rx0_data
     - in
     - 128
     - rx_fclk0
     - as rx0_valid

There is no delay training, so the window must hold at the pins.

Alarms, ring and scan
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Timing
   * - lop0_valid, lop1_valid
     - out
     - 1
     - clk_core
     - output delay 430 ps maximum, 0 ps minimum
   * - lop0_channel, lop1_channel
     - out
     - 9
     - clk_core
     - as lopN_valid
   * - lop0_lost, lop1_lost
     - out
     - 1
     - clk_core
     - as lopN_valid
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - input delay 3.6 ns
   * - ring_in_data
     - in
     - 8
     - ring_clk
     - input delay 3.6 ns
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - output delay 3.6 ns
   * - ring_out_data
     - out
     - 8
     - ring_clk
     - output delay 3.6 ns
   * - scan_en
     - in
     - 1
     -
     - 0 in functional mode, 1 in shift mode
   * - scan_in
     - in
     - 8
     - per chain
     - shift mode only
   * - scan_out
     - out
     - 8
     - per chain
     - shift mode only

Scan chains 0 to 4 run on clk_core, chain 5 on rx_fclk0, chain 6 on rx_fclk1
and chain 7 on ring_clk. The alarm and ring ports sit on the north edge, the
scan ports on the south edge.


Requests and TX segments
========================

A request is taken when reqN_valid is high at a rising edge of clk_core and the
engine is ready (see `Resets`_). The other request fields are ignored while
reqN_valid is low. The count field is the byte count minus one.

A request offered in cycle c appears on the TX pins in cycle c+5, for every
request, with nothing dropped or reordered. For that one cycle:

* txN_valid is high, and txN_channel and txN_count repeat the request.
* txN_data holds count + 1 bytes of the channel's pattern. Byte k is bits
  8k+7 to 8k, byte 0 is the earliest, and bit 7 of each byte is its earliest
  bit. Bytes beyond the count are zero.
* On an inverted channel the pattern bits of the valid bytes are complemented.
* With inject set, bit 7 of byte 0 is inverted after that. The channel's state
  advances as without inject.

In every cycle in which txN_valid is low, txN_channel, txN_count and txN_data
are zero.


RX segments
===========

A segment is accepted when rxN_valid is high at a rising edge of rx_fclkN,
the lane is out of reset and the core is ready. While rxN_valid is low the
other fields are ignored, and bytes beyond the count are ignored. Segments that
are offered while the lane is not accepting are ignored, and a reset never
sets the overflow bit.

Accepted segments pass an eight-entry FIFO into the analyzer in their order of
arrival, one per clk_core cycle. The delay from the RX pins to the analyzer
depends on the phase between rx_fclkN and clk_core and is not specified. A
segment that arrives while the FIFO is full is dropped and sets the overflow
bit of the engine's status word. At equal frequencies the FIFO does not fill.

Analysis of a segment:

* The bits of the valid bytes are uninverted on an inverted channel and
  compared with the prediction from the channel's analyzer state.
* The segment is errored when any bit differs, or when the state's n bits are
  all zero.
* In sync, the bit errors are added to the error counter and the errored flag
  enters the 16-segment history. The fourth errored segment within the history
  gives a loss event.
* Hunting, nothing is counted, the state reseeds from the received bits, and
  the eighth clean segment in a row gives a reacquire event.


Alarms
======

Each loss or reacquire event gives lopN_valid high for one cycle, with
lopN_channel the segment's channel and lopN_lost 1 for a loss and 0 for a
reacquire. A segment gives at most one event. For a segment that enters the
analyzer at edge a, the event is on the pins from edge a+5. Events of one
engine come in the order of their segments. In every cycle in which lopN_valid
is low, lopN_channel and lopN_lost are zero.


Ring
====

The ring carries one byte with a valid in each ring_clk cycle. A frame is a run
of cycles with valid high, and frames are separated by at least one cycle with
valid low.

Frames
------

.. list-table::
   :header-rows: 1

   * - Byte
     - Read or read-and-clear request
     - Write request
     - Response
   * - 0
     - hop count
     - hop count
     - hop count, 255 at the sender
   * - 1
     - command
     - command
     - command with bit 7 set
   * - 2
     - {7'b0, channel[8]}
     - {7'b0, channel[8]}
     - as in the request
   * - 3
     - channel[7:0]
     - channel[7:0]
     - as in the request
   * - 4 to 11
     -
     - data[63:0], most significant byte first
     - data[63:0], most significant byte first

A request is 4 bytes long for operations 0, 2 and 3 and 12 bytes long for a
write. A response is always 12 bytes long. Its data is the word read, or zero
after a write or a busy answer.

.. list-table::
   :header-rows: 1

   * - Command bits
     - Field
     - Values
   * - 7
     - response
     - 0 request, 1 response
   * - 6:5
     - status
     - 0 done, 1 busy (always 0 in a request)
   * - 4
     - engine
     - 0 or 1
   * - 3:2
     - table
     - 0 generator, 1 analyzer, 2 counters, 3 status
   * - 1:0
     - operation
     - 0 read, 1 write, 2 read-and-clear, 3 read

A response repeats the engine, table, operation and channel of its request.

Hop counts
----------

.. list-table::
   :header-rows: 1

   * - Frame at the node's input
     - Action
     - Hop count at the output
   * - request, hop 0
     - taken, or dropped while the node is busy
     - none
   * - request, hop h > 0
     - passed
     - h - 1
   * - response, hop h
     - passed, never taken
     - h - 1 modulo 256
   * - the node's own response
     - inserted
     - 255

A block at position p of a chain (p = 0 next to the master's output) takes a
request sent with hop p. Its response passes the N - 1 - p blocks after it on
a chain of N, so it reaches the master with hop 255 - (N - 1 - p). The master
takes every response and finds the sender from d = 255 - hop, the number of
blocks between the sender and the master's input.

Framing
-------

* A request that the node takes is discarded, without a response, when its
  length differs from the length that its operation gives (cut short because
  valid fell early, or too long).
* Passing frames are cut through two ring_clk cycles after they arrive, with
  only the hop count changed. Their length is judged by the node that takes
  them, or by the master.
* The node takes a request only when it has no access in progress and no
  response waiting. A request with hop 0 that arrives otherwise is dropped,
  and the master times out.
* A response is inserted at a frame boundary of the output, with at least one
  cycle of valid low before and after it. Passing frames wait in a 16-byte
  hold buffer meanwhile. If the buffer overflows, the frame being received is
  lost and never reaches the output whole.
* After a ring reset the node ignores its input until ring_in_valid has been
  low for one cycle, so a frame in progress at the end of the reset is never
  taken or passed.


Table words
===========

The bank of a channel is ``channel[1:0]`` and its word ``channel[8:2]``. Bits
that a table does not define read as zero, and a write stores them as zero.
Other bits are stored exactly as written.

Generator (table 0)
-------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Description
   * - 30:0
     - state
     - 0x1FF
     - last n bits sent, bit 0 the newest. The engine writes bits 30:n as zero
       and ignores them on use.
   * - 33:31
     - poly
     - 0
     - polynomial index. An index of POLY_COUNT or more runs PRBS-9 and reads
       back as written.
   * - 34
     - invert
     - 0
     - send the complement of the pattern
   * - 63:35
     -
     - 0
     - zero

Analyzer (table 1)
------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Description
   * - 30:0
     - state
     - 0x1FF
     - last n bits predicted or received, as for the generator
   * - 33:31
     - poly
     - 0
     - polynomial index, as for the generator
   * - 34
     - invert
     - 0
     - the received pattern is inverted
   * - 35
     - in_sync
     - 0
     - 1 in sync, 0 hunting
   * - 39:36
     - clean
     - 0
     - clean segments in a row while hunting, counting modulo 16, with
       reacquire when it reaches 8
   * - 55:40
     - history
     - 0
     - errored flags of the last 16 segments in sync, bit 40 the newest
   * - 63:56
     -
     - 0
     - zero

Counters (table 2)
------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Description
   * - 39:0
     - errors
     - 0
     - bit errors counted in sync, saturating at 2^40 - 1
   * - 55:40
     - losses
     - 0
     - loss events, saturating at 65,535
   * - 63:56
     -
     - 0
     - zero

Status (table 3)
----------------

The channel is ignored, and each engine has its own word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Description
   * - 0
     - overflow
     - 0
     - the engine's RX FIFO dropped a segment (sticky)
   * - 1
     - loss_seen
     - 0
     - a loss event of this engine has occurred since the last read-and-clear
       of its status word (sticky)
   * - 7:2
     -
     - 0
     - zero
   * - 11:8
     - poly_count
     - POLY_COUNT
     - number of built polynomials
   * - 15:12
     -
     - 0
     - zero
   * - 24:16
     - loss_channel
     - 0
     - the channel of the first loss event since that read-and-clear, zero
       while loss_seen is 0
   * - 63:25
     -
     - 0
     - zero

loss_seen and loss_channel exist from release 1.3 on. In releases 1.0 to 1.2
bits 1 and 24:16 read as zero.

A loss event is an alarm with lopN_lost 1 (see `Alarms`_). Reacquire events
change neither field. A plain read (operation 0 or 3) changes no field of the
status word, and a write changes no field and is answered done with zero data.
Read-and-clear of the status word returns it and clears overflow, loss_seen
and loss_channel.

Loss summary and read-and-clear
-------------------------------

The summary of engine N is loaded at the same clk_core edge as its alarm
output register. A loss event therefore belongs to the edge that loads it into
that register, after which it is on the lopN pins, even where lopN_valid and
lopN_lost were already high for the event before. The first loss event after
a clear sets loss_seen and stores its channel. Later loss events leave both
fields until the next clear.

A read-and-clear of the status word takes effect at one clk_core edge c. The
word that it returns is the status word as it stood just before edge c. A
plain read (operation 0 or 3) of the status word returns it as it stood just
before edge c as well. After edge c, loss_seen is 1 and loss_channel is the channel of the first loss event
at edge c or later, and both are zero until such an event. An overflow at edge
c likewise sets the overflow bit again. A loss event at edge c is therefore
kept, and one at edge c - 1 or earlier is returned and cleared.

.. list-table::
   :header-rows: 1

   * - Loss events of engine N
     - Word returned at edge c
     - loss_seen and loss_channel after edge c
   * - one at c - 1 or earlier, none from c on
     - loss_seen 1, loss_channel the first loss since the previous clear
     - 0 and 0
   * - one at c
     - as before edge c, without this event
     - 1 and the channel of the event at c, even where loss_seen was 1
   * - one at c + 1 or later
     - as before edge c, without this event
     - 1 and the channel of that event
   * - one at c - 1 and one at c
     - includes the event at c - 1 if it was the first since the previous
       clear
     - 1 and the channel of the event at c
   * - one at c and one at c + 1
     - as before edge c, without either event
     - 1 and the channel of the event at c

Edge c is not visible at the ports. Let L be the ring_clk edge that samples
the last byte of the request. The node raises its request at ring_clk edge
L + 2. Edge c is the fourth clk_core edge after the first clk_core edge that
follows that ring_clk edge, or the fifth when the request synchronizer
resolves one edge late. This holds when the core side is idle and the engine
is ready. An access that arrives during the table initialization waits, and
its edge c is then edge 131 after the core reset, the first edge at which a
request is accepted (see `Resets`_). A clear of one engine leaves the other
engine's fields.

Each reset acts on the fields as follows.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - overflow, loss_seen and loss_channel
   * - rst_core_n
     - zero for both engines within two clk_core edges after the pin falls,
       and zero until the first overflow or loss event after the reset. A
       status read whose edge c comes before those returns them zero.
   * - rst_rxN_n
     - unchanged. Segments that the core side has already read are analyzed
       normally, and their loss events set the fields.
   * - rst_ring_n
     - unchanged by the reset. A read-and-clear clears the fields when
       rst_ring_n is still high at edge c - 1, the edge at which the core
       takes the access, even though its response is then lost with the
       frames in flight. If the pin falls before that edge, the access is
       dropped and the fields are kept. After such a reset software reads the
       counters of every channel of that engine to find the losses.

The fields let software find out with one read whether any channel of an
engine has lost pattern, instead of reading the counters of all 512 channels.
A loss event can fall on either side of a clear, so software that must see
every lost channel reads the counters of the channels that it finds.


Ring accesses
=============

One access is served at a time per block. A read returns the newest value of
the word, a write takes effect for every later segment and access once it is
answered done, and read-and-clear of the counters returns the counts and starts
them again from zero. Read-and-clear of the generator or analyzer table acts as
a read.

An access that has not completed within 1,024 clk_core cycles is answered busy
and leaves the tables unchanged. The cycles count from the clk_core edge at
which the core takes the access, the third clk_core edge after the first
clk_core edge that follows ring_clk edge L + 2, or the fourth when the request
synchronizer resolves one edge late (L as in `Loss summary and
read-and-clear`_). They count from that edge also when the access then waits
for the table initialization.


Where requests meet
===================

Segments of one channel
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - requests of one channel at any distance, back to back included
     - each segment continues the sequence exactly where the previous request
       of that channel left it, as if the requests were served one at a time
   * - received segments of one channel at any distance
     - state, sync fields, counters and events are those of serial processing
       in arrival order
   * - requests and received segments of one channel number
     - independent, since the generator and analyzer tables are separate
   * - segments of different channels in one bank, or the two engines
     - independent, and the order is free

Ring accesses against segments in flight
----------------------------------------

A write is accepted at a clk_core edge e. A segment uses the written word when
its read of that table is at e or later, which is for a request offered in cycle
c when c+2 >= e (generator), and for a received segment entering the analyzer
at edge a when a+1 >= e (analyzer) or a+3 >= e (counters).

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - write, segments of the channel in flight
     - segments that read the table before e keep their outputs (TX bytes,
       alarms, other tables) but their update of this table is discarded.
       Segments that read at or after e start from the written word. No
       segment's bytes are sent twice.
   * - write of the counters, segments in flight
     - additions of segments that read the counters before e are lost, and
       later segments add to the written value
   * - write while the table's holding register holds another channel
     - waits until that word reaches the SRAM or is superseded. If it cannot
       within 1,024 cycles, the answer is busy.
   * - read, segments of the channel in flight
     - returns the word written back by the oldest segment in flight, which
       includes that segment
   * - read, no segment in flight
     - returns the held ring word if any, else the SRAM word read in a cycle in
       which traffic leaves the bank's read port free
   * - read-and-clear of the counters, segments in flight
     - returns the counts including the oldest segment in flight. Younger
       segments add to zero, and successive read-and-clears add up to every
       error and loss counted.
   * - read-and-clear of the counters, no segment in flight
     - returns the newest word (the held ring word if any, else the SRAM
       word) and writes zero as a write would
   * - any access that cannot find a free cycle
     - busy after 1,024 cycles, tables unchanged
   * - two ring accesses, to one engine or both
     - served one at a time, in the order the ring delivers them


Resets
======

Each domain can be reset alone. Edges are rising edges of the domain's clock,
and edge 1 is the first edge at which the reset pin is sampled high. No port
accepts a transfer while the logic behind it is in reset.

From release 1.3 on, rx_fclkN may be still during any reset and during the
table initialization. The rows for rx_fclkN below then count from its first
edge, so a lane whose clock starts after the initialization accepts its first
segment at the third edge of that clock. Releases 1.0 to 1.2 need rx_fclkN to
run during every reset of the core and of its lane, or the lane can stay closed
or deliver old segments.

.. list-table::
   :header-rows: 1

   * - Reset
     - Event
     - Edge
   * - rst_core_n
     - TX and alarm valids low
     - within two clk_core edges after the pin falls
   * - rst_core_n
     - core out of reset
     - after edge 2
   * - rst_core_n
     - table initialization writes
     - edges 3 to 130
   * - rst_core_n
     - last request ignored
     - sampled at edge 130
   * - rst_core_n
     - first request accepted
     - sampled at edge 131, on the TX pins after edge 135
   * - rst_core_n
     - last RX segment ignored
     - rx_fclkN edge 2, counting rx_fclkN edges from the first after clk_core
       edge 130
   * - rst_core_n
     - first RX segment accepted
     - rx_fclkN edge 3 of that count (edge 4 when the ready synchronizer
       resolves one edge late)
   * - rst_rxN_n
     - last segment ignored
     - rx_fclkN edge 2
   * - rst_rxN_n
     - first segment accepted
     - rx_fclkN edge 3, if the core is ready
   * - rst_core_n
     - ring request dropped with no response
     - last byte sampled before ring_clk edge 2 (ring_clk edge 1 being the
       first at which ring_clk samples rst_core_n high)
   * - rst_core_n
     - ring request taken, performed after the table initialization
     - last byte sampled at ring_clk edge 2 or later
   * - rst_ring_n
     - ring_out_valid low, a frame being sent is cut short
     - within two ring_clk edges after the pin falls
   * - rst_ring_n
     - node out of reset
     - after ring_clk edge 2
   * - rst_ring_n
     - first frame taken
     - first byte at edge 4 or later, after valid was low at an edge from 3 on

A core reset flushes both pipelines, empties both FIFOs, drops a ring access
in progress and reinitializes the tables, after which every word reads its
reset value. An RX reset empties only that lane's FIFO. Segments that the core
side reads before its synchronized copy of the reset arrives are analyzed
normally, and no segment is delivered twice or in part. From release 1.3 on
this holds also when rx_fclkN is still during the reset, because the core side
reads a lane's FIFO only after it has seen the lane's write side leave reset. A ring reset drops the
frames in flight.

.. list-table::
   :header-rows: 1

   * - Reset during a ring access
     - Outcome
   * - rst_core_n
     - no response. The tables are reinitialized, so a write is lost. The ring
       side of the handshake returns to idle and the master times out.
   * - rst_ring_n
     - no response. An access still in the node is dropped. One already handed
       to the core may still complete there, so a write can take effect
       unanswered. The master times out and should read the word back.
   * - rst_rxN_n
     - none. The access completes and is answered.
