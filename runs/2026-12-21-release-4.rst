Port buffers and hold margin, release-4 (stopped in detailed route)
===================================================================

``make signoff`` on a clean clone of commit 9eeb030, 8 threads, from an empty
build folder. Against release-3 it adds a buffer at each output pin whose
driver stands more than 60 um away (``port_buffers.tcl``), an 8 ps hold margin
at global route, a repair margin of 20% of the slew limit, synthesis that
keeps the RTL's state encoding, and detailed routing to convergence (up to
iteration 30). The machine was restarted during the first detailed-routing
iteration, which ended the run there, so it has no routed database. Its
findings at the tree and at global route decided commit fbc048f.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
   * - synthesis to detailed placement
     - 20
   * - clock tree, scan stitching, port buffers, SRAM taps and repair
     - 17
   * - global route and repair
     - 17

The port buffer step put 25 buffers at the pins. The tree step added 1,544
hold buffers and global route 743 more, for 818 hold endpoints inside the 8 ps
margin.

Global route: the stock repair_design fixed 36 slew violations, but the
timing repair that follows it left 41 scan_en pins (SE) at 250 to 274 ps and
lop0_channel[4] at 259 ps over the SDC's 250 ps limit at SS. A second
repair_design after the timing repair mended the SE branch with two buffers in
a trial, while the port net of lop0_channel[4], whose driver stood 45 to 60 um
from the pin, is never repaired by the flow. Commit fbc048f therefore adds
``groute_finish.tcl`` (design repair, then an incremental global route) and
lowers the port buffer reach to 45 um.

``make clock-report`` and ``make lane-report`` at global route (global-route
parasitics, one corner a session):

::

   corner SS                                    corner FF
   clk_core insertion           244.3 to 347.0 ps  154.4 to 231.6 ps
   clk_core skew                 68.5 ps            56.0 ps
   rx0 capture setup / hold   160.9 / 95.7 ps
   rx1 capture setup / hold   163.4 / 93.0 ps
   tx0 setup / hold            -5.3 / 28.8 ps      12.1 / 47.3 ps
   tx1 setup / hold            -8.8 / 17.0 ps      15.6 / 39.2 ps

Clock skew passed at global route this time (release-3: 87.0 ps there). TX
setup at SS is short at global route as in release-3, where the route-stage
ECO mended it on the extracted wires.

Detailed routing, iteration 0: 13,278 violations, about 30 minutes beside
another run's global route. A trial on release-3's global-routed database at
6 threads gave 13,244, as release-3 did at 8, so the first iteration repeats.
Nothing after iteration 0 was run.
