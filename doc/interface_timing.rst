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

   Every figure is from run release-7, on its final database with parasitics
   extracted from the detailed routes (6_final.spef), one corner and one mode
   a session, as written by ``make interface-report`` (mode func unless a
   table says shift). A later run replaces the figures with those of its own
   report.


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
line ``estimate``, and the sheet marks the figure the same way. In release-7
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
     - 219.7
     - 268.7
     - 316.4
     - 142.2
     - 172.1
     - 225.3
   * - rx_fclk0
     - 1,296
     - 52.5
     - 127.5
     - 160.8
     - 28.4
     - 76.3
     - 96.6
   * - rx_fclk1
     - 1,296
     - 54.5
     - 131.9
     - 167.8
     - 29.5
     - 80.1
     - 107.4
   * - ring_clk
     - 343
     - 115.1
     - 130.6
     - 149.1
     - 71.2
     - 81.8
     - 95.4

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
     - 377.1
     - 436.1
     - 241.3
     - 278.3
   * - tx_fclk1
     - 346.1
     - 399.5
     - 212.2
     - 244.5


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
     - 17.0
     - 63.9
     - 153.0
     - 106.1
   * - rx0
     - FF
     - 20.6
     - 43.6
     - 149.4
     - 126.4
   * - rx1
     - SS
     - 14.9
     - 69.0
     - 155.1
     - 101.0
   * - rx1
     - FF
     - 19.4
     - 46.9
     - 150.6
     - 123.1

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
     - -26.0
     - 32.8
     - 3.0
     - 20.4
   * - tx0
     - FF
     - -12.2
     - 22.8
     - 12.3
     - 38.9
   * - tx1
     - SS
     - -23.0
     - 29.0
     - 3.1
     - 26.1
   * - tx1
     - FF
     - -6.6
     - 24.2
     - 12.0
     - 50.5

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
     - 264.4
     - 23.2
     - 241.2
     - 250.2
     - 143.5
     - 106.7
   * - req0
     - FF
     - 368.0
     - -32.5
     - 400.5
     - 160.6
     - 137.5
     - 23.1
   * - req1
     - SS
     - 264.4
     - -22.5
     - 286.9
     - 250.2
     - 171.7
     - 78.5
   * - req1
     - FF
     - 368.0
     - -45.4
     - 413.4
     - 160.6
     - 139.5
     - 21.1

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
     - 392.2
     - 512.2
     - 391.8
     - 133.9
   * - lop0
     - FF
     - 237.8
     - 302.7
     - 497.6
     - 69.1
   * - lop1
     - SS
     - 452.3
     - 564.5
     - 339.4
     - 194.1
   * - lop1
     - FF
     - 275.7
     - 352.7
     - 447.6
     - 107.0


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
     - 4,260.2
     - 618.2
     - 3,642.0
     - 121.4
     - 95.0
     - 26.4
   * - ring_in
     - FF
     - 4,312.7
     - 324.2
     - 3,988.5
     - 76.2
     - 69.2
     - 7.0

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
     - 313.2
     - 397.0
     - 4,117.8
     - 183.8
   * - ring_out
     - FF
     - 178.1
     - 225.0
     - 4,237.3
     - 93.9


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
     - -16.9
     - 6,729.6
     - 250.2
     - 146.9
     - 103.3
   * - scan_in[0]
     - clk_core
     - FF
     - -46.9
     - 6,863.3
     - 160.6
     - 133.5
     - 27.1
   * - scan_in[1]
     - clk_core
     - SS
     - -59.4
     - 6,772.1
     - 250.2
     - 177.2
     - 73.0
   * - scan_in[1]
     - clk_core
     - FF
     - -51.8
     - 6,868.2
     - 160.6
     - 129.0
     - 31.6
   * - scan_in[2]
     - clk_core
     - SS
     - -100.9
     - 6,813.6
     - 250.2
     - 214.3
     - 35.9
   * - scan_in[2]
     - clk_core
     - FF
     - -63.4
     - 6,879.8
     - 160.6
     - 141.0
     - 19.6
   * - scan_in[3]
     - clk_core
     - SS
     - -93.1
     - 6,805.8
     - 250.2
     - 208.9
     - 41.3
   * - scan_in[3]
     - clk_core
     - FF
     - -60.9
     - 6,877.3
     - 160.6
     - 138.8
     - 21.8
   * - scan_in[4]
     - clk_core
     - SS
     - -82.9
     - 6,795.6
     - 250.2
     - 196.8
     - 53.4
   * - scan_in[4]
     - clk_core
     - FF
     - -53.2
     - 6,869.6
     - 160.6
     - 133.5
     - 27.1
   * - scan_in[5]
     - rx_fclk0
     - SS
     - 35.2
     - 6,825.9
     - 116.1
     - 69.3
     - 46.8
   * - scan_in[5]
     - rx_fclk0
     - FF
     - 14.0
     - 6,903.6
     - 70.2
     - 56.1
     - 14.1
   * - scan_in[6]
     - rx_fclk1
     - SS
     - 22.6
     - 6,833.6
     - 120.1
     - 78.1
     - 42.0
   * - scan_in[6]
     - rx_fclk1
     - FF
     - 8.8
     - 6,904.7
     - 73.6
     - 60.9
     - 12.7
   * - scan_in[7]
     - ring_clk
     - SS
     - 68.1
     - 6,792.1
     - 121.4
     - 25.8
     - 95.6
   * - scan_in[7]
     - ring_clk
     - FF
     - 51.9
     - 6,860.8
     - 76.2
     - 20.5
     - 55.7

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
     - 478.4
     - 558.8
     - 6,703.5
     - 220.1
   * - scan_out[0]
     - clk_core
     - FF
     - 293.5
     - 338.1
     - 6,820.5
     - 124.9
   * - scan_out[1]
     - clk_core
     - SS
     - 472.3
     - 547.4
     - 6,714.9
     - 214.1
   * - scan_out[1]
     - clk_core
     - FF
     - 286.2
     - 329.0
     - 6,829.7
     - 117.5
   * - scan_out[2]
     - clk_core
     - SS
     - 474.3
     - 548.6
     - 6,713.6
     - 216.0
   * - scan_out[2]
     - clk_core
     - FF
     - 285.3
     - 328.9
     - 6,829.8
     - 116.7
   * - scan_out[3]
     - clk_core
     - SS
     - 555.0
     - 644.3
     - 6,618.0
     - 296.8
   * - scan_out[3]
     - clk_core
     - FF
     - 331.0
     - 385.8
     - 6,772.8
     - 162.4
   * - scan_out[4]
     - clk_core
     - SS
     - 535.2
     - 625.4
     - 6,636.9
     - 277.0
   * - scan_out[4]
     - clk_core
     - FF
     - 329.6
     - 383.9
     - 6,774.8
     - 161.0
   * - scan_out[5]
     - rx_fclk0
     - SS
     - 363.1
     - 429.5
     - 6,684.4
     - 239.0
   * - scan_out[5]
     - rx_fclk0
     - FF
     - 212.9
     - 250.5
     - 6,806.9
     - 134.7
   * - scan_out[6]
     - rx_fclk1
     - SS
     - 352.4
     - 421.2
     - 6,697.6
     - 224.2
   * - scan_out[6]
     - rx_fclk1
     - FF
     - 209.9
     - 246.8
     - 6,814.7
     - 128.3
   * - scan_out[7]
     - ring_clk
     - SS
     - 442.1
     - 515.0
     - 6,599.8
     - 312.8
   * - scan_out[7]
     - ring_clk
     - FF
     - 258.3
     - 302.7
     - 6,759.6
     - 174.1

No scan margin is short at either corner, the least being hold of
scan_in[6] at FF with 12.7 ps. The slews and loads of the scan pins are in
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
     - 16.7
     - 7.5
     - 1.4
     - 1.5
   * - rx1
     - 16.0
     - 7.2
     - 1.1
     - 1.2
   * - req0
     - 16.5
     - 7.4
     - 1.3
     - 1.4
   * - req1
     - 17.7
     - 8.1
     - 1.9
     - 1.9
   * - ring_in
     - 68.8
     - 33.9
     - 18.2
     - 18.3

.. list-table::
   :header-rows: 1

   * - Outputs
     - SS slew (ps)
     - FF slew (ps)
     - Drivers at the pins
   * - tx0
     - 26.3
     - 14.3
     - BUFx2_ASAP7_75t_L, BUFx2_ASAP7_75t_SL
   * - tx1
     - 26.2
     - 14.4
     - BUFx2_ASAP7_75t_L, BUFx2_ASAP7_75t_SL
   * - lop0
     - 91.2
     - 60.4
     - BUFx2_ASAP7_75t_L, BUFx4_ASAP7_75t_L
   * - lop1
     - 54.0
     - 32.5
     - BUFx2_ASAP7_75t_L, BUFx4_ASAP7_75t_L
   * - ring_out
     - 79.2
     - 61.8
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


What was run
============

``make interface-report`` was run on release-7's final database with its
extracted SPEF, at SS and FF, in modes func and shift, four sessions in all.
Both modes passed with no margin short and no figure marked ``estimate``. The
report's failure on a port without a path was not exercised again on this
database. The typical corner was not run. The chip's route, the mapper's own
timing and the chip's clk_core skew between the two blocks were not analysed,
and the figures stand on the assumed driver and load only.
