Macro arrangement at global route
=================================

Both arrangements of the plan were placed from one netlist (POLY_COUNT 6,
core 138.672 x 207.900 um) and routed globally with the flow's global_route
(``make groute``, M2 to M7, every third M7 track blocked).

ROW12 puts each engine's twelve macros in one row along its outer edge (north
for engine 0, south for engine 1), which takes 130.3 um of the 138.7 um core
width. ROW6X2 puts them in two rows of six in the engine's outer east corner.

.. list-table::
   :header-rows: 1

   * - figure
     - ROW12
     - ROW6X2
   * - global-route wire length
     - 530,367 um
     - 706,920 um
   * - overflow after global route
     - 0 (after 11 extra iterations)
     - 13,663 after all 50 iterations, 3,583 congested gcells
   * - global-route run time
     - about 4 min
     - 74 min
   * - placed WNS / TNS at SS (ideal clocks)
     - -68.5 / -16,911 ps
     - -73.5 / -17,340 ps

ROW6X2 congests at the mouth of the macro block (x about 80 to 85 um), where
the nets of twelve macros turn west into the logic through the gap between the
two rows. In ROW12 each macro column carries only its own nets, and the
congestion map shows no hot spot beyond the macro channels.

ROW12 is chosen. Its macros sit along the north and south edges, and the ring
node and the north pins (alarms, ring) share the north edge with engine 0's
row, so their nets run between two macros of the row. That has routed without
overflow, and it is watched in the next detailed route.

Not run: the congestion picture of ROW6X2 (the image call failed in that run,
and the 74-minute route was not repeated).
