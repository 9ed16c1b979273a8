# Hyderabad-TPE build

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/tpe.toml
SIGNOFF_OUT    := build/signoff-runs

include flow/flow.mk
include eco/eco.mk
include eco/fix.mk
include scripts/cell_table.mk
include scripts/ir_layers.mk

.PHONY: help
help:
	@echo "make lint          Verilator lint of the RTL"
	@echo "make xcheck        four-state run: no control output unknown in or after reset"
	@echo "make xcheck-rejects  the same run on a copy of the RTL with one reset removed, which must fail"
	@echo "make freeze-equiv  every RTL module changed since the freeze proven equal to its frozen version"
	@echo "make freeze-equiv-rejects  the same proof on a copy with a clock gate enable cut short, which must fail"
	@echo "make err-beat-rejects  the bench on a copy whose drop decision comes a cycle late, which must fail"
	@echo "make test          sign-off's lock, design, bench, mutant and coverage checks (SIGNOFF_JOBS cores)"
	@echo "make place         flow through detailed placement"
	@echo "make timing-eco    flow through detailed routing and the threshold voltage swaps after it"
	@echo "make check-flow    unconstrained endpoints, unmatched constraints, macros and supplies"
	@echo "make check-floorplan  floorplan and scan targets on the placed design"
	@echo "make check-cells   instance count against the planned size and SLVT share (CELLS_DB, default the final database)"
	@echo "make check-cells-rejects  the cell check on copies of the final design turned to SLVT, with cells added and removed, which must fail"
	@echo "make scan-shift    trace every scan chain and simulate its shift (SCAN_DB, default the final database)"
	@echo "make scan-shift-rejects  the scan shift check on two broken copies of the database, which must fail"
	@echo "make check-reserved-rejects  the floorplan check on a routed copy with a wire on a reserved track, which must fail"
	@echo "make power-sources  IR sources from the bump array on the floorplan's M9 straps (POWER_DB)"
	@echo "make update-power-sources  write those sources into the sign-off configuration"
	@echo "make check-power-sources  the sign-off configuration's IR sources against the generated ones"
	@echo "make check-power-sources-rejects  the comparison on a copy with one source moved, which must fail"
	@echo "make early         sign-off's early run on the placed design"
	@echo "make handoff       the hand-off views of the final block in build/flow/handoff"
	@echo "make ci            what .ci/run runs, in parts side by side with their logs in build/ci"
	@echo "make signoff-frozen  the frozen level to GDS, its sign-off and the project's own checks"
	@echo "make signoff       signoff-frozen, then signoff-eco on the kit update ECO of its database, then signoff-fix"
	@$(MAKE) --no-print-directory eco-help
	@$(MAKE) --no-print-directory fix-help

# Lint the RTL with the macro and clock gate models
.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module tpe rtl/*.sv sim/*.sv

# Run the reset X check with Icarus on the RTL in $(1), building in $(2), with the bench in $(3) if given
XCHECK_WORK := build/xcheck
xcheck_run = mkdir -p $(2) && \
    iverilog -g2012 -o $(2)/tpe_xcheck.vvp -s tpe_xcheck_tb $(or $(3),tests/xcheck)/tpe_xcheck_tb.sv $(1)/*.sv sim/*.sv && \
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

# Prove every RTL module changed since the freeze equal to its frozen version
.PHONY: freeze-equiv
freeze-equiv:
	scripts/freeze_equiv.sh

# Drop the landing term from a window clock gate's enable in a copy of the RTL, and require the
# proof to fail
.PHONY: freeze-equiv-rejects
freeze-equiv-rejects:
	rm -rf build/freeze-equiv-rejects
	mkdir -p build/freeze-equiv-rejects
	cp -r rtl build/freeze-equiv-rejects/rtl
	sed -i 's/(activate | granted | land_any)/(activate | granted)/' build/freeze-equiv-rejects/rtl/tpe_ring_sched.sv
	! cmp -s rtl/tpe_ring_sched.sv build/freeze-equiv-rejects/rtl/tpe_ring_sched.sv
	{ FREEZE_RTL=build/freeze-equiv-rejects/rtl FREEZE_WORK=build/freeze-equiv-rejects/work \
	    scripts/freeze_equiv.sh; echo "exit status $$?"; } 2>&1 | tee build/freeze-equiv-rejects/freeze.log
	grep -q '^FAIL freeze: tpe_ring_sched differs' build/freeze-equiv-rejects/freeze.log
	! grep -q '^exit status 0$$' build/freeze-equiv-rejects/freeze.log

# Delay the shadow's drop decision by a cycle in a copy of the RTL, and require the bench's ERR_BEAT
# bound to fail
.PHONY: err-beat-rejects
err-beat-rejects:
	ERR_BEAT_WORK=build/err-beat-rejects tests/cases/err_beat_late_drop.sh

# Run the function checks of sign-off, on SIGNOFF_JOBS cores if given
.PHONY: test
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) \
	    --out $(SIGNOFF_OUT)/test

# Count the instances and the SLVT share in $(1)
check_cells_run = CELLS_DB=$(1) openroad -no_init -no_splash -exit scripts/check_cells.tcl

# Build case $(1) from the database with tests/cases/$(1).tcl, run the cell check on it and keep its log
CELLS_CASES := $(FLOW_WORK)/cases
check_cells_case = CELLS_DB=$(or $(CELLS_DB),$(FLOW_RESULTS)/6_final.odb) CELLS_CASE_DB=$(CELLS_CASES)/$(1).odb \
        openroad -no_init -no_splash -exit tests/cases/$(1).tcl && \
    { $(call check_cells_run,$(CELLS_CASES)/$(1).odb); echo "exit status $$?"; } 2>&1 | tee $(CELLS_CASES)/$(1).log

# Count the instances and the SLVT share, on CELLS_DB if given, else on the final database
.PHONY: check-cells
check-cells: $(if $(CELLS_DB),,final)
	$(call check_cells_run,$(or $(CELLS_DB),$(FLOW_RESULTS)/6_final.odb))

# Turn the design's cells to SLVT in one copy, add cells in another and remove cells in a third, and
# require the cell check to reject each for its own reason
.PHONY: check-cells-rejects
check-cells-rejects: $(if $(CELLS_DB),,final)
	mkdir -p $(CELLS_CASES)
	$(call check_cells_case,slvt_cells)
	grep -q '^FAIL SLVT' $(CELLS_CASES)/slvt_cells.log
	! grep -q '^exit status 0$$' $(CELLS_CASES)/slvt_cells.log
	$(call check_cells_case,extra_cells)
	grep -q '^FAIL instances: .* above ' $(CELLS_CASES)/extra_cells.log
	! grep -q '^exit status 0$$' $(CELLS_CASES)/extra_cells.log
	$(call check_cells_case,missing_cells)
	grep -q '^FAIL instances: .* below ' $(CELLS_CASES)/missing_cells.log
	! grep -q '^exit status 0$$' $(CELLS_CASES)/missing_cells.log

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

# Run part $(1) of CI, the command $(2), into its own log, and keep its exit status and time
CI_LOGS := build/ci
ci_part = { echo "CI: $(1) started"; start=$$(date +%s); \
    $(2) > $(CI_LOGS)/$(1).log 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
    echo "$$status $$seconds" > $(CI_LOGS)/$(1).status; \
    echo "CI: $(1) ended with exit status $$status after $$seconds s"; \
    test $$status -eq 0; }

# Make each part's targets one at a time, because a flow stage hands the ORFS makefile several goals
# that must run in order. The placed design's checks run together in one make, which looks at the
# flow's stages once, after global placement is built.
CI_MAKE_PROGRAM := $(MAKE)
ci_make   = $(CI_MAKE_PROGRAM) --no-print-directory -j1
# Skip the flow's timing reports in CI. They write only report files, and took about three minutes
# of the floorplan and global placement. Given in the environment, the setting leaves the stages'
# stamps as they are.
ci_flow   = SKIP_REPORT_METRICS=1 $(ci_make)
ci_power  = $(ci_make) check-power-sources check-power-sources-rejects POWER_DB=$(FLOW_RESULTS)/2_floorplan.odb
ci_placed = $(CI_MAKE_PROGRAM) --no-print-directory -j4 --output-sync=target \
    check-flow check-floorplan check-floorplan-rejects early
ci_fix    = $(ci_make) eco-kit ECO_FROZEN=$(FLOW_RESULTS) ECO_KIT_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v && \
    $(ci_make) test-fix SIGNOFF_JOBS=4 && $(ci_make) xcheck-fix xcheck-fix-rejects
ci_parts  = test xcheck floorplan power-sources fix global-place placed-checks

# Everything that CI runs after the tools are installed, in parts that run side by side. Sign-off's
# function checks take 6 cores beside the flow's threads, and the IR sources are compared on the
# floorplan while global placement runs. Release 1.1's function checks and X checks start once the
# netlist is synthesized, which the updated kit's extraction rules are derived from.
.PHONY: ci
ci:
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	@echo "CI: the parts run side by side, each with its log in $(CI_LOGS)"
	@$(call ci_part,test,$(ci_make) test SIGNOFF_JOBS=6) & \
	$(call ci_part,xcheck,$(ci_make) xcheck xcheck-rejects) & \
	$(call ci_part,floorplan,$(ci_flow) floorplan) && { \
	    $(call ci_part,power-sources,$(ci_power)) & \
	    $(call ci_part,fix,$(ci_fix)) & \
	    $(call ci_part,global-place,$(ci_flow) global-place) && \
	    $(call ci_part,placed-checks,$(ci_placed)); \
	}; \
	wait

# Print the logs in a fixed order, then each part's result
	@for part in $(ci_parts); do \
	    echo "CI: log of $$part"; \
	    cat $(CI_LOGS)/$$part.log 2>/dev/null || echo "CI: $$part did not run"; \
	done
	@status=0; \
	for part in $(ci_parts); do \
	    if read part_status seconds 2>/dev/null < $(CI_LOGS)/$$part.status && test "$$part_status" = 0; then \
	        echo "CI: $$part passed in $$seconds s"; \
	    else \
	        echo "CI: $$part failed or did not run"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# Hand-off views of the final block for the top level: GDS, abstract, netlist, timing models and
# parasitics by corner, constraints by mode and the register map. HANDOFF_DB names another
# database, and HANDOFF_ESTIMATE=1 lets an unrouted one through with estimated parasitics.
# HANDOFF_RELEASE=1.1 writes release 1.1's set, with timing models of modes func and shift and
# constraints whose port delays are numbers, both by mode and corner.
HANDOFF_DIR     ?= $(FLOW_WORK)/handoff
HANDOFF_WORK    ?= $(FLOW_WORK)/handoff_work
HANDOFF_CORNERS ?= slow fast typical
HANDOFF_GDS     ?= $(if $(HANDOFF_DB),$(patsubst %.odb,%.gds,$(HANDOFF_DB)),$(FLOW_RESULTS)/6_final.gds)
HANDOFF_RELEASE ?= 1.0
handoff_model_modes  = $(if $(filter 1.1,$(HANDOFF_RELEASE)),func shift,func)
handoff_number_modes = $(if $(filter 1.1,$(HANDOFF_RELEASE)),func shift)
handoff_env = HANDOFF_DB=$(or $(HANDOFF_DB),$(FLOW_RESULTS)/6_final.odb) HANDOFF_DIR=$(HANDOFF_DIR) \
    HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_ESTIMATE=$(HANDOFF_ESTIMATE) HANDOFF_RELEASE=$(HANDOFF_RELEASE) \
    FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)

.PHONY: handoff
handoff: $(if $(HANDOFF_DB),,final)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(handoff_env) openroad -no_init -no_splash -exit scripts/handoff_sdc.tcl
	$(handoff_env) openroad -no_init -no_splash -exit scripts/handoff_abstract.tcl
	$(handoff_env) openroad -no_init -no_splash -exit scripts/handoff_netlist.tcl
	for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(handoff_model_modes); do \
	        $(handoff_env) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF_WORK)/views_$$mode.sdc \
	            openroad -no_init -no_splash -exit scripts/handoff_views.tcl || exit 1; \
	    done; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(handoff_number_modes); do \
	        $(handoff_env) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	            openroad -no_init -no_splash -exit scripts/handoff_budgets.tcl || exit 1; \
	        $(handoff_env) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	            sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/handoff_sta.tcl || exit 1; \
	    done; \
	done
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/tpe.gds
	cp doc/interface.rst $(HANDOFF_DIR)/tpe_interface.rst
	$(handoff_env) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" openroad -no_init -no_splash -exit scripts/handoff_check.tcl

# Break a linked copy of the release 1.1 set in HANDOFF_DIR once for each case, and require the
# hand-off check to fail on it for the case's reason
handoff_rejects = $(HANDOFF_WORK)/rejects
.PHONY: handoff-check-rejects
handoff-check-rejects:
	rm -rf $(handoff_rejects)
	for case in handoff_scan_arcs_missing handoff_sdc_sourced handoff_shift_port_case; do \
	    mkdir -p $(handoff_rejects)/$$case && ln -s $(abspath $(HANDOFF_DIR))/* $(handoff_rejects)/$$case/ && \
	    HANDOFF_CASE_DIR=$(handoff_rejects)/$$case tclsh tests/cases/$$case.tcl || exit 1; \
	    { $(handoff_env) HANDOFF_RELEASE=1.1 HANDOFF_DIR=$(handoff_rejects)/$$case HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	        openroad -no_init -no_splash -exit scripts/handoff_check.tcl; echo "exit status $$?"; } 2>&1 | tee $(handoff_rejects)/$$case.log; \
	done
	grep -q '^FAIL scan arcs: tpe_shift_slow.lib .*{scan_in\[5\] setup_rising}.*{scan_out\[3\] rising_edge}' $(handoff_rejects)/handoff_scan_arcs_missing.log
	! grep -q '^exit status 0$$' $(handoff_rejects)/handoff_scan_arcs_missing.log
	grep -q '^FAIL constraints: tpe_func_slow.sdc has [0-9]* commands, 1 not plain SDC' $(handoff_rejects)/handoff_sdc_sourced.log
	grep -q '^FAIL constraints: tpe_func_slow.sdc is not the file that OpenSTA read' $(handoff_rejects)/handoff_sdc_sourced.log
	! grep -q '^exit status 0$$' $(handoff_rejects)/handoff_sdc_sourced.log
	grep -q '^FAIL constraints: tpe_shift_slow.sdc has .*, SE held at 1 on 0 pins, not those of the [0-9]* scan flops in tpe.v, scan_en held at the port$$' $(handoff_rejects)/handoff_shift_port_case.log
	grep -q '^FAIL constraints: tpe_shift_slow.sdc is not the file that OpenSTA read' $(handoff_rejects)/handoff_shift_port_case.log
	! grep -q '^exit status 0$$' $(handoff_rejects)/handoff_shift_port_case.log

# Build the frozen level to GDS, then run sign-off and the project's own checks. Each own check runs
# even when another fails, and make fails at the end if any did.
.PHONY: signoff-frozen
signoff-frozen: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D results=$(FLOW_RESULTS) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) --out build/signoff/tpe --record || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory freeze-equiv || status=1; \
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-cells CELLS_DB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-power-sources POWER_DB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	exit $$status

# Sign off the frozen level, then the kit update ECO on its database with the ECO's own checks, then
# release 1.1's functional ECO on the kit update's database with its own checks
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-frozen || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-fix || status=1; \
	exit $$status
