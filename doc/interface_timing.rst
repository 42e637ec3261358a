==================================
Hatchettite-BERT interface timing
==================================

Hatchettite-BERT is a flat hard block whose request ports and lanes face the
mapper, the block about 1 mm away on the chip's west edge. The mapper drives
the request ports (``req0_*``, ``req1_*``) and the RX lanes with their
forwarded clocks, and receives the TX lanes with tx_fclk0 and tx_fclk1. This
sheet gives the timing of every port group and clock pin at the block's pins,
at the slow (SS) and the fast (FF) corner: what the sender must deliver there
and what the block delivers. The ports, their functions and their limits are
specified in *Hatchettite-BERT interface*, and the views handed to the chip in
*Hatchettite-BERT chip integration*.

.. note::

   Every figure is from run release-12, the clean release run of release 1.2
   (commit f52d9e4), on its final database with parasitics extracted from the
   detailed routes (6_final.spef), one corner and one mode a session, as
   written by ``make interface-report`` (mode func unless a table says shift).
   A later run replaces the figures with those of its own report.


Figures
=======

``make interface-report REPORT_ODB=<final database>`` runs
flow/scripts/interface_report.tcl once for each corner and mode and writes
``interface_<corner>_<mode>.txt`` under build/reports. Each figure in the
tables below is one line of those reports, so the tables are refreshed by
copying the lines of a later run. The report fails when a port group it
expects has the wrong number of ports, when a port has no timed path, or when
a path is timed against another clock than the group's.

Times count from the rising edge of the named clock at the block's own clock
pin. TX lanes count from the falling edge of tx_fclk at its own pin.

For an input, *given* is the window that the constraints allow the sender,
stated at the pins, and *needed* is what the block's registers take at the
pins. Their difference is the *margin*, which is the sign-off slack. A
negative setup need means that the data may arrive after the edge at the clock
pin, because the register's clock arrives later. For an output, the earliest
and latest change are the clock-to-output times at the pin, and the margins
are the slacks against the port's budget.

Needs and margins carry the 5% derates and the uncertainty of the constraints
(25 ps for setup, 8 ps for hold), so the needed figures already hold that much
allowance for jitter. Every figure assumes the driver and load given in
`Drive, load and the route`_.

A figure that rests on a path through a fakeregfile_128x64 is an estimate,
because the register file has a typical view only. The report marks such a
line ``estimate``, and the sheet marks the figure the same way. In release-12
no path of any port group runs through a register file, so every figure below
is from the SS and FF views of the cells.


Clock pins
==========

Insertion is taken from the clock pin to the clock pins of the registers that
the clock reaches. The minimum is the earliest arrival and the maximum the
latest, each with its derate. The mean is the average over the flops of the
midpoint between early and late arrival, and it is the point from which the
port budgets count. The register files are left out of the mean, while the
minimum and maximum of clk_core include both clock pins of each of the 24
register files.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Register clock pins
     - SS min (ps)
     - SS mean (ps)
     - SS max (ps)
     - FF min (ps)
     - FF mean (ps)
     - FF max (ps)
   * - clk_core
     - 4,176
     - 220.2
     - 265.0
     - 305.7
     - 140.8
     - 171.0
     - 210.7
   * - rx_fclk0
     - 1,296
     - 52.1
     - 126.5
     - 158.4
     - 28.3
     - 75.8
     - 94.8
   * - rx_fclk1
     - 1,296
     - 54.0
     - 130.6
     - 161.8
     - 29.2
     - 78.7
     - 100.0
   * - ring_clk
     - 343
     - 114.2
     - 130.2
     - 146.6
     - 70.5
     - 81.7
     - 94.2

The capture flops of each RX lane sit on four buffers next to the rx_fclk pin,
so the RX window is taken on a much shorter insertion than the mean of the
lane's tree. The per-lane report gives their figures.

tx_fclk0 and tx_fclk1 are clk_core inverted, made inside the block and
driven from the output pin. The pin delay runs from the rising edge at the
clk_core pin to the falling edge at the tx_fclk pin.

.. list-table::
   :header-rows: 1

   * - Pin
     - SS min (ps)
     - SS max (ps)
     - FF min (ps)
     - FF max (ps)
   * - tx_fclk0
     - 356.4
     - 412.6
     - 226.4
     - 261.6
   * - tx_fclk1
     - 339.4
     - 392.2
     - 210.1
     - 242.3


RX lanes
========

The mapper must hold each RX lane valid from 170 ps before to 170 ps after
every rising edge of its rx_fclk at the block's pins. There is no delay
training, so that window is all the block gets, and it is given as 170 ps of
setup and 170 ps of hold in every row.

.. list-table::
   :header-rows: 1

   * - Lane
     - Corner
     - Setup needed (ps)
     - Hold needed (ps)
     - Setup margin (ps)
     - Hold margin (ps)
   * - rx0
     - SS
     - 17.3
     - 63.0
     - 152.7
     - 107.0
   * - rx0
     - FF
     - 20.7
     - 43.2
     - 149.3
     - 126.8
   * - rx1
     - SS
     - 15.4
     - 67.8
     - 154.6
     - 102.2
   * - rx1
     - FF
     - 19.7
     - 46.5
     - 150.3
     - 123.5

The figures are the worst over the lane's 142 pins. The margins are what the
chip's route may spend on skew between a lane and its rx_fclk. Data that
arrives later than the clock uses the setup margin, and a clock that arrives
later than the data uses the hold margin.


TX lanes
========

Each TX pin must change within 70 ps of the falling edge of its tx_fclk at the
pins. The earliest and latest change below are taken without derates, so that
the clock path common to a lane and its tx_fclk cancels. The margins are the
sign-off slacks against the 70 ps, with derates, uncertainty and the common
path's pessimism removed, so they are smaller than 70 ps less the change.

.. list-table::
   :header-rows: 1

   * - Lane
     - Corner
     - Earliest change (ps)
     - Latest change (ps)
     - Setup margin (ps)
     - Hold margin (ps)
   * - tx0
     - SS
     - -21.3
     - 31.4
     - 3.4
     - 25.3
   * - tx0
     - FF
     - -8.6
     - 22.2
     - 12.0
     - 43.6
   * - tx1
     - SS
     - -18.9
     - 37.1
     - 3.2
     - 30.9
   * - tx1
     - FF
     - -6.1
     - 25.5
     - 11.0
     - 51.0

The mapper samples on the rising edge of tx_fclk, half a period (535.8 ps)
after the falling edge. At the block's pins that leaves half a period less the
latest change as setup, and half a period plus the earliest change as hold,
which is at least 465.8 ps each while the 70 ps window holds. The chip's route
and the mapper's own capture must fit in that.


Request ports
=============

The request ports have an input budget of 520 ps from the mean clk_core
arrival. At the pins this means data that arrives no later than 520 ps after
the late clock of the reference register and changes no earlier than its
early clock, which is the given setup and hold below.

.. list-table::
   :header-rows: 1

   * - Engine
     - Corner
     - Setup given (ps)
     - Setup needed (ps)
     - Setup margin (ps)
     - Hold given (ps)
     - Hold needed (ps)
     - Hold margin (ps)
   * - req0
     - SS
     - 268.3
     - 92.5
     - 175.8
     - 246.6
     - 135.3
     - 111.3
   * - req0
     - FF
     - 369.3
     - -6.0
     - 375.3
     - 159.7
     - 130.1
     - 29.6
   * - req1
     - SS
     - 268.3
     - 85.1
     - 183.2
     - 246.6
     - 99.5
     - 147.1
   * - req1
     - FF
     - 369.3
     - -3.8
     - 373.1
     - 159.7
     - 105.8
     - 53.9

Against the clk_core pin the block needs each request from the setup need
before the edge (after the edge where the need is negative) to the hold need
after the edge. Hold at FF is the narrow side, and the chip must keep the
mapper's earliest change at the block's pins later than the hold need, with
its own clk_core skew between the mapper and the block's clk_core pin counted
in.


Alarms
======

The loss-of-pattern alarms leave on the north edge with an output budget of
430 ps from the mean clk_core arrival.

.. list-table::
   :header-rows: 1

   * - Engine
     - Corner
     - Earliest change (ps)
     - Latest change (ps)
     - Setup margin (ps)
     - Hold margin (ps)
   * - lop0
     - SS
     - 381.2
     - 523.9
     - 376.2
     - 126.6
   * - lop0
     - FF
     - 230.1
     - 311.5
     - 487.6
     - 62.4
   * - lop1
     - SS
     - 462.8
     - 576.7
     - 323.4
     - 208.2
   * - lop1
     - FF
     - 291.6
     - 354.7
     - 444.4
     - 123.8


Ring
====

The ring ports are budgeted at 3.6 ns each way from the mean ring_clk arrival.
The inputs are stated like the request ports, the outputs like the alarms.

.. list-table::
   :header-rows: 1

   * - Group
     - Corner
     - Setup given (ps)
     - Setup needed (ps)
     - Setup margin (ps)
     - Hold given (ps)
     - Hold needed (ps)
     - Hold margin (ps)
   * - ring_in
     - SS
     - 4,260.7
     - 606.9
     - 3,653.8
     - 121.1
     - 94.8
     - 26.3
   * - ring_in
     - FF
     - 4,312.8
     - 319.9
     - 3,992.9
     - 76.1
     - 66.5
     - 9.6

.. list-table::
   :header-rows: 1

   * - Group
     - Corner
     - Earliest change (ps)
     - Latest change (ps)
     - Setup margin (ps)
     - Hold margin (ps)
   * - ring_out
     - SS
     - 315.9
     - 391.5
     - 4,122.8
     - 186.8
   * - ring_out
     - FF
     - 179.2
     - 221.9
     - 4,240.3
     - 95.1


Scan ports
==========

In shift mode every input clock runs at 100 MHz from the tester, and every
scan port has a budget of 3 ns each way from the mean arrival of its chain's
clock. Chains 0 to 4 run on clk_core, chain 5 on rx_fclk0, chain 6 on rx_fclk1
and chain 7 on ring_clk, and each row is stated against that clock's pin. The
figures are from mode shift.

scan_en is not timed. It is held by case analysis (0 in mode func, 1 in mode
shift), and it must change only while the clocks are stopped.

.. list-table::
   :header-rows: 1

   * - Input
     - Clock
     - Corner
     - Setup needed (ps)
     - Setup margin (ps)
     - Hold given (ps)
     - Hold needed (ps)
     - Hold margin (ps)
   * - scan_in[0]
     - clk_core
     - SS
     - 45.9
     - 6,670.7
     - 246.6
     - 115.6
     - 131.0
   * - scan_in[0]
     - clk_core
     - FF
     - -20.8
     - 6,838.4
     - 159.7
     - 118.2
     - 41.5
   * - scan_in[1]
     - clk_core
     - SS
     - -84.2
     - 6,800.8
     - 246.6
     - 205.4
     - 41.2
   * - scan_in[1]
     - clk_core
     - FF
     - -59.6
     - 6,877.2
     - 159.7
     - 137.1
     - 22.6
   * - scan_in[2]
     - clk_core
     - SS
     - -90.4
     - 6,807.0
     - 246.6
     - 215.0
     - 31.6
   * - scan_in[2]
     - clk_core
     - FF
     - -69.4
     - 6,887.0
     - 159.7
     - 147.1
     - 12.6
   * - scan_in[3]
     - clk_core
     - SS
     - -59.8
     - 6,776.4
     - 246.6
     - 194.2
     - 52.4
   * - scan_in[3]
     - clk_core
     - FF
     - -50.7
     - 6,868.3
     - 159.7
     - 132.2
     - 27.5
   * - scan_in[4]
     - clk_core
     - SS
     - -85.6
     - 6,802.2
     - 246.6
     - 202.4
     - 44.2
   * - scan_in[4]
     - clk_core
     - FF
     - -56.7
     - 6,874.3
     - 159.7
     - 140.4
     - 19.3
   * - scan_in[5]
     - rx_fclk0
     - SS
     - 94.4
     - 6,767.8
     - 115.3
     - 17.0
     - 98.3
   * - scan_in[5]
     - rx_fclk0
     - FF
     - 40.9
     - 6,877.3
     - 69.7
     - 33.4
     - 36.3
   * - scan_in[6]
     - rx_fclk1
     - SS
     - 25.5
     - 6,832.2
     - 118.9
     - 91.5
     - 27.4
   * - scan_in[6]
     - rx_fclk1
     - FF
     - 14.8
     - 6,900.3
     - 72.5
     - 58.3
     - 14.2
   * - scan_in[7]
     - ring_clk
     - SS
     - 62.6
     - 6,798.1
     - 121.1
     - 35.8
     - 85.3
   * - scan_in[7]
     - ring_clk
     - FF
     - 39.2
     - 6,873.6
     - 76.1
     - 32.8
     - 43.3

.. list-table::
   :header-rows: 1

   * - Output
     - Clock
     - Corner
     - Earliest change (ps)
     - Latest change (ps)
     - Setup margin (ps)
     - Hold margin (ps)
   * - scan_out[0]
     - clk_core
     - SS
     - 475.1
     - 559.1
     - 6,699.3
     - 220.5
   * - scan_out[0]
     - clk_core
     - FF
     - 297.0
     - 344.5
     - 6,812.9
     - 129.3
   * - scan_out[1]
     - clk_core
     - SS
     - 472.7
     - 547.4
     - 6,711.0
     - 218.1
   * - scan_out[1]
     - clk_core
     - FF
     - 291.3
     - 335.6
     - 6,821.7
     - 123.5
   * - scan_out[2]
     - clk_core
     - SS
     - 476.9
     - 552.2
     - 6,706.1
     - 222.3
   * - scan_out[2]
     - clk_core
     - FF
     - 289.2
     - 333.9
     - 6,823.5
     - 121.4
   * - scan_out[3]
     - clk_core
     - SS
     - 552.9
     - 643.2
     - 6,615.2
     - 298.3
   * - scan_out[3]
     - clk_core
     - FF
     - 331.9
     - 387.2
     - 6,770.2
     - 164.2
   * - scan_out[4]
     - clk_core
     - SS
     - 529.2
     - 618.9
     - 6,639.5
     - 274.6
   * - scan_out[4]
     - clk_core
     - FF
     - 326.5
     - 380.0
     - 6,777.4
     - 158.7
   * - scan_out[5]
     - rx_fclk0
     - SS
     - 367.6
     - 434.2
     - 6,678.6
     - 244.4
   * - scan_out[5]
     - rx_fclk0
     - FF
     - 214.8
     - 252.9
     - 6,803.9
     - 137.2
   * - scan_out[6]
     - rx_fclk1
     - SS
     - 357.3
     - 423.0
     - 6,694.4
     - 230.4
   * - scan_out[6]
     - rx_fclk1
     - FF
     - 213.3
     - 251.9
     - 6,808.0
     - 132.7
   * - scan_out[7]
     - ring_clk
     - SS
     - 412.8
     - 479.8
     - 6,634.5
     - 283.7
   * - scan_out[7]
     - ring_clk
     - FF
     - 236.2
     - 275.1
     - 6,787.1
     - 152.1

No scan margin is short at either corner, the least being hold of
scan_in[2] at FF with 12.6 ps. The slews and loads of the scan pins are in
the shift reports.


Drive, load and the route
=========================

Every figure assumes that each input pin is driven directly by a
BUFx4_ASAP7_75t_R and that each output pin carries a 4 fF load, as the
constraints and the sign-off configuration set. The slew below is the
transition at the pin under that assumption, and the load is the block's own
capacitance at an input pin (pin and wire inside the block), each the worst of
the group.

.. list-table::
   :header-rows: 1

   * - Inputs
     - SS slew (ps)
     - FF slew (ps)
     - SS load (fF)
     - FF load (fF)
   * - rx0
     - 15.9
     - 7.1
     - 1.0
     - 1.1
   * - rx1
     - 15.9
     - 7.1
     - 1.1
     - 1.1
   * - req0
     - 18.3
     - 8.5
     - 2.1
     - 2.2
   * - req1
     - 24.1
     - 11.6
     - 4.0
     - 4.2
   * - ring_in
     - 73.5
     - 35.7
     - 19.6
     - 19.7

.. list-table::
   :header-rows: 1

   * - Outputs
     - SS slew (ps)
     - FF slew (ps)
     - Drivers at the pins
   * - tx0
     - 25.9
     - 14.3
     - BUFx2_ASAP7_75t_L, BUFx2_ASAP7_75t_SL
   * - tx1
     - 25.6
     - 14.0
     - BUFx2_ASAP7_75t_L, BUFx2_ASAP7_75t_SL
   * - lop0
     - 102.7
     - 70.8
     - BUFx2_ASAP7_75t_L, BUFx4_ASAP7_75t_L
   * - lop1
     - 140.0
     - 108.2
     - BUFx2_ASAP7_75t_L, BUFx4_ASAP7_75t_L
   * - ring_out
     - 100.5
     - 83.9
     - BUFx4_ASAP7_75t_L

A 1 mm route is far heavier than the 4 fF load and far slower than a
BUFx4_ASAP7_75t_R at the pin, so the chip must repeat it. The figures above
then hold when:

* the last repeater of every input route is placed at the block's pin, is no
  weaker than BUFx4_ASAP7_75t_R, and gives a transition at the pin no slower
  than the slew above.
* the first repeater of every output route is placed at the block's pin, so
  that the pin sees at most 4 fF with the stub, because the block drives its
  output pins with BUFx2 and BUFx4 cells only.
* each rx_fclk is routed with its lane, so that the route's skew between them
  stays within the RX margins, and each tx_fclk with its lane, so that the
  skew at the mapper stays within the half period that the TX window leaves.
* the request ports meet the given setup and hold against the block's
  clk_core pin, with the mapper's clock-to-output, the route's delay and the
  chip's clk_core skew between the two blocks counted in.

The ring and the alarms are timed by the chip from the block's Liberty views,
as *Hatchettite-BERT chip integration* describes for the ring chain.


Release 1.3
===========

Release 1.3 (ECO 1) adds loss_seen and loss_channel to each engine's status
word, which software reads over the ring as before, and lets rx_fclkN be
still during any reset and during the table initialization (*Hatchettite-BERT
interface*, Resets and *Loss summary and read-and-clear*). No port, pin or
budget changes: the lanes' capture and FIFO write registers keep their clocks
and their D paths from the pins. The figures above stay release 1.2's until a
release run of release 1.3 renews them. On the database of run eco1-t28
(trial eco1-t27, both changes) ``make eco1-interface-check`` found no lane
figure more than 0.1 ps worse than release 1.2's and the alarm and ring pin
slews unchanged. At SS ring_clk's tree arrives up to 0.7 ps later (insertion
114.8 to 147.3 ps), ring_out's latest change is 392.8 ps (391.5) and lop1's
582.7 ps (576.7), all within their budgets (run record *ECO 1 with the RX lane
resets*).


What was run
============

``make interface-report`` was run on release-12's final database with its
extracted SPEF, at SS and FF, in modes func and shift, four sessions in all.
Both modes passed with no margin short and no figure marked ``estimate``. The
report's failure on a port without a path was not exercised again on this
database. The typical corner was not run. The chip's route, the mapper's own
timing and the chip's clk_core skew between the two blocks were not analysed,
and the figures stand on the assumed driver and load only.
