# Hyderabad-TPE build

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/tpe.toml
SIGNOFF_OUT    := build/signoff-runs

include flow/flow.mk

.PHONY: help
help:
	@echo "make lint          Verilator lint of the RTL"
	@echo "make xcheck        four-state run: no control output unknown in or after reset"
	@echo "make xcheck-rejects  the same run on a copy of the RTL with one reset removed, which must fail"
	@echo "make test          sign-off's lock, design, bench and mutant checks (the CI test)"
	@echo "make place         flow through detailed placement"
	@echo "make timing-eco    flow through detailed routing and the threshold voltage swaps after it"
	@echo "make check-flow    unconstrained endpoints, unmatched constraints, macros and supplies"
	@echo "make check-floorplan  floorplan and scan targets on the placed design"
	@echo "make check-cells   placed instance count and SLVT share (CELLS_DB, default the placed database)"
	@echo "make check-cells-rejects  the cell check on a copy of the placed design turned to SLVT, which must fail"
	@echo "make scan-shift    trace every scan chain and simulate its shift (SCAN_DB, default the final database)"
	@echo "make scan-shift-rejects  the scan shift check on two broken copies of the database, which must fail"
	@echo "make check-reserved-rejects  the floorplan check on a routed copy with a wire on a reserved track, which must fail"
	@echo "make power-sources  IR sources from the bump array on the floorplan's M9 straps (POWER_DB)"
	@echo "make update-power-sources  write those sources into the sign-off configuration"
	@echo "make check-power-sources  the sign-off configuration's IR sources against the generated ones"
	@echo "make check-power-sources-rejects  the comparison on a copy with one source moved, which must fail"
	@echo "make early         sign-off's early run on the placed design"
	@echo "make handoff       the hand-off views of the final block in build/flow/handoff"
	@echo "make ci            what .ci/run runs"
	@echo "make signoff       the whole flow to GDS, sign-off and the project's own checks"

# Lint the RTL with the macro and clock gate models
.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module tpe rtl/*.sv sim/*.sv

# Run the reset X check with Icarus on the RTL in $(1), building in $(2)
XCHECK_WORK := build/xcheck
xcheck_run = mkdir -p $(2) && \
    iverilog -g2012 -o $(2)/tpe_xcheck.vvp -s tpe_xcheck_tb tests/xcheck/tpe_xcheck_tb.sv $(1)/*.sv sim/*.sv && \
    timeout 300 vvp -n $(2)/tpe_xcheck.vvp

.PHONY: xcheck
xcheck:
	$(call xcheck_run,rtl,$(XCHECK_WORK))

# Remove the reset of db_ready's register in a copy of the RTL, and require the X check to fail
.PHONY: xcheck-rejects
xcheck-rejects:
	rm -rf $(XCHECK_WORK)/rejects
	mkdir -p $(XCHECK_WORK)/rejects
	cp -r rtl $(XCHECK_WORK)/rejects/rtl
	sed -i '/if (!rst_n) begin/{n;/db_ready_q <= /d}' $(XCHECK_WORK)/rejects/rtl/tpe_ring_sched.sv
	! cmp -s rtl/tpe_ring_sched.sv $(XCHECK_WORK)/rejects/rtl/tpe_ring_sched.sv
	{ $(call xcheck_run,$(XCHECK_WORK)/rejects/rtl,$(XCHECK_WORK)/rejects); echo "exit status $$?"; } \
	    2>&1 | tee $(XCHECK_WORK)/rejects/xcheck.log
	grep -q 'XCHECK FAIL' $(XCHECK_WORK)/rejects/xcheck.log
	! grep -q '^exit status 0$$' $(XCHECK_WORK)/rejects/xcheck.log

# Run the function checks of sign-off
.PHONY: test
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/test

# Count the placed instances and the SLVT share, on CELLS_DB if given, else on the placed design
.PHONY: check-cells
check-cells: $(if $(CELLS_DB),,place)
	CELLS_DB=$(or $(CELLS_DB),$(FLOW_RESULTS)/3_place.odb) \
	    openroad -no_init -no_splash -exit scripts/check_cells.tcl

# Turn the placed design's cells to SLVT, and require the cell check to reject the SLVT share
.PHONY: check-cells-rejects
check-cells-rejects: $(if $(CELLS_DB),,place)
	mkdir -p $(FLOW_WORK)/cases
	CELLS_DB=$(or $(CELLS_DB),$(FLOW_RESULTS)/3_place.odb) CELLS_CASE_DB=$(FLOW_WORK)/cases/slvt_cells.odb \
	    openroad -no_init -no_splash -exit tests/cases/slvt_cells.tcl
	{ CELLS_DB=$(FLOW_WORK)/cases/slvt_cells.odb openroad -no_init -no_splash -exit scripts/check_cells.tcl; \
	    echo "exit status $$?"; } 2>&1 | tee $(FLOW_WORK)/cases/slvt_cells.log
	grep -q '^FAIL SLVT' $(FLOW_WORK)/cases/slvt_cells.log
	! grep -q '^exit status 0$$' $(FLOW_WORK)/cases/slvt_cells.log

# Trace every scan chain and simulate its shift in $(1), building in $(2)
SCAN_WORK := build/scanshift
scan_shift_run = SCAN_DB=$(1) SCAN_WORK=$(2) FLOW_HOME=$(FLOW_HOME) \
    openroad -no_init -no_splash -exit scripts/scan_shift.tcl

# Trace and shift every scan chain, on SCAN_DB if given, else on the final database
.PHONY: scan-shift
scan-shift: $(if $(SCAN_DB),,final)
	$(call scan_shift_run,$(or $(SCAN_DB),$(FLOW_RESULTS)/6_final.odb),$(SCAN_WORK)/check)

# Cross two chains in one copy of the database and hold a flop out of shift in another, and require
# the scan shift check to reject the first by its trace and the second by its simulation
.PHONY: scan-shift-rejects
scan-shift-rejects: $(if $(SCAN_DB),,final)
	rm -rf $(SCAN_WORK)/cases
	mkdir -p $(SCAN_WORK)/cases
	SCAN_DB=$(or $(SCAN_DB),$(FLOW_RESULTS)/6_final.odb) SCAN_CASE_DB=$(SCAN_WORK)/cases/scan_crossed_chains.odb \
	    openroad -no_init -no_splash -exit tests/cases/scan_crossed_chains.tcl
	{ $(call scan_shift_run,$(SCAN_WORK)/cases/scan_crossed_chains.odb,$(SCAN_WORK)/cases/scan_crossed_chains); \
	    echo "exit status $$?"; } 2>&1 | tee $(SCAN_WORK)/cases/scan_crossed_chains.log
	grep -q '^FAIL chain [0-9]*: scan_in\[[0-9]*\] ends at scan_out' $(SCAN_WORK)/cases/scan_crossed_chains.log
	! grep -q '^exit status 0$$' $(SCAN_WORK)/cases/scan_crossed_chains.log
	SCAN_DB=$(or $(SCAN_DB),$(FLOW_RESULTS)/6_final.odb) SCAN_CASE_DB=$(SCAN_WORK)/cases/scan_enable_tied.odb \
	    openroad -no_init -no_splash -exit tests/cases/scan_enable_tied.tcl
	{ $(call scan_shift_run,$(SCAN_WORK)/cases/scan_enable_tied.odb,$(SCAN_WORK)/cases/scan_enable_tied); \
	    echo "exit status $$?"; } 2>&1 | tee $(SCAN_WORK)/cases/scan_enable_tied.log
	grep -q '^PASS chains: lengths' $(SCAN_WORK)/cases/scan_enable_tied.log
	grep -q '^FAIL shift: chain ' $(SCAN_WORK)/cases/scan_enable_tied.log
	! grep -q '^exit status 0$$' $(SCAN_WORK)/cases/scan_enable_tied.log

# Place the top level's bump array on the M9 straps of POWER_DB, else of the floorplan, and write
# the IR sources that sign-off reads
POWER_WORK := $(FLOW_WORK)/power
.PHONY: power-sources
power-sources: $(if $(POWER_DB),,floorplan)
	mkdir -p $(POWER_WORK)
	set -o pipefail; POWER_DB=$(or $(POWER_DB),$(FLOW_RESULTS)/2_floorplan.odb) \
	    openroad -no_init -no_splash -exit scripts/power_sources.tcl | tee $(POWER_WORK)/sources.log
	grep -E '^sources\.(VDD|VSS) = ' $(POWER_WORK)/sources.log > $(POWER_WORK)/sources.toml
	test "$$(wc -l < $(POWER_WORK)/sources.toml)" -eq 2

# Replace the IR sources in the sign-off configuration with the generated ones
.PHONY: update-power-sources
update-power-sources: power-sources
	sed -i -e '/^sources\.VSS = /d' -e '/^sources\.VDD = /{r $(POWER_WORK)/sources.toml' -e 'd}' $(SIGNOFF_CONFIG)

# Compare the IR sources of POWER_CONFIG, else of the sign-off configuration, with the generated ones
.PHONY: check-power-sources
check-power-sources: power-sources
	@if grep -E '^sources\.(VDD|VSS) = ' $(or $(POWER_CONFIG),$(SIGNOFF_CONFIG)) | cmp -s - $(POWER_WORK)/sources.toml; then \
	    echo "PASS power sources: $(or $(POWER_CONFIG),$(SIGNOFF_CONFIG)) matches the bumps on the M9 straps"; \
	else \
	    echo "FAIL power sources: $(or $(POWER_CONFIG),$(SIGNOFF_CONFIG)) differs from the bumps on the M9 straps"; \
	    exit 1; \
	fi

# Move one VDD source in a copy of the sign-off configuration, and require the comparison to fail.
# The inner make is given the database, so that it runs no flow stage: a flow stage would count its
# command line as a new setting and build again from synthesis.
.PHONY: check-power-sources-rejects
check-power-sources-rejects: power-sources
	sed -E '/^sources\.VDD = /s/\["M9", ([0-9.]+), ([0-9.]+)\]/["M9", \1, 1\2]/' $(SIGNOFF_CONFIG) > $(POWER_WORK)/moved_source.toml
	! cmp -s $(SIGNOFF_CONFIG) $(POWER_WORK)/moved_source.toml
	{ $(MAKE) --no-print-directory check-power-sources POWER_CONFIG=$(POWER_WORK)/moved_source.toml \
	    POWER_DB=$(or $(POWER_DB),$(FLOW_RESULTS)/2_floorplan.odb); \
	    echo "exit status $$?"; } 2>&1 | tee $(POWER_WORK)/moved_source.log
	grep -q '^FAIL power sources' $(POWER_WORK)/moved_source.log
	! grep -q '^exit status 0$$' $(POWER_WORK)/moved_source.log

# Run sign-off's early checks on the placed database
.PHONY: early
early: global-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb

# Everything that CI runs after the tools are installed
.PHONY: ci
ci: test xcheck xcheck-rejects check-flow check-floorplan check-floorplan-rejects check-power-sources \
    check-power-sources-rejects early

# Hand-off views of the final block for the top level: GDS, abstract, netlist, timing models and
# parasitics by corner, constraints by mode and the register map. HANDOFF_DB names another
# database, and HANDOFF_ESTIMATE=1 lets an unrouted one through with estimated parasitics.
HANDOFF_DIR     ?= $(FLOW_WORK)/handoff
HANDOFF_WORK    ?= $(FLOW_WORK)/handoff_work
HANDOFF_CORNERS ?= slow fast typical
HANDOFF_GDS     ?= $(FLOW_RESULTS)/6_final.gds
handoff_env = HANDOFF_DB=$(or $(HANDOFF_DB),$(FLOW_RESULTS)/6_final.odb) HANDOFF_DIR=$(HANDOFF_DIR) \
    HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_ESTIMATE=$(HANDOFF_ESTIMATE) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)

.PHONY: handoff
handoff: $(if $(HANDOFF_DB),,final)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(handoff_env) openroad -no_init -no_splash -exit scripts/handoff_sdc.tcl
	$(handoff_env) openroad -no_init -no_splash -exit scripts/handoff_abstract.tcl
	$(handoff_env) openroad -no_init -no_splash -exit scripts/handoff_netlist.tcl
	for corner in $(HANDOFF_CORNERS); do \
	    $(handoff_env) HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_WORK)/views_func.sdc \
	        openroad -no_init -no_splash -exit scripts/handoff_views.tcl || exit 1; \
	done
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/tpe.gds
	cp doc/interface.rst $(HANDOFF_DIR)/tpe_interface.rst
	$(handoff_env) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" openroad -no_init -no_splash -exit scripts/handoff_check.tcl

# Build the level to GDS, then run sign-off and the project's own checks. Each own check runs even
# when another fails, and make fails at the end if any did.
.PHONY: signoff
signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D results=$(FLOW_RESULTS) --out build/signoff/tpe || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-cells CELLS_DB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-power-sources POWER_DB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	exit $$status
