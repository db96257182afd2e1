# Kalimba-LOD on ASAP7, settings of the place-and-route flow by stage

export DESIGN_NAME = kalimba_lod
export DESIGN_NICKNAME = kalimba_lod
export PLATFORM = asap7
export FLOW_DIR = $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_DIR = $(abspath $(FLOW_DIR)/..)

# Libraries: three thresholds, slow and fast corners, SRAMs with their typical view in both
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Wire values, with the clock tree on M5
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setrc.tcl

# Constraints: the functional mode with scan_en free; the flow passes the path on under its own name after
# the tree. The hand-off views take the functional mode as sign-off reads it.
export SDC_FILE = $(PROJECT_DIR)/constraints/kalimba_lod.layout.sdc
export KL_SDC_FILE = $(SDC_FILE)
export KL_FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/kalimba_lod.func.sdc

# Floorplan: outline from the netlist (floorplan.mk), bands, SRAM rows, pins and grid
ifneq ($(FLOORPLAN_MK),)
include $(FLOORPLAN_MK)
endif
export FLOORPLAN_TCL_DATA := $(FLOORPLAN_TCL_DATA)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export REMOVE_ABC_BUFFERS = 0
export SKIP_REPAIR_TIE_FANOUT = 0

# Placement: scan chains are stitched by location after the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Setup repair after legalization, then port cells at their pins and spare-cell groups, then legalization again
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# Clock tree: SRAM clock pins leave the macro tree and join the register tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Skew is bounded so that port registers stay within 30 ps of the mean arrival. The slew aim leaves room under
# the 60 ps clock-pin limit at the slow corner: with an aim of 50 ps and clusters 25 um across, 1,518 tree pins
# read over 60 ps at SS once routed (run f3), with 35 ps and 20 um, 244.
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
	-sink_clustering_size 12 -sink_clustering_max_diameter 20 -max_skew 20 -max_slew 35 -repair_clock_nets
# No hold margin of our own: under the sign-off aim the repair already pads ends that meet hold narrowly, for
# coupling and variation, and a margin here is paid on top of that. With 10 ps, f10 had 4,263 more hold buffers
# than the same placement with none (runs/cell_reduction.rst).
export HOLD_SLACK_MARGIN = 0
export KL_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Routing: signals on M2 to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 0
export DETAILED_ROUTE_END_ITERATION = 64

# Final report: M8 and M9 get resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
export SKIP_REPORT_METRICS = 1
