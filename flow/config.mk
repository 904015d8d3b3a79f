export DESIGN_NAME = brunnera_sb
export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR = $(PROJECT_DIR)/flow

include $(dir $(DESIGN_CONFIG))synth.mk

# MACROS
SRAM_CELLS = fakeregfile_64x64 fakeram_256x64 fakeram_256x128
SRAM_LIBS = $(foreach cell,$(SRAM_CELLS),$(PLATFORM_DIR)/lib/NLDM/$(cell).lib)
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef) \
                         $(PROJECT_DIR)/$(MONITOR_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PROJECT_DIR)/$(MONITOR_SLOW_LIB)
export GDS_ALLOW_EMPTY = fakeregfile.*|fakeram.*|thermal_droop_monitor

# CORNERS
# Synthesis maps at the slow corner (synth.mk), and the later stages time and repair both corners together.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PROJECT_DIR)/$(MONITOR_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PROJECT_DIR)/$(MONITOR_FAST_LIB)

# FLOORPLAN
export START_UTILIZATION = 54
export MONITOR_CENTRE = 0.35 0.30
export DIE_ASPECT = 1.2
export CORE_MARGIN_UM = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/die_area.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 3
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Port registers go next to their pins before global placement. A port that reaches more registers than
# PORT_REGISTER_FANOUT (a fill word into every miss-buffer entry) keeps its registers where placement puts them.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_flops.tcl
export PORT_REGISTER_FANOUT = 4
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export SCAN_CHAINS = 20
export SCAN_CHAIN_LIMIT = 1000

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# RESIZER AND LEGALIZATION
export PRE_RESIZE_TCL = $(FLOW_DIR)/pre_resize.tcl
export SCAN_ENABLE_BUFFER = BUFx12_ASAP7_75t_L
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_L
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/pre_detail_place.tcl

# CLOCK TREE
# The tree step repairs nothing itself. post_cts.tcl reads the constraints again with the tree built, feeds
# the SRAM clocks and repairs both corners. SDC_FILE is unset in that step, so the path goes under a name
# of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export TREE_SDC_FILE = $(SDC_FILE)
# The tree builder's own non-default rule breaks timing repair (ODB-0445), so post_cts.tcl assigns one later.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -apply_ndr none -buf_list BUFx12_ASAP7_75t_L
export CLOCK_LEAF_OFFSET = 10
export CLOCK_LEAF_SPAN = 80
export CLOCK_LEAF_MIN_GROUP = 3
export CLOCK_BALANCE_STEP_PS = 18
export SRAM_COUNT = 17
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export SRAM_CLOCK_BUFFER_PS = 25
export SRAM_CLOCK_LEAD = 40
export SRAM_WRITE_CLOCK_LEAD = 90
export SRAM_CLOCK_REACH = 150
export CLOCK_BALANCE_BUFFER = BUFx2_ASAP7_75t_L
export SRAM_CLOCK_BUFFER_GAP = 4

# The scan enable tree is built again at the tree step (flow/scan_enable_tree.tcl). A leaf drives at most
# SCAN_ENABLE_LEAF_FANOUT SE pins within SCAN_ENABLE_LEAF_SPAN um, a branch at most SCAN_ENABLE_BRANCH_FANOUT
# buffers, and repeaters keep every branch input within SCAN_ENABLE_BRANCH_REACH um of its driver.
export SCAN_ENABLE_LEAF_BUFFER = BUFx12_ASAP7_75t_L
export SCAN_ENABLE_LEAF_FANOUT = 24
export SCAN_ENABLE_LEAF_SPAN = 40
export SCAN_ENABLE_BRANCH_BUFFER = BUFx16f_ASAP7_75t_L
export SCAN_ENABLE_BRANCH_FANOUT = 8
export SCAN_ENABLE_BRANCH_REACH = 60
export SCAN_ENABLE_MACRO_GAP = 3

# TIMING REPAIR
# Hold delay cells that hold repair after the tree may use.
export HOLD_CELLS = */HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*
# Sign-off reads hold a few ps worse than the flow's parasitics, and flat timing at the top worse again.
export HOLD_SLACK_MARGIN = 10

# Slew is repaired to 90% of the library's limit (288 ps) from placement on, so that routing leaves every pin
# under the limit.
export SLEW_MARGIN = 10

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# Repair runs again on global-route parasitics. The most critical tenth of the nets take precedence in the
# router's congestion iterations.
export SKIP_INCREMENTAL_REPAIR = 0
# Setup repair on global-route parasitics works on the worst path and on the worst quarter of the failing
# endpoints. At 100% it took 43 of the stage's 62 minutes for a few hundred endpoints within 25 ps, which the
# ECO round on sign-off's parasitics mends again anyway.
export TNS_END_PERCENT = 25
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -critical_nets_percentage 10 -verbose
export CLOCK_ROUTING_LAYERS = M4-M7
export GLOBAL_ROUTE_LAYER_ADJUSTMENTS = M2 0.45 M3 0.35 M4 0.25 M5 0.15 M6 0.10 M7 0.10

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PROJECT_DIR)/$(MONITOR_TYPICAL_LIB)
