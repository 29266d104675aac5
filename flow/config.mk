export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = taniwha_dte
export PLATFORM = asap7
export VERILOG_FILES = $(PROJECT_DIR)/build/synth/taniwha_dte.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# LIBRARIES
# LVT first, so that flops, taps and fill come from it; SLVT where timing asks for it.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# OUTLINE
# Core size from the first synthesis (Taniwha-DTE floorplan, Outline). Both sides sit on a
# 0.432 um and 2.16 um grid, so that rows, sites and the M4 and M5 tracks line up with the SRAMs.
CORE_WIDTH ?= 244.512
CORE_HEIGHT ?= 367.20
CORE_MARGIN = 2.16
export DIE_AREA = 0 0 $(shell echo "$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN)" | awk '{printf "%.3f %.3f", $$1 + 2 * $$3, $$2 + 2 * $$3}')
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(shell echo "$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN)" | awk '{printf "%.3f %.3f", $$1 + $$3, $$2 + $$3}')

# FLOORPLAN
export WEST_BAND_WIDTH = 65
export CHANNEL_WIDTH = 12
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 0.5 0.5
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
# Setup repair at placement aims 10 ps above zero, because the walker must keep 40 ps of setup slack there.
export PLACE_SETUP_MARGIN = 10
# The outline holds the placed design at 62% (Taniwha-DTE floorplan, Outline).
export PLACE_MAX_UTILIZATION = 62

# UNIT PLACEMENT
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export BRIDGE_HEIGHT = 24

# CORNERS AFTER PLACEMENT
# Placement times the slow corner alone. The clock tree, route and final targets set
# AFTER_PLACEMENT, so that setup is repaired at the slow corner and hold at the fast one.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
ifdef AFTER_PLACEMENT
export CORNERS = slow fast
endif
export STAGE_SDC_FILE = $(SDC_FILE)
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/shift.sdc

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# A clock gate whose registers span more than 60 um (width plus height) gets a copy for each
# group of them, down to groups of 8 registers.
export CLOCK_GATE_SPAN = 60
export CLOCK_GATE_LEAST = 8
# A gate's enable reaches as far from the gate as its slack before the tree, less the reserve
# in ps, allows at the rate in ps per um. A gate with registers beyond that stays single.
export CLOCK_GATE_ENABLE_RESERVE = 110
export CLOCK_GATE_ENABLE_RATE = 0.4
export CLOCK_BUFFERS = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ARGS = -buf_list {$(CLOCK_BUFFERS)} -root_buf BUFx16f_ASAP7_75t_SL $(CTS_TOOL_ARGS)
export HOLD_SLACK_MARGIN = 5

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_post.tcl

# ECO ON THE ROUTED LAYOUT
# Paths that end within 10 ps of setup at SS are mended, and hold ends under 4 ps.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_eco.tcl
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_FLOOR = 4

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
