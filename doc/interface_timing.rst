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

   Every figure is from run release-6, on its final database with parasitics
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
line ``estimate``, and the sheet marks the figure the same way. In release-6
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
     - 211.0
     - 264.0
     - 314.1
     - 136.7
     - 168.2
     - 211.3
   * - rx_fclk0
     - 1,296
     - 52.6
     - 126.9
     - 162.6
     - 28.5
     - 75.7
     - 97.5
   * - rx_fclk1
     - 1,296
     - 54.1
     - 132.2
     - 163.5
     - 29.0
     - 80.0
     - 102.7
   * - ring_clk
     - 343
     - 119.1
     - 133.5
     - 154.0
     - 73.3
     - 83.5
     - 97.3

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
     - 332.5
     - 384.4
     - 204.3
     - 235.3
   * - tx_fclk1
     - 345.4
     - 398.5
     - 214.9
     - 247.5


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
     - 16.9
     - 62.9
     - 153.1
     - 107.1
   * - rx0
     - FF
     - 20.5
     - 43.0
     - 149.5
     - 127.0
   * - rx1
     - SS
     - 15.6
     - 67.5
     - 154.4
     - 102.5
   * - rx1
     - FF
     - 20.0
     - 46.0
     - 150.0
     - 124.0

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
     - -18.2
     - 31.6
     - 3.0
     - 30.6
   * - tx0
     - FF
     - -6.4
     - 21.9
     - 14.0
     - 47.1
   * - tx1
     - SS
     - -33.9
     - 28.6
     - 3.5
     - 14.2
   * - tx1
     - FF
     - -20.0
     - 18.5
     - 16.7
     - 33.2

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
     - 269.2
     - -30.4
     - 299.6
     - 245.6
     - 186.3
     - 59.3
   * - req0
     - FF
     - 372.0
     - -46.2
     - 418.2
     - 156.8
     - 144.3
     - 12.5
   * - req1
     - SS
     - 269.2
     - -19.2
     - 288.4
     - 245.6
     - 182.9
     - 62.7
   * - req1
     - FF
     - 372.0
     - -44.5
     - 416.5
     - 156.8
     - 143.2
     - 13.6

Against the clk_core pin the block needs each request from the setup need
(negative, so after the edge) to the hold need after the edge. Hold at FF is
the narrow side, and the chip must keep the mapper's earliest change at the
block's pins later than the hold need, with its own clk_core skew between the
mapper and the block's clk_core pin counted in.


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
     - 377.0
     - 474.4
     - 424.8
     - 123.4
   * - lop0
     - FF
     - 228.5
     - 284.1
     - 512.3
     - 63.7
   * - lop1
     - SS
     - 425.1
     - 544.8
     - 354.4
     - 171.6
   * - lop1
     - FF
     - 258.4
     - 342.3
     - 454.1
     - 93.6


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
     - 4,257.4
     - 645.3
     - 3,612.1
     - 124.4
     - 97.5
     - 26.9
   * - ring_in
     - FF
     - 4,311.0
     - 349.7
     - 3,961.3
     - 77.8
     - 71.1
     - 6.7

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
     - 310.6
     - 395.8
     - 4,121.9
     - 178.1
   * - ring_out
     - FF
     - 176.4
     - 222.0
     - 4,242.1
     - 90.6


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
     - -51.6
     - 6,769.1
     - 245.6
     - 162.7
     - 82.9
   * - scan_in[0]
     - clk_core
     - FF
     - -59.5
     - 6,879.8
     - 156.8
     - 139.2
     - 17.6
   * - scan_in[1]
     - clk_core
     - SS
     - -83.6
     - 6,801.1
     - 245.6
     - 200.6
     - 45.0
   * - scan_in[1]
     - clk_core
     - FF
     - -64.3
     - 6,884.6
     - 156.8
     - 143.8
     - 13.0
   * - scan_in[2]
     - clk_core
     - SS
     - -68.7
     - 6,786.2
     - 245.6
     - 185.5
     - 60.1
   * - scan_in[2]
     - clk_core
     - FF
     - -43.6
     - 6,863.9
     - 156.8
     - 122.5
     - 34.3
   * - scan_in[3]
     - clk_core
     - SS
     - -92.1
     - 6,809.6
     - 245.6
     - 205.9
     - 39.7
   * - scan_in[3]
     - clk_core
     - FF
     - -58.4
     - 6,878.7
     - 156.8
     - 137.0
     - 19.8
   * - scan_in[4]
     - clk_core
     - SS
     - -66.2
     - 6,783.7
     - 245.6
     - 181.5
     - 64.1
   * - scan_in[4]
     - clk_core
     - FF
     - -39.9
     - 6,860.2
     - 156.8
     - 119.2
     - 37.6
   * - scan_in[5]
     - rx_fclk0
     - SS
     - -0.8
     - 6,862.5
     - 115.5
     - 99.5
     - 16.0
   * - scan_in[5]
     - rx_fclk0
     - FF
     - 8.9
     - 6,909.3
     - 69.7
     - 60.4
     - 9.3
   * - scan_in[6]
     - rx_fclk1
     - SS
     - -11.5
     - 6,867.6
     - 120.6
     - 110.0
     - 10.6
   * - scan_in[6]
     - rx_fclk1
     - FF
     - -8.3
     - 6,922.1
     - 73.8
     - 76.4
     - -2.6
   * - scan_in[7]
     - ring_clk
     - SS
     - 75.1
     - 6,782.3
     - 124.4
     - 20.3
     - 104.1
   * - scan_in[7]
     - ring_clk
     - FF
     - 57.4
     - 6,853.6
     - 77.8
     - 15.9
     - 61.9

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
     - 493.0
     - 573.3
     - 6,684.2
     - 239.5
   * - scan_out[0]
     - clk_core
     - FF
     - 305.1
     - 353.6
     - 6,801.1
     - 140.3
   * - scan_out[1]
     - clk_core
     - SS
     - 469.0
     - 542.2
     - 6,715.3
     - 215.5
   * - scan_out[1]
     - clk_core
     - FF
     - 281.2
     - 323.4
     - 6,831.3
     - 116.4
   * - scan_out[2]
     - clk_core
     - SS
     - 536.5
     - 615.5
     - 6,642.0
     - 283.0
   * - scan_out[2]
     - clk_core
     - FF
     - 314.0
     - 363.5
     - 6,791.1
     - 149.2
   * - scan_out[3]
     - clk_core
     - SS
     - 549.4
     - 636.9
     - 6,620.6
     - 295.8
   * - scan_out[3]
     - clk_core
     - FF
     - 329.8
     - 384.3
     - 6,770.4
     - 164.9
   * - scan_out[4]
     - clk_core
     - SS
     - 527.7
     - 618.1
     - 6,639.4
     - 274.1
   * - scan_out[4]
     - clk_core
     - FF
     - 325.0
     - 378.5
     - 6,776.2
     - 160.2
   * - scan_out[5]
     - rx_fclk0
     - SS
     - 357.9
     - 421.4
     - 6,691.9
     - 234.4
   * - scan_out[5]
     - rx_fclk0
     - FF
     - 210.5
     - 247.1
     - 6,809.7
     - 132.8
   * - scan_out[6]
     - rx_fclk1
     - SS
     - 340.4
     - 405.5
     - 6,713.4
     - 211.8
   * - scan_out[6]
     - rx_fclk1
     - FF
     - 200.7
     - 234.7
     - 6,826.5
     - 119.0
   * - scan_out[7]
     - ring_clk
     - SS
     - 380.6
     - 450.0
     - 6,667.6
     - 248.2
   * - scan_out[7]
     - ring_clk
     - FF
     - 229.9
     - 268.8
     - 6,795.2
     - 144.1

Hold of scan_in[6] at FF is 2.6 ps short, which the report marks ``short``.
It is the open hold item of release-6's sign-off, and the tester must hold
that input longer than the hold need until it is mended. The slews and loads
of the scan pins are in the shift reports.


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
     - 16.0
     - 7.2
     - 1.1
     - 1.1
   * - rx1
     - 16.4
     - 7.4
     - 1.2
     - 1.3
   * - req0
     - 17.6
     - 8.0
     - 1.8
     - 1.8
   * - req1
     - 23.7
     - 11.3
     - 3.8
     - 3.9
   * - ring_in
     - 65.1
     - 31.1
     - 16.8
     - 16.9

.. list-table::
   :header-rows: 1

   * - Outputs
     - SS slew (ps)
     - FF slew (ps)
     - Drivers at the pins
   * - tx0
     - 26.7
     - 14.7
     - BUFx2_ASAP7_75t_L, BUFx2_ASAP7_75t_SL
   * - tx1
     - 25.6
     - 14.0
     - BUFx2_ASAP7_75t_L, BUFx2_ASAP7_75t_SL
   * - lop0
     - 59.7
     - 36.0
     - BUFx2_ASAP7_75t_L, BUFx4_ASAP7_75t_L
   * - lop1
     - 61.1
     - 42.1
     - BUFx2_ASAP7_75t_L, BUFx4_ASAP7_75t_L
   * - ring_out
     - 46.2
     - 31.3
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

``make interface-report`` was run on release-6's final database with its
extracted SPEF, at SS and FF, in modes func and shift, four sessions in all.
Both modes passed, the shift report with the one short margin above. On a
copy of the database with the load of rx1_data[3] disconnected the report
failed, naming that pin as having no path. The typical corner was not run. The chip's route, the mapper's own timing and
the chip's clk_core skew between the two blocks were not analysed, and the
figures stand on the assumed driver and load only.
