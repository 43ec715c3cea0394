PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(PROJECT_DIR)/flow
PLAN_DIR := $(WORK_HOME)/plan
KIT_DIR := $(FLOW_HOME)/platforms/asap7

# DESIGN
export DESIGN_NAME = basilisk_prs
export PLATFORM = asap7
export PLATFORM_DIR ?= $(PROJECT_DIR)/build/tech/asap7_approved
export NUM_CORES = 4

export FUNC_SDC ?= $(PROJECT_DIR)/constraints/basilisk_prs.sdc
export SDC_FILE = $(FUNC_SDC)
export SDC_MODE = flow

# MACROS
MACRO_NAMES = fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(KIT_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(KIT_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fakeram.*

# CORNERS
# The macros have a typical view only, so it stands in at both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Clock-pin slew is judged at TT, so reports of the clock tree load it too.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_REPEATABLE_BUILD = 1

# FLOORPLAN
# floorplan.py sizes the outline from the synthesized netlist and writes
# the die, macro, pin and band commands into the plan folder.
-include $(PLAN_DIR)/outline.mk
export FOOTPRINT_TCL = $(PLAN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
# Unit capacitance by layer for the estimates of placement, the clock tree
# and global routing, fitted to OpenRCX (run r13).
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
# repair_design works to 320 ps less this share at placement and global
# route: 38% catches every pin that the extraction of run r13 read over
# the limit on nets of 17 to 128 loads, at SS and FF.
export SLEW_MARGIN = 38
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl

# CLOCK TREE
# Timing repair after the tree runs in the hook, once the SDC has been read
# again with the built tree, so that port budgets count from the real latency.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SNAPSHOTS = 1
# One tree from the port for the free registers and the clock gates, whose
# insertion delay the builder must not weigh, or it gives the gates a tree
# of their own beside the registers'. Leaf clusters of 12 sinks within 12 um
# keep clock-pin slew under 60 ps at the slow corner, since a gate's clock
# pin loads a leaf several times as much as a register's. One LVT buffer
# family, BUFx12 at the root.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -sink_clustering_size 12 -sink_clustering_max_diameter 12 \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Each clock gate is copied until its registers fit 24 to a copy within
# 15 um (cts_pre.tcl).
export CTS_GATE_SINKS = 24
export CTS_GATE_SPAN = 15
# Delay of the SRAM subtree at SS, two BUFx12 stages and their wires, and
# of one BUFx4 stage ahead of a group of free registers.
export CTS_SRAM_SUBTREE = 80
export CTS_FREE_STAGE = 35
# Port registers are brought within this distance of the clk mean at SS,
# against the sign-off's 46.9 ps, leaving the rest for the routed tree.
export CTS_PORT_SKEW = 30
# A late port register moved up the tree must keep its clock-pin slew
# under this figure at SS, 10 ps inside the sign-off's 60 ps at TT.
export CTS_PORT_SLEW = 50
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
# The global router picks layers for delay as well as congestion. Without it
# long nets to the SRAM write-data pins stayed on M2 and M3 and a second
# route of the same netlist read -290.7 ps, with it -7.2 ps (run r21).
export ENABLE_RESISTANCE_AWARE = 1
# Setup margin in ps for the repairs at global route and ahead of the
# router: the 99th percentile of estimate less extraction over the 1,000
# worst endpoints at SS with the values of layer_rc.tcl (run r13).
export GRT_SETUP_MARGIN = 92
export OR_SEED = 7

# DETAILED ROUTING
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl

# ECO
# One stage on the router's database: extraction, edits and the router's
# steps, each in a session of its own. The edit session reads the one SPEF
# at SS, TT and FF. Setup and hold margins are in ps, slew and capacitance
# margins in percent of each pin's Liberty limit. Clock sinks are repaired
# to ECO_CLOCK_SLEW ps at TT, where the sign-off allows 60.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 10
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_CLOCK_SLEW = 50

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
