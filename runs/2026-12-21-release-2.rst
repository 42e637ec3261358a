Spread placement, release-2
===========================

``make signoff`` on a clean clone of commit bc8a2bf, 8 threads, started with an
empty build folder. It ran beside the trials pad1 and clk1 (6 threads each, see
*SRAM clock taps by arrival*), so its stage times are longer than the machine
gives alone. It was stopped in the second detailed-routing iteration, once
release-3 (the same placement with the SRAM clock taps) had reached global
route, to give that run the cores and memory.

What changed against release-1: placement density 0.46 in place of the kit's
0.60, and M2 and M3 derated 45% and 40% at global route (M5 to M7 10% as
before); the route-stage TX ECO and the extraction in the reports were new but
not reached.

Stage times: floorplan 2:12, global placement 7:36, resizing 3:14, detailed
placement 3:48, tree 18:48 (6,730 hold buffers; flow slack -2.13 / +3.80 ps with
both corners and TX out), global route 19:30 (430 more hold buffers; 51% after
it).

Global route, no overflow, 592,972 um (release-1: 547,419 um):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              412218        170684           41.41%             0 /  0 /  0
   M3              579880        296083           51.06%             0 /  0 /  0
   M4              586881        128063           21.82%             0 /  0 /  0
   M5              725652        159059           21.92%             0 /  0 /  0
   M6              604216         50243            8.32%             0 /  0 /  0
   M7              379882         39223           10.33%             0 /  0 /  0

Detailed routing, iteration 0, 34:36 at 8 threads beside the trials:

::

   [INFO DRT-0199]   Number of violations = 13403.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     61      0     83      0     71      0      2      0
   EOL                  0    699      0     97      0     33      0     17      0      4      0      1
   Metal Spacing       42    326      0    647      0    109      0     40      0     56      0      1
   Recheck             14   2269      0   1330      0    375      0    149      0     51      0      4
   Short                0   1011     24    176      6     74     15    111      8     74      0      0
   eolKeepOut           0   4704      0    380      0    159      0    162      0     15      0      3

Against release-1's 17,695 after iteration 0 (M2 eolKeepOut 5,967, M2 shorts
1,771), a quarter fewer violations, still mostly end-of-line keep-outs on M2
where the cells' pins are reached. The run decided that the spread placement
and the derates go into release-3; it did not show whether detailed routing
converges.
