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
# Unit resistance and capacitance by layer for the estimates of placement,
# the clock tree and global routing, fitted to OpenRCX (run r13).
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/estimate_rc.tcl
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
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export OR_SEED = 7

# DETAILED ROUTING
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl

# ECO
# One round on the routed database with extracted parasitics: clock pins and
# drivers over their slew limits, setup repair to the setup margin, BUFx2
# strings on hold endpoints under the hold margin and antenna diodes, then
# the touched nets routed again.
# Clock pins over ECO_CLOCK_SLEW ps at the slow corner move to a leaf of
# their own tree within ECO_CLOCK_REHANG um or get BUFx12 stages every
# ECO_CLOCK_SPAN um; drivers whose loads see more than ECO_SLEW ps are
# resized (sign-off allows 60 ps at clock pins at TT and 320 ps elsewhere).
export ECO_HOLD_MARGIN = 5
export ECO_SETUP_MARGIN = 10
export ECO_CLOCK_SLEW = 50
export ECO_CLOCK_REHANG = 20
export ECO_CLOCK_SPAN = 35
export ECO_SLEW = 290
# Run r08 ran no round: its round, with the router in the same session,
# was killed for memory. At most one round.
export ECO_ROUNDS = 1

# ECO ROUND TWO
# A second round on the first round's routed database (eco2.tcl), with the
# SDC read again so that port budgets count from the routed tree. Clock pins
# over ECO2_CLOCK_SLEW ps at the slow corner get one BUFx12 at their centroid
# (sign-off allows 60 ps at TT; run r09's worst pin read 79.7 ps here and
# 73.4 ps at TT). Port registers of clk more than ECO2_PORT_SKEW ps after the
# mean arrival move to a net of their own tree within ECO2_PORT_REHANG um
# (sign-off allows 46.9 ps). repair_design runs with margins in percent.
export ECO2_CLOCK_SLEW = 60
export ECO2_PORT_SKEW = 42
export ECO2_PORT_REHANG = 40
export ECO2_SLEW_MARGIN = 10
export ECO2_CAP_MARGIN = 5
export ECO2_SETUP_MARGIN = 15
export ECO2_HOLD_MARGIN = 8
export ECO2_REROUTE_NETS = u_tile_buf/mask_rdata[32]

# ECO ROUND THREE
# Rounds from the third on (eco_round.tcl) make no new clock net: a clock
# net with a pin over ECO3_CLOCK_SLEW ps at the slow corner gets a larger
# driver (run r10: 65.5 ps at TT at a pin that read 56.7 ps at the slow
# corner on r09). Hold strings go to ECO3_HOLD_MARGIN ps, setup sizing to
# ECO3_SETUP_MARGIN ps; repair_design runs with margins in percent.
export ECO3_CLOCK_SLEW = 52
export ECO3_HOLD_MARGIN = 10
export ECO3_SETUP_MARGIN = 15
export ECO3_SLEW_MARGIN = 10
export ECO3_CAP_MARGIN = 5

# ECO ROUND FOUR
# A fourth round on the third round's routed database (eco4.tcl). Buffers in
# ECO4_REMOVE_BUFFERS come out (run r11: the third round's repair_design put
# u_unpack/wire24508 on a net of 72 loads, 30.6 ps on 39 of the 45 setup
# misses). Signal nets with load pins over ECO4_SLEW ps at either corner get
# one BUFx12f repeater (sign-off allows 320 ps). Clock pins over
# ECO4_CLOCK_SLEW ps at the slow corner move to a leaf of their own tree and
# depth within ECO4_CLOCK_REHANG um whose pins read under ECO4_CLOCK_TARGET
# ps (run r11: 66.1 ps at TT, limit 60, at pins that read about 57 ps at the
# slow corner). Setup sizing to ECO4_SETUP_MARGIN ps, hold strings to
# ECO4_HOLD_MARGIN ps; no repair_design.
export ECO4_REMOVE_BUFFERS = u_unpack/wire24508
export ECO4_SLEW = 290
export ECO4_CLOCK_SLEW = 50
export ECO4_CLOCK_REHANG = 25
export ECO4_CLOCK_TARGET = 45
export ECO4_SETUP_MARGIN = 15
export ECO4_HOLD_MARGIN = 10

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
