# PROJECT CHECKS
# Each script takes the latest stage of the flow unless CHECKS_ODB names a
# database. Each selftest plants one fault in a copy and passes only when its
# check fails on that copy.
CHECKS_BUILD := build/s1
CHECKS_RESULTS := build/flow/results/asap7/basilisk_prs/base
CHECKS_ODB ?=
CHECKS_OPENROAD_PYTHON := openroad -python -no_init -no_splash -exit

.PHONY: checks checks-selftest fourstate-sim fourstate-sim-selftest scan-shift-sim scan-shift-sim-selftest \
  check-bands check-bands-selftest check-clock check-clock-selftest check-views check-views-selftest \
  check-copies check-copies-selftest

checks: fourstate-sim scan-shift-sim check-bands check-clock unit-apb-regs check-copies

checks-selftest: fourstate-sim-selftest scan-shift-sim-selftest check-bands-selftest check-clock-selftest \
  check-views-selftest unit-apb-regs-selftest check-copies-selftest

# FOUR-STATE SIMULATION
# Reads rtl/*.sv, tests/fourstate/prs_fourstate_tb.sv, tb/models/ICGx2_ASAP7_75t_L.sv
# and the kit's fakeram_256x128.v and fakeram7_256x32.v.
fourstate-sim:
	python3 scripts/fourstate_sim.py --build $(CHECKS_BUILD)/fourstate

# The planted copy of prs_axi_mgr.sv has no reset on the register behind m_axi_awvalid.
FOURSTATE_FAULT := $(CHECKS_BUILD)/fourstate_fault
fourstate-sim-selftest:
	@mkdir -p $(FOURSTATE_FAULT)
	sed '/^ *if (reset) begin$$/{n;/^ *awvalid_q <= 1.b0;$$/d}' rtl/prs_axi_mgr.sv > $(FOURSTATE_FAULT)/prs_axi_mgr.sv
	test "$$(diff rtl/prs_axi_mgr.sv $(FOURSTATE_FAULT)/prs_axi_mgr.sv | grep -c '^<')" = 1
	@status=0; python3 scripts/fourstate_sim.py --build $(FOURSTATE_FAULT)/run \
	  --replace $(FOURSTATE_FAULT)/prs_axi_mgr.sv > $(FOURSTATE_FAULT)/check.log 2>&1 || status=$$?; \
	cat $(FOURSTATE_FAULT)/check.log; \
	if [ $$status -ne 1 ]; then echo "fourstate-sim-selftest: exit status $$status, not 1"; exit 1; fi; \
	grep -q '^UNKNOWN m_axi_awvalid ' $(FOURSTATE_FAULT)/check.log || \
	  { echo "fourstate-sim-selftest: m_axi_awvalid was not reported"; exit 1; }
	@echo "fourstate-sim-selftest: the missing reset of m_axi_awvalid was found"

# SCAN SHIFT SIMULATION
# Reads the scanned database (3_place.odb or later), the kit's typical Liberty
# for the cell models and its fakeram models.
scan-shift-sim:
	python3 scripts/scan_shift_sim.py --build $(CHECKS_BUILD)/scan $(if $(CHECKS_ODB),--odb $(CHECKS_ODB))

# One copy of the netlist has the scan input of one flop cut, the other the
# scan enable of one flop left open. The chain trace sees the first, only the
# simulation sees the second.
SCAN_FAULT := $(CHECKS_BUILD)/scan_fault
SCAN_FAULT_ODB ?= $(CHECKS_RESULTS)/3_place.odb
scan-shift-sim-selftest:
	@mkdir -p $(SCAN_FAULT)
	printf 'read_db %s\nwrite_verilog %s\n' $(SCAN_FAULT_ODB) $(SCAN_FAULT)/netlist.v > $(SCAN_FAULT)/write.tcl
	openroad -no_init -no_splash -exit -threads 1 $(SCAN_FAULT)/write.tcl > $(SCAN_FAULT)/write.log
	awk '/\.SI\(/ && ++count == 5000 { sub(/\.SI\([^)]*\)/, ".SI()") } 1' $(SCAN_FAULT)/netlist.v > $(SCAN_FAULT)/cut.v
	awk '/^ *SDFH/ { flop = 1 } flop && /\.SE\(scan_en\)/ && ++count == 9000 { sub(/\.SE\(scan_en\)/, ".SE()") } \
	  /;$$/ { flop = 0 } 1' $(SCAN_FAULT)/netlist.v > $(SCAN_FAULT)/enable.v
	@for case in cut enable; do \
	  test "$$(diff $(SCAN_FAULT)/netlist.v $(SCAN_FAULT)/$$case.v | grep -c '^<')" = 1 || \
	    { echo "scan-shift-sim-selftest: $$case.v does not differ in one line"; exit 1; }; \
	  status=0; python3 scripts/scan_shift_sim.py --build $(SCAN_FAULT)/$$case --netlist $(SCAN_FAULT)/$$case.v \
	    > $(SCAN_FAULT)/$$case.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|SCAN)' $(SCAN_FAULT)/$$case.log || true; \
	  if [ $$status -ne 1 ]; then echo "scan-shift-sim-selftest: $$case gave exit status $$status, not 1"; exit 1; fi; \
	done
	@grep -q '^FAIL chain .*netlist: .*breaks' $(SCAN_FAULT)/cut.log || \
	  { echo "scan-shift-sim-selftest: the cut chain was not reported"; exit 1; }
	@grep '^FAIL chain ' $(SCAN_FAULT)/enable.log | grep -v -q 'netlist:' || \
	  { echo "scan-shift-sim-selftest: the open scan enable was not found by simulation"; exit 1; }
	@echo "scan-shift-sim-selftest: both faults were found"

# M7 BANDS
# Reads the footprint script build/flow/plan/floorplan.tcl, where
# flow/floorplan.py writes the bands, and the placed or routed database.
check-bands:
	$(CHECKS_OPENROAD_PYTHON) scripts/check_bands.py $(if $(CHECKS_ODB),--odb $(CHECKS_ODB))

# A routed M7 wire goes into band 1 and a supply strap into band 3.
BANDS_FAULT := $(CHECKS_BUILD)/bands_fault
BANDS_FAULT_ODB ?= $(CHECKS_RESULTS)/3_place.odb
define BANDS_PLANT_TCL
read_db $(BANDS_FAULT_ODB)
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set bands {}
foreach obstruction [$$block getObstructions] {
  set box [$$obstruction getBBox]
  if { [$$box getTechLayer] == $$m7 } {
    lappend bands [list [$$box xMin] [$$box xMax] [$$box yMax]]
  }
}
set bands [lsort -integer -index 0 $$bands]

lassign [lindex $$bands 1] left right top
set x [expr { ($$left + $$right) / 2 }]
set wire [odb::dbWire_create [odb::dbNet_create $$block planted_wire]]
set encoder [odb::dbWireEncoder]
$$encoder begin $$wire
$$encoder newPath $$m7 ROUTED
$$encoder addPoint $$x [expr { $$top / 4 }]
$$encoder addPoint $$x [expr { $$top / 2 }]
$$encoder end

lassign [lindex $$bands 3] left right top
set net [odb::dbNet_create $$block planted_strap]
$$net setSpecial
set strap [odb::dbSWire_create $$net ROUTED]
odb::dbSBox_create $$strap $$m7 [expr { $$left + 1000 }] 0 [expr { $$left + 1544 }] $$top STRIPE
write_db $(BANDS_FAULT)/planted.odb
endef

$(BANDS_FAULT):
	mkdir -p $@

check-bands-selftest: | $(BANDS_FAULT)
	$(file >$(BANDS_FAULT)/plant.tcl,$(BANDS_PLANT_TCL))
	openroad -no_init -no_splash -exit -threads 1 $(BANDS_FAULT)/plant.tcl > $(BANDS_FAULT)/plant.log
	@status=0; $(CHECKS_OPENROAD_PYTHON) scripts/check_bands.py --odb $(BANDS_FAULT)/planted.odb \
	  > $(BANDS_FAULT)/check.log 2>&1 || status=$$?; \
	cat $(BANDS_FAULT)/check.log; \
	if [ $$status -ne 1 ]; then echo "check-bands-selftest: exit status $$status, not 1"; exit 1; fi; \
	grep -q '^    wire planted_wire ' $(BANDS_FAULT)/check.log && grep -q '^    strap planted_strap ' $(BANDS_FAULT)/check.log || \
	  { echo "check-bands-selftest: a planted shape was not reported"; exit 1; }
	@echo "check-bands-selftest: both planted shapes were found"

# CLOCK INSERTION, SKEW AND UTILIZATION
# Reads the final database, signoff's build/signoff/basilisk_prs/parasitics/CORNER.spef
# (estimated from placement when there are none), constraints/basilisk_prs.sdc
# and the kit's Liberty at SS, FF and TT.
check-clock:
	python3 scripts/check_clock.py --build $(CHECKS_BUILD)/clock $(if $(CHECKS_ODB),--odb $(CHECKS_ODB))

# The session reports of a real run are judged again with an unparsed line
# added, with one blend-port register moved 10 ns later at SS, and with five
# loaded drivers at SS left without parasitics.
CLOCK_FAULT := $(CHECKS_BUILD)/clock_fault
check-clock-selftest:
	@mkdir -p $(CLOCK_FAULT)/unparsed $(CLOCK_FAULT)/skew $(CLOCK_FAULT)/unannotated
	@status=0; python3 scripts/check_clock.py --build $(CLOCK_FAULT)/run $(if $(CHECKS_ODB),--odb $(CHECKS_ODB)) \
	  > $(CLOCK_FAULT)/run.log 2>&1 || status=$$?; \
	if [ $$status -gt 1 ]; then cat $(CLOCK_FAULT)/run.log; exit 1; fi
	cp $(CLOCK_FAULT)/run/*.report $(CLOCK_FAULT)/unparsed/
	cp $(CLOCK_FAULT)/run/*.report $(CLOCK_FAULT)/skew/
	cp $(CLOCK_FAULT)/run/*.report $(CLOCK_FAULT)/unannotated/
	sed -i 's/^UNANNOTATED 0 /UNANNOTATED 5 /' $(CLOCK_FAULT)/unannotated/SS.report
	grep -q '^UNANNOTATED 5 ' $(CLOCK_FAULT)/unannotated/SS.report
	echo "REG skew report line" >> $(CLOCK_FAULT)/unparsed/SS.report
	register=$$(awk 'FNR == NR && $$1 == "REG" { clocked[$$2] = 1; next } \
	  $$1 == "PORT" && $$2 == "bp_" && ($$3 in clocked) { print $$3; exit }' \
	  $(CLOCK_FAULT)/run/SS.report $(CLOCK_FAULT)/run/SS.report); \
	test -n "$$register"; \
	register="$$register" awk '$$1 == "REG" && $$2 == ENVIRON["register"] && $$3 == "clk" { $$4 += 10000; $$5 += 10000 } 1' \
	  $(CLOCK_FAULT)/run/SS.report > $(CLOCK_FAULT)/skew/SS.report
	@for case in unparsed skew unannotated; do \
	  status=0; python3 scripts/check_clock.py --reports $(CLOCK_FAULT)/$$case > $(CLOCK_FAULT)/$$case.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|CLOCK|check_clock)' $(CLOCK_FAULT)/$$case.log || true; \
	  if [ $$status -eq 0 ]; then echo "check-clock-selftest: $$case passed"; exit 1; fi; \
	done
	@grep -q 'unparsed line' $(CLOCK_FAULT)/unparsed.log || { echo "check-clock-selftest: no unparsed line"; exit 1; }
	@awk '/^FAIL SS: bp_\* registers up to / && $$7 > 9000 { found = 1 } END { exit !found }' $(CLOCK_FAULT)/skew.log || \
	  { echo "check-clock-selftest: the late register was not reported"; exit 1; }
	@grep -q '^FAIL SS: 5 drivers of loaded nets without parasitics' $(CLOCK_FAULT)/unannotated.log || \
	  { echo "check-clock-selftest: the drivers without parasitics were not reported"; exit 1; }
	@echo "check-clock-selftest: the unparsed line, the late register and the missing parasitics were found"

# HAND-OFF VIEWS
# Reads build/handoff (make views), the floorplan's plan folder for the die
# and the M7 bands, the sign-off configuration and the timing of mode func
# that a sign-off run leaves in build/signoff/basilisk_prs.
check-views:
	python3 scripts/check_views.py --handoff build/handoff --work $(CHECKS_BUILD)/views

# The self-test plants, each in a copy of the views of its own, an M7
# obstruction in a band, a missing pin, the slow model as the fast one, a
# pin without supplies, a func SDC without its case analysis and a setup
# 200 ps short, and passes only when each fails on its own item.
VIEWS_FAULT := $(CHECKS_BUILD)/views_fault
check-views-selftest:
	python3 scripts/check_views.py --handoff build/handoff --work $(CHECKS_BUILD)/views --selftest $(VIEWS_FAULT)

# APB REGISTER UNIT BENCH
# Icarus runs tb/unit/prs_apb_regs_tb.sv on rtl/prs_apb_regs.sv, rtl/prs_sync.sv
# and rtl/prs_reset_sync.sv. The bench sweeps the fall of rst_n across an error
# response, and no event may be lost, then ends with DONE_COUNT taken twice
# through its wrap.
UNIT_APB_REGS := $(CHECKS_BUILD)/unit_apb_regs
UNIT_APB_REGS_SOURCES := rtl/prs_apb_regs.sv rtl/prs_sync.sv rtl/prs_reset_sync.sv

.PHONY: unit-apb-regs unit-apb-regs-selftest

# $(1) build folder, $(2) RTL files, $(3) plusargs; the log is $(1)/bench.log
define run_unit_apb_regs
	@mkdir -p $(1)
	iverilog -g2012 -o $(1)/bench.vvp -s prs_apb_regs_tb tb/unit/prs_apb_regs_tb.sv $(2)
	@status=0; timeout 600 vvp -n $(1)/bench.vvp $(3) > $(1)/bench.log 2>&1 || status=$$?; \
	grep -E '^(ERROR|PASS|FAIL|status sweep)' $(1)/bench.log || true; \
	if [ $$status -ne 0 ]; then echo "unit-apb-regs: vvp exit status $$status"; fi; \
	echo $$status > $(1)/status
endef

unit-apb-regs:
	$(call run_unit_apb_regs,$(UNIT_APB_REGS),$(UNIT_APB_REGS_SOURCES))
	@test "$$(cat $(UNIT_APB_REGS)/status)" = 0 && grep -qx 'PASS prs_apb_regs_tb' $(UNIT_APB_REGS)/bench.log && \
	  ! grep -q '^ERROR' $(UNIT_APB_REGS)/bench.log || { echo "unit-apb-regs: failed"; exit 1; }

# Two planted faults, each caught by its own check. The copy of
# prs_apb_regs.sv in wrap/ counts DONE_COUNT in 17 bits, so the count reads
# 0x10000 where it must wrap to 0. The copy in reset/ clears the pending error
# bits while the core reset is applied, so error bits are lost across it.
UNIT_APB_REGS_FAULT := $(CHECKS_BUILD)/unit_apb_regs_fault
unit-apb-regs-selftest:
	@mkdir -p $(UNIT_APB_REGS_FAULT)/wrap $(UNIT_APB_REGS_FAULT)/reset
	sed 's/^  logic \[15:0\] done_count;$$/  logic [16:0] done_count;/' rtl/prs_apb_regs.sv > $(UNIT_APB_REGS_FAULT)/wrap/prs_apb_regs.sv
	test "$$(diff rtl/prs_apb_regs.sv $(UNIT_APB_REGS_FAULT)/wrap/prs_apb_regs.sv | grep -c '^<')" = 1
	$(call run_unit_apb_regs,$(UNIT_APB_REGS_FAULT)/wrap/run,$(UNIT_APB_REGS_FAULT)/wrap/prs_apb_regs.sv rtl/prs_sync.sv rtl/prs_reset_sync.sv)
	@test "$$(cat $(UNIT_APB_REGS_FAULT)/wrap/run/status)" = 0 || { echo "unit-apb-regs-selftest: the bench did not finish"; exit 1; }
	@grep -q '^ERROR read 02c gave 00010000 error 0, expected 00000000 ' $(UNIT_APB_REGS_FAULT)/wrap/run/bench.log && \
	  grep -q '^FAIL prs_apb_regs_tb' $(UNIT_APB_REGS_FAULT)/wrap/run/bench.log || \
	  { echo "unit-apb-regs-selftest: the missing wrap was not reported"; exit 1; }
	sed "s/^        error_bits <= error_bits | /        error_bits <= reset ? 4'd0 : error_bits | /" rtl/prs_apb_regs.sv > $(UNIT_APB_REGS_FAULT)/reset/prs_apb_regs.sv
	test "$$(diff rtl/prs_apb_regs.sv $(UNIT_APB_REGS_FAULT)/reset/prs_apb_regs.sv | grep -c '^<')" = 1
	$(call run_unit_apb_regs,$(UNIT_APB_REGS_FAULT)/reset/run,$(UNIT_APB_REGS_FAULT)/reset/prs_apb_regs.sv rtl/prs_sync.sv rtl/prs_reset_sync.sv)
	@test "$$(cat $(UNIT_APB_REGS_FAULT)/reset/run/status)" = 0 || { echo "unit-apb-regs-selftest: the bench did not finish"; exit 1; }
	@grep -q '^ERROR error bits lost across a core reset: ' $(UNIT_APB_REGS_FAULT)/reset/run/bench.log && \
	  grep -q '^FAIL prs_apb_regs_tb' $(UNIT_APB_REGS_FAULT)/reset/run/bench.log || \
	  { echo "unit-apb-regs-selftest: the error bits lost across a core reset were not reported"; exit 1; }
	@echo "unit-apb-regs-selftest: the missing wrap and the error bits lost across a core reset were found"

# SELECT COPIES
# Reads rtl/*.sv, the kit's Liberty for the clock gate and SRAM cells, which
# stay black boxes, and the synthesized netlist.
COPIES_NETLIST ?= $(CHECKS_RESULTS)/1_2_yosys.v
check-copies:
	python3 scripts/check_copies.py --build $(CHECKS_BUILD)/copies --netlist $(COPIES_NETLIST)

# The planted copy of prs_unpack.sv loads the bank copies of queue_out and
# queue_count in rf_abort cycles, that of prs_pack.sv loads the row copies of
# input_offset without accept, and the planted netlist has lost the flop of
# g_bank[1].queue_out_copy[2].
COPIES_FAULT := $(CHECKS_BUILD)/copies_fault

# $(1) case, $(2) options; the log is $(COPIES_FAULT)/$(1).log
define run_copies_fault
	@status=0; python3 scripts/check_copies.py --build $(COPIES_FAULT)/$(1) $(2) \
	  > $(COPIES_FAULT)/$(1).log 2>&1 || status=$$?; \
	grep -E '^(UNPROVED|MISSING|FAIL|check_copies)' $(COPIES_FAULT)/$(1).log || true; \
	if [ $$status -ne 1 ]; then echo "check-copies-selftest: $(1) gave exit status $$status, not 1"; exit 1; fi
endef

check-copies-selftest:
	@mkdir -p $(COPIES_FAULT)
	sed '/^ *queue_out_copy <= .0;$$/,/^ *end else if (!rf_abort) begin$$/s/if (!rf_abort) //' \
	  rtl/prs_unpack.sv > $(COPIES_FAULT)/prs_unpack.sv
	test "$$(diff rtl/prs_unpack.sv $(COPIES_FAULT)/prs_unpack.sv | grep -c '^<')" = 1
	sed '/^ *offset <= 3.d0;$$/,/^ *end else if (accept) begin$$/s/if (accept) //' \
	  rtl/prs_pack.sv > $(COPIES_FAULT)/prs_pack.sv
	test "$$(diff rtl/prs_pack.sv $(COPIES_FAULT)/prs_pack.sv | grep -c '^<')" = 1
	awk '/^ *\(\*/ { if (held != "") print held; held = $$0; next } \
	  /\\g_bank\[1\]\.queue_out_copy\[2\]\$$/ { skip = 1; held = "" } \
	  skip { if (/\);$$/) skip = 0; next } \
	  { if (held != "") print held; held = ""; print }' $(COPIES_NETLIST) > $(COPIES_FAULT)/netlist.v
	test "$$(diff $(COPIES_NETLIST) $(COPIES_FAULT)/netlist.v | grep -c '^<')" = 6
	$(call run_copies_fault,unpack,--netlist $(COPIES_NETLIST) --replace $(COPIES_FAULT)/prs_unpack.sv)
	$(call run_copies_fault,pack,--netlist $(COPIES_NETLIST) --replace $(COPIES_FAULT)/prs_pack.sv)
	$(call run_copies_fault,netlist,--netlist $(COPIES_FAULT)/netlist.v)
	@test "$$(grep -c '^UNPROVED' $(COPIES_FAULT)/unpack.log)" = 4 && \
	  grep -q '^UNPROVED prs_unpack g_bank\[0\]\.queue_out_copy against queue_out: induction step' $(COPIES_FAULT)/unpack.log && \
	  grep -q '^UNPROVED prs_unpack g_bank\[1\]\.queue_count_copy against queue_count: induction step' $(COPIES_FAULT)/unpack.log || \
	  { echo "check-copies-selftest: the bank copies that load in rf_abort cycles were not named"; exit 1; }
	@test "$$(grep -c '^UNPROVED' $(COPIES_FAULT)/pack.log)" = 2 && \
	  grep -q '^UNPROVED prs_pack g_row\[0\]\.offset against input_offset: induction step' $(COPIES_FAULT)/pack.log && \
	  grep -q '^UNPROVED prs_pack g_row\[1\]\.offset against input_offset: induction step' $(COPIES_FAULT)/pack.log || \
	  { echo "check-copies-selftest: the row copies that load without accept were not named"; exit 1; }
	@test "$$(grep -c '^\(UNPROVED\|MISSING\)' $(COPIES_FAULT)/netlist.log)" = 1 && \
	  grep -qx 'MISSING prs_unpack copy g_bank\[1\]\.queue_out_copy\[2\] in netlist.v' $(COPIES_FAULT)/netlist.log || \
	  { echo "check-copies-selftest: the missing flop of g_bank[1].queue_out_copy[2] was not named"; exit 1; }
	@echo "check-copies-selftest: both faulty copies and the missing copy flop were found"
