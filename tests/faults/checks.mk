# -----------------------------------------------------------------------------
# checks.mk    planted faults that the RTL checks must catch
# -----------------------------------------------------------------------------

CHECKS_MK := $(lastword $(MAKEFILE_LIST))

include tests/tests.mk

FAULT_DIR   ?= tests/faults/checks
FAULT_BUILD ?= build/h_faults
FAULT_JOBS  ?= 4
FAULT_LIMIT ?= 600

# tests.mk's own rule for its bench builds would take the faults' targets.
ifeq ($(abspath $(FAULT_BUILD)),$(abspath $(BENCH_BUILD)))
$(error FAULT_BUILD must differ from BENCH_BUILD)
endif

.PHONY: faults FORCE
.DEFAULT_GOAL := faults

# -----------------------------------------------------------------------------
# Faults, bench runs and the message each check must print
# -----------------------------------------------------------------------------

FAULTS := a_sat_p2_order a_sat_p1_quiet a_sat_p1_held a_sat_done \
          a_fifo_overflow a_frame_done a_result_held

a_sat_p2_order_RUN   := configs
a_sat_p2_order_TEXT  := pass-2 entry of the next frame taken before frame_done
a_sat_p1_quiet_RUN   := waitvalid
a_sat_p1_quiet_TEXT  := pass-1 token passed rank A at the close of a pass-1 count
a_sat_p1_held_RUN    := configs
a_sat_p1_held_TEXT   := pass-1 count closed again before the frame's last beat
a_sat_done_RUN       := waitvalid
a_sat_done_TEXT      := frame_done without a closed pass-1 count
a_fifo_overflow_RUN  := waitvalid
a_fifo_overflow_TEXT := result skid FIFO overflow
a_frame_done_RUN     := waitvalid
a_frame_done_TEXT    := frame_done does not follow the res_last transfer
a_result_held_RUN    := waitvalid
a_result_held_TEXT   := result beat changed before it was taken

# -----------------------------------------------------------------------------
# All faults
# -----------------------------------------------------------------------------

# FAULT_JOBS builds run side by side, each on FAULT_THREADS threads. A fault
# whose build fails has no verdict.
faults:
	@mkdir -p $(FAULT_BUILD)
	@rm -f $(FAULTS:%=$(FAULT_BUILD)/%/verdict)
	@$(MAKE) -f $(CHECKS_MK) --no-print-directory -j $(FAULT_JOBS) -k \
	    $(FAULTS:%=$(FAULT_BUILD)/%/verdict) > $(FAULT_BUILD)/faults.log 2>&1 || true
	@printf '%-16s %-10s %7s %7s  %-8s %s\n' fault run build run verdict "first error"
	@passed=0; failed=0; \
	for name in $(FAULTS); do \
	    verdict=$(FAULT_BUILD)/$$name/verdict; \
	    if [ ! -f $$verdict ]; then \
	        error=$$(grep -m1 -hE '%Error|FAILED|malformed|not in rtl|t find|error:' \
	                 $(FAULT_BUILD)/$$name/patch.log $(FAULT_BUILD)/$$name/build.log 2>/dev/null \
	                 | head -1); \
	        printf '%-16s %-10s %7s %7s  %-8s %s\n' $$name - - - NO-BUILD "$$error" \
	            > $(FAULT_BUILD)/$$name.verdict; \
	        verdict=$(FAULT_BUILD)/$$name.verdict; \
	    fi; \
	    cat $$verdict; \
	    if [ "$$(awk '{print $$5}' $$verdict)" = FIRED ]; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "faults: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# -----------------------------------------------------------------------------
# One fault
# -----------------------------------------------------------------------------

# The copy holds rtl/ with the patch applied and a file list that points at
# it, and tests.mk builds it as it builds the bench of rtl/. The bench and the
# models come from the repository, so a patch may change the files of
# rtl/files.f only. The program takes the time of the copy, so an RTL edit
# made during the build still counts as newer.
FAULT_THREADS ?= 1

$(FAULT_BUILD)/%/obj/bench: $(FAULT_DIR)/%.patch $(BENCH_RTL) $(BENCH_DEPS) rtl/files.f rtl/models.f
	@echo "build $*"
	@rm -rf $(FAULT_BUILD)/$* $(FAULT_BUILD)/$*.verdict
	@mkdir -p $(FAULT_BUILD)/$*
	@date +%s > $(FAULT_BUILD)/$*/build.start
	@awk '/^\+\+\+ / {print substr($$2, 3)}' $< > $(FAULT_BUILD)/$*/patched
	@test -s $(FAULT_BUILD)/$*/patched \
	    || { echo "$*: malformed patch, no file named" | tee $(FAULT_BUILD)/$*/patch.log; exit 1; }
	@while read -r file; do \
	    grep -qx "$$file" rtl/files.f \
	        || { echo "$*: $$file is not in rtl/files.f" | tee $(FAULT_BUILD)/$*/patch.log; exit 1; }; \
	done < $(FAULT_BUILD)/$*/patched
	@cp -r rtl $(FAULT_BUILD)/$*/
	@patch -d $(FAULT_BUILD)/$* -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    < $< > $(FAULT_BUILD)/$*/patch.log 2>&1 \
	    || { echo "$*: patch does not apply"; cat $(FAULT_BUILD)/$*/patch.log; exit 1; }
	@sed 's:^rtl/:$(FAULT_BUILD)/$*/rtl/:' $(FAULT_BUILD)/$*/rtl/files.f > $(FAULT_BUILD)/$*/files.f
	@$(MAKE) -f tests/tests.mk --no-print-directory BENCH_BUILD=$(FAULT_BUILD) \
	    SIM_THREADS=$(FAULT_THREADS) $@ > $(FAULT_BUILD)/$*/make.log 2>&1 \
	    || { echo "$*: build failed"; cat $(FAULT_BUILD)/$*/make.log; exit 1; }
	@echo $$(( $$(date +%s) - $$(cat $(FAULT_BUILD)/$*/build.start) )) > $(FAULT_BUILD)/$*/build.time
	@touch -d @$$(cat $(FAULT_BUILD)/$*/build.start) $@

$(FAULT_BUILD)/%/verdict: $(FAULT_BUILD)/%/obj/bench FORCE
	@tests/faults/run_check.sh $(FAULT_BUILD)/$* "$($*_RUN)" "$($*_TEXT)" $(BENCH_PERIOD) \
	    $(BENCH_RUNS) $(FAULT_LIMIT)

# The programs would otherwise go as intermediate files at the end of a run.
.SECONDARY: $(FAULTS:%=$(FAULT_BUILD)/%/obj/bench)

FORCE:
