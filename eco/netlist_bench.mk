# -----------------------------------------------------------------------------
# netlist_bench.mk    testbench runs on a final gate-level netlist
# -----------------------------------------------------------------------------

include tools/tools.mk
include levels.mk

SIM_THREADS := 4
include tools/sim.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

PYTHON ?= python3
comma  := ,

# -----------------------------------------------------------------------------
# Netlist, bench and folders
# -----------------------------------------------------------------------------

# RELEASE 1.7 takes the level's changed netlist, 1.6 the netlist it was made
# from. BENCH locked is tb/ as released, patched the copy of make patched.
RELEASE ?= 1.7
BENCH   ?= locked

ifeq ($(RELEASE),1.7)
NETLIST ?= build/$(LEVEL)-eco/final/cvf.v
else ifeq ($(RELEASE),1.6)
NETLIST ?= build/$(LEVEL)/final/cvf.v
else
$(error RELEASE is 1.7 or 1.6, not $(RELEASE))
endif

# The patched bench's runs file adds the CORE_RESET test to those of the
# released bench.
ifeq ($(BENCH),locked)
BENCH_DIR  := tb
BENCH_RUNS := tests/bench_runs.txt
else ifeq ($(BENCH),patched)
BENCH_DIR  := build/patched/tb
BENCH_RUNS := eco/bench_runs.txt
else
$(error BENCH is locked or patched, not $(BENCH))
endif

NETLIST_BENCH := build/netlist_bench/$(LEVEL)/$(BENCH)$(if $(filter 1.6,$(RELEASE)),-1.6)

BENCH_TOP    := cvf_tb
BENCH_FILES  := $(addprefix $(BENCH_DIR)/,cvf_tb_pkg.sv cvf_tb_apb.sv cvf_tb_source.sv \
                  cvf_tb_sink.sv cvf_tb_scoreboard.sv cvf_tb.sv)
BENCH_DEPS   := $(BENCH_FILES) $(BENCH_DIR)/cvf_tb_tests.svh
BENCH_PERIOD := 0.84175

# With the kit's flop and clock-gate models, which are built of primitive
# tables, Verilator lets a flop on a gated clock leaf pass its new value to a
# flop on a buffered leaf in the same edge, and release 1.6 fails the bench.
# SEQ_MODELS behavioral replaces the sequential cells of the netlists with
# nonblocking models of the same function, and the clock gate with the RTL's
# model. SEQ_MODELS kit keeps the kit's file.
SEQ_MODELS ?= behavioral

KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
ifeq ($(SEQ_MODELS),kit)
CELL_MODELS := $(addprefix $(KIT_MODELS)/, \
                 asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                 asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                 asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
NETLIST_BENCH := $(NETLIST_BENCH)-kit
else ifeq ($(SEQ_MODELS),behavioral)
CELL_MODELS := $(addprefix $(KIT_MODELS)/, \
                 asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                 asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v) \
               rtl/models/ICGx1_ASAP7_75t_R.sv
else
$(error SEQ_MODELS is behavioral or kit, not $(SEQ_MODELS))
endif
SRAM_MODELS := rtl/models/fakeram_256x128.sv rtl/models/fakeram_256x64.sv

WORK    := $(NETLIST_BENCH)/work
PROGRAM := $(WORK)/obj/bench

# Parallel runs, each one thread, and the wall-clock limit of one run
RUN_JOBS    ?= 4
RUN_TIMEOUT ?= 7200

.PHONY: bench-program netlist-bench netlist-runs netlist-xstate netlist-differences \
        netlist-differences-fails

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# The cell models exist in RVT only, so the simulated copy takes the RVT
# names; the function is the same in every Vt.
$(WORK)/cvf_sim.v: $(NETLIST)
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< > $@.work
	mv $@.work $@

# Flops of the kit's tables: QN is the complement of the captured bit, and
# on DFFASRHQNx1 SETN low wins over RESETN low.
$(WORK)/seq_cells.sv: FORCE
	@mkdir -p $(@D)
	printf '%s\n' \
	    '// Written by eco/netlist_bench.mk: nonblocking models of the sequential cells' \
	    'module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, CLK);' \
	    '  always_ff @(posedge CLK) QN <= ~D;' \
	    'endmodule' \
	    'module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic D, RESETN, SETN, CLK);' \
	    '  always_ff @(posedge CLK or negedge RESETN or negedge SETN)' \
	    '    if (!SETN) QN <= 1'"'"'b0;' \
	    '    else if (!RESETN) QN <= 1'"'"'b1;' \
	    '    else QN <= ~D;' \
	    'endmodule' \
	    $(foreach drive,1 2 3, \
	    'module SDFHx$(drive)_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);' \
	    '  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);' \
	    'endmodule') > $@.work
	cmp -s $@.work $@ || mv $@.work $@
	rm -f $@.work

$(WORK)/files.f: $(WORK)/cvf_sim.v $(if $(filter behavioral,$(SEQ_MODELS)),$(WORK)/seq_cells.sv) FORCE
	printf '%s\n' $(CELL_MODELS) $(filter %/seq_cells.sv,$^) $(SRAM_MODELS) $(WORK)/cvf_sim.v > $@.work
	cmp -s $@.work $@ || mv $@.work $@
	rm -f $@.work

$(WORK)/netlist.txt: $(WORK)/cvf_sim.v FORCE
	{ echo "# Written by eco/netlist_bench.mk: the netlist and bench of this build"; \
	  echo "SEQ_MODELS $(SEQ_MODELS)"; sha256sum $(NETLIST) $(BENCH_DEPS); } > $@.work
	cmp -s $@.work $@ || mv $@.work $@
	rm -f $@.work

# Four compile units whatever SIM_THREADS is, so that a build on one core
# does not compile the whole netlist and bench as one file.
OUTPUT_GROUPS ?= 4

$(PROGRAM): $(WORK)/files.f $(WORK)/netlist.txt $(BENCH_DEPS) $(CELL_MODELS) $(SRAM_MODELS)
	@mkdir -p $(@D)
	/usr/bin/time -f '%e s wall, %U s user, %M kB' -o $(WORK)/build.time \
	    $(BENCH_VERILATOR) --output-groups $(OUTPUT_GROUPS) --Mdir $(@D) -I$(BENCH_DIR) \
	    -f $(WORK)/files.f $(BENCH_FILES) --top-module $(BENCH_TOP) -o bench > $(WORK)/build.log 2>&1 \
	    || { grep -m5 %Error $(WORK)/build.log; exit 1; }
	cat $(WORK)/build.time

# A hung run is stopped by timeout, whose exit status the verdict reads as a
# time-out.
$(WORK)/bench.sh: $(PROGRAM)
	printf '%s\n' '#!/bin/bash' '# Written by eco/netlist_bench.mk: one bench run under a time limit' \
	    'exec timeout -k 60 $(RUN_TIMEOUT) $(abspath $(PROGRAM)) "$$@"' > $@
	chmod +x $@

bench-program: $(WORK)/bench.sh

FORCE:

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Every run of the runs file, with its log, exit status and times under
# $(NETLIST_BENCH). The table and the status are those of the RTL bench.
netlist-runs: $(WORK)/bench.sh
	rm -f $(NETLIST_BENCH)/run.*
	echo "$(NETLIST) with $(BENCH_DIR)" | tee $(NETLIST_BENCH)/runs.txt
	tests/run_bench.sh $(WORK)/bench.sh $(NETLIST_BENCH) $(BENCH_PERIOD) $(RUN_JOBS) 0 \
	    $(BENCH_RUNS) | tee -a $(NETLIST_BENCH)/runs.txt

netlist-bench: netlist-runs

# Every run, or those of XSTATE_RUNS, in the project's four-state simulator,
# which compiles and runs at once, e.g.
# make -f eco/netlist_bench.mk netlist-xstate LEVEL=cvf XSTATE_RUNS="regs resets"
XSTATE_RUNS ?=
XSTATE      := $(NETLIST_BENCH)/xstate

$(XSTATE)/bench.sh: $(WORK)/files.f
	@mkdir -p $(@D)
	printf '%s\n' '#!/bin/bash' '# Written by eco/netlist_bench.mk: one four-state run under a time limit' \
	    'exec timeout -k 60 $(RUN_TIMEOUT) $(BENCH_XSTATE) -I$(BENCH_DIR) -f $(WORK)/files.f $(BENCH_FILES) --top $(BENCH_TOP) "$$@"' > $@
	chmod +x $@

netlist-xstate: $(XSTATE)/bench.sh
	rm -f $(XSTATE)/run.*
	tests/run_bench.sh $< $(XSTATE) $(BENCH_PERIOD) $(RUN_JOBS) 0 $(BENCH_RUNS) $(XSTATE_RUNS) \
	    | tee $(XSTATE)/runs.txt

# -----------------------------------------------------------------------------
# Differences of the locked bench on a changed netlist
# -----------------------------------------------------------------------------

# Every failure of the released bench on the changed netlist must be STATUS
# read with CORE_RESET set. The register test checks STATUS exactly four
# times, each with CORE_RESET set since power-on.
EXPECT_ACCOUNTED ?= regs=4

netlist-differences:
	$(PYTHON) eco/bench_differences.py --runs $(BENCH_RUNS) \
	    $(addprefix --expect ,$(EXPECT_ACCOUNTED)) $(NETLIST_BENCH) \
	    | tee $(NETLIST_BENCH)/differences.txt

# Copies of the logs, each with one fault, must each fail: a STATUS read
# differing in a bit besides CORE_RESET, a failure line of another check,
# a run without its verdict, and a run stopped by its time limit.
FAILS := $(NETLIST_BENCH)/fails

define differences_fail
	rm -rf $(FAILS)/$(1)
	mkdir -p $(FAILS)/$(1)
	cp $(NETLIST_BENCH)/run.* $(FAILS)/$(1)/
	$(2) $(FAILS)/$(1)/$(4)
	! cmp -s $(NETLIST_BENCH)/$(4) $(FAILS)/$(1)/$(4)
	if $(PYTHON) eco/bench_differences.py --runs $(BENCH_RUNS) \
	    $(addprefix --expect ,$(EXPECT_ACCOUNTED)) $(FAILS)/$(1) > $(FAILS)/$(1)/differences.txt 2>&1; then \
	    cat $(FAILS)/$(1)/differences.txt; echo "bench_differences passed a bad input ($(1))"; exit 1; fi
	grep -E '$(3)' $(FAILS)/$(1)/differences.txt
endef

netlist-differences-fails:
	$(call differences_fail,status_bit,sed -i '0$(comma)/register 008 reads 0000000c/s//register 008 reads 0000000d/',^regs +unaccounted .*reads 0000000d,run.regs.log)
	$(call differences_fail,other_check,sed -i -e '/^BENCH FAIL regs: 4 errors$$/i BENCH ERROR 1.0 ns cycle 1 regs: FRAMES after a write: register 00c reads 00000001 (00000001)$(comma) expected 00000000' \
	    -e 's/^BENCH FAIL regs: 4 errors$$/BENCH FAIL regs: 5 errors/',^regs +unaccounted .*FRAMES after a write,run.regs.log)
	$(call differences_fail,no_verdict,sed -i '/^BENCH PASS$$/d',^idle +unaccounted +no verdict,run.idle.log)
	$(call differences_fail,timeout,echo 124 >,^sizes +unaccounted +timeout,run.sizes.rc)
