PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/flow/common.mk
include $(PROJECT_DIR)/flow/floorplan.mk

export DESIGN_NAME = skomer_eye
export DESIGN_NICKNAME = skomer_eye
export FLOW_SDC = $(PROJECT_DIR)/flow/skomer_eye/constraints.sdc
export SDC_FILE = $(FLOW_SDC)

# slice views, written from the slice's own database
VIEW_DIR = $(PROJECT_DIR)/build/flow/eye_slice/results/asap7/eye_slice/$(FLOW_VARIANT)
export ADDITIONAL_LEFS = $(VIEW_DIR)/eye_slice.lef
export ADDITIONAL_GDS = $(VIEW_DIR)/6_final.gds
export ADDITIONAL_LIBS = $(VIEW_DIR)/eye_slice_slow.lib
export MACRO_SLOW_LIB_FILES = $(VIEW_DIR)/eye_slice_slow.lib
export MACRO_FAST_LIB_FILES = $(VIEW_DIR)/eye_slice_fast.lib
export MACRO_TYPICAL_LIB_FILES = $(VIEW_DIR)/eye_slice_typical.lib

# synthesis
# the slice is a black box from its Liberty, so its RTL stays out (read, it would bring its local parameters onto every instance)
ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(filter-out %/rtl/lib/clock_gate.sv,$(shell python3 $(PROJECT_DIR)/flow/scripts/filelist.py $(PROJECT_DIR)/design.json --drop rtl/slice)) \
	$(PROJECT_DIR)/flow/scripts/clock_gate_cell.sv
endif

# floorplan
export DIE_AREA := 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA := $(TOP_MARGIN) $(TOP_MARGIN) $(call calc,$(TOP_WIDTH) - $(TOP_MARGIN)) $(call calc,$(TOP_HEIGHT) - $(TOP_MARGIN))
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/top_macros.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/top_pdn.tcl
export MESH_PITCH = 10.8

# scan
# chains 0 to 15 are the slices' own, brought straight to the ports in the RTL
export SCAN_CHAIN_PORTS = clk {16 17 18} lnk_clk {19}

# pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/top_pins.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_global_place.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/top_resize.tcl

# clock tree
# the west inputs lost 10 ps of hold between estimated and extracted parasitics, so they keep 15 ps more
# a margin of 25 ps on every endpoint ran out of buffers (RSZ-0060) on the scan paths, after 8,577 of them
export PORT_HOLD_MARGIN = 15
export PORT_HOLD_PORTS = smp_in_* rec_in_*
# the slices' clock pins are brought to the latest one's arrival, within the tolerance, by delay buffers
export SLICE_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export SLICE_CLOCK_TOLERANCE = 8
export SLICE_CLOCK_BUFFERS_MAX = 6

# routing
# after global routing the nets are repaired to 60% of the slew limit, the tightest aim that kept setup (+7.2 ps at SS,
# from +6.1 ps). At 50% the repair added 1,525 buffers and lost 13 ps.
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/top_global_route.tcl
export GRT_SLEW_MARGIN = 40

# routed repair
# the repair estimates the nets it changes from placement, which read its first round's setup on the spine's long
# select nets 36 ps better than their extraction did (+10.7 against -25.1 ps), so it aims that much higher here
export ECO_SETUP_MARGIN = 40

# floorplan check
export EXPECTED_TOP_LAYER = M7
export EXPECTED_SUPPLY_LAYER = M9
export TOP_CHANNEL_MAX = 12
export TOP_UTILIZATION_MAX = 70
export SCAN_CHAINS = 20
export SCAN_CHAIN_MAX = 2500
