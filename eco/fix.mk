# Release 1.1 functional ECO targets
# Included by the top Makefile after eco/eco.mk. The ECO starts from the kit update ECO's final
# database, FIX_START names another results folder of it. The RTL and bench changes are patches in
# eco/fix/ that fix-src applies to a copy, so that rtl/, model/, tb/ and tests/xcheck/ stay as frozen.

FIX_SRC      := build/fix/src
FIX_START     = $(or $(FIX_START_RESULTS),$(ECO_RESULTS))
FIX_KIT       = $(or $(FIX_KIT_DIR),$(ECO_KIT))
FIX_WORK     ?= $(FLOW_WORK)/fix
FIX_RESULTS   = $(FLOW_WORK)/results/asap7/tpe/fix
FIX_PATCHES  := eco/fix/rtl.patch eco/fix/bench.patch

# The patched modules whose registers the ECO compares with their frozen versions, with their
# instances. The top level only drops a port that the patch removes.
FIX_PATCHED_INSTANCES := tpe_ring_sched:u_ring_sched tpe_fetch:u_fetch

.PHONY: fix-help
fix-help:
	@echo "make fix-src       the RTL, model and bench of release 1.1: the patches in eco/fix applied to a copy"
	@echo "make fix-synth     the release 1.1 RTL synthesized with the frozen settings"
	@echo "make fix-eco       the functional ECO on the kit update's database, to GDS (FIX_START_RESULTS)"
	@echo "make fix-route     detailed routing of every signal net, swaps and GDS again from the ECO's global route"
	@echo "make freeze-equiv-fix  every module that the patch leaves alone proven equal to its frozen version"
	@echo "make xcheck-fix    the reset X check on the patched RTL"
	@echo "make xcheck-fix-rejects  the same check on a copy of the patched RTL with one reset removed, which must fail"
	@echo "make test-fix      sign-off's lock, design, bench, mutant and coverage checks of release 1.1"
	@echo "make fix-mutants   the mutants of the new logic, each of which the bench or the X check must catch"
	@echo "make fix-mutants-rejects  the same check on a mutant that changes nothing, which must fail"
	@echo "make check-fix     banned instances, moved cells and taps of the functional ECO against the kit update ECO"
	@echo "make check-fix-rejects  the check on copies with a moved cell, a moved tap and a banned cell"
	@echo "make update-fix-except  write the new flops and removed cells into signoff/tpe_fix.except.toml"
	@echo "make check-fix-except  signoff/tpe_fix.except.toml against the new flops and removed cells of the ECO"
	@echo "make check-fix-except-rejects  the comparison on a copy without one removed cell, which must fail"
	@echo "make signoff-fix   sign-off of the functional ECO on the updated kit and the own checks on it"
	@echo "make handoff-fix   the hand-off views of release 1.1's database in the fix work folder"

# Copy the frozen sources and apply the patches. The copy is made again on every call, which takes
# a second, so it always follows the committed patches.
.PHONY: fix-src
fix-src:
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)/tests
	cp -r rtl model tb sim $(FIX_SRC)/
	cp -r tests/xcheck $(FIX_SRC)/tests/
	for patch in $(FIX_PATCHES); do \
	    if test -s $$patch; then \
	        echo "Fix: applying $$patch"; \
	        patch -p1 -s -d $(FIX_SRC) < $$patch || exit 1; \
	    fi; \
	done
	find $(FIX_SRC) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true

# Synthesize the patched RTL as the netlist stage does, into the flow's fix variant. The stamp hashes
# the patched RTL, the flow's settings and the tools' versions, as the frozen netlist stage does.
fix_rtl = $(sort $(wildcard $(FIX_SRC)/rtl/*.sv))
fix_synth_make = $(FLOW_MAKE) FLOW_VARIANT=fix VERILOG_FILES="$(fix_rtl)" NUM_CORES=$(flow_place_threads)

.PHONY: fix-synth
fix-synth: fix-src
	@mkdir -p $(FLOW_STAMPS)
	@{ sha256sum $(fix_rtl) | cut -d' ' -f1; $(flow_other_settings); \
	    echo '$(strip $(flow_overrides) $(call flow_effective,INFLIGHT_ENTRIES))'; \
	    yosys -V; openroad -version; } | sha256sum > $(FLOW_STAMPS)/fix-synth.next
	@if test -f $(FIX_RESULTS)/1_2_yosys.v && cmp -s $(FLOW_STAMPS)/fix-synth.next $(FLOW_STAMPS)/fix-synth.sha256; then \
	    echo "Fix: synthesis is up to date"; \
	    rm $(FLOW_STAMPS)/fix-synth.next; \
	else \
	    echo "Fix: synthesizing the patched RTL"; \
	    rm -f $(FLOW_STAMPS)/fix-synth.sha256 && \
	    rm -rf $(FIX_RESULTS) && \
	    $(fix_synth_make) do-yosys-canonicalize && \
	    $(fix_synth_make) do-yosys && \
	    mv $(FLOW_STAMPS)/fix-synth.next $(FLOW_STAMPS)/fix-synth.sha256; \
	fi

# The ECO's margins: setup at SS and hold at FF, as the kit update's, the placer's target
# density for the new cells, the free sites that each new cell keeps on either side, and the
# percentage of nets, those of the worst slack, that the global router routes first
FIX_SETUP_MARGIN  ?= 10
FIX_HOLD_MARGIN   ?= 10
FIX_PLACE_DENSITY ?= 0.65
FIX_PLACE_PADDING ?= 1
FIX_CRITICAL_NETS ?= 10

# The kit update ECO's routing and timing sessions serve this ECO too, so they get its settings
fix_env       = FIX_START=$(FIX_START) FIX_KIT=$(FIX_KIT) FIX_NETLIST=$(abspath $(FIX_RESULTS))/1_2_yosys.v \
                FIX_REGISTERS=$(abspath eco/fix/registers.txt) FIX_CHANGED=$(abspath $(FIX_RESULTS))/6_fix_changed.txt \
                FIX_SETUP_MARGIN=$(FIX_SETUP_MARGIN) FIX_HOLD_MARGIN=$(FIX_HOLD_MARGIN) FIX_PLACE_DENSITY=$(FIX_PLACE_DENSITY) \
                FIX_PLACE_PADDING=$(FIX_PLACE_PADDING) FIX_CRITICAL_NETS=$(FIX_CRITICAL_NETS) \
                ECO_FROZEN=$(FIX_START) ECO_KIT=$(FIX_KIT) ECO_SETUP_MARGIN=$(FIX_SETUP_MARGIN) \
                ECO_HOLD_MARGIN=$(FIX_HOLD_MARGIN)
fix_flow_make = $(fix_env) $(FLOW_MAKE) FLOW_VARIANT=fix NUM_CORES=$(flow_route_threads) \
                RCX_RULES=$(abspath $(FIX_KIT))/rcx_patterns.rules LAYER_PARASITICS_FILE=$(abspath $(FIX_KIT))/setRC.tcl

# Inputs of the ECO: the start database, the new netlist, the updated kit, the scripts, the flow's
# settings and constraints, and the margins, by content
fix_stamp = { sha256sum $(FIX_START)/6_final.odb $(FIX_START)/6_final.spef $(FIX_RESULTS)/1_2_yosys.v \
    $(FIX_KIT)/banned_cells.txt $(FIX_KIT)/setRC.tcl $(FIX_KIT)/rcx_patterns.rules eco/fix.tcl eco/fix_changes.sh eco/fix/registers.txt eco/eco.tcl \
    flow/eco_route.tcl flow/mode_check.tcl eco/fix_unroute.tcl $(FLOW_CONFIG) $(flow_sdc) | cut -d' ' -f1; \
    echo 'margins $(FIX_SETUP_MARGIN) $(FIX_HOLD_MARGIN) $(FIX_PLACE_DENSITY) $(FIX_PLACE_PADDING) $(FIX_CRITICAL_NETS)'; } | sha256sum

# Run the ECO again only when one of its inputs has changed
.PHONY: fix-eco
fix-eco: fix-synth $(if $(FIX_START_RESULTS),eco-kit,eco)
	@mkdir -p $(FLOW_STAMPS)
	@$(fix_stamp) > $(FLOW_STAMPS)/fix-eco.next
	@if test -f $(FIX_RESULTS)/6_final.gds && cmp -s $(FLOW_STAMPS)/fix-eco.next $(FLOW_STAMPS)/fix-eco.sha256; then \
	    echo "Fix: the ECO is up to date"; \
	    rm $(FLOW_STAMPS)/fix-eco.next; \
	else \
	    echo "Fix: new inputs, running the ECO again"; \
	    rm -f $(FLOW_STAMPS)/fix-eco.sha256 && \
	    $(MAKE) --no-print-directory fix-run && \
	    mv $(FLOW_STAMPS)/fix-eco.next $(FLOW_STAMPS)/fix-eco.sha256; \
	fi

# Patch the changed cones into the start database and repair, route the changed nets, swap
# threshold voltages on the routed design, then the final report and GDS
.PHONY: fix-run
fix-run: fix-src
	rm -f $(FIX_RESULTS)/6_* $(FIX_RESULTS)/5_*
	eco/fix_changes.sh rtl $(FIX_SRC)/rtl $(FIX_RESULTS)/6_fix_changed.txt $(FIX_WORK)/changes $(FIX_PATCHED_INSTANCES)
	$(fix_flow_make) run RUN_SCRIPT=eco/fix.tcl RUN_LOG_NAME_STEM=6_fix
	$(MAKE) --no-print-directory fix-route

# Route and finish again from the ECO's global route: every signal net is routed in detail again on
# its global route, in one session, and the threshold voltage swaps follow on the routed design
.PHONY: fix-route
fix-route:
	FIX_OPEN_IN=$(FIX_RESULTS)/6_fix_grt.odb FIX_OPEN_OUT=$(FIX_RESULTS)/6_fix_open.odb \
	    $(fix_flow_make) run RUN_SCRIPT=eco/fix_unroute.tcl RUN_LOG_NAME_STEM=6_fix_open
	ECO_ROUTE="$(FIX_RESULTS)/6_fix_open.odb $(FIX_RESULTS)/6_fix_routed.odb" \
	    $(fix_flow_make) run RUN_SCRIPT=eco/eco.tcl RUN_LOG_NAME_STEM=6_eco_fix_route
	ECO_TIMING="$(FIX_RESULTS)/6_fix_routed.odb $(FIX_RESULTS)/6_1_fill.odb" \
	    $(fix_flow_make) run RUN_SCRIPT=eco/eco.tcl RUN_LOG_NAME_STEM=6_eco_fix_timing
	cp $(FIX_START)/6_final.sdc $(FIX_RESULTS)/6_1_fill.sdc
	cp $(FIX_START)/6_final.sdc $(FIX_RESULTS)/6_final.sdc
	$(fix_flow_make) do-6_report do-gds

# Prove every module that the patch leaves alone equal to its frozen version
FIX_PATCHED_MODULES := tpe tpe_ring_sched tpe_fetch

.PHONY: freeze-equiv-fix
freeze-equiv-fix: fix-src
	FREEZE_RTL=$(FIX_SRC)/rtl FREEZE_WORK=$(FIX_WORK)/freeze-equiv FREEZE_PATCHED="$(FIX_PATCHED_MODULES)" \
	    scripts/freeze_equiv.sh

# Run the reset X check on the patched RTL
.PHONY: xcheck-fix
xcheck-fix: fix-src
	$(call xcheck_run,$(FIX_SRC)/rtl,$(FIX_WORK)/xcheck,$(FIX_SRC)/tests/xcheck)

# Run the function checks of sign-off on the patched RTL and bench, on SIGNOFF_JOBS cores if given
.PHONY: test-fix
test-fix: fix-src
	signoff run signoff/tpe_fix.toml --only lock,design,bench,mutants,coverage $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) \
	    --out $(SIGNOFF_OUT)/test-fix

# Compare the functional ECO database, or FIX_DB, with the kit update ECO's, or FIX_START_DB
fix_db       = $(or $(FIX_DB),$(FIX_RESULTS)/6_final.odb)
fix_start_db = $(or $(FIX_START_DB),$(FIX_START)/6_final.odb)
fix_check    = FIX_START_DB=$(fix_start_db) FIX_DB=$(1) FIX_BANNED=$(FIX_KIT)/banned_cells.txt \
    openroad -no_init -no_splash -exit eco/check_fix.tcl

.PHONY: check-fix
check-fix: $(if $(FIX_DB),,fix-eco)
	$(call fix_check,$(fix_db))

# Move one unchanged logic cell in a copy of the functional ECO database and one tap cell in a
# second copy, put one banned cell back into a third, and require the check to reject each
.PHONY: check-fix-rejects
check-fix-rejects: $(if $(FIX_DB),,fix-eco)
	rm -rf $(FIX_WORK)/cases
	mkdir -p $(FIX_WORK)/cases
	FIX_DB=$(fix_db) FIX_START_DB=$(fix_start_db) FIX_CASE_KIND=logic \
	    FIX_CASE_DB=$(FIX_WORK)/cases/fix_moved_cell.odb \
	    openroad -no_init -no_splash -exit tests/cases/fix_moved_cell.tcl
	{ $(call fix_check,$(FIX_WORK)/cases/fix_moved_cell.odb); echo "exit status $$?"; } \
	    2>&1 | tee $(FIX_WORK)/cases/fix_moved_cell.log
	grep -q '^PASS banned' $(FIX_WORK)/cases/fix_moved_cell.log
	grep -q '^FAIL moved: 1 unchanged cell moved' $(FIX_WORK)/cases/fix_moved_cell.log
	grep -q '^PASS taps' $(FIX_WORK)/cases/fix_moved_cell.log
	! grep -q '^exit status 0$$' $(FIX_WORK)/cases/fix_moved_cell.log
	FIX_DB=$(fix_db) FIX_START_DB=$(fix_start_db) FIX_CASE_KIND=tap \
	    FIX_CASE_DB=$(FIX_WORK)/cases/fix_moved_tap.odb \
	    openroad -no_init -no_splash -exit tests/cases/fix_moved_cell.tcl
	{ $(call fix_check,$(FIX_WORK)/cases/fix_moved_tap.odb); echo "exit status $$?"; } \
	    2>&1 | tee $(FIX_WORK)/cases/fix_moved_tap.log
	grep -q '^PASS moved' $(FIX_WORK)/cases/fix_moved_tap.log
	grep -q '^FAIL taps: 1 of' $(FIX_WORK)/cases/fix_moved_tap.log
	! grep -q '^exit status 0$$' $(FIX_WORK)/cases/fix_moved_tap.log
	FIX_DB=$(fix_db) FIX_BANNED=$(FIX_KIT)/banned_cells.txt FIX_CASE_DB=$(FIX_WORK)/cases/fix_banned_cell.odb \
	    openroad -no_init -no_splash -exit tests/cases/fix_banned_cell.tcl
	{ $(call fix_check,$(FIX_WORK)/cases/fix_banned_cell.odb); echo "exit status $$?"; } \
	    2>&1 | tee $(FIX_WORK)/cases/fix_banned_cell.log
	grep -q '^FAIL banned: 1 instance' $(FIX_WORK)/cases/fix_banned_cell.log
	grep -q '^PASS moved' $(FIX_WORK)/cases/fix_banned_cell.log
	! grep -q '^exit status 0$$' $(FIX_WORK)/cases/fix_banned_cell.log

# The [frozen] exceptions of release 1.1's sign-off: the new flops and the removed cells, generated
# from the two databases by eco/fix_except.tcl. update-fix-except writes the committed file, and
# check-fix-except compares it with a new one, or FIX_EXCEPT_FILE with it.
FIX_EXCEPT      := signoff/tpe_fix.except.toml
fix_except_make  = FIX_START_DB=$(fix_start_db) FIX_DB=$(fix_db) FIX_EXCEPT_OUT=$(FIX_WORK)/except.toml \
    openroad -no_init -no_splash -exit eco/fix_except.tcl

.PHONY: fix-except
fix-except: $(if $(FIX_DB),,fix-eco)
	mkdir -p $(FIX_WORK)
	$(fix_except_make)

.PHONY: update-fix-except
update-fix-except: fix-except
	cp $(FIX_WORK)/except.toml $(FIX_EXCEPT)

.PHONY: check-fix-except
check-fix-except: fix-except
	@if cmp -s $(or $(FIX_EXCEPT_FILE),$(FIX_EXCEPT)) $(FIX_WORK)/except.toml; then \
	    echo "PASS fix except: $(or $(FIX_EXCEPT_FILE),$(FIX_EXCEPT)) lists the new flops and removed cells of $(fix_db)"; \
	else \
	    echo "FAIL fix except: $(or $(FIX_EXCEPT_FILE),$(FIX_EXCEPT)) differs from the new flops and removed cells of $(fix_db)"; \
	    exit 1; \
	fi

# Drop one removed cell from a copy of the exceptions and require the comparison to fail
.PHONY: check-fix-except-rejects
check-fix-except-rejects: fix-except
	mkdir -p $(FIX_WORK)/cases
	awk '/^    "_[0-9]+_",$$/ && !dropped { dropped = 1; next } { print }' $(FIX_EXCEPT) > $(FIX_WORK)/cases/except_dropped.toml
	test "$$(wc -l < $(FIX_WORK)/cases/except_dropped.toml)" -eq "$$(($$(wc -l < $(FIX_EXCEPT)) - 1))"
	{ $(MAKE) --no-print-directory check-fix-except FIX_DB=$(fix_db) FIX_EXCEPT_FILE=$(FIX_WORK)/cases/except_dropped.toml; \
	    echo "exit status $$?"; } 2>&1 | tee $(FIX_WORK)/cases/except_dropped.log
	grep -q '^FAIL fix except' $(FIX_WORK)/cases/except_dropped.log
	! grep -q '^exit status 0$$' $(FIX_WORK)/cases/except_dropped.log

# Release 1.1's planned size, the frozen planned size scaled by the synthesized netlists' cell counts
# (doc/plan.rst, section Functional ECO)
FIX_PLANNED_INSTANCES := 65363

# Sign off the functional ECO on the updated kit, then run the project's own checks on it. Each own
# check runs even when another fails, and make fails at the end if any did.
signoff-fix: SIGNOFF_JOBS ?= 8
.PHONY: signoff-fix
signoff-fix: fix-eco
	status=0; \
	signoff run signoff/tpe_fix.toml -D start=$(FIX_START) -D fix=$(FIX_RESULTS) -D kit=$(FIX_KIT) \
	    $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) --out build/signoff/tpe_fix --record || status=1; \
	$(MAKE) --no-print-directory check-fix FIX_DB=$(fix_db) || status=1; \
	$(MAKE) --no-print-directory check-fix-except FIX_DB=$(fix_db) || status=1; \
	$(MAKE) --no-print-directory xcheck-fix || status=1; \
	$(MAKE) --no-print-directory freeze-equiv-fix || status=1; \
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(fix_db) \
	    FLOORPLAN_SYNTH_DB=$(ECO_FROZEN_RESULTS)/1_synth.odb || status=1; \
	$(MAKE) --no-print-directory check-cells CELLS_DB=$(fix_db) CELLS_PLANNED=$(FIX_PLANNED_INSTANCES) || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(fix_db) || status=1; \
	$(MAKE) --no-print-directory check-power-sources POWER_DB=$(fix_db) POWER_CONFIG=signoff/tpe_fix.toml || status=1; \
	exit $$status

# Take the reset off the scheduler's busy flag in a copy of the patched RTL, so that no ring can be
# picked for a fetch after the reset, and require the X check to fail
.PHONY: xcheck-fix-rejects
xcheck-fix-rejects: fix-src
	rm -rf $(FIX_WORK)/xcheck-rejects
	mkdir -p $(FIX_WORK)/xcheck-rejects
	cp -r $(FIX_SRC)/rtl $(FIX_WORK)/xcheck-rejects/rtl
	perl -0pi -e "s/(if \(!rst_n\) begin\n\s*)busy_q <= 1'b0;/\1busy_q <= busy_q;/" $(FIX_WORK)/xcheck-rejects/rtl/tpe_ring_sched.sv
	! cmp -s $(FIX_SRC)/rtl/tpe_ring_sched.sv $(FIX_WORK)/xcheck-rejects/rtl/tpe_ring_sched.sv
	{ $(call xcheck_run,$(FIX_WORK)/xcheck-rejects/rtl,$(FIX_WORK)/xcheck-rejects,$(FIX_SRC)/tests/xcheck); \
	    echo "exit status $$?"; } 2>&1 | tee $(FIX_WORK)/xcheck-rejects/xcheck.log
	grep -q 'XCHECK: dfq_valid is x' $(FIX_WORK)/xcheck-rejects/xcheck.log
	grep -q 'XCHECK FAIL' $(FIX_WORK)/xcheck-rejects/xcheck.log
	! grep -q '^exit status 0$$' $(FIX_WORK)/xcheck-rejects/xcheck.log

# Hand-off views of release 1.1's database, in release 1.1's form: port budgets as numbers and
# timing models of modes func and shift, extracted with the updated kit's rules
.PHONY: handoff-fix
handoff-fix: fix-eco
	$(MAKE) --no-print-directory handoff HANDOFF_DB=$(fix_db) HANDOFF_GDS=$(FIX_RESULTS)/6_final.gds \
	    HANDOFF_DIR=$(FIX_WORK)/handoff HANDOFF_WORK=$(FIX_WORK)/handoff_work HANDOFF_RELEASE=1.1 \
	    HANDOFF_RCX_RULES=$(abspath $(FIX_KIT))/rcx_patterns.rules

# Build each mutant of the new logic listed in tests/cases/fix_mutants.txt and require the bench or the
# X check to catch it
.PHONY: fix-mutants
fix-mutants: fix-src
	FIX_MUTANT_WORK=$(FIX_WORK)/mutants tests/cases/fix_mutants.sh

# Run the same check on a mutant that changes nothing, which must survive and fail the check
.PHONY: fix-mutants-rejects
fix-mutants-rejects: fix-src
	mkdir -p $(FIX_WORK)
	{ FIX_MUTANT_LIST=tests/cases/fix_mutants_noop.txt FIX_MUTANT_WORK=$(FIX_WORK)/mutants-rejects \
	    tests/cases/fix_mutants.sh; echo "exit status $$?"; } 2>&1 | tee $(FIX_WORK)/mutants-rejects.log
	grep -q '^FAIL mutant operands_swapped: survived' $(FIX_WORK)/mutants-rejects.log
	! grep -q '^exit status 0$$' $(FIX_WORK)/mutants-rejects.log
