==================================
Hatchettite-BERT chip integration
==================================

Hatchettite-BERT is delivered as a flat hard block with its lanes and request
ports on the west edge, the alarms and the ring on the north edge, and the
core clock, the resets other than rst_ring_n and the scan ports on the south
edge. Its ports and their functions are specified in *Hatchettite-BERT
interface*, and the timing of every port group and clock pin at the block's
pins, at SS and FF, is given in *Hatchettite-BERT interface timing*, the sheet
for the mapper's owner.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - full layout
   * - LEF
     - outline, pins, obstructions, supply pins on M8 and M9
   * - Liberty
     - interface timing at SS and FF, written one corner at a time
   * - netlist and SPEF
     - final netlist and its extracted parasitics
   * - SDC
     - constraints for modes func and shift
   * - pin order
     - edge, position, layer and coordinates of every signal pin, in order
       along each edge
   * - scan chain order
     - flops of each chain in shift order, with the chain's clock and length
   * - per-lane report
     - RX capture margins and TX skew of each lane at SS and FF


Clocks
======

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Frequency
     - Remarks
   * - clk_core
     - chip clock spine, south edge
     - 933.12 MHz
     - six times the 155.52 MHz line reference
   * - rx_fclk0, rx_fclk1
     - forwarded by the mapper with each RX lane
     - 933.12 MHz
     - same reference, any phase, no delay training
   * - ring_clk
     - ring clock of the chip
     - 125 MHz
     - asynchronous to the others
   * - tx_fclk0, tx_fclk1
     - output, clk_core inverted
     - 933.12 MHz
     - routed to the mapper matched with its TX lane

Each forwarded clock must be routed with its own lane, because the lane's
window is held at the block's pins (170 ps each side of the rising edge on RX,
70 ps around the falling edge on TX). In shift mode all four input clocks run
at 100 MHz from the tester. Chains 5, 6 and 7 run on rx_fclk0, rx_fclk1 and
ring_clk, so the chip must be able to drive those pins in shift mode as well
as clk_core.


Resets
======

rst_core_n, rst_rx0_n, rst_rx1_n and rst_ring_n are asynchronous and active
low. They are synchronized inside the block, need no order among themselves,
and can each be asserted alone. After rst_core_n is released the engines
initialize their tables for 128 cycles, and requests and RX segments offered
before they are ready are ignored. From release 1.3 on, a lane's rx_fclkN
may be still during any reset and during the initialization, as when a mapper
lane comes up after the block. Releases 1.0 to 1.2 need rx_fclkN to run
during every reset of the core and of its lane. The exact edges are given in
*Hatchettite-BERT interface* (section Resets).


Ring chain
==========

The blocks of one chip form a chain on ring_clk. The master's ring output feeds
ring_in of the first block, the ring_out of each block feeds ring_in of the
next, and the last block's ring_out returns to the master. The block's ring
ports are budgeted at 3.6 ns each way against ring_clk. Between two blocks the
chip times the path from the Liberty arcs of both, with the ring_clk skew
between them.

The master must:

* keep at most one access outstanding per block, because a block drops a
  request that arrives while it is busy.
* separate frames by at least one cycle with valid low.
* address block p (p = 0 next to the master's output) with hop count p.
* find the sender of a response from d = 255 - hop, the number of blocks
  between the sender and the master's input. On a chain of N blocks the sender
  is block N - 1 - d.
* time out an access that gets no response, because a reset, a dropped request
  or a discarded frame gives none. After a time-out on a write, the word
  should be read back, since the write may have taken effect.
* leave idle time for inserted responses when several accesses are
  outstanding. Each response holds passing frames back by up to 14 cycles (12
  bytes and an idle cycle on each side). The inserting block's 16-byte hold
  buffer absorbs them and drains only in input gaps longer than one cycle.
  With one access outstanding on the whole chain no buffer fills.

The time-out must exceed the slowest answer, which is a busy answer. For a
chain of N blocks it is bounded as follows, in ring_clk cycles:

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - request frame out to block p (12 bytes, 2 cycles and up to 16 of hold
       buffer per block passed)
     - 12 + 18p
   * - handshake into the core and back, allowance
     - 4
   * - busy timer (1,024 clk_core cycles of 1.071674 ns) and completion
     - 140
   * - insertion wait behind a passing frame
     - 17
   * - response frame back (12 bytes, 2 cycles and up to 16 of hold buffer
       per block passed)
     - 12 + 18 (N - 1 - p)

The sum is at most 167 + 18N for any p, and a time-out of 200 + 18N ring_clk
cycles covers every block of the chain.


Loss summary
------------

From release 1.3 on, each engine's status word (table 3) carries loss_seen
(bit 1) and loss_channel (bits 24:16), defined in *Hatchettite-BERT
interface*. One read of the status word tells whether any channel of that
engine has lost pattern since the last read-and-clear of the word, and names
the first such channel. Software that polls for loss reads the status word
with read-and-clear. While loss_seen reads 0 it need not read the counters.
When it reads 1, the counters of loss_channel hold the first loss, and the
other channels' counters are read to find any further one, because the word
names only the first. After a ring reset software reads the counters of every
channel once, because a read-and-clear already taken by the core can clear
the summary while its response is lost. Releases 1.0 to 1.2 read both fields
as zero, so there software must read the counters.


M7 reservation and LEF
======================

The chip owns one third of the M7 tracks over the block, every third track at
the 64 nm pitch, for its own buses. The block routes only on the other two
thirds. The LEF leaves the reserved tracks open and obstructs the block's own
M7 tracks, so the chip's router sees exactly the reserved third free over the
block. The block must be placed with its M7 tracks on the chip's M7 track
grid, mirrored placements included, or the reserved tracks will not line up.
M1 to M6 are obstructed over the block.


Liberty model
=============

The Liberty model has one cell, hatchettite_bert, with setup and hold arcs from
each input to the clock pin that captures it and clock-to-output arcs from
clk_core and ring_clk. It is written by OpenSTA from the final netlist and its
SPEF, one corner to a session, at SS and at FF. The block's clock insertion
delay is folded into every arc, so the chip times the block from its clock
pins. The model is written without the SDC's driving cell, because the tool
would add that cell's delay to every arc of a port, clock ports included, and
the chip must set its own drivers on the block's inputs. OpenSTA writes scalar
arcs, valid at one input slew, so each input is given instead the slew that the
SDC's driver (BUFx4) gives at that pin on the flat design, and the arcs hold
for drivers of about that slew: 48 to 78 ps at the clock pins and 13 to 91 ps
at the data pins at SS on release-12.

OpenSTA writes the model with the derates set aside. The setup and hold arcs
of the inputs are therefore worked out again from the derated paths, 5% on
cells and nets and 10% on the SRAM macros, as the flat timing has them. The
clock-to-output arcs carry no derate, and the chip's own derates apply to them
as to any cell. The arcs of the four reset pins are bounds of set_max_delay and
are left as OpenSTA writes them.

The port budgets of *Hatchettite-BERT interface* count from the mean clock
arrival at the block's registers. At the block's clock pins that arrival is as
follows, in ps, for release-12, whose views handoff/ holds and whose Liberty
model carries these figures:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS early
     - SS late
     - FF early
     - FF late
   * - clk_core
     - 246.6
     - 283.4
     - 159.7
     - 182.4
   * - rx_fclk0
     - 115.3
     - 137.8
     - 69.7
     - 81.8
   * - rx_fclk1
     - 118.9
     - 142.3
     - 72.5
     - 84.9
   * - ring_clk
     - 121.1
     - 139.3
     - 76.1
     - 87.2

Against the block's clock pin, an input budget is the interface budget plus
the late arrival for -max and plus the early arrival for -min. An output
budget is the interface budget less the same arrivals.

The model cannot express two interfaces. Both must be timed on the final
netlist with its SPEF and the SDC of the mode:

* TX data against tx_fclk0 and tx_fclk1. These are generated clocks on output
  ports, and the model has no arc from clk_core to them, so the 70 ps window
  around the falling edge of tx_fclk cannot be checked on the model.
* Hold at the outputs. Each clock-to-output arc has one delay table, the late
  one, so hold at the alarm, ring and scan outputs comes out optimistic on the
  model, by 9 to 19 ps on release-6.

``make views-liberty-check``, one of the project's own checks of ``make
signoff``, compares the model with the flat timing of the final database.
The model is timed as the one cell of a wrapper netlist under the project SDC,
with the budgets moved to the clock pins as above and the exceptions inside the
block left out. The flat timing reads the final netlist with its SPEF under the
same SDC. Each corner is timed in a session of its own. The worst setup and
hold slack of every group of ports must agree within 5 ps, and the check fails
on a group outside that tolerance or without a timed path.

On release-12's final database (commit f52d9e4), the check passes at both
corners with the tolerance unchanged at 5 ps. The differences are as follows
(model less flat, in ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - request
     - req0_*, req1_*
     - +4.1
     - -3.7
     - +3.3
     - -3.3
   * - RX lanes
     - rx0_*, rx1_*
     - +4.5
     - -1.1
     - +2.5
     - -1.5
   * - alarms
     - lop0_*, lop1_*
     - -0.4
     - not modelled
     - -0.5
     - not modelled
   * - ring in
     - ring_in_*
     - -0.8
     - -1.5
     - -0.5
     - -1.4
   * - ring out
     - ring_out_*
     - -4.5
     - not modelled
     - -0.7
     - not modelled
   * - scan in
     - scan_in[7:0]
     - +4.3
     - -1.4
     - +3.3
     - -3.3
   * - scan out
     - scan_out[7:0]
     - -3.8
     - not modelled
     - -3.0
     - not modelled

On release-7's layout, where each chain's input buffer stood beside its first
flop, 1 to 131 um from the pin, the model gave scan-input hold at SS 8.0 ps
more slack than the flat timing (43.9 against 35.9 ps, scan_in[2]): the
scalar model times a long boundary net as a ramp at the pin through its RC,
and the flat timing as the load of the driver. Since release-9 the buffer
stands at the pin (run record *Release-9, scan inputs buffered at their
pins*), and the boundary net is a few micrometres long. On release-12 the
two agree within 1.4 ps at SS and 3.3 ps at FF.
A difference within the tolerance can still change the sign of a slack near
zero, so a slack within 5 ps of zero on the model is to be confirmed on the
final netlist with its SPEF. Figures of paths through the SRAM macros rest on
their typical-only Liberty view and are estimates.


Power
=====

The supply pins VDD and VSS are straps on M8 and M9 across the block, and the
chip connects its own grid to them. The block's static IR drop must stay within
2.5% per rail at SS, with its supply at the pins. The chip's drop up to those
pins adds to it, so the chip's budget must allow for both. Power figures
include 1.8 mW for each of the 24 macros, which is an estimate.


Scan
====

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - scan_en
     - 1
     - 1 in shift mode, 0 in functional operation. It also drives the test
       enable of every clock gate.
   * - scan_in
     - 8
     - chain inputs
   * - scan_out
     - 8
     - chain outputs

Chains 0 to 4 run on clk_core, chain 5 on rx_fclk0, chain 6 on rx_fclk1 and
chain 7 on ring_clk, and no chain crosses a domain. The scan flop has only an
inverting output, so data inverts at every stage. The order and length of each
chain come with the hand-off. Synchronizer flops are not on any chain.

The chain order has a ``chain`` line for each chain with its number, clock,
length and ports, followed by a ``flop`` line for each flop in shift order,
starting next to scan_in. The order is traced through the final netlist, hold
buffers included, so it is the order of the layout.
