# APPROVED TECHNOLOGY
# The platform folder and the cell list are run-time copies built from the
# installed kit. setup_tech.py keeps a hash of its inputs and rebuilds only
# when their content changes.
TECH_DIR := build/tech
APPROVED_CELLS := $(TECH_DIR)/approved_cells.txt
CHECK_CELLS_NETLIST ?= build/flow/results/asap7/basilisk_prs/base/6_final.v
CHECK_CELLS_DB ?= build/flow/results/asap7/basilisk_prs/base/6_final.odb
CHECK_CELLS_SELFTEST := $(TECH_DIR)/selftest

.PHONY: tech check-cells check-cells-netlist check-cells-selftest

tech:
	python3 tech/setup_tech.py --out $(TECH_DIR)

check-cells: tech
	python3 scripts/check_cells.py --netlist $(CHECK_CELLS_NETLIST) --approved $(APPROVED_CELLS)
	python3 scripts/check_cells.py --netlist $(CHECK_CELLS_DB) --approved $(APPROVED_CELLS)

# One netlist alone, such as a top level's. No flow stage is needed, because
# the target builds the approved technology first.
CHECK_CELLS_TOP ?=
CHECK_CELLS_CLOCKS ?=
check-cells-netlist: tech
	python3 scripts/check_cells.py --netlist $(CHECK_CELLS_NETLIST) --approved $(APPROVED_CELLS) \
	  $(if $(CHECK_CELLS_TOP),--top $(CHECK_CELLS_TOP)) $(foreach clock,$(CHECK_CELLS_CLOCKS),--clock $(clock))

# The planted netlist must fail with exit status 1 and print every line that
# its "// expect:" comments name, read once as Verilog and once as a database.
check-cells-selftest: tech
	@mkdir -p $(CHECK_CELLS_SELFTEST)
	sed -n 's|^ *// expect: ||p' tests/cases/banned_cells.v > $(CHECK_CELLS_SELFTEST)/expected.txt
	test -s $(CHECK_CELLS_SELFTEST)/expected.txt
	NETLIST=tests/cases/banned_cells.v TOP=banned_cells DATABASE=$(CHECK_CELLS_SELFTEST)/banned_cells.odb \
	  openroad -no_splash -exit -threads 1 tech/banned_cells_db.tcl > $(CHECK_CELLS_SELFTEST)/database.log
	@for netlist in tests/cases/banned_cells.v $(CHECK_CELLS_SELFTEST)/banned_cells.odb; do \
	  log=$(CHECK_CELLS_SELFTEST)/$$(basename $$netlist).log; \
	  status=0; python3 scripts/check_cells.py --netlist $$netlist --approved $(APPROVED_CELLS) > $$log 2>&1 || status=$$?; \
	  cat $$log; \
	  if [ $$status -ne 1 ]; then echo "check-cells-selftest: $$netlist gave exit status $$status, not 1"; exit 1; fi; \
	  while IFS= read -r line; do \
	    grep -qxF -- "$$line" $$log || { echo "check-cells-selftest: $$netlist did not report: $$line"; exit 1; }; \
	  done < $(CHECK_CELLS_SELFTEST)/expected.txt; \
	done
	@echo "check-cells-selftest: every planted cell was reported, in the netlist and in the database"
