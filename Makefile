# -----------------------------------------------------------------------------
# Makefile    synthesis and layout of the cvf block
# -----------------------------------------------------------------------------

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD       ?= build/cvf
RTL_FILES   ?= rtl/files.f
RTL_SOURCES := $(shell sed -e 's://.*::' -e 's:#.*::' $(RTL_FILES) 2>/dev/null)
SDC         := constraints/cvf_func.sdc constraints/cvf_shift.sdc constraints/cvf_common.sdc
FLOW_COMMON := flow/settings.tcl flow/load.tcl tools/tools.mk

export CVF_BUILD   = $(BUILD)
export CVF_THREADS = $(THREADS)

LOGS := $(BUILD)/logs

PYTHON_EXE ?= python3

.PHONY: synth equiv floorplan pdn scan place stitch dplace cts route eco final gds handoff \
        signoff signoff-slack reports images picture \
        check-floorplan check-floorplan-fails ci-flow clean

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(BUILD)/synth/cvf.v

$(BUILD)/synth/cvf.v: $(RTL_FILES) $(RTL_SOURCES) $(SDC) tools/synth.tcl tools/tools.mk
	@mkdir -p $(BUILD)/synth $(LOGS)
	CVF_FILES=$(RTL_FILES) CVF_SDC=constraints/cvf_func.sdc CVF_OUT=$(BUILD)/synth \
	    $(SYNTH) 2>&1 | tee $(LOGS)/synth.log

# The netlist is proved against the RTL with the stages that synthesis wrote.
equiv: $(BUILD)/synth/cvf.v tools/equiv.sh
	@mkdir -p $(LOGS)
	$(EQUIV_RUN) $(BUILD) $(RTL_FILES) 2>&1 | tee $(LOGS)/equiv.log

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------

floorplan: $(BUILD)/floorplan.odb
pdn:       $(BUILD)/pdn.odb
scan:      $(BUILD)/scan.odb
place:     $(BUILD)/place.odb
stitch:    $(BUILD)/stitch.odb
dplace:    $(BUILD)/dplace.odb
cts:       $(BUILD)/cts.odb
route:     $(BUILD)/route.odb
eco:       $(BUILD)/eco.odb

# LAYOUT=scratch lays the RTL out by the stages below. Release 1.2 is the
# default, LAYOUT=eco: the routed layout of release 1.1 with the functional
# ECO of the saturation counts, which the next section builds.
LAYOUT ?= eco

ifeq ($(LAYOUT),scratch)

$(BUILD)/floorplan.odb: $(BUILD)/synth/cvf.v flow/floorplan.tcl $(FLOW_COMMON) $(SDC)
$(BUILD)/pdn.odb:       $(BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
$(BUILD)/scan.odb:      $(BUILD)/pdn.odb flow/scan_swap.tcl $(FLOW_COMMON)
$(BUILD)/place.odb:     $(BUILD)/scan.odb flow/place.tcl $(FLOW_COMMON) $(SDC)
$(BUILD)/stitch.odb:    $(BUILD)/place.odb flow/stitch.tcl flow/chains.tcl $(FLOW_COMMON)
$(BUILD)/dplace.odb:    $(BUILD)/stitch.odb flow/dplace.tcl $(FLOW_COMMON) $(SDC)
$(BUILD)/cts.odb:       $(BUILD)/dplace.odb flow/cts.tcl $(FLOW_COMMON) $(SDC)
$(BUILD)/route.odb:     $(BUILD)/cts.odb flow/route.tcl $(FLOW_COMMON) $(SDC)
$(BUILD)/eco.odb:       $(BUILD)/route.odb flow/eco.tcl $(FLOW_COMMON) $(SDC)

$(BUILD)/scan.odb:
	@mkdir -p $(LOGS)
	$(PNR) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/scan.log

$(BUILD)/%.odb:
	@mkdir -p $(LOGS)
	$(PNR) flow/$*.tcl 2>&1 | tee $(LOGS)/$*.log

else

# -----------------------------------------------------------------------------
# Release 1.1 layout and the functional ECO
# -----------------------------------------------------------------------------

# The layout of release 1.1 is rebuilt from its commit, whose RTL and scripts
# stay as they were, at the thread count it was built with, and must come
# back byte for byte. The git history of the checkout is needed.
BASE_COMMIT  := f8abb58a95af7aa77d1d028f085602953f2333df
BASE_DEF_SUM := 3df5a2bca2146670207fb5d504783a8272932029e6bac790e4c8c17fb5dd334e
BASE         := build/base
BASE_FINAL   := $(BASE)/cvf/final

$(BASE_FINAL)/cvf.def:
	rm -rf $(BASE)/src
	mkdir -p $(BASE)/src
	git archive $(BASE_COMMIT) | tar -x -C $(BASE)/src
	MAKEFLAGS= $(MAKE) -C $(BASE)/src final BUILD=$(abspath $(BASE))/cvf THREADS=8 \
	    > $(BASE)/make.log 2>&1 || { tail -20 $(BASE)/make.log; exit 1; }
	echo "$(BASE_DEF_SUM)  $@" | sha256sum -c

# The stages up to routing are those of release 1.1, for the checks that
# read them.
BASE_STAGES := floorplan pdn scan place stitch dplace cts route

$(BASE_STAGES:%=$(BUILD)/%.odb): $(BUILD)/%.odb: $(BASE_FINAL)/cvf.def
	@mkdir -p $(BUILD)
	cp $(BASE)/cvf/$*.odb $(BASE)/cvf/$*.def $(BUILD)/

$(BUILD)/base.odb: $(BASE_FINAL)/cvf.def
	@mkdir -p $(BUILD)
	cp $(BASE_FINAL)/cvf.odb $(BUILD)/base.odb
	cp $(BASE_FINAL)/cvf.def $(BUILD)/base.def

# The patch: every new register and the logic between it and what the layout
# already holds, taken from the resynthesized netlist. The read data and error
# flops of the APB slave change their next state and are patched by eco/patch.tcl.
ECO_DIR  := $(BUILD)/eco
ECO_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
ECO_TCL  := eco/common.tcl flow/chains.tcl $(FLOW_COMMON) $(SDC)

$(ECO_DIR)/patch.txt: $(BUILD)/synth/cvf.v $(BASE_FINAL)/cvf.def eco/derive.py
	@mkdir -p $(ECO_DIR) $(LOGS)
	$(PYTHON_EXE) eco/derive.py $(BUILD)/synth/cvf.v $(BASE_FINAL)/cvf.v $(ECO_LEFS) \
	    --changed 'u_regs.prdata*' 'u_regs.pslverr*' --out $@ 2>&1 | tee $(LOGS)/derive.log

$(BUILD)/patch.odb: $(BUILD)/base.odb $(ECO_DIR)/patch.txt eco/patch.tcl $(ECO_TCL)
	@mkdir -p $(LOGS)
	CVF_PATCH=$(ECO_DIR)/patch.txt $(PNR) eco/patch.tcl 2>&1 | tee $(LOGS)/patch.log

$(BUILD)/repair.odb: $(BUILD)/patch.odb eco/repair.tcl $(ECO_TCL)
	@mkdir -p $(LOGS)
	$(PNR) eco/repair.tcl 2>&1 | tee $(LOGS)/repair.log

$(BUILD)/routed.odb: $(BUILD)/repair.odb eco/route.tcl $(ECO_TCL)
	@mkdir -p $(LOGS)
	$(PNR) eco/route.tcl 2>&1 | tee $(LOGS)/routed.log

$(BUILD)/eco.odb: $(BUILD)/routed.odb eco/fix.tcl $(ECO_TCL)
	@mkdir -p $(LOGS)
	$(PNR) eco/fix.tcl 2>&1 | tee $(LOGS)/eco.log

endif

# -----------------------------------------------------------------------------
# Sign-off database and stream
# -----------------------------------------------------------------------------

FINAL := $(BUILD)/final

final: $(FINAL)/cvf.def
gds:   $(FINAL)/cvf.gds

$(FINAL)/cvf.def: $(BUILD)/eco.odb flow/final.tcl $(FLOW_COMMON) $(SDC)
	@mkdir -p $(LOGS)
	$(PNR) flow/final.tcl 2>&1 | tee $(LOGS)/final.log

# The DEF is streamed with the platform's KLayout set-up, whose technology
# file is made at run time in the build folder. Its LEF paths count from the
# DEF's folder. The fakerams have no layout and stay empty.
KLAYOUT      ?= klayout
STREAM_DIR   := $(BUILD)/stream
STREAM_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
STREAM_GDS   := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL)/cvf.gds: $(FINAL)/cvf.def flow/gds_pins.py
	@mkdir -p $(STREAM_DIR) $(LOGS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(STREAM_DIR)/klayout.lyt \
	    --lef-files $(STREAM_LEFS) --reference-dir $(FINAL)
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=cvf \
	    -rd in_def=$(FINAL)/cvf.def -rd in_files="$(STREAM_GDS)" -rd seal_file= \
	    -rd out_file=$(STREAM_DIR)/cvf.merged.gds -rd tech_file=$(STREAM_DIR)/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log
	$(PYTHON_EXE) flow/gds_pins.py $(STREAM_DIR)/cvf.merged.gds $@ cvf 2>&1 | tee -a $(LOGS)/gds.log

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

HANDOFF         := $(BUILD)/handoff
HANDOFF_LOGS    := $(HANDOFF)/logs
CORNERS         := SS FF
MODES           := func shift
# The timing views of mode func are cvf_SS.lib and cvf_FF.lib, those of
# mode shift cvf_shift_SS.lib and cvf_shift_FF.lib.
VIEW_LIBS       := $(foreach corner,$(CORNERS),cvf_$(corner).lib cvf_shift_$(corner).lib)
HANDOFF_VIEWS   := $(HANDOFF)/cvf.lef $(addprefix $(HANDOFF)/,$(VIEW_LIBS))
HANDOFF_SDC     := $(foreach mode,$(MODES),$(HANDOFF)/cvf_$(mode).sdc)
HANDOFF_CHECKS  := $(HANDOFF)/checks/check_stages.log $(HANDOFF)/checks/check_fanout.log

.PHONY: views read-views read-views-fails

handoff: $(HANDOFF_VIEWS) $(HANDOFF_SDC) $(foreach corner,$(CORNERS),$(HANDOFF)/cvf.$(corner).spef) \
         $(HANDOFF)/cvf.v $(HANDOFF)/scan_chains.txt $(HANDOFF)/cvf.gds $(HANDOFF_CHECKS) \
         $(HANDOFF)/clock_latency.txt

$(HANDOFF)/cvf.lef: $(FINAL)/cvf.def flow/views.tcl
	@mkdir -p $(HANDOFF_LOGS)
	CVF_VIEW=lef $(PNR) flow/views.tcl 2>&1 | tee $(HANDOFF_LOGS)/views_lef.log

# Port budgets resolved against the layout at both corners
$(HANDOFF_SDC): $(HANDOFF)/cvf_%.sdc: $(FINAL)/cvf.def flow/views.tcl $(SDC)
	@mkdir -p $(HANDOFF_LOGS)
	CVF_VIEW=$* $(PNR) flow/views.tcl 2>&1 | tee $(HANDOFF_LOGS)/views_$*.log

# Each timing view is written in a session of its own.
$(HANDOFF)/cvf_%.lib: $(FINAL)/cvf.def $(HANDOFF_SDC) flow/views.tcl
	@mkdir -p $(HANDOFF_LOGS)
	CVF_VIEW=$* $(PNR) flow/views.tcl 2>&1 | tee $(HANDOFF_LOGS)/views_$*.log

$(HANDOFF)/cvf.%.spef: $(FINAL)/cvf.def
	@mkdir -p $(HANDOFF)
	cp $(FINAL)/cvf.$*.spef $@

$(HANDOFF)/cvf.v: $(FINAL)/cvf.def
	@mkdir -p $(HANDOFF)
	cp $(FINAL)/cvf.v $@

$(HANDOFF)/scan_chains.txt: $(FINAL)/cvf.def
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/scan_chains.txt $@

$(HANDOFF)/cvf.gds: $(FINAL)/cvf.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# The project's stage and fanout checks of the same layout, logged beside the
# views. A failing check keeps its log as check_*.failed.log.
$(HANDOFF)/checks/check_%.log: $(FINAL)/cvf.def scripts/check_%.tcl scripts/check_design.tcl
	$(MAKE) -f scripts/checks.mk check-$* BUILD=$(BUILD) CHECKS=$(HANDOFF)/checks \
	    || { mv -f $@ $(@:.log=.failed.log); exit 1; }

# Clock arrival at the registers for the top's tree, from the constraints
# that the timing views are written from
$(HANDOFF)/clock_latency.txt: $(FINAL)/cvf.def $(foreach corner,$(CORNERS),$(HANDOFF)/cvf_$(corner).lib) \
                              scripts/report_latency.tcl
	rm -f $@.work
	for corner in $(CORNERS); do \
	    CVF_BUILD=$(BUILD) CVF_THREADS=1 LATENCY_CORNER=$$corner LATENCY_SDC=$(HANDOFF)/work/cvf_func_$$corner.sdc \
	    CHECK_SPEF=$(FINAL)/cvf.$$corner.spef CHECK_DEF=$(FINAL)/cvf.def $(VIEWER) scripts/report_latency.tcl \
	        > $(HANDOFF_LOGS)/latency_$$corner.log 2>&1 || { tail -3 $(HANDOFF_LOGS)/latency_$$corner.log; exit 1; }; \
	    grep -E '^(corner|SS|FF) ' $(HANDOFF_LOGS)/latency_$$corner.log >> $@.work; \
	done
	mv $@.work $@
	cat $@

# Committed copies of the abstract and the timing views, which sign-off
# compares with those just built
VIEWS := views/cvf.lef $(addprefix views/,$(VIEW_LIBS))

views: $(VIEWS)

views/%: $(HANDOFF)/%
	@mkdir -p views
	cp $< $@

# -----------------------------------------------------------------------------
# Hand-off views read back
# -----------------------------------------------------------------------------

# The abstract, each mode's constraints alone on the layout, and each corner's
# timing view in a top of its own against the layout at that corner. VIEWS_FROM
# names the folder of the abstract and timing views (views/ for the committed
# copies). Every step runs, and any miss fails the target.
VIEWS_FROM  ?= $(HANDOFF)
READ_BACK   := $(HANDOFF)/read_back
VIEWS_FAILS := build/views_work/fails
READ_SPEF   := $(foreach corner,$(CORNERS),VIEWS_SPEF_$(corner)=$(FINAL)/cvf.$(corner).spef)

# $(1) step, $(2) more environment, $(3) log, $(4) work folder
read_views = VIEWS_STEP=$(1) VIEWS_DEF=$(FINAL)/cvf.def VIEWS_WORK=$(4) $(2) \
             $(VIEWER) scripts/read_views.tcl 2>&1 | grep -v '^\[INFO ODB' | tee $(3)

# $(1) mode, $(2) corner
view_lib = $(if $(filter func,$(1)),cvf_$(2).lib,cvf_$(1)_$(2).lib)

# $(1) mode, $(2) corner, $(3) abstract, $(4) timing view, $(5) log, $(6) work folder
read_top = $(call read_views,top,VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LEF=$(3) VIEWS_LIB=$(4) \
           VIEWS_SDC=$(HANDOFF)/cvf_$(1).sdc VIEWS_FIGURES=$(READ_BACK)/layout_$(1)_$(2).txt,$(5),$(6))

READ_LAYOUT := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(READ_BACK)/layout_$(mode)_$(corner).txt))

# A second operating point of mode func, away from the specification's loads
# and ideal inputs: 20 fF on every output and 40 ps at every input
READ_HEAVY   := $(HANDOFF)/read_heavy
HEAVY        := VIEWS_LOAD=20 VIEWS_TRANSITION=40
HEAVY_LAYOUT := $(foreach corner,$(CORNERS),$(READ_HEAVY)/layout_func_$(corner).txt)

read-views: $(HANDOFF_VIEWS) $(HANDOFF_SDC) $(READ_LAYOUT) $(HEAVY_LAYOUT)
	status=0; \
	$(call read_views,abstract,VIEWS_LEF=$(VIEWS_FROM)/cvf.lef,$(READ_BACK)/abstract.log,$(READ_BACK)) || status=1; \
	for mode in $(MODES); do \
	    $(call read_views,sdc,VIEWS_MODE=$$mode VIEWS_SDC=$(HANDOFF)/cvf_$$mode.sdc $(READ_SPEF),$(READ_BACK)/sdc_$$mode.log,$(READ_BACK)) \
	        | grep -E '^(ok|MISS|PASS|FAIL) ' || status=1; \
	done; \
	$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	$(call read_top,$(mode),$(corner),$(VIEWS_FROM)/cvf.lef,$(VIEWS_FROM)/$(call view_lib,$(mode),$(corner)),$(READ_BACK)/top_$(mode)_$(corner).log,$(READ_BACK)) \
	    | grep -vE '^\[(INFO|WARNING)' || status=1; )) \
	$(foreach corner,$(CORNERS),\
	$(HEAVY) $(call read_views,top,VIEWS_MODE=func VIEWS_CORNER=$(corner) VIEWS_LEF=$(VIEWS_FROM)/cvf.lef \
	    VIEWS_LIB=$(VIEWS_FROM)/cvf_$(corner).lib VIEWS_SDC=$(HANDOFF)/cvf_func.sdc \
	    VIEWS_FIGURES=$(READ_HEAVY)/layout_func_$(corner).txt,$(READ_HEAVY)/top_$(corner).log,$(READ_HEAVY)) \
	    | grep -E '^(ok .*largest|MISS|PASS|FAIL|note) ' || status=1; ) \
	exit $$status

# The routed block's port slacks in one mode at one corner
$(READ_BACK)/layout_%.txt: $(FINAL)/cvf.def $(HANDOFF_SDC) scripts/read_views.tcl
	@mkdir -p $(READ_BACK)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	$(call read_views,layout,VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_SPEF=$(FINAL)/cvf.$$corner.spef \
	    VIEWS_SDC=$(HANDOFF)/cvf_$$mode.sdc,$(READ_BACK)/layout_$*.log,$(READ_BACK)) \
	    | grep -E '^(MISS|PASS|FAIL) '

$(READ_HEAVY)/layout_func_%.txt: $(FINAL)/cvf.def $(HANDOFF)/cvf_func.sdc scripts/read_views.tcl
	@mkdir -p $(READ_HEAVY)
	$(call read_views,layout,$(HEAVY) VIEWS_MODE=func VIEWS_CORNER=$* VIEWS_SPEF=$(FINAL)/cvf.$*.spef \
	    VIEWS_SDC=$(HANDOFF)/cvf_func.sdc,$(READ_HEAVY)/layout_$*.log,$(READ_HEAVY)) \
	    | grep -E '^(MISS|PASS|FAIL) '

# Damaged copies must fail: vol_data[0] moved to the west edge and an M8
# obstruction in the abstract, res_valid's clock-to-output 30 ps short and
# the clock-to-output arcs without their derate in the SS view, a top whose
# global derate reaches the cvf instance, and a missing pin and a sourced
# file in the func constraints.
read-views-fails: $(HANDOFF_VIEWS) $(HANDOFF)/cvf_func.sdc $(READ_BACK)/layout_func_SS.txt
	@mkdir -p $(VIEWS_FAILS)
	tclsh scripts/damage_views.tcl side $(HANDOFF)/cvf.lef $(VIEWS_FAILS)/side.lef
	if $(call read_views,abstract,VIEWS_LEF=$(VIEWS_FAILS)/side.lef,$(VIEWS_FAILS)/side.log,$(VIEWS_FAILS)) > /dev/null; then \
	    echo "read_views passed a pin on the wrong side"; exit 1; fi
	grep 'MISS.*vol_data\[0\] .* wrong side' $(VIEWS_FAILS)/side.log
	tclsh scripts/damage_views.tcl m8 $(HANDOFF)/cvf.lef $(VIEWS_FAILS)/m8.lef
	if $(call read_views,abstract,VIEWS_LEF=$(VIEWS_FAILS)/m8.lef,$(VIEWS_FAILS)/m8.log,$(VIEWS_FAILS)) > /dev/null; then \
	    echo "read_views passed an M8 obstruction"; exit 1; fi
	grep 'MISS.*obstructions on M8' $(VIEWS_FAILS)/m8.log
	tclsh scripts/damage_views.tcl arc $(HANDOFF)/cvf_SS.lib $(VIEWS_FAILS)/cvf_SS.lib
	if $(call read_top,func,SS,$(HANDOFF)/cvf.lef,$(VIEWS_FAILS)/cvf_SS.lib,$(VIEWS_FAILS)/arc.log,$(VIEWS_FAILS)) > /dev/null; then \
	    echo "read_views passed a clock-to-output 30 ps short"; exit 1; fi
	grep 'MISS.*res_valid max' $(VIEWS_FAILS)/arc.log
	tclsh scripts/damage_views.tcl underate $(HANDOFF)/cvf_SS.lib $(VIEWS_FAILS)/cvf_SS_underated.lib
	if $(call read_top,func,SS,$(HANDOFF)/cvf.lef,$(VIEWS_FAILS)/cvf_SS_underated.lib,$(VIEWS_FAILS)/underate.log,$(VIEWS_FAILS)) > /dev/null; then \
	    echo "read_views passed clock-to-output arcs without their derate"; exit 1; fi
	grep 'MISS.*res_valid max' $(VIEWS_FAILS)/underate.log
	if VIEWS_INSTANCE_DERATE=keep $(call read_top,func,SS,$(HANDOFF)/cvf.lef,$(HANDOFF)/cvf_SS.lib,$(VIEWS_FAILS)/instance.log,$(VIEWS_FAILS)) > /dev/null; then \
	    echo "read_views passed a global derate on the cvf instance"; exit 1; fi
	grep 'MISS.*with a global derate and none on the instance' $(VIEWS_FAILS)/instance.log
	tclsh scripts/damage_views.tcl sdc $(HANDOFF)/cvf_func.sdc $(VIEWS_FAILS)/cvf_func.sdc
	if $(call read_views,sdc,VIEWS_MODE=func VIEWS_SDC=$(VIEWS_FAILS)/cvf_func.sdc $(READ_SPEF),$(VIEWS_FAILS)/sdc.log,$(VIEWS_FAILS)) > /dev/null; then \
	    echo "read_views passed constraints with a missing pin"; exit 1; fi
	grep -E 'MISS.*(u_gone.q_reg/CLK. not found|source)' $(VIEWS_FAILS)/sdc.log

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

SIGNOFF     := signoff/cvf.toml
SIGNOFF_DIR := build/signoff

# The whole run, from synthesis to the stream and the hand-off views, which
# sign-off compares with the committed ones, then the project's checks,
# which run even when sign-off fails; either failing fails the target. The
# placed layout is there for the faults and the floorplan check that read
# it, which under the ECO is that of release 1.1.
# SIGNOFF_FLAGS passes options such as --record or --release to the run.
CHECKS_MAKE := $(wildcard scripts/checks.mk)
CHECKS_RUN  := $(MAKE) -k -f Makefile $(if $(CHECKS_MAKE),-f $(CHECKS_MAKE)) checks check-floorplan

signoff: gds $(HANDOFF_VIEWS) $(BUILD)/dplace.odb
	@mkdir -p $(SIGNOFF_DIR)
	status=0; \
	signoff run $(SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/cvf 2>&1 | tee $(SIGNOFF_DIR)/cvf.log || status=1; \
	$(CHECKS_RUN) || status=1; \
	exit $$status

# Slack and electrical rules alone, between layouts.
signoff-slack: gds
	@mkdir -p $(SIGNOFF_DIR)
	signoff run $(SIGNOFF) --only slack,electrical --out $(SIGNOFF_DIR)/slack \
	    2>&1 | tee $(SIGNOFF_DIR)/slack.log

# -----------------------------------------------------------------------------
# Reports and pictures
# -----------------------------------------------------------------------------

reports: $(BUILD)/reports/place.timing.txt $(BUILD)/reports/dplace.timing.txt

$(BUILD)/reports/%.timing.txt: $(BUILD)/%.odb flow/report.tcl $(FLOW_COMMON)
	@mkdir -p $(LOGS)
	CVF_STAGE=$* $(PNR) flow/report.tcl 2>&1 | tee $(LOGS)/report_$*.log
	@head -3 $@; cat $(BUILD)/reports/$*.area.txt

images: $(BUILD)/images/floorplan.png $(BUILD)/images/pdn.png $(BUILD)/images/dplace.png

# The README's pictures of the signed-off layout, committed under runs/: the
# cells by unit, drawn by the GUI for its highlight groups, and the routing.
picture: $(FINAL)/cvf.def flow/picture.tcl flow/image.tcl $(FLOW_COMMON)
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen CVF_IMAGE_DEF=$(FINAL)/cvf.def CVF_IMAGE_WIDTH=1200 CVF_IMAGE_OUT=runs/cvf_layout.png \
	    $(VIEWER) -gui -no_settings flow/picture.tcl 2>&1 | tee $(LOGS)/image_layout.log
	QT_QPA_PLATFORM=offscreen CVF_STAGE=final CVF_IMAGE_DEF=$(FINAL)/cvf.def CVF_IMAGE_WIDTH=1200 \
	    CVF_IMAGE_OUT=runs/cvf_routed.png $(VIEWER) flow/image.tcl 2>&1 | tee $(LOGS)/image_routed.log

$(BUILD)/images/%.png: $(BUILD)/%.odb flow/image.tcl
	@mkdir -p $(BUILD)/images $(LOGS)
	QT_QPA_PLATFORM=offscreen CVF_STAGE=$* $(VIEWER) flow/image.tcl 2>&1 | tee $(LOGS)/image_$*.log

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check-floorplan: $(BUILD)/dplace.odb scripts/check_floorplan.tcl
	CHECK_DEF=$(BUILD)/dplace.def $(VIEWER) scripts/check_floorplan.tcl 2>&1 \
	    | grep -v '^\[INFO ODB' | tee $(LOGS)/check_floorplan.log

# The check must fail on a layout with one volume pin moved to the west edge.
check-floorplan-fails: $(BUILD)/dplace.odb scripts/check_floorplan.tcl
	@mkdir -p $(BUILD)/check
	awk '/^    - vol_data\[0\] /{pin=1} pin && /PLACED/{sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( 0 44280 )"); pin=0} {print}' \
	    $(BUILD)/dplace.def > $(BUILD)/check/damaged.def
	grep -q 'PLACED ( 0 44280 )' $(BUILD)/check/damaged.def
	if CHECK_DEF=$(BUILD)/check/damaged.def $(VIEWER) scripts/check_floorplan.tcl \
	        > $(BUILD)/check/damaged.log 2>&1; then \
	    echo "check_floorplan passed a damaged layout"; exit 1; fi
	grep 'MISS.*wrong side.*vol_data\[0\]' $(BUILD)/check/damaged.log

ci-flow: dplace reports check-floorplan check-floorplan-fails

clean:
	rm -rf $(BUILD)/synth $(BUILD)/equiv $(BUILD)/logs $(BUILD)/reports $(BUILD)/images $(BUILD)/check \
	    $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/scan_chains.txt \
	    $(BUILD)/final $(BUILD)/stream $(BUILD)/handoff

include ci.mk
