# -----------------------------------------------------------------------------
# bench.mk    release 1.7 testbench runs on the patched and 1.6 RTL
# -----------------------------------------------------------------------------

# Run from the project's root: make -f eco/bench.mk eco-bench eco-bench-old

include tools/sim.mk
include eco/eco.mk

.DEFAULT_GOAL := eco-bench

BENCH_BUILD   ?= build/eco_bench
ECO_RUNS      := eco/bench_runs.txt
ECO_PERIOD    := 0.84175
ECO_TB        := $(PATCHED)/tb
ECO_TB_FILES  := $(addprefix $(ECO_TB)/,cvf_tb_pkg.sv cvf_tb_apb.sv cvf_tb_source.sv \
                   cvf_tb_sink.sv cvf_tb_scoreboard.sv cvf_tb.sv)
ECO_RTL_NEW   := $(PATCHED)/rtl/files.f
ECO_RTL_OLD   := rtl/files.f
ECO_MODELS    := rtl/models.f

# Names that the testbench gives its CORE_RESET checks
CORE_RESET_CHECKS := power-on status-reads cleared read-only no-commit presetn first-cycle \
                     rst_n-long rst_n-minimum rst_n-traffic rst_n-in-commit both-resets \
                     automatic-commit clear-in-flight merged-clear queued-clear

.PHONY: eco-bench eco-bench-project eco-bench-verilator eco-bench-old

# -----------------------------------------------------------------------------
# Builds
# -----------------------------------------------------------------------------

# project: patched RTL, project simulator; verilator: patched RTL, Verilator;
# old: RTL of release 1.6, project simulator
$(BENCH_BUILD)/project/obj/bench: $(PATCHED_STAMP) $(ECO_RTL_NEW)
	@mkdir -p $(BENCH_BUILD)/project
	$(BENCH_VERILATE) --Mdir $(@D) -I$(ECO_TB) -f $(ECO_RTL_NEW) -f $(ECO_MODELS) \
	    $(ECO_TB_FILES) --top-module cvf_tb -o bench > $(BENCH_BUILD)/project/build.log 2>&1 \
	    || { grep -m5 %Error $(BENCH_BUILD)/project/build.log; exit 1; }

# Verilator's own C++ options (-Os in one unit) took over fifty minutes on one
# file of this bench, so it compiles as sign-off does, at -O1 in split
# functions.
ECO_VERILATOR_CXX := --output-split-cfuncs 1000 --output-groups 3 \
                     -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

$(BENCH_BUILD)/verilator/obj/bench: $(PATCHED_STAMP) $(ECO_RTL_NEW)
	@mkdir -p $(BENCH_BUILD)/verilator
	$(BENCH_VERILATOR) $(ECO_VERILATOR_CXX) --Mdir $(@D) -I$(ECO_TB) -f $(ECO_RTL_NEW) \
	    -f $(ECO_MODELS) $(ECO_TB_FILES) --top-module cvf_tb -o bench \
	    > $(BENCH_BUILD)/verilator/build.log 2>&1 \
	    || { grep -m5 %Error $(BENCH_BUILD)/verilator/build.log; exit 1; }

$(BENCH_BUILD)/old/obj/bench: $(PATCHED_STAMP) $(ECO_RTL_OLD)
	@mkdir -p $(BENCH_BUILD)/old
	$(BENCH_VERILATE) --Mdir $(@D) -I$(ECO_TB) -f $(ECO_RTL_OLD) -f $(ECO_MODELS) \
	    $(ECO_TB_FILES) --top-module cvf_tb -o bench > $(BENCH_BUILD)/old/build.log 2>&1 \
	    || { grep -m5 %Error $(BENCH_BUILD)/old/build.log; exit 1; }

# -----------------------------------------------------------------------------
# Tallies
# -----------------------------------------------------------------------------

# Each check's count and failures summed over the run logs of a folder, a
# line each: name, checks, failures
eco_tally = cat $(1)/run.*.log | awk '/^BENCH NOTE CORE_RESET [a-z_-]+: [0-9]+ checks/ \
    { name = $$4; sub(":", "", name); checks[name] += $$5; failed[name] += $$7 } \
    END { for (name in checks) print name, checks[name], failed[name] }' | sort

# Fails unless every check of CORE_RESET_CHECKS ran and none failed
define eco_all_passed
	@$(call eco_tally,$(1)) > $(1)/core_reset.txt
	@cat $(1)/core_reset.txt
	@status=0; \
	for name in $(CORE_RESET_CHECKS); do \
	    awk -v name=$$name '$$1 == name && $$2 > 0 && $$3 == 0 { found = 1 } END { exit !found }' \
	        $(1)/core_reset.txt || { echo "CORE_RESET check $$name not run or failed"; status=1; }; \
	done; \
	exit $$status
endef

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

eco-bench: eco-bench-project eco-bench-verilator

# The sign-off's 40 s for all runs together is held in Verilator, its own
# simulator. The project simulator's runs are timed and not held to it.
eco-bench-project: $(BENCH_BUILD)/project/obj/bench
	tests/run_bench.sh $< $(BENCH_BUILD)/project $(ECO_PERIOD) $(SIM_THREADS) 0 $(ECO_RUNS)
	$(call eco_all_passed,$(BENCH_BUILD)/project)

eco-bench-verilator: $(BENCH_BUILD)/verilator/obj/bench
	tests/run_bench.sh $< $(BENCH_BUILD)/verilator $(ECO_PERIOD) $(SIM_THREADS) 40 $(ECO_RUNS)
	$(call eco_all_passed,$(BENCH_BUILD)/verilator)

# The same runs on the RTL of release 1.6, where STATUS[3] reads 0. Every run
# must fail, on CORE_RESET checks alone, and every check of CORE_RESET_CHECKS
# must fail at least once.
eco-bench-old: $(BENCH_BUILD)/old/obj/bench
	-tests/run_bench.sh $< $(BENCH_BUILD)/old $(ECO_PERIOD) $(SIM_THREADS) 0 $(ECO_RUNS)
	@$(call eco_tally,$(BENCH_BUILD)/old) > $(BENCH_BUILD)/old/core_reset.txt
	@cat $(BENCH_BUILD)/old/core_reset.txt
	@. tests/verdict.sh; status=0; \
	for name in $$(grep -v '^#' $(ECO_RUNS) | awk 'NF { print $$1 }'); do \
	    log=$(BENCH_BUILD)/old/run.$$name.log; \
	    if bench_verdict $$log "$$(cat $(BENCH_BUILD)/old/run.$$name.rc 2>/dev/null)" > /dev/null; then \
	        echo "$$name passes on release 1.6"; status=1; \
	    fi; \
	    grep -Eq '^BENCH NOTE errors: [1-9][0-9]* CORE_RESET, 0 others$$' $$log \
	        || { echo "$$name: $$(grep -m1 '^BENCH NOTE errors' $$log || echo 'no error count'), expected CORE_RESET errors only"; status=1; }; \
	done; \
	for name in $(CORE_RESET_CHECKS); do \
	    awk -v name=$$name '$$1 == name && $$3 > 0 { found = 1 } END { exit !found }' \
	        $(BENCH_BUILD)/old/core_reset.txt \
	        || { echo "CORE_RESET check $$name never fails on release 1.6"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "release 1.6: every run fails, and every CORE_RESET check fails"; \
	exit $$status
