# -----------------------------------------------------------------------------
# ci.mk    checks run on every landing
# -----------------------------------------------------------------------------

CI_THREADS    ?= 6
CI_LOGS       := $(BUILD)/ci
CI_SIGNOFF    ?= build/signoff
CI_KEEP_GOING ?= 0

# CI lays the RTL out through placement; make signoff runs the whole flow.
CI_MAKE       := $(MAKE) --no-print-directory THREADS=$(CI_THREADS)

# The derivative's steps follow those of cvf, each in a make of LEVEL=cvf_split.
CI_SPLIT_BUILD ?= build/cvf_split
CI_SPLIT       := $(CI_MAKE) LEVEL=cvf_split BUILD=$(CI_SPLIT_BUILD)

CI_STEPS := function place check-placed check-floorplan early equiv-placed arith units \
            split-function split-place split-floorplan split-placed split-early split-equiv

PLACED_FAILS  := $(BUILD)/check/placed_fails
PLACED_BANK   := $(if $(filter cvf_split,$(LEVEL)),u_bank_a.u_macro_lo,u_bank_a.u_macro)
PLACED_NET    := $(BUILD)/check/dplace.v
PLACED_BROKEN := $(BUILD)/check/dplace_broken.v

.PHONY: ci ci-tools $(addprefix ci-,$(CI_STEPS)) check-placed check-placed-fails equiv-placed \
        equiv-placed-fails

# -----------------------------------------------------------------------------
# Runner
# -----------------------------------------------------------------------------

# Each step runs in a make of its own with its log in $(CI_LOGS). The run stops
# at the first failure unless CI_KEEP_GOING=1.
ci:
	@mkdir -p $(CI_LOGS)
	@passed=0; failed=0; skipped=0; total_start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	    if [ $$failed -gt 0 ] && [ "$(CI_KEEP_GOING)" != 1 ]; then \
	        echo "ci: skip $$step"; skipped=$$((skipped + 1)); continue; \
	    fi; \
	    echo "ci: start $$step"; \
	    start=$$(date +%s); \
	    if $(CI_MAKE) ci-$$step > $(CI_LOGS)/$$step.log 2>&1 < /dev/null; then \
	        passed=$$((passed + 1)); result=PASS; \
	    else \
	        failed=$$((failed + 1)); result=FAIL; \
	        tail -n 40 $(CI_LOGS)/$$step.log | sed 's/^/    /'; \
	    fi; \
	    printf 'ci: %-4s %-16s %5d s   log %s\n' $$result $$step $$(( $$(date +%s) - start )) $(CI_LOGS)/$$step.log; \
	done; \
	echo "ci: $$(( $$(date +%s) - total_start )) s in all, $$skipped steps not run"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The flow's tools by their commands in tools/tools.mk, for the CI to find
ci-tools:
	@echo $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV)) \
	    $(firstword $(VIEWER))

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

# $(1) output folder, $(2) more options, $(3) configuration where not that of
# the level; the verdict must be SIGNOFF PARTIAL.
define ci_signoff
	@mkdir -p $(CI_SIGNOFF)
	signoff run $(or $(3),$(SIGNOFF)) -j $(CI_THREADS) $(2) --out $(1) 2>&1 | tee $(1).log
	tail -n 1 $(1).log | grep -q '^SIGNOFF PARTIAL'
endef

CI_FUNCTION := lock,design,bench,mutants,coverage

# The function checks read the patched copies of release 1.7 (eco/eco.mk),
# which a clean checkout lacks until make patched has written them.
ci-function:
	$(CI_MAKE) patched
	$(call ci_signoff,$(CI_SIGNOFF)/ci-function,--only $(CI_FUNCTION))

ci-place:
	$(CI_MAKE) dplace

# Both run, so that a failing layout still shows the check failing on damage.
ci-check-placed:
	$(CI_MAKE) -k check-placed check-placed-fails

ci-check-floorplan:
	$(CI_MAKE) check-floorplan check-floorplan-fails

ci-early:
	$(call ci_signoff,$(CI_SIGNOFF)/ci-early,--early $(BUILD)/dplace.def)

ci-equiv-placed:
	$(CI_MAKE) -k equiv-placed equiv-placed-fails

# The proof of the requantizer's Booth rows (three minutes) is left out.
ci-arith:
	$(CI_MAKE) -k -f tests/arith/arith.mk ARITH_BUILD=$(BUILD)/arith \
	    arith-sim arith-unknown arith-formal-shift-round arith-formal-dot9 arith-broken \
	    arith-formal-tree arith-broken-tree arith-rows arith-rows-broken \
	    arith-formal-sat arith-broken-sat

ci-units:
	status=0; \
	BUILD_DIR=$(abspath $(BUILD))/units/ports tests/units/run_units.sh || status=1; \
	BUILD_DIR=$(abspath $(BUILD))/units/core tests/units/run_core.sh || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Derivative
# -----------------------------------------------------------------------------

CI_SPLIT_FUNCTION := lock,design,bench,mutants,coverage

ci-split-function:
	$(CI_MAKE) patched
	$(call ci_signoff,$(CI_SIGNOFF)/ci-split-function,--only $(CI_SPLIT_FUNCTION),signoff/cvf_split.toml)

ci-split-place:
	$(CI_SPLIT) dplace

ci-split-floorplan:
	$(CI_SPLIT) check-floorplan check-floorplan-fails

ci-split-placed:
	$(CI_SPLIT) -k check-placed check-placed-fails

ci-split-early:
	$(call ci_signoff,$(CI_SIGNOFF)/ci-split-early,--early $(CI_SPLIT_BUILD)/dplace.def,signoff/cvf_split.toml)

ci-split-equiv:
	$(CI_SPLIT) -k equiv-placed equiv-placed-fails

# -----------------------------------------------------------------------------
# Placed layout
# -----------------------------------------------------------------------------

placed_log = grep -v -e '^\[INFO ODB' -e '^\[WARNING STA-1212\]'

check-placed: $(BUILD)/dplace.odb scripts/check_placed.tcl
	@mkdir -p $(BUILD)/check
	CHECK_DEF=$(BUILD)/dplace.def $(VIEWER) scripts/check_placed.tcl 2>&1 | $(placed_log) \
	    | tee $(BUILD)/check/placed.log

# Macros moved, turned, unfixed and cut off a supply, a cell cut off VDD, the
# result outputs' delays deleted and a port named that does not exist
check-placed-fails: $(BUILD)/dplace.odb scripts/check_placed.tcl scripts/damage_layout.tcl
	@mkdir -p $(PLACED_FAILS)/sdc
	CHECK_DEF=$(BUILD)/dplace.def CHECK_DAMAGE=placed CHECK_DAMAGED_DEF=$(PLACED_FAILS)/placed.def \
	    $(VIEWER) scripts/damage_layout.tcl 2>&1 | $(placed_log) | tee $(PLACED_FAILS)/damage.log
	cp constraints/*.sdc $(PLACED_FAILS)/sdc/
	sed -i '/^set_output_delay .*\$$result_outputs$$/d' $(PLACED_FAILS)/sdc/cvf_common.sdc
	! grep -q '^set_output_delay .*\$$result_outputs' $(PLACED_FAILS)/sdc/cvf_common.sdc
	echo 'set_load 5 [get_ports res_spare]' >> $(PLACED_FAILS)/sdc/cvf_common.sdc
	if CHECK_DEF=$(PLACED_FAILS)/placed.def CHECK_SDC_DIR=$(PLACED_FAILS)/sdc $(VIEWER) scripts/check_placed.tcl \
	        > $(PLACED_FAILS)/check.log 2>&1; then \
	    echo "check_placed passed a damaged layout"; exit 1; fi
	grep '^FAIL   check_setup in func mode: .*unconstrained endpoints' $(PLACED_FAILS)/check.log
	grep '^FAIL   .* match nothing .*res_spare' $(PLACED_FAILS)/check.log
	grep '^FAIL   macro $(PLACED_BANK) .* outside the core' $(PLACED_FAILS)/check.log
	grep '^FAIL   macro u_line0.u_macro stands in R0' $(PLACED_FAILS)/check.log
	grep '^FAIL   macro u_line1.u_macro is placed but not fixed' $(PLACED_FAILS)/check.log
	grep '^FAIL   macros u_line[01].u_macro and u_line[01].u_macro overlap' $(PLACED_FAILS)/check.log
	grep '^FAIL   macro supply pins off VDD/VSS: .*u_line2.u_macro/VSS on nothing' $(PLACED_FAILS)/check.log
	grep '^FAIL   [0-9]* standard-cell supply pins off VDD/VSS' $(PLACED_FAILS)/check.log
	grep '^FAIL   check_placed:' $(PLACED_FAILS)/check.log

# -----------------------------------------------------------------------------
# Equivalence of the placed netlist
# -----------------------------------------------------------------------------

$(PLACED_NET): $(BUILD)/dplace.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$(BUILD)/dplace.def CHECK_VERILOG=$@ $(VIEWER) scripts/write_netlist.tcl 2>&1 \
	    | grep -v '^\[INFO ODB'

equiv-placed: $(PLACED_NET) $(BUILD)/synth/cvf.v tools/equiv.sh
	@mkdir -p $(LOGS)
	$(EQUIV_RUN) $(BUILD) $(RTL_FILES) $(PLACED_NET) 2>&1 | tee $(LOGS)/equiv_placed.log

# The output buffer of res_valid turned into an inverter. The first AND gate
# turned into an OR lands in a bank's write enable in this netlist, where
# the proof ends undecided rather than with a difference.
equiv-placed-fails: $(PLACED_NET) $(BUILD)/synth/cvf.v tools/equiv.sh
	perl -0pe 's/ BUF\w+?_ASAP7_75t_(R|L|SL)( \w+ \(\.A\([^)]*\),\s*\.Y\(res_valid\)\);)/ INVx2_ASAP7_75t_$$1$$2/' \
	    $(PLACED_NET) > $(PLACED_BROKEN)
	! cmp -s $(PLACED_NET) $(PLACED_BROKEN)
	if $(EQUIV_RUN) $(BUILD) $(RTL_FILES) $(PLACED_BROKEN) > $(BUILD)/check/equiv_broken.log 2>&1; then \
	    echo "equivalence passed a broken netlist"; exit 1; fi
	grep '^equiv: FAIL .* differs from the RTL' $(BUILD)/check/equiv_broken.log
