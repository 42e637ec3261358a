ECO 1 trials on a copy of release 1.2's build
==============================================

ECO 1 adds the loss summary (loss_seen and loss_channel in each engine's
status word) to release 1.2's routed database. Before any release run it was
tried on a copy of run release-12's build folder, whose final database is the
one that make rebuilds for release 1.2. Every trial ran the apply stage
(eco/scripts/eco1_apply.tcl) in flow variant eco1 at 8 threads with OR_SEED
1729, from the same start database, the same ECO netlist and the same plan.
This record gives the plan's estimates, what each trial found, and the state
the trials reached.

Plan and estimates
------------------

``make eco1-synth`` synthesizes the patched RTL with the project's synthesis
script in 1 min 38 s. Against release 1.2's netlist the planner
(eco/scripts/eco1_plan.py) finds 20 new registers and 10 changed ones
(``u_ring_access.rsp_rdata`` 1 and 16 to 24), whose cones start at 144
registers of the start database. The estimates of *ECO 1: loss summary* in
*Hatchettite-BERT architecture* were written from the planner's first
version, which saw through every synthesis buffer (285 gates), before the
first trial:

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - bound of the ECO configuration
   * - cells added
     - 380
     - 760
   * - nets rerouted
     - 650
     - 1,300
   * - cells removed
     - 150
     - none
   * - cell area added
     - 40.6 um2
     - 7,284.4 um2 in all
   * - cells moved
     - 0
     - 0

From trial 6 on the planner keeps the 42 synthesis buffers that lie inside
new logic and sees through the 44 at start registers only, so it copies 327
gates (30.9 um2) and 20 flops (7.3 um2).

Trials
------

.. list-table::
   :header-rows: 1

   * - trials
     - found
     - change that followed
   * - eco1-t1
     - lifting fillers in a window round each new cell took 2,907 fillers
       and ran for minutes
     - fillers are lifted for legalization and put back under their own
       names wherever no new cell took their sites (332 removed)
   * - eco1-t2 to t5
     - new loads on the roots of buffered start nets (the core reset's
       ``u_rst_core_sync.rst_n``, 446 ps of slew at SS); the resizer inside
       an incremental global route stops with RSZ-0074, and beside
       dont_touch start cells with RSZ-3006
     - new loads join the nearest leaf branch of the start net's buffer
       tree; repair runs on the global routes outside the incremental route,
       as the flow's global-route stage does, with every start net and start
       cell set dont_touch
   * - eco1-t6, t7
     - 848 setup misses on placement estimates over the whole block; new
       nets of synthesis gates at 330 to 358 ps of slew
     - synthesis buffers inside new logic are kept, and start nets with more
       than six new loads, or with new loads more than 15 um from their
       driver, drive them through new BUFx4 cells (68)
   * - eco1-t8
     - DPL-0036: the fillers put back left no room for cells that the
       resizer had upsized
     - fillers are lifted again around the second legalization
   * - eco1-t9 to t11
     - the detailed router passes over the whole block (about 13 minutes
       an iteration, 23 GB); 3,034 violations after the first pass, 431
       after the second. The loss_channel paths had +2.3 ps of setup at SS on
       the global routes after the far-driver buffers went in
     - setup repair of the new cells with a 60 ps margin (21 threshold
       swaps, worst new path +68.8 ps on the global routes)
   * - eco1-t12 to t14
     - after the second pass the router stops with DRT-1231, "Pin
       u_engine0.u_ana_pipe.a1_data[40]$_DFF_P_/SI does not have access
       point", a pin 40 um from the nearest new cell on a net that the ECO
       did not touch, which the router ripped up. The error ends the
       process, so it cannot be caught. Global routes of every net first
       (t13) and routing again the nets of the 272 start cells beside new
       cells (t14) did not change it
     - t15 also routes that net again from the start (ECO1_REROUTE_PINS)
   * - eco1-t15
     - the same stop after the second pass (403 violations), now on
       u_rx_lane1.u_fifo.entry_q[7][36]$_DFFE_PP_/SE, another untouched net
     - t16 adds that pin and runs the router's pin access (``pin_access``)
       ahead of detailed routing
   * - eco1-t16
     - the router converges: 4,204, 402, 325, 12 and 0 violations in five
       passes (24 min 54 s), and check_antennas finds no violation. The
       filler placer then places 88,410 fillers over the 87,660 that had been
       put back (overlap check failed, DPL-0033), and the stage stops before
       writing its database
     - the routed database is written before the fill, and the rows are
       filled afresh after remove_fillers; eco1-t17 with this change was
       started but not finished

Figures of the apply stage in eco1-t15, before detailed routing: 347 cells
created (327 gates and 20 flops), 136 cells of the old cones removed, 139 new
loads moved to leaf branches, 68 new start-net buffers, 11 repair buffers, 10
cells resized for slew and 21 threshold swaps for setup, 449 fillers removed
under new cells. No start cell moved (the stage stops if one does). Every new
flop sits ahead of a clk_core scan flop on an ungated leaf with at most two
new sinks, of leaves 11 to 20 of clk_core, whose worst clock pin was 27.6 to
48.5 ps at TT on release 1.2's extracted wires; the leaf of
``u_engine0.u_gen_pipe.slot_state[0]`` (59.98 ps) took none. On the global
routes the new and touched endpoints have +68.7 ps of setup at SS and +7.1 ps
of hold at FF, and hold repair inserted nothing. Each trial's first pass of
the detailed router took 12 to 13 minutes and 23 GB over the whole block.

Functional checks of the ECO's sources
---------------------------------------

``make xcheck`` on the patched RTL passes after all resets together and each
reset alone. The ECO configuration's lock, design, bench, coverage and
mutants checks pass on the patched copy (lines 98.4%, branches 96.9%,
mutants 30 of 30 and 19 of 20 in control logic, the one survivor being
release 1.2's in ``hb_ring_handshake``). Release 1.2's configuration still
passes lock, design and bench.

State
-----

Detailed routing of the ECO converges from eco1-t16 on, but no trial has yet
written release 1.3's final database, so targets 1 to 4 of release 1.3 are
not measured, and none of the ECO configuration's layout, timing or frozen
checks has run on an ECO database. The fill change after eco1-t16 is
untested.
