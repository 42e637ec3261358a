Port budgets at global route and the hold margin from the measured spread, release-7
=====================================================================================

``make signoff`` on a clean clone of commit dea42d1 beside the locked limits,
from an empty build folder, 8 threads and OR_SEED 1729, with no restart. A
second ``signoff run --record`` ran on the same build once the GDS was written.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min:s)
   * - synthesis
     - 6:43
   * - floorplan, macros, taps, grid
     - 2:36
   * - placement
     - 11:56
   * - clock tree, scan, port buffers, clock leaves, SRAM taps, repair
     - 9:13
   * - global route, repair and the second design repair
     - 31:51
   * - detailed route (7 iterations) and the TX ECO
     - 82:47
   * - fill, final report and the hold ECO
     - 9:43
   * - views and own checks
     - about 25
   * - ``signoff run`` (beside a second one with --record)
     - about 50

Global route took 13 minutes longer than in release-6, nearly all of it the
hold repair at the larger margin (2,393 buffers for 2,503 endpoints).

Scan port budgets
-----------------

In release-6 hold at FF missed by 2.6 ps from scan_in[6] into an RX FIFO flop of
lane 1, in both modes. The SDC counts each port budget from the register
nearest the clock's mean arrival (``at_mean_arrival``). The tree step picks
that register on placement wires and writes it into the SDC, and global route
and the router kept it. On release-6's global routes the pick for rx_fclk1
(``u_rx_lane1.u_fifo.entry_q[7][26]``) arrived 7.6 ps after the mean at FF
(96.3 ps against 88.7 ps) and 13.7 ps after it at SS, so the flow's hold repair
launched scan_in[6] later than sign-off, which picks the register again on the
final database. It judged the path at about 10 ps against its 8 ps margin and
added nothing, and it was 3.0 ps on the global routes with one corner loaded at
FF:

::

   func   scan_in[6]       3.0 ps  >= 8  missed        (release-6, 5_1_grt.odb, FF)

``groute_setup.tcl`` now reads the constraints again before the timing repair
at global route, so the registers are picked on the global routes. In
release-7 the four picks changed there (for rx_fclk1 from
``entry_q[3][44]`` to ``entry_q[7][45]``). ``make port-hold-report`` times every
scan port on the global-route database, one corner and one mode a session,
against 8 ps, which is above the 5.6 ps by which scan_in[6] moved from the
global routes to the extracted wires in release-6:

.. list-table::
   :header-rows: 1

   * - port, FF, both modes
     - release-6
     - release-7
   * - scan_in[0] to scan_in[7]
     - 15.2, 14.8, 21.0, 16.3, 32.7, 11.4, **3.0**, 65.1
     - 22.2, 32.3, 16.0, 19.3, 44.5, 17.3, 26.8, 60.3
   * - scan_out[0] to scan_out[7]
     - 127.4 to 170.5
     - 120.1 to 172.8

The figures are the same in both modes, since hold does not depend on the
period.

Hold margin at global route
---------------------------

The margin of the hold repair on the global routes is set from the spread of
the estimate against extraction, measured on release-6: every endpoint within
40 ps of hold at FF in either mode on both the global-route and the final
database, global-route slack less extracted slack, in ps.

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - median
     - 99th percentile
     - 99.9th percentile
     - largest
   * - SRAM inputs
     - 1,216
     - 0.2
     - 12.9
     - 17.2
     - 17.4
   * - data inputs of flops
     - 6,809
     - 1.0
     - 6.2
     - 9.2
     - 11.3
   * - scan inputs of flops
     - 10,424
     - 0.8
     - 4.9
     - 8.5
     - 9.9
   * - output ports
     - 45
     - 0.4
     - 2.6
     - 2.6
     - 2.6
   * - all
     - 18,494
     - 0.8
     - 7.6
     - 12.3
     - 17.4

The largest, on the write data of ``u_engine0.u_tables.g_bank[1].u_cnt``, comes
from the clock wires. On the extracted wires the launch clock, through a clock
gate and its buffers, came out 20 ps earlier and the data path 12 ps faster,
while the SRAM's clock pin, behind a long wire on a BUFx8, came out only 16 ps
earlier. The margin is the
99.9th percentile, rounded up to 13 ps (8 ps before), and the final hold ECO
is left the tail. In release-7 the worst hold at FF on the extracted wires
before that ECO was +5.5 ps, so it swapped nothing:

::

   before       hold 5.5 ps
   after        hold 5.5 ps, 0 cells swapped

``make hold-near-report`` lists every endpoint within 3 ps of hold on the final
database, one corner and one mode a session: none at SS or FF in either mode.

Two unit faults in the hold ECO were found on the way and mended: the bound of
``find_timing_paths -slack_max`` and the pin slacks read back for the setup
check are in ps, but the script compared them with seconds, so the 3 ps margin
acted only on negative slack and no swap was ever taken back for setup. On
release-6's final database the mended planner finds 20 endpoints under 3 ps
and swaps 19 cells.

TX setup
--------

The route-stage ECO found TX setup at -12.2 ps at SS on the extracted wires
and swapped 72 cells to SLVT in three rounds (19 in release-6):

::

   before       setup -12.2 ps, hold 20.4 ps
   round 1      55 pins under the setup margin, 55 cells swapped, 0 taken back, setup -6.5 ps, hold 20.4 ps
   round 2      14 pins under the setup margin, 14 cells swapped, 0 taken back, setup 2.0 ps, hold 20.4 ps
   round 3      3 pins under the setup margin, 3 cells swapped, 0 taken back, setup 3.0 ps, hold 20.4 ps

The lane report gives +3.0 / +3.1 ps at SS and +12.3 / +12.0 ps at FF.

Outline
-------

The outline is now given (``HB_CORE_SIZE``) as frozen at RTL freeze, core
136.836 x 205.200 um. Computed from the synthesis area, it had grown by three
sites in release-4 and release-6, once synthesis kept the RTL's state
encoding (core 136.998 um wide, die area 28,855.8 um2). ``make util-check``
now holds the core and the die to the frozen outline, and fails on
release-6's final database:

::

   core outline            136.998 x 205.200 um
   utilization check failed: the core outline is 136.998 x 205.200 um, not the frozen 136.836 x 205.200 um

Sign-off
--------

The run with --record, on the final database beside the lock:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1074 s
   PASS  clocks       28 of 28 items passed, 1930 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hatchettite_bert: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup is the TX pins at SS (+3.0 ps, tx0_data[11]), the worst hold
SRAM write data at FF (+5.5 ps, ``u_engine1.u_tables.g_bank[0].u_ana``), the
same in both modes. The paths through the SRAM rest on its typical-only view
and are estimates.

The own checks of make's sign-off passed but one:

::

   xcheck passed
   scan-sim passed
   lane-report passed
   clock-report passed
   port-hold-report failed, not listed
   hold-near-report passed
   util-check passed
   vt-check passed
   views-lef-check passed

port-hold-report passed in mode func and failed in mode shift with
``no hold path from scan_in[1]``. The kit's clock gates qualify the falling
arc from CLK to GCLK with (ENA) + (!ENA * SE), and with scan_en held at 1 by
case analysis the timer drops the arc, so the registers behind a gate had no
clock in the script's session (scan_in[1] enters its chain at such a
register). Sign-off reads the kit's Liberty with that condition removed, which
is why its constrained and slack checks saw these paths. Commit 3716f87 reads
the sequential libraries without the condition in every own report, and at
that commit the check passes on this run's global-route database in both modes
at SS and FF (the table above). hold-near-report at dea42d1 listed no endpoint
in mode shift for the same reason, so its shift half was run again at 3716f87
on the final database: none within 3 ps at SS or FF.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release-6
     - release-7
   * - core outline (um)
     - 136.998 x 205.200
     - 136.836 x 205.200
   * - standard cells in the final database
     - 52,842
     - 54,736
   * - hold buffers at the tree step and at global route
     - 1,571 and 693
     - 1,848 and 2,393
   * - utilization in the final database
     - 49.15%
     - 49.72%
   * - worst setup, signoff (ps)
     - +3.0 (TX at SS)
     - +3.0 (TX at SS)
   * - worst hold, signoff (ps)
     - -2.6 (scan_in[6] at FF)
     - +5.5 (SRAM write data at FF)
   * - hold at FF before the final hold ECO (ps)
     - -6.5
     - +5.5
   * - TX setup at SS before the route-stage ECO (ps)
     - not recorded
     - -12.2
   * - SLVT swaps at the route stage
     - 19
     - 72
   * - SLVT share
     - 13.17%
     - 12.91%
   * - router violations after iterations 0, 1, 2, 3, 4, 5, 6
     - 13,413, 1,488, 732, 21, 4, 4, 0
     - 13,644, 1,458, 654, 6, 2, 2, 0
   * - clk_core insertion at SS (ps)
     - 211.0 to 314.1, skew 71.8
     - 219.7 to 316.4, skew 68.1
   * - worst clock-pin slew at TT (ps)
     - 57.0
     - 56.8
   * - power at SS (mW)
     - 176.9
     - 177.1
   * - IR drop, VDD
     - 1.66%
     - 1.66%
   * - wire length (um)
     - 483,257
     - 481,412
   * - verdict
     - SIGNOFF OPEN (lock N/A)
     - SIGNOFF PASS (lock passes)

Not run or failed
-----------------

- The closure asked for one ``make signoff`` with every own check passing.
  port-hold-report failed in that run for the reason above, so the run is
  to be repeated at a commit that holds the mended script.
- ``make views`` at 37d2798 (pin and chain order, the Liberty model's check)
  was run afterwards on this final database. The Liberty check fails at SS on
  RX hold (+5.3 ps, model above the flat slack) and alarm setup (-5.1 ps)
  against its 5 ps tolerance, and passes at FF. The cause is not traced.
- make's own ``signoff run`` gave the same verdict, its record check
  comparing with the runs/signoff.csv that the run with --record had written
  (``SIGNOFF PASS hatchettite_bert: 29 passed``). ``make signoff`` itself
  ended with exit status 2, because of the own check above.
- No TT figure is judged by the project's own reports, only by sign-off.
