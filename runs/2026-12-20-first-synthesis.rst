First synthesis and POLY_COUNT
==============================

The whole RTL was synthesised by the flow (``make synth``: slang, ``-noabc``,
no adder map, LVT first, WC corner) once for each accepted polynomial count.
Cells include the 24 fakeregfile_128x64 macros, and the area includes their
Liberty area.

.. list-table::
   :header-rows: 1

   * - POLY_COUNT
     - cells
     - area (um2)
     - distance from 50,000 cells
   * - 4
     - 50,055
     - 12,836.6
     - +55
   * - 5
     - 51,745
     - 13,048.8
     - +1,745
   * - 6
     - 54,007
     - 13,344.0
     - +4,007

POLY_COUNT is set to 4. Each further polynomial costs about 1,700 to 2,300
cells, against the 3,000 first estimated. The count at 4 sits where the plan
expected 50,000, so the planned size needs no correction.

At POLY_COUNT 6 the netlist had 6,943 DFFHQNx1 flops and 32 ICGx2 clock gates.
The floorplan below was sized from the POLY_COUNT 6 netlist with scan cells
swapped in (7,101.4 um2 of cells and 6,741.5 um2 of macros at 48%), because
that was the first whole synthesis. The outline is kept for POLY_COUNT 4,
which now places at a lower utilization, see the placement record.
