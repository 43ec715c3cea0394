SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := place

PROJECT_DIR := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tech/tech.mk
include scripts/checks.mk

# ORFS
WORK_HOME := $(PROJECT_DIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/basilisk_prs/base
LOGS := $(WORK_HOME)/logs/asap7/basilisk_prs/base
REPORTS := $(WORK_HOME)/reports/asap7/basilisk_prs/base
STAMPS := $(WORK_HOME)/stamps
HANDOFF := $(PROJECT_DIR)/build/handoff
CONFIG := $(PROJECT_DIR)/flow/config.mk

# The platform's config.mk assigns DONT_USE_CELLS outright, so the list
# must come from the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS_ARGS := DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(WORK_HOME) DONT_USE_CELLS='$(DONT_USE)' \
  $(if $(PLATFORM_DIR),PLATFORM_DIR=$(PLATFORM_DIR))
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_ARGS)

SIGNOFF_CONFIG := signoff/basilisk_prs.toml

.PHONY: synth floorplan place cts grt route route-repair eco eco-check final views top-trial signoff clock-figures picture model vectors ci ci-function \
  check-floorplan check-floorplan-selftest

# STAGE STAMPS
# A stage reruns only when the hash of its inputs changes: the files that it
# reads, its own sections of config.mk, the ORFS arguments and the stamp of the
# stage before it. The build folder outlives checkouts, so file dates mean
# nothing here, and the checkout's own path is left out of the hash.
config_sections = awk -v keep='|$(strip $(1))|' 'BEGIN { part = "TOP" } /^\# [A-Z ]+$$/ { part = substr($$0, 3) } index(keep, "|" part "|")' $(CONFIG)

# $(1) stage, $(2) result, $(3) input files, $(4) config sections, $(5) stage before, $(6) commands
define staged
	@mkdir -p $(STAMPS)
	@hash=$$( { cat $(3) /dev/null; $(call config_sections,$(4)); echo "$(subst $(PROJECT_DIR),.,$(ORFS_ARGS))"; \
	  $(if $(5),cat $(STAMPS)/$(5).sha;) } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(2) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1).sha 2>/dev/null)" ]; then \
	  echo "$(1): up to date ($${hash:0:12})"; \
	else \
	  rm -f $(STAMPS)/$(1).sha; \
	  start=$$(date +%s); \
	  ( $(6) ) || { echo "$(1): failed"; exit 1; }; \
	  echo "$$hash" > $(STAMPS)/$(1).sha; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	fi
endef

# FLOW STAGES
synth: $(if $(PLATFORM_DIR),,tech)
	$(call staged,synth,$(RESULTS)/1_synth.odb,$(sort $(wildcard rtl/*.sv)) $(wildcard constraints/*.sdc) \
	  $(wildcard build/tech/approved_cells.txt) $(wildcard build/tech/asap7_approved/config.mk), \
	  TOP|DESIGN|MACROS|CORNERS|SYNTHESIS,, \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth)

# The scan swap rebuilds every flop, and OpenSTA then drops the rebuilt flops
# from the exceptions that named them and writes those exceptions without
# their objects. The floorplan's SDC is therefore the project's own file as
# synthesis read it, whose patterns find the rebuilt flops by name.
floorplan: synth
	$(call staged,floorplan,$(RESULTS)/2_floorplan.odb,flow/floorplan.py flow/scan_replace.tcl flow/pdn.tcl flow/layer_rc.tcl, \
	  FLOORPLAN,synth, \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/floorplan.py RUN_LOG_NAME_STEM=2_0_plan && \
	  $(ORFS) do-2_1_floorplan && \
	  cp $(RESULTS)/1_2_yosys.sdc $(RESULTS)/2_1_floorplan.sdc && \
	  $(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

# The stock metrics take about five minutes a placement step at this size.
# The placement check reports the slack instead.
place: floorplan
	$(call staged,place,$(RESULTS)/3_place.odb,flow/layer_rc.tcl flow/scan_stitch.tcl flow/place_post.tcl flow/check_place.tcl, \
	  PLACEMENT,floorplan, \
	  $(ORFS) do-place SKIP_REPORT_METRICS=1 && \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_6_check)

# The clock figures are reported at SS and at TT, where the sign-off judges
# clock-pin slew, each in a session of its own.
cts: place
	$(call staged,cts,$(RESULTS)/4_cts.odb,flow/cts_pre.tcl flow/cts_post.tcl flow/cts_ports.tcl flow/lvt_tree.tcl flow/clock_report.tcl, \
	  CLOCK TREE,place, \
	  $(ORFS) do-cts SKIP_REPORT_METRICS=1 && \
	  for corner in slow typical; do \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=4_2_clock_$$corner CORNERS=$$corner \
	      CLOCK_REPORT_DB=4_cts.odb CLOCK_REPORT_SDC=4_cts.sdc || exit 1; \
	  done)

# Routing gets more threads than the other stages, pinned so that runs repeat.
# Nothing else fits beside the router's 30 GB, and its memory does not grow
# with the thread count (run r14).
ROUTE_CORES := 14

grt: cts
	$(call staged,grt,$(RESULTS)/5_1_grt.odb,flow/grt_pre.tcl, \
	  ROUTING,cts, \
	  $(ORFS) do-5_1_grt NUM_CORES=$(ROUTE_CORES) SKIP_REPORT_METRICS=1)

# The router's full passes and its repair steps run in sessions of their own,
# so that neither outlasts a working session. The second reads the wires
# that the first stored.
route: grt
	$(call staged,route,$(RESULTS)/5_2_route_passes.odb,flow/route_pre.tcl flow/route.tcl, \
	  ROUTING|DETAILED ROUTING,grt, \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/route.tcl RUN_LOG_NAME_STEM=5_2_route NUM_CORES=$(ROUTE_CORES))

# ROUTER ATTEMPTS
# An attempt whose incremental step stops with DRT-1231 leaves its log as
# STEM_N.log, and its pins join the list whose nets the next attempt routes
# anew. $(1) log stem, $(2) database, $(3) constraints.
ROUTE_ATTEMPTS := 6

define route_attempts
rm -f $(LOGS)/$(1)_*.log; \
	  : > $(RESULTS)/$(1)_ripup.txt; \
	  for attempt in $$(seq $(ROUTE_ATTEMPTS)); do \
	    if $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/route_steps.tcl RUN_LOG_NAME_STEM=$(1) \
	      ROUTE_DB=$(2) ROUTE_SDC=$(3) ROUTE_LOG=$(1) ROUTE_RIPUP=$(RESULTS)/$(1)_ripup.txt \
	      NUM_CORES=$(ROUTE_CORES); then break; fi; \
	    grep -q 'incremental step stopped by DRT-1231' $(LOGS)/$(1).log || exit 1; \
	    [ $$attempt -lt $(ROUTE_ATTEMPTS) ] || exit 1; \
	    cp $(LOGS)/$(1).log $(LOGS)/$(1)_$$attempt.log; \
	    sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(LOGS)/$(1).log \
	      | sort -u - $(RESULTS)/$(1)_ripup.txt > $(RESULTS)/$(1)_ripup.new; \
	    mv $(RESULTS)/$(1)_ripup.new $(RESULTS)/$(1)_ripup.txt; \
	    echo "$(1): attempt $$attempt stopped by DRT-1231 with $$(wc -l < $(RESULTS)/$(1)_ripup.txt) pins now to route anew"; \
	  done
endef

route-repair: route
	$(call staged,route-repair,$(RESULTS)/5_route_drt.odb,flow/route_steps.tcl,DETAILED ROUTING,route, \
	  $(call route_attempts,5_3_route_repair,5_2_route_passes.odb,5_1_grt.sdc) && \
	  $(ORFS) do-5_route.sdc && \
	  cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_drt.odb)

# The ECO reads the router's database, kept as 5_route_drt.odb, and writes
# 5_route.odb for the finishing steps. Extraction, edits and routing run in
# sessions of their own: extraction drops the router's patch wires, and the
# router needs the memory that the timer's parasitics hold. The edit session
# adds the typical corner, where the sign-off judges clock-pin slew. Without
# an edit it writes no database, and the router's database passes on.
eco: route-repair
	$(call staged,eco,$(LOGS)/5_4_eco.log,flow/eco_extract.tcl flow/eco_repair.tcl flow/route_steps.tcl \
	  flow/layer_rc.tcl,CORNERS|ECO,route-repair, \
	  rm -f $(RESULTS)/5_4_eco_edit.odb; \
	  [ -f $(RESULTS)/5_route_drt.odb ] || cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_drt.odb; \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	    ECO_DB=5_route_drt.odb ECO_SPEF=5_4_eco NUM_CORES=$(ROUTE_CORES) && \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_DB=5_route_drt.odb ECO_SPEF=5_4_eco CORNERS='slow typical fast' NUM_CORES=4 && \
	  if [ -f $(RESULTS)/5_4_eco_edit.odb ]; then \
	    $(call route_attempts,5_4_eco_route,5_4_eco_edit.odb,5_route.sdc); \
	  else \
	    cp $(RESULTS)/5_route_drt.odb $(RESULTS)/5_route.odb; \
	  fi && \
	  cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_eco_pass1.odb)

# The second pass reads the first pass's routed result on a new extraction,
# because the first pass times the nets that it reroutes on estimated wires,
# and a resized clock driver's estimate hides hold misses at its launches
# (run r26). Its clock sinks are repaired only over the sign-off's 60 ps,
# since no later pass would time such an edit on extraction again.
eco-check: eco
	$(call staged,eco-check,$(LOGS)/5_5_eco_check.log,flow/eco_extract.tcl flow/eco_repair.tcl flow/route_steps.tcl \
	  flow/layer_rc.tcl,CORNERS|ECO,eco, \
	  rm -f $(RESULTS)/5_4_eco_edit.odb; \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_check_extract \
	    ECO_DB=5_4_eco_pass1.odb ECO_SPEF=5_5_eco_check NUM_CORES=$(ROUTE_CORES) && \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_5_eco_check \
	    ECO_DB=5_4_eco_pass1.odb ECO_SPEF=5_5_eco_check ECO_CLOCK_SLEW=60 CORNERS='slow typical fast' NUM_CORES=4 && \
	  if [ -f $(RESULTS)/5_4_eco_edit.odb ]; then \
	    $(call route_attempts,5_5_eco_check_route,5_4_eco_edit.odb,5_route.sdc); \
	  else \
	    cp $(RESULTS)/5_4_eco_pass1.odb $(RESULTS)/5_route.odb; \
	  fi)

final: eco-check
	$(call staged,final,$(RESULTS)/6_final.gds,flow/final_pre.tcl,FINISHING,eco-check, \
	  $(ORFS) do-finish do-gds NUM_CORES=$(ROUTE_CORES))

# HAND-OFF VIEWS
# One session a corner for the timing models (SS also writes the abstract)
# and one a sign-off mode for the constraints. The TT cell libraries are the
# approved copies that tech/setup_tech.py makes beside the SS and FF ones.
# The FF model, which the top times hold with, carries the early clock to
# output, the others the late one.
views: final
	$(call staged,views,$(HANDOFF)/basilisk_prs.lef,flow/views.tcl scripts/liberty_model.py constraints/basilisk_prs.sdc, \
	  FINISHING,final, \
	  rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/raw && \
	  for run in SS:func:model TT:func:model FF:func:model SS:func:sdc SS:shift:sdc; do \
	    IFS=: read -r corner mode view <<< "$$run"; \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$${corner}_$${mode}_$$view \
	      SS_LIB_FILES='$$(SLOW_LIB_FILES)' FF_LIB_FILES='$$(FAST_LIB_FILES)' \
	      TT_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	      CORNERS=$$corner SDC_MODE=$$mode VIEW=$$view HANDOFF_DIR=$(HANDOFF) || exit 1; \
	    if [ $$view = model ]; then \
	      raw=$(HANDOFF)/raw/basilisk_prs_$$corner; \
	      python3 scripts/liberty_model.py $$raw.lib $(HANDOFF)/basilisk_prs_$$corner.lib --checks $$raw.checks \
	        --outputs $$raw.outputs --arrival $$raw.arrival $$([ $$corner = FF ] && echo --early) || exit 1; \
	    else \
	      test -s $(HANDOFF)/basilisk_prs_$$mode.sdc || exit 1; \
	    fi; \
	  done && \
	  test -s $(HANDOFF)/basilisk_prs.lef && \
	  cp $(RESULTS)/6_final.gds $(HANDOFF)/basilisk_prs.gds && \
	  cp $(RESULTS)/6_final.v $(HANDOFF)/basilisk_prs.v && \
	  cp $(RESULTS)/6_final.spef $(HANDOFF)/basilisk_prs.spef)

# TOP-LEVEL TRIAL
# Not part of ci or signoff. A top holds one instance of the abstract, times
# its ports through the models and routes a bus on M7 through the bands.
TOP_TRIAL := $(WORK_HOME)/top_trial
top-trial:
	@rm -rf $(TOP_TRIAL) && mkdir -p $(TOP_TRIAL)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/top_trial.tcl RUN_LOG_NAME_STEM=8_top_trial \
	  HANDOFF_DIR=$(HANDOFF) TRIAL_DIR=$(TOP_TRIAL) BAND_PLAN=$(WORK_HOME)/plan/floorplan.tcl

# SIGN-OFF
# Every check runs even when an earlier one fails, and the target fails if
# any did. The clock check reads the parasitics that the sign-off run
# writes. The hand-off views are written and read back last.
signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --record || status=1; \
	$(MAKE) --no-print-directory check-cells || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	{ $(MAKE) --no-print-directory views && $(MAKE) --no-print-directory check-views; } || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a check failed"; fi; \
	exit $$status

# CLOCK FIGURES AT SIGN-OFF
# The clock tree stage's figures again on the final database, with the
# sign-off's parasitics of each corner, and those of the SRAM clock pins and
# inputs and of the clock-gating checks. Run after the sign-off command.
SIGNOFF_PARASITICS := $(PROJECT_DIR)/build/signoff/basilisk_prs/parasitics
SIGNOFF_DATABASE := $(PROJECT_DIR)/build/signoff/basilisk_prs/layout/final.odb
clock-figures:
	@for run in slow:SS typical:TT fast:FF; do \
	  IFS=: read -r corner name <<< "$$run"; \
	  test -s $(SIGNOFF_PARASITICS)/$$name.spef || { echo "clock-figures: no $$name parasitics"; exit 1; }; \
	  test -s $(SIGNOFF_DATABASE) || { echo "clock-figures: no sign-off database"; exit 1; }; \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/clock_signoff.tcl RUN_LOG_NAME_STEM=9_clock_$$corner CORNERS=$$corner \
	    CLOCK_REPORT_DB=$(SIGNOFF_DATABASE) CLOCK_REPORT_SDC=6_final.sdc CLOCK_REPORT_SPEF=$(SIGNOFF_PARASITICS)/$$name.spef || exit 1; \
	done

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan \
	  $(if $(CHECK_ODB),CHECK_ODB=$(CHECK_ODB))

# The check must reject a flow whose signal layers reach M8, a blend-port pin
# moved to the south edge, a scan flop whose SE and SI pins are left open and
# the upper mask macro moved down onto the lower one, so this target passes
# only when each fails on its own item.
SELFTEST := $(WORK_HOME)/selftest
check-floorplan-selftest: place
	@mkdir -p $(SELFTEST)
	@printf '%s\n' 'read_db $(RESULTS)/3_place.odb' \
	  'set columns {}; foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] isBlock]} { dict incr columns [[$$inst getBBox] xMin] } }' \
	  'set mask_x [lindex [dict keys [dict filter $$columns value 2]] 0]' \
	  'place_pin -pin_name bp_req_valid -layer M5 -location {20 0} -pin_size {0.024 0.2} -force_to_die_boundary' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[string match SDFH* [[$$inst getMaster] getName]]} { [$$inst findITerm SE] disconnect; [$$inst findITerm SI] disconnect; break } }' \
	  'set stack {}; foreach inst [[ord::get_db_block] getInsts] { set box [$$inst getBBox]; if {[[$$inst getMaster] isBlock] && [$$box xMin] == $$mask_x} { lappend stack [list [$$box yMin] $$inst] } }' \
	  'lassign [lsort -integer -index 0 $$stack] lower upper; set lower_box [[lindex $$lower 1] getBBox]' \
	  '[lindex $$upper 1] setPlacementStatus PLACED; [lindex $$upper 1] setLocation [$$lower_box xMin] [$$lower_box yMax]' \
	  'write_db $(SELFTEST)/moved_pin.odb' > $(SELFTEST)/move_pin.tcl
	@openroad -no_init -no_splash -exit $(SELFTEST)/move_pin.tcl > $(SELFTEST)/move_pin.log
	@for case in "routing layers:MAX_ROUTING_LAYER=M8" "pin sides:CHECK_ODB=$(SELFTEST)/moved_pin.odb" \
	    "scan enable:CHECK_ODB=$(SELFTEST)/moved_pin.odb" "scan chains:CHECK_ODB=$(SELFTEST)/moved_pin.odb" \
	    "macro spacing:CHECK_ODB=$(SELFTEST)/moved_pin.odb"; do \
	  item=$${case%%:*}; setting=$${case#*:}; \
	  if $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=selftest \
	      $$setting > $(SELFTEST)/check.log 2>&1; then \
	    echo "check_floorplan.py passed a bad input ($$setting)"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$item:" $(SELFTEST)/check.log || { echo "no '$$item' failure for $$setting"; exit 1; }; \
	  grep "^FAIL" $(SELFTEST)/check.log; \
	done
	@echo "check_floorplan.py rejects every bad input"

# LAYOUT PICTURE
# Cells colored by unit, macros dark, M7 bands hatched, pins red. The
# database is dumped in OpenROAD's Python and drawn with KLayout's.
PICTURE_ODB ?= $(RESULTS)/6_final.odb
PICTURE_PNG ?= build/layout.png
picture:
	openroad -python -no_init -no_splash -exit scripts/layout_picture.py dump $(PICTURE_ODB) build/layout.json
	$${PYTHON_EXE:-python3} scripts/layout_picture.py draw build/layout.json $(PICTURE_PNG)

# MODEL AND VECTORS
model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	model/murphi/run.sh

vectors:
	python3 model/gen_cases.py

# CI
# The function groups of the sign-off and the flow to placement run side by
# side, since neither reads the other's output. The flow runs without -j,
# because the flow's own goals of one stage must run in order.
ci:
	@mkdir -p build
	@status=0; \
	$(MAKE) --no-print-directory ci-function > build/ci_function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory place || status=1; \
	wait $$function || status=1; \
	cat build/ci_function.log; \
	exit $$status
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-selftest

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage
