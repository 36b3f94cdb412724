# -----------------------------------------------------------------------------
# tests.mk    reference model, test cases and testbench runs
# -----------------------------------------------------------------------------

include tools/sim.mk

tests_default_goal := $(.DEFAULT_GOAL)

PYTHON       ?= python3
CASES        := tests/cases
BENCH_BUILD  := build/tb
BENCH_TOP    := cvf_tb
BENCH_FILES  := tb/cvf_tb_pkg.sv tb/cvf_tb_apb.sv tb/cvf_tb_source.sv tb/cvf_tb_sink.sv \
                tb/cvf_tb_scoreboard.sv tb/cvf_tb.sv
BENCH_DEPS   := $(BENCH_FILES) tb/cvf_tb_tests.svh
BENCH_RUNS   := tests/bench_runs.txt
BENCH_PERIOD := 0.84175
BENCH_LIMIT  := 40
BENCH_RTL    := $(shell sed -e 's://.*::' -e 's:#.*::' rtl/files.f rtl/models.f 2>/dev/null)
MODEL        := model/cvf_model.py model/gen_cases.py

.PHONY: model-check cases bench bench-verilator bench-lanes bench-run bench-long bench-xstate

# -----------------------------------------------------------------------------
# Model and cases
# -----------------------------------------------------------------------------

model-check:
	$(PYTHON) model/cvf_model.py

# The generator runs the model's self-check first and writes fixed seeds only,
# so the committed files come back unchanged.
cases: $(MODEL)
	$(PYTHON) model/gen_cases.py --out $(CASES)

# -----------------------------------------------------------------------------
# Bench builds
# -----------------------------------------------------------------------------

# rtl is the RTL as it stands. lanes2, lanes3 and lanes4 take a copy of the
# package with the lane count set, whatever the RTL holds.
LANE_BUILDS := lanes2 lanes3 lanes4

$(BENCH_BUILD)/rtl/files.f: rtl/files.f
	@mkdir -p $(@D)
	cp $< $@

$(BENCH_BUILD)/lanes%/cvf_pkg.sv: rtl/cvf_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam int LANES *= *)[0-9]+;/\1$*;/' $< > $@
	grep -Eq 'localparam int LANES *= *$*;' $@

$(LANE_BUILDS:%=$(BENCH_BUILD)/%/files.f): $(BENCH_BUILD)/%/files.f: \
        rtl/files.f $(BENCH_BUILD)/%/cvf_pkg.sv
	sed 's:^rtl/cvf_pkg.sv:$(BENCH_BUILD)/$*/cvf_pkg.sv:' $< > $@
	grep -q '^$(BENCH_BUILD)/$*/cvf_pkg.sv' $@

$(BENCH_BUILD)/%/obj/bench: $(BENCH_BUILD)/%/files.f $(BENCH_RTL) $(BENCH_DEPS)
	$(BENCH_VERILATE) --Mdir $(@D) -Itb -f $< -f rtl/models.f $(BENCH_FILES) \
	    --top-module $(BENCH_TOP) -o bench > $(BENCH_BUILD)/$*/build.log 2>&1 \
	    || { grep -m5 %Error $(BENCH_BUILD)/$*/build.log; exit 1; }

# Plain Verilator, the simulator of the sign-off
$(BENCH_BUILD)/verilator/obj/bench: rtl/files.f $(BENCH_RTL) $(BENCH_DEPS)
	@mkdir -p $(BENCH_BUILD)/verilator
	$(BENCH_VERILATOR) --Mdir $(@D) -Itb -f rtl/files.f -f rtl/models.f $(BENCH_FILES) \
	    --top-module $(BENCH_TOP) -o bench > $(BENCH_BUILD)/verilator/build.log 2>&1 \
	    || { grep -m5 %Error $(BENCH_BUILD)/verilator/build.log; exit 1; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

bench: $(BENCH_BUILD)/rtl/obj/bench
	tests/run_bench.sh $< $(BENCH_BUILD)/rtl $(BENCH_PERIOD) $(SIM_THREADS) $(BENCH_LIMIT) \
	    $(BENCH_RUNS)

bench-verilator: $(BENCH_BUILD)/verilator/obj/bench
	tests/run_bench.sh $< $(BENCH_BUILD)/verilator $(BENCH_PERIOD) $(SIM_THREADS) \
	    $(BENCH_LIMIT) $(BENCH_RUNS)

# The latency assertions of the RTL must hold at every supported lane count.
bench-lanes: $(LANE_BUILDS:%=$(BENCH_BUILD)/%/obj/bench)
	status=0; \
	for lanes in $(LANE_BUILDS); do \
	    echo "$$lanes:"; \
	    tests/run_bench.sh $(BENCH_BUILD)/$$lanes/obj/bench $(BENCH_BUILD)/$$lanes \
	        $(BENCH_PERIOD) $(SIM_THREADS) 0 $(BENCH_RUNS) || status=1; \
	done; \
	exit $$status

# One or more runs by name, e.g. make bench-run RUNS="stalls framing"
bench-run: $(BENCH_BUILD)/rtl/obj/bench
	tests/run_bench.sh $< $(BENCH_BUILD)/rtl $(BENCH_PERIOD) $(SIM_THREADS) 0 \
	    $(BENCH_RUNS) $(RUNS)

# Runs too long for the sign-off's bench budget, in Verilator
bench-long: $(BENCH_BUILD)/verilator/obj/bench
	tests/run_bench.sh $< $(BENCH_BUILD)/verilator $(BENCH_PERIOD) $(SIM_THREADS) 0 \
	    tests/bench_long_runs.txt

# One test in four states, e.g. make bench-xstate TEST=regs
# The simulator runs on after a failed assertion and can still reach BENCH
# PASS, so its exit status is kept aside from the pipe and judged as well.
bench-xstate:
	@mkdir -p $(BENCH_BUILD)/xstate
	@rm -f $(BENCH_BUILD)/xstate/run.$(TEST).rc
	{ $(BENCH_XSTATE) -Itb -f rtl/files.f -f rtl/models.f $(BENCH_FILES) --top $(BENCH_TOP) \
	    +test=$(TEST) +period_ns=$(BENCH_PERIOD) 2>&1; \
	  echo $$? > $(BENCH_BUILD)/xstate/run.$(TEST).rc; } | tee $(BENCH_BUILD)/xstate/run.$(TEST).log
	@. tests/verdict.sh; bench_verdict $(BENCH_BUILD)/xstate/run.$(TEST).log \
	    "$$(cat $(BENCH_BUILD)/xstate/run.$(TEST).rc 2>/dev/null)"

# -----------------------------------------------------------------------------
# Random start states
# -----------------------------------------------------------------------------

# Runs of RANDOM_RUNS from start seeds 1 to RANDOM_SEEDS, in sign-off's
# simulator and then in the project's, e.g.
# make -f tests/tests.mk bench-random BENCH_BUILD=build/h_random RANDOM_SEEDS=8
# Both builds take Verilator's +verilator+rand+reset+2 and +verilator+seed+N
# with --x-initial unique, but each draws its own start state from a seed.
# The bench's +seed stays as in the runs file, unless RANDOM_STIMULUS is
# paired, which sets it to the start seed too.
RANDOM_RUNS     ?= reset_min resets regs
RANDOM_SEEDS    ?= 20
RANDOM_STIMULUS ?= fixed
RANDOM_JOBS     ?= 4
RANDOM_LIMIT    ?= 300

.PHONY: bench-random

bench-random: $(BENCH_BUILD)/verilator/obj/bench $(BENCH_BUILD)/rtl/obj/bench
	status=0; \
	for sim in verilator rtl; do \
	    echo "$$sim:"; \
	    tests/run_random.sh $(BENCH_BUILD)/$$sim/obj/bench \
	        $(BENCH_BUILD)/$$sim/random-$(RANDOM_STIMULUS) \
	        $(BENCH_PERIOD) $(RANDOM_JOBS) $(RANDOM_LIMIT) $(RANDOM_SEEDS) \
	        $(RANDOM_STIMULUS) $(BENCH_RUNS) $(RANDOM_RUNS) || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Reduced case of a reset fall that a simulator loses
# -----------------------------------------------------------------------------

# Prints the verdict of each simulator on tests/sim/lost_edge.sv and on the
# reset fall of paired seed 20 (tests/sim/seed20_vol_ready.sv, with and
# without a 1 ps gap before the wait), and fails unless every run ended. Sign-off's simulator is known to lose the fall, so its
# verdict is reported and not judged.
.PHONY: lost-edge

lost-edge:
	@mkdir -p $(BENCH_BUILD)/lost_edge
	$(BENCH_VERILATOR) --Mdir $(BENCH_BUILD)/lost_edge/verilator --top-module lost_edge \
	    -o lost_edge tests/sim/lost_edge.sv > $(BENCH_BUILD)/lost_edge/verilator.log 2>&1
	$(BENCH_BUILD)/lost_edge/verilator/lost_edge > $(BENCH_BUILD)/lost_edge/verilator.run 2>&1 || true
	$(BENCH_XSTATE) --top lost_edge tests/sim/lost_edge.sv > $(BENCH_BUILD)/lost_edge/xstate.run 2>&1 || true
	grep -q '^LOST EDGE' $(BENCH_BUILD)/lost_edge/verilator.run
	grep -q '^LOST EDGE' $(BENCH_BUILD)/lost_edge/xstate.run
	sed -n 's/^LOST EDGE/verilator: &/p' $(BENCH_BUILD)/lost_edge/verilator.run
	sed -n 's/^LOST EDGE/project simulator: &/p' $(BENCH_BUILD)/lost_edge/xstate.run
	$(BENCH_VERILATOR) --Mdir $(BENCH_BUILD)/lost_edge/seed20 --top-module seed20_vol_ready \
	    -o seed20 rtl/cvf_reset_sync.sv tests/sim/seed20_vol_ready.sv > $(BENCH_BUILD)/lost_edge/seed20.log 2>&1
	for gap in '' +gap; do \
	    $(BENCH_BUILD)/lost_edge/seed20/seed20 $$gap > $(BENCH_BUILD)/lost_edge/seed20$$gap.run 2>&1 || true; \
	    $(BENCH_XSTATE) --top seed20_vol_ready rtl/cvf_reset_sync.sv tests/sim/seed20_vol_ready.sv $$gap \
	        > $(BENCH_BUILD)/lost_edge/seed20_xstate$$gap.run 2>&1 || true; \
	    grep -q '^SEED20 \(PASS\|FAIL\)' $(BENCH_BUILD)/lost_edge/seed20$$gap.run || exit 1; \
	    grep -q '^SEED20 \(PASS\|FAIL\)' $(BENCH_BUILD)/lost_edge/seed20_xstate$$gap.run || exit 1; \
	    sed -n "s/^SEED20 \(PASS\|FAIL\)/verilator $$gap: &/p" $(BENCH_BUILD)/lost_edge/seed20$$gap.run; \
	    sed -n "s/^SEED20 \(PASS\|FAIL\)/project simulator $$gap: &/p" $(BENCH_BUILD)/lost_edge/seed20_xstate$$gap.run; \
	done

.DEFAULT_GOAL := $(tests_default_goal)
