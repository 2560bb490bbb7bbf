# Akure-MCE layout settings for OpenROAD-flow-scripts

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR := $(PROJECT_DIR)/flow
SYNTH_DIR ?= $(PROJECT_DIR)/build/flow/synth

export PLATFORM = asap7
export DESIGN_NAME = akure_mce
export DESIGN_NICKNAME = akure_mce

# Netlist and constraints
# The netlist comes from our own synthesis run. The layout times the
# functional clocks with scan_en held at 0 at the scan flops, as func is run,
# and the scan paths get their hold repair against the shift and capture
# constraints after the clock tree.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/akure_mce.v
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export LAYOUT_SDC = $(SDC_FILE)

# Cells and corners
# LVT comes first, so flops, clock buffers, taps and fill are LVT. Every flop
# is a scan flop, and an LVT scan flop leaves 676 ps of usable cycle at SS
# against 640 ps for RVT, for which the RTL is pipelined. RVT and SLVT are
# there for the resizer, and SLVT must stay under a quarter of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_VIEWS = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach view,$(SRAM_VIEWS),$(PLATFORM_DIR)/lef/$(view).lef)
export ADDITIONAL_LIBS = $(foreach view,$(SRAM_VIEWS),$(PLATFORM_DIR)/lib/NLDM/$(view).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets its own list after this file, so override it: DFFHQx4
# and the other flops without a scan twin must never come back in repair.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*
export DONT_USE_CELLS

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/io.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export UTILIZATION_TARGET = 0.64

# The RTL is frozen: the placed design is held to the 64% target.
export RTL_FROZEN = 1
export ASPECT_TARGET = 1.6
export MACRO_HALO = 1.0

# Pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L \
	-no_inverters -max_skew 30 -max_slew 45

# Repair
# Port budgets follow the built tree, so timing repair waits for the SDC to
# be read again after the tree (POST_CTS_TCL). Routed port-to-register paths
# came out up to 16 ps shorter in hold than at global route, so repair keeps
# 20 ps in hand.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# Routed repair
# Setup after detailed routing came out up to 23 ps short of the global-route
# estimate, on paths that repair cannot see before the wires exist. The last
# misses are repaired on the extracted wires and routed again.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_detail_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl

export SKIP_REPORT_METRICS = 1
