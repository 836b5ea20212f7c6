export PROJECT_DIR
export PLATFORM = asap7
export TIMING_MODE = flow
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/scripts/set_rc.tcl

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_TYPICAL_LIB_FILES)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
# the RTL uses SystemVerilog that only the slang frontend reads, and slang also keeps Liberty macros as black boxes
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/scripts/synth.tcl

# floorplan
export TAPCELL_TCL = $(PROJECT_DIR)/flow/scripts/tapcell.tcl
export TAP_DISTANCE = 25
export ROW_MIN_WIDTH = 2
export MACRO_HALO = 2
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)

# scan
# flops become scan flops after the floorplan and are stitched after a first placement, in chains of SCAN_CHAIN_PORTS
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl

# placement
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export SPARE_SUFFIX = _ASAP7_75t_L
export SPARE_TIE = TIELOx1_ASAP7_75t_L L

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2

# slew, hold and setup repair on the routed database, when its extraction shows a miss
# the slew margin is in percent of the slew limit, the others in ps
export ECO_SLEW_MARGIN = 20
export ECO_HOLD_TRIGGER = 0
export ECO_HOLD_MARGIN = 8
export ECO_SETUP_MARGIN = 5
export MIN_CLK_ROUTING_LAYER = M4

# final
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/pre_final.tcl
