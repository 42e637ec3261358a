Release 1.2 at global route: the hold buffers' cause and the SRAM clocks
========================================================================

Release 1.2 keeps release 1.1's function, outline, pins and macro placement,
and aims at the SRAM clock pins' slew (at most 80 ps at SS on extracted
wires), the SRAM clock nets' global routes (at most 1.5 times their pins'
distance), at most 2,270 hold buffers (half of release 1.1's 4,541), no more
cell area than release 1.1's 7,243.8 um2, and nothing given away elsewhere.
This record holds the census of release 1.1's hold buffers, the causes read
from it, and the runs that were judged at global route. Every run was made at
8 threads with OR_SEED 1729 on one machine, several side by side.

.. list-table::
   :header-rows: 1

   * - run
     - made from
     - stage reached
     - what changed
   * - census-1.1
     - clean clone of 2e1933d (release 1.1's flow), ``make finish``
     - global route (stopped in detailed routing)
     - nothing: release 1.1 rebuilt, for its clock-tree and global-route
       databases
   * - r12-a
     - census-1.1's placement
     - global route (stopped in detailed routing)
     - the kit's hold cells HB1xp67 to HB4xp67 (RVT) free for the hold
       repairs alone; SRAM clock buffers in the first row inside the macro
       row, 4 um east of the pin edge
   * - r12-b
     - census-1.1's tap cells
     - global route (stopped in detailed routing)
     - rows at the pin end of the 22 SRAM channels with the SRAM clock
       buffer there; scan chains ordered by clock leaf after the tree; the
       hold cells as in r12-a
   * - r12-c
     - r12-b's placement
     - final database, views, own checks, ``signoff run``
     - in each channel, a second buffer feeds the one at the pins

Census of release 1.1
---------------------

``make hold-census`` (flow/scripts/hold_census.tcl) on census-1.1's
global-route database, at FF in mode func, with the clock-tree database's
names telling the stages apart. A buffer's class is that of most of the
endpoints that it delays, found forward through hold buffers and logic. The
global-route database holds 4,541 hold buffers, as many as release 1.1's
final database: 1,848 from the tree step's repair
and 2,693 from the global-route stage's. The README's 1,554 was the
global-route stage's own log line (RSZ-0032), which undercounts.

::

   buffers by class            cts    later    total
   RX FIFO entries             397      263      660
   RX lane, other               10        9       19
   SRAM raddr_in                10       22       32
   SRAM waddr_in                29       60       89
   SRAM wdata_in                87      569      656
   SRAM wen_in                   1        5        6
   TX pin registers            351      274      625
   analyzer pipe                47      239      286
   engine, other               125       48      173
   generator pipe                0        4        4
   other                         4        2        6
   register ring                 2        4        6
   scan enable                   3        1        4
   scan input                  782     1193     1975

The hold check at those endpoints, medians in ps at FF on the global routes
(this table counted every endpoint downstream of a hold buffer, including
those whose worst path does not pass one; the script now counts only those
whose worst path does). Skew is the capture clock's late arrival, derated,
less the launch clock's early arrival; data is from the launch clock edge to
the endpoint without the hold buffers.

::

   endpoints by class      count   slack buffers lib hold    skew    data
   RX FIFO entries          2158    28.3    15.3      7.0    60.6    70.3
   SRAM raddr_in             124    31.6    22.6     50.0    28.9    92.7
   SRAM waddr_in              88    21.3    11.9     50.0    36.0    97.7
   SRAM wdata_in             779    25.2    15.1     50.0    38.9   100.1
   TX pin registers          253    18.4    41.0      6.9    60.4    41.6
   analyzer pipe             945    37.9     0.0      4.9    30.4    62.5
   generator pipe            184    66.6     0.0      5.0    30.6    90.1
   scan input               1543    22.4    15.9      5.7    26.8    32.4

Why hold was short, class by class. The check needs the data to arrive after
skew + library hold + 8 ps of hold uncertainty + the repair's margin (5 ps at
the tree step, 13 ps at global route).

- Scan inputs, 1,975 buffers (43%). Chains were stitched before the tree in
  a serpentine over the placement, so that neighbours often hang on
  different leaves: over the eight chains, 2,491 of about 7,000 links crossed
  from one leaf to another. The capture flop's clock came a median 26.8 ps
  after the launching one's, against 32.4 ps from clock to the next scan
  input, about 20 ps short.
- RX FIFO entries, 660. The capture flops hang on four buffers straight off
  each rx_fclk pin (the RX window), and the FIFO entries they feed sit deeper
  in the lane's tree: 60.6 ps of skew against 70.3 ps of data. By design; not
  changed in these runs.
- TX pin registers, 625. They load the generator's tx_data registers with no
  logic between; their leaves came 60.4 ps after the launching ones, against
  41.6 ps of data. Not changed in these runs.
- SRAM inputs, 783. The register file's own hold time is 50 ps on every
  input, and the SRAM clock pins arrived about 30 to 40 ps after the
  launching registers; sram_clk_0's detour over the macros (227 ps of slew)
  made its SRAM the worst.
- Stage and margin: 59% of the buffers came from the global-route stage,
  which repairs to 13 ps on estimated routes after the tree step's repair to
  5 ps on placement estimates. The derates (5%) are inside the skew figures
  and were not separated from the tree's own spread; the effect of repairing
  both corners in one session was not measured.

SRAM clock routes
-----------------

The SRAM clock nets (sram_clk_N) drive only macro clock pins, so the global
router treats them as leaf nets and routes them on the signal layers: in
release 1.1, 10 of the 24 went up the 2.5 um channel on M3 and M4, and the
other channel nets on M3 to M5. The wire was the slew: at the channels'
mouths each buffer drove two 25 fF pins over about 34 um, 138 to 229 ps at SS
on the extracted wires (sram-clk-guides in census-1.1: 88 to 254 ps at SS on
the global routes), while the two buffers of the westmost macros, 2.7 um from
their pins, gave 62 ps. On a copy of census-1.1's clock-tree database with the
channel buffers moved 4 um inside the macro row's inner edge (as r12-a then
built them), the first routes climbed over the macros on M5 and above (ratio
1.2 to 2.1 in guides), but the slew stayed at 105 to 135 ps at SS on the
global routes. So the
buffers went to the pins: channel_rows.tcl gives each of the 22 channels four
rows of 26 sites at the pin end, with an endcap at each end and rails from a
pair of M5 straps down every channel; the rows are taken away again before
placement and made again once the tree is built. The sram_clk nets are then
about 1 um long.

The stage's check (sram_clk_routes.tcl, after the first route and at the
end of the stage) measures each net's route as the router drew it against
its pins' distance on the router's grid. On census-1.1's clock-tree database
(release 1.1's) it stops the stage after the first route:

::

   SRAM clock route after the first route sram_clk_0    106.6 um, pins  36.1 um apart ( 35.9 um on the grid), ratio 2.97
   [ERROR FLW-0987] SRAM clock routes after the first route over 1.5 times their pins' distance: sram_clk_0 (2.97).

On r12-b's first attempt the nets of 1 um took 2.4 to 3.5 um of route on
cells of 0.54 um and the check stopped the stage (ratios up to 2.7). Pins
closer than 5 um are now taken 5 um apart (HB_SRAM_CLK_ROUTE_FLOOR_UM), so
those nets may take 7.5 um; the check still stops release 1.1's sram_clk_0.

Results at global route
-----------------------

Flow figures with both corners loaded; clock figures from ``make
clock-report`` on the global-route database (estimated parasitics, SS).

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers (tree, later)
     - SRAM clock pin slew
     - clk_core insertion, skew
     - SRAM clock pins against target
     - cell area (flow)
     - setup WNS (flow)
   * - census-1.1
     - 4,541 (1,848, 2,693)
     - 254.5 ps
     - 357.5 ps, 76.7 ps
     - 291.0 to 321.7 ps for 303.2 ps
     - 7,323.5 um2
     - -1.4 ps
   * - r12-a
     - 2,783 (1,221, 1,562)
     - not measured
     - not measured
     - 285.6 to 323.0 ps for 303.2 ps
     - not read
     - not read
   * - r12-b
     - 1,400 (706, 694)
     - 63.3 ps
     - 363.5 ps, 93.9 ps (missed)
     - 268.2 to 333.3 ps for 303.2 ps
     - 7,135.3 um2
     - -18.7 ps
   * - r12-c
     - 1,390
     - 62.7 ps
     - 347.8 ps, 52.4 ps
     - 289.2 to 316.8 ps for 303.2 ps
     - 7,139.6 um2
     - -3.2 ps

r12-a's hold cells cut the buffers by 39%, as delay per area predicts only
where an endpoint was short by more than one BUFx2: most endpoints needed one
cell of either kind. r12-b's chain order cut the leaf crossings from 3,638 to
515 on its own placement and the scan-input buffers from 1,559 (r12-a) to
186; the classes by stage on r12-b's global-route database: scan input 186,
RX FIFO entries 364, TX pin registers 260, analyzer pipe 292, SRAM inputs
217, the rest 81. r12-b's single buffer at the pins, fed through the channel
from the tree, left four SRAMs 23 ps ahead of every register (269.6 against
292.6 ps), and clk_core's skew, SRAM clock pins included, at 93.9 ps; r12-c's
second buffer brought the taps back within 14 ps of their target, and the
skew to 52.4 ps.

One corner a session on the global-route databases (the report scripts'
set-up, mode func), worst slack in ps:

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS, TX ports left out
     - setup at SS, TX ports
     - hold at SS
     - setup at FF, TX ports left out
     - hold at FF
   * - census-1.1
     - +34.6
     - -18.0
     - +16.0
     - +153.2
     - -1.0
   * - r12-c
     - +39.1
     - -39.8
     - +23.6
     - +153.0
     - +13.0

The TX ports are mended after detailed routing by threshold swaps, which took
census-1.1's layout (release 1.1) from -18 ps at global route to +3.1 ps. In
r12-c the worst TX pin, tx1_channel[3], launches from a register on
clkbuf_leaf_3_clk_core_regs (318.5 ps at SS, a BUFx24 with 38 loads), while
tx_fclk1's inverter hangs on clkbuf_leaf_2_clk_core_regs (277.4 ps): 41 ps of
leaf skew, which the swaps may not cover.

r12-c to the end
----------------

r12-c went on from its global-route database with ``make route`` and then
``make signoff`` in the same build folder (22:14 to 00:05, beside other runs):
detailed routing from 14,033 violations after the first iteration to 0 after
the seventh (release 1.1: 14,064), the TX ECO from -35.6 ps to +3.2 ps with
66 cells swapped to SLVT (release 1.1: -18 ps at global route, 83 swaps), and
no hold ECO swap (hold +7.5 ps at FF; release 1.1 +4.6 ps). All eleven own
checks passed on its final database:

::

   clk_core register file clock pin slew         59.0 ps  <= 80
   clk_core insertion latest                    305.7 ps  <= 350
   clk_core skew                                 52.7 ps  <= 80
   HB4xp67_ASAP7_75t_R        1368 hold buffers
   total   1390 hold buffers among 51928 standard cells, 2.7%
   standard-cell area       7054.7 um2 (51928 cells)
   SLVT     7060 cells  13.60%
   tx0 setup slack                        3.4 ps  >= 0
   tx1 setup slack                        3.2 ps  >= 0

The worst clk_core path inside the block at SS (from any clk_core register
clock pin to any clk_core register or SRAM data pin, mode func, on the
extracted wires) is +42.8 ps, from u_engine1.u_ana_pipe.ha_channel[3] to
wdata_in[9] of u_engine1.u_tables.g_bank[2].u_ana.u_macro: 3.5 ps worse than
release 1.1's +46.3 ps, which this target holds. Two HB4xp67 hold cells on
that path take 131.0 and 171.7 ps at SS (about 38 ps each at FF). The hold
repair picks its cell by delay per area over both corners' least delay and
keeps setup only above its margin of 0 ps, so the delay cells' slowness at SS
reaches the SRAM write paths (the FF figure is the Liberty table's at light
load; the SS figures are those of the path, with 1.9 and 7.4 fF of load). Not tried: a setup margin for the hold step
alone, BUFx2 on paths near the bound, or threshold swaps of the delay cells
on such paths after routing.

Sign-off of r12-c: make's ``signoff run``, with handoff/ and runs/signoff.csv
still release 1.1's, gave SIGNOFF FAIL on rebuilt (2 of 7 views equal) and
record (cell area 7,054.7 against 7,243.8 um2) alone, 28 checks passing, the
goals among them. With r12-c's views copied into handoff/ (``make handoff``
and the two per-lane reports), ``signoff run --record`` on the same build gave
SIGNOFF PASS: 29 passed, record not applicable as it wrote runs/signoff.csv.
Figures: setup +3.2 ps (TX at SS), hold +7.5 ps (FF), cell area 7,054.7 um2,
wire 4.776e5 um (release 1.1: 4.862e5), power 176.99 mW (177.12), IR drop
1.64%.

Commit 0b45df0 moved the lifting of the channel rows'
blockages into one procedure. Run r12-d (below) was made with it from r12-c's
synthesis: its floorplan database with the grid (2_4_floorplan_pdn.odb) and
its placed database (3_place.odb) have the same SHA-1 as r12-c's.

r12-d: a setup margin for the hold step
---------------------------------------

r12-d is r12-c's flow with HB_HOLD_SETUP_MARGIN_PS=50 in the environment
(hold_repair.tcl: a setup margin of 50 ps for the hold step alone; the flow
leaves it unset), from r12-c's synthesis to global route, where it was
stopped. Worst clk_core path inside the block at SS on the global routes
(mode func, the same measure as above):

::

   r12-c  INNER func SS 39.1 ps from u_ring_access.slot_channel[0]$_DFFE_PP_/QN to u_engine1.u_tables.g_bank[2].u_ana.u_macro/wdata_in[9]
   r12-d  INNER func SS 39.6 ps from u_ring_access.slot_channel[0]$_DFFE_PP_/QN to u_engine1.u_tables.g_bank[2].u_ana.u_macro/wdata_in[9]

with 1,387 hold buffers (r12-c 1,390) and hold +13.0 ps at FF in both. The
margin changes almost nothing: OpenROAD's hold repair weighs the setup slack
before a buffer goes in against the hold it lacks, and a delay cell costs far
more at SS than it gives at FF, so a path with 50 ps of setup slack can still
take a cell that leaves it at 40. The remedy has to look at the cell's delay
at SS: BUFx2 where setup is near the bound, or threshold swaps of the delay
cells on such paths after routing. Not tried yet.
