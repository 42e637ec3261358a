export DESIGN_NAME = hatchettite_bert
export DESIGN_NICKNAME = hatchettite_bert
export PLATFORM = asap7

HB_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HB_INPUTS := $(abspath $(HB_FLOW)/..)
export HB_SCRIPTS = $(HB_FLOW)/scripts
HB_KIT = $(FLOW_HOME)/platforms/asap7
HB_RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
HB_STAMPS = $(WORK_HOME)/stamps/$(FLOW_VARIANT)

# Writes the values of a stage's own settings to a stamp file, touching it only
# when they change, so that make restarts from that stage on a real change.
hb_stamp = $(if $(1),$(shell mkdir -p $(HB_STAMPS) && printf '%s\n' $(2) > $(HB_STAMPS)/$(1).new && \
  { cmp -s $(HB_STAMPS)/$(1).new $(HB_STAMPS)/$(1) && rm $(HB_STAMPS)/$(1).new || \
    mv $(HB_STAMPS)/$(1).new $(HB_STAMPS)/$(1); } && echo $(HB_STAMPS)/$(1)))

# whole flow
export NUM_CORES = 8
export OR_SEED = 1729
export SYNTH_REPEATABLE_BUILD = 1

# Repair sees both corners, the macro's typical-only view in each.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(HB_KIT)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(HB_KIT)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# LVT first gives LVT flops and clock buffers, SLVT is only reached by
# repair on critical paths, which keeps it well under the 28% cap.
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(HB_INPUTS)/rtl/*.sv))
export HB_SDC_FILE = $(HB_INPUTS)/constraints/hatchettite_bert.sdc
export SDC_FILE = $(HB_FLOW)/constraints.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1071.674
export ABC_AREA = 0

# The kit's adder map (FAx1, HAxp5) and the early ABC pass both cost the
# one-cycle loops more than they save in area.
# State registers keep the RTL's encoding (-nofsm): in run release-3 synthesis
# re-encoded the ring node's frame_mode_q, and sign-off's rtl check could not
# match 232 of 7,060 registers to the RTL.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm

# floorplan
export HB_UTILIZATION = 48
export HB_ASPECT = 1.5
# The outline was sized from the first synthesis area at 48% and froze with the
# RTL (core 136.836 x 205.200 um), so it is now given. Computed from the area,
# it grew by three sites once synthesis kept the RTL's state encoding (run
# release-6, core 136.998 um wide).
export HB_CORE_SIZE = 136.836 205.200
export HB_MACRO_ARRANGEMENT ?= ROW12
export HB_MACRO_CHANNEL = 2.5
export IO_CONSTRAINTS = $(HB_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(HB_SCRIPTS)/macros.tcl
export PDN_TCL = $(HB_SCRIPTS)/pdn.tcl
# rows at the pin end of each SRAM channel for the SRAM clock buffers
# (channel_rows.tcl, sourced by pdn.tcl), clear of the macros by the margin,
# which is also the power grid's halo beside the macros
export HB_CHANNEL_ROWS = 4
export HB_CHANNEL_ROW_MARGIN_UM = 0.5
export POST_PDN_TCL = $(HB_SCRIPTS)/post_pdn.tcl

# A margin of four rows and twenty sites keeps the core on both grids.
export HB_DIE_MARGIN = 1.08

# Scan flops go in before the outline is sized, so the outline, the floorplan
# repair and the tie split all see them.
export PRE_FLOORPLAN_TCL = $(HB_SCRIPTS)/floorplan.tcl

# placement
# At the kit's 0.60 the placer packed the logic into the west two thirds of
# the band between the macro rows (run release-1, 40.4% at placement, 50.4%
# after the tree and hold repair), and detailed routing did not converge
# there. At 0.46, just over the minimum feasible 0.41, it spreads the logic
# over the whole band.
export PLACE_DENSITY = 0.46
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Repair aims 20% inside the SDC's 250 ps slew limit, since its wires are
# estimated: in run release-3 a scan_en branch judged under the limit at
# global route had 275 ps at sign-off on the extracted wires.
export SLEW_MARGIN = 20

# repair buffers join the supply nets before the placed database is written
export POST_DETAIL_PLACE_TCL = $(HB_SCRIPTS)/supply_connect.tcl

# clock tree
# Scan chains are stitched on the placed database before the tree. The stock
# repair is skipped, since the port budgets follow the tree, and runs in the
# finishing script once the constraints are read again.
export PRE_CTS_TCL = $(HB_SCRIPTS)/cts_setup.tcl
export POST_CTS_TCL = $(HB_SCRIPTS)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 40 \
  -buf_list "BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL" -root_buf BUFx12_ASAP7_75t_SL -repair_clock_nets
export HOLD_SLACK_MARGIN = 5
# Hold repairs, here and at global route, insert the kit's delay cells
# (hold_repair.tcl), which the platform's list of cells not to use bars.
export HB_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Scan chains are ordered again once the tree is built, leaf by leaf
# (scan_restitch.tcl): leaves in a serpentine of bands this tall over their
# centres, flops of a leaf in bands of the second height.
export HB_SCAN_LEAF_BAND_UM = 10
export HB_SCAN_FLOP_BAND_UM = 2
# SRAM clock buffers stand in the row nearest the clock pins within the reach,
# or else this far inside the macro's pin edge, in the first row off the macro
# row (cts_finish.tcl).
export HB_SRAM_BUFFER_REACH_UM = 4.0
export HB_SRAM_BUFFER_INSET_UM = 4.0
export SETUP_SLACK_MARGIN = 0
# Output ports whose driver stands further than this from the pin get a buffer
# at the pin (port_buffers.tcl, after the chains are stitched). The north and
# south pins lie about 40 um beyond the macro rows; at 60 um, run release-4
# left lop0_channel[4] at 259 ps on the global routes.
export HB_PORT_BUFFER_REACH_UM = 45
export HB_PORT_BUFFER_CELL = BUFx4_ASAP7_75t_L
# worst clock sink at SS on placement parasitics, which came out at about
# sign-off's TT figure on extracted wires in run release-3 (73 ps against 60)
export HB_CLOCK_LEAF_SLEW_PS = 45

# global route
# Layer adjustments, set in the global-route hook only, so that the placer
# does not read them. In run release-1 M2 and M3 carried 62% of the demand
# (31% and 40% used) against 7 to 17% on M4 to M7, and detailed routing's
# violations were mostly on M2 and M3; derating them moves wires upwards.
export HB_GRT_ADJUST = M2:0.45 M3:0.40 M5-M7:0.10
export PRE_GLOBAL_ROUTE_TCL = $(HB_SCRIPTS)/groute_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(HB_SCRIPTS)/groute_finish.tcl
# Hold repair on the global routes aims further inside, by the spread of the
# estimate against extraction. In run release-6, of the 18,494 endpoints within
# 40 ps of hold at FF in either mode on both databases, the global-route slack
# was higher than the extracted one by a median 0.8 ps, 7.6 ps at the 99th
# percentile and 12.3 ps at the 99.9th, and at most 17.4 ps (SRAM write data;
# register inputs at most 11.3 ps, output ports 2.6 ps). The margin is the
# 99.9th percentile, rounded up, and the final hold ECO takes the tail.
export HB_GRT_HOLD_MARGIN = 13
# Each SRAM clock net's global route at most this many times the distance of
# its pins on the router's grid, pins closer than the floor taken that far
# apart, checked after the first route and at the end of the stage
# (sram_clk_routes.tcl).
export HB_SRAM_CLK_ROUTE_RATIO = 1.5
export HB_SRAM_CLK_ROUTE_FLOOR_UM = 5
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# detailed route
# Release-3 (placement density 0.46, M2/M3 derated at global route) went from
# 13,244 violations after the router's first iteration to 1,557 after its
# second, so the router now runs until it converges, up to this iteration
# (it counts from 0), which bounds the stage's time.
export DETAILED_ROUTE_END_ITERATION = 30
# The kit has no antenna rules, so the antenna repair after routing, which
# would route again, has nothing to mend.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The TX pins are judged against tx_fclk one corner a session, so their last
# setup misses are mended after routing by threshold swaps that keep every
# cell's outline, planned at SS alone with these margins.
export POST_DETAIL_ROUTE_TCL = $(HB_SCRIPTS)/route_eco.tcl
export HB_ECO_MARGIN_PS = 3
export HB_ECO_HOLD_MARGIN_PS = 3

# final report
# Run release-6's router left nine hold misses at FF on the extracted wires
# (SRAM write data, up to 6.5 ps), which the global-route estimates had passed.
# They are mended ahead of the final report by threshold swaps to RVT, planned
# at FF alone and checked at SS alone, with these margins.
export PRE_FINAL_REPORT_TCL = $(HB_SCRIPTS)/final_eco.tcl
export HB_HOLD_ECO_MARGIN_PS = 3
export HB_HOLD_ECO_SETUP_MARGIN_PS = 3
# Ahead of that, the clk_core paths inside the block that the hold repair's
# delay cells took near their setup bound at SS (run r12-c: +42.8 ps, two
# HB4xp67 taking 303 ps at SS) get threshold swaps to LVT, planned at SS alone
# for every path under the first margin (which lies above release 1.1's
# +46.3 ps), each taken back where a path through the cell falls under the
# second at SS or at FF (above the hold ECO's 3 ps, so that the hold ECO has
# no swap of this one to undo).
export HB_INNER_ECO_MARGIN_PS = 55
export HB_INNER_ECO_HOLD_MARGIN_PS = 8

$(HB_RESULTS)/1_synth.odb: $(HB_SDC_FILE)
$(HB_RESULTS)/1_2_yosys.v: $(call hb_stamp,synth,$(SYNTH_ARGS))
$(HB_RESULTS)/2_1_floorplan.odb: $(HB_SCRIPTS)/floorplan.tcl $(HB_SCRIPTS)/scan_swap.tcl $(HB_SCRIPTS)/sync_stages.tcl \
  $(call hb_stamp,floorplan,$(HB_UTILIZATION) $(HB_ASPECT) $(HB_CORE_SIZE) $(HB_DIE_MARGIN) $(ASAP7_USE_VT))
$(HB_RESULTS)/2_2_floorplan_macro.odb: \
  $(call hb_stamp,macro_place,$(HB_MACRO_ARRANGEMENT) $(HB_MACRO_CHANNEL) $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y))
$(HB_RESULTS)/2_3_floorplan_tapcell.odb: \
  $(call hb_stamp,tapcell,$(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y))
$(HB_RESULTS)/2_4_floorplan_pdn.odb: $(HB_SCRIPTS)/post_pdn.tcl $(HB_SCRIPTS)/m7_reserve.tcl $(HB_SCRIPTS)/pdn_via_enclosure.tcl $(HB_SCRIPTS)/supply_connect.tcl $(HB_SCRIPTS)/pdn.tcl \
  $(HB_SCRIPTS)/channel_rows.tcl $(call hb_stamp,pdn,$(HB_CHANNEL_ROWS) $(HB_CHANNEL_ROW_MARGIN_UM))
$(HB_RESULTS)/3_3_place_gp.odb: \
  $(call hb_stamp,global_place,$(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(GPL_ROUTABILITY_DRIVEN))
$(HB_RESULTS)/3_4_place_resized.odb: $(call hb_stamp,resize,$(SLEW_MARGIN))
$(HB_RESULTS)/3_5_place_dp.odb: $(HB_SCRIPTS)/supply_connect.tcl \
  $(call hb_stamp,detail_place,$(CELL_PAD_IN_SITES_DETAIL_PLACEMENT))
$(HB_RESULTS)/4_1_cts.odb: $(HB_SCRIPTS)/cts_setup.tcl $(HB_SCRIPTS)/cts_finish.tcl $(HB_SCRIPTS)/scan_stitch.tcl \
  $(HB_SCRIPTS)/clock_procs.tcl $(HB_SCRIPTS)/sram_retap.tcl $(HB_SCRIPTS)/port_buffers.tcl $(HB_SCRIPTS)/clock_leaves.tcl \
  $(HB_SCRIPTS)/supply_connect.tcl $(HB_SCRIPTS)/hold_repair.tcl $(HB_SCRIPTS)/scan_restitch.tcl \
  $(HB_SCRIPTS)/channel_rows.tcl $(HB_SDC_FILE) \
  $(call hb_stamp,cts,$(CTS_ARGS) $(HOLD_SLACK_MARGIN) $(SETUP_SLACK_MARGIN) $(HB_PORT_BUFFER_REACH_UM) $(HB_PORT_BUFFER_CELL) $(HB_CLOCK_LEAF_SLEW_PS) $(HB_HOLD_CELLS) $(HB_SRAM_BUFFER_REACH_UM) $(HB_SRAM_BUFFER_INSET_UM) $(HB_SCAN_LEAF_BAND_UM) $(HB_SCAN_FLOP_BAND_UM))
$(HB_RESULTS)/5_1_grt.odb: $(HB_SCRIPTS)/groute_setup.tcl $(HB_SCRIPTS)/pdn_gap_guard.tcl $(HB_SCRIPTS)/groute_finish.tcl $(HB_SCRIPTS)/hold_repair.tcl \
  $(HB_SCRIPTS)/sram_clk_routes.tcl $(HB_SDC_FILE) \
  $(call hb_stamp,global_route,$(HB_GRT_ADJUST) $(SLEW_MARGIN) $(HB_GRT_HOLD_MARGIN) $(HB_HOLD_CELLS) $(HB_SRAM_CLK_ROUTE_RATIO) $(HB_SRAM_CLK_ROUTE_FLOOR_UM))
$(HB_RESULTS)/5_2_route.odb: $(HB_SCRIPTS)/route_eco.tcl $(HB_SCRIPTS)/tx_eco.tcl $(HB_SCRIPTS)/report_setup.tcl \
  $(HB_SCRIPTS)/eco_procs.tcl \
  $(HB_SDC_FILE) $(call hb_stamp,route,$(HB_ECO_MARGIN_PS) $(HB_ECO_HOLD_MARGIN_PS) $(DETAILED_ROUTE_END_ITERATION) $(SKIP_ANTENNA_REPAIR_POST_DRT))
$(WORK_HOME)/logs/asap7/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/6_report.log: $(HB_SCRIPTS)/final_eco.tcl $(HB_SCRIPTS)/eco_procs.tcl \
  $(HB_SCRIPTS)/hold_eco.tcl $(HB_SCRIPTS)/inner_eco.tcl $(HB_SCRIPTS)/supply_rc.tcl $(HB_SCRIPTS)/report_setup.tcl $(HB_SDC_FILE) \
  $(call hb_stamp,final,$(HB_HOLD_ECO_MARGIN_PS) $(HB_HOLD_ECO_SETUP_MARGIN_PS) $(HB_INNER_ECO_MARGIN_PS) $(HB_INNER_ECO_HOLD_MARGIN_PS))
