# -----------------------------------------------------------------------------
# checks.mk    planted faults that the RTL checks must catch
# -----------------------------------------------------------------------------

CHECKS_MK := $(lastword $(MAKEFILE_LIST))

include tests/tests.mk

FAULT_DIR   ?= tests/faults/checks
FAULT_BUILD ?= build/h_faults
FAULT_JOBS  ?= 4
FAULT_LIMIT ?= 600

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

# The builds share one pool of FAULT_JOBS jobs, which the compiler runs of
# every build draw from as well. A fault whose build fails has no verdict.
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
	        error=$$(grep -m1 -hE '%Error|FAILED|malformed|t find|error:' \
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

# The copy holds rtl/ and tb/ with the patch applied, and file lists that
# point at it. The options are those of bench-verilator, with --binary taken
# apart so that the compiler runs join the shared pool of jobs. The program
# takes the time of the copy, so an RTL edit made during the build still
# counts as newer.
FAULT_OPTIONS = $(filter-out --binary,$(BENCH_OPTIONS)) --main --exe

$(FAULT_BUILD)/%/obj/bench: $(FAULT_DIR)/%.patch $(BENCH_RTL) $(BENCH_DEPS) rtl/files.f rtl/models.f
	@echo "build $*"
	@rm -rf $(FAULT_BUILD)/$* $(FAULT_BUILD)/$*.verdict
	@mkdir -p $(FAULT_BUILD)/$*
	@date +%s > $(FAULT_BUILD)/$*/build.start
	@cp -r rtl tb $(FAULT_BUILD)/$*/
	@patch -d $(FAULT_BUILD)/$* -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    < $< > $(FAULT_BUILD)/$*/patch.log 2>&1 \
	    || { echo "$*: patch does not apply"; cat $(FAULT_BUILD)/$*/patch.log; exit 1; }
	@sed 's:^rtl/:$(FAULT_BUILD)/$*/rtl/:' $(FAULT_BUILD)/$*/rtl/files.f > $(FAULT_BUILD)/$*/files.f
	@sed 's:^rtl/:$(FAULT_BUILD)/$*/rtl/:' $(FAULT_BUILD)/$*/rtl/models.f > $(FAULT_BUILD)/$*/models.f
	@verilator $(FAULT_OPTIONS) --Mdir $(@D) -I$(FAULT_BUILD)/$*/tb \
	    -f $(FAULT_BUILD)/$*/files.f -f $(FAULT_BUILD)/$*/models.f \
	    $(BENCH_FILES:%=$(FAULT_BUILD)/$*/%) --top-module $(BENCH_TOP) -o bench \
	    > $(FAULT_BUILD)/$*/build.log 2>&1 \
	    || { echo "$*: verilation failed"; grep -m5 %Error $(FAULT_BUILD)/$*/build.log; exit 1; }
	@$(MAKE) -C $(@D) -f V$(BENCH_TOP).mk >> $(FAULT_BUILD)/$*/build.log 2>&1 \
	    || { echo "$*: compile failed"; grep -m5 -i error $(FAULT_BUILD)/$*/build.log; exit 1; }
	@echo $$(( $$(date +%s) - $$(cat $(FAULT_BUILD)/$*/build.start) )) > $(FAULT_BUILD)/$*/build.time
	@touch -d @$$(cat $(FAULT_BUILD)/$*/build.start) $@

$(FAULT_BUILD)/%/verdict: $(FAULT_BUILD)/%/obj/bench FORCE
	@tests/faults/run_check.sh $(FAULT_BUILD)/$* "$($*_RUN)" "$($*_TEXT)" $(BENCH_PERIOD) \
	    $(BENCH_RUNS) $(FAULT_LIMIT)

# The programs would otherwise go as intermediate files at the end of a run.
.SECONDARY: $(FAULTS:%=$(FAULT_BUILD)/%/obj/bench)

FORCE:
