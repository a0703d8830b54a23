# Layout settings of rfi_canceller for OpenROAD-flow-scripts

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SYNTH_DIR ?= $(PROJECT_DIR)/build/rfi_canceller/synth

export DESIGN_NAME = rfi_canceller
export DESIGN_NICKNAME = rfi_canceller
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/rfi_canceller.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/rfi_canceller.sdc
export FLOW_SDC = $(SDC_FILE)

# Libraries: LVT for every cell, SLVT where timing needs it
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
MEMORIES = fakeram7_2048x39 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Signals stay on M1 to M7, power takes M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export TARGET_UTILIZATION = 0.62
export CORE_MARGIN = 2
export MACRO_CHANNEL = 10
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair_legal.tcl
export PLACE_REPAIR_ROUNDS = 2
export SCAN_EXCLUDE = *u_core_reset*
export SPARE_CELLS_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_PATTERN = spare_*
export SPARE_PITCH_X = 24
export SPARE_PITCH_Y = 19
export SPARE_NEAR_CELLS = u_ahb.* u_config.*
export SPARE_NEAR_MODULES = 4
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 0
export SKIP_LAST_GASP = 0

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_done.tcl
export SCAN_REORDER_TCL = $(FLOW_DIR)/scan_reorder.tcl
export CLOCK_GATES_AT_ROOT = 0
export FREE_CLOCK_TILE = 80
export FREE_CLOCK_MIN = 16
export FREE_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
# Largest edge at an SRAM leaf's output and clock pin at placement, ps: the SDC's 60 ps
# clock-pin limit, less 10 ps for the routed wire
export MEMORY_CLOCK_SLEW = 50
export CTS_ARGS = -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Routed ECO: hold repair on the routed database, ahead of the fillers
export PRE_FILLCELL_TCL = $(FLOW_DIR)/eco.tcl
export ECO_HOLD_MARGIN = 5
export SRAM_READ_NET_DERATE = 1.6
export GATED_HOLD_INPUTS = in_valid in_sym in_data* out_ready ahb_h*
export GATED_HOLD_MARGIN = 6
export GATED_HOLD_BUFFER = BUFx2_ASAP7_75t_L

# Finish
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
