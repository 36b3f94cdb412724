# -----------------------------------------------------------------------------
# Makefile    synthesis and layout of the cvf block
# -----------------------------------------------------------------------------

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# The derivative cvf_split also has its own floorplan, views and sign-off
# configuration.
include levels.mk

ifeq ($(LEVEL),cvf)
VIEWS_DIR   := views
FLOORPLAN   := flow/floorplan.tcl
else
VIEWS_DIR   := views/cvf_split
FLOORPLAN   := flow/split/floorplan.tcl
endif

SIGNOFF     := signoff/$(LEVEL).toml
RTL_SOURCES := $(shell sed -e 's://.*::' -e 's:#.*::' $(RTL_FILES) 2>/dev/null)
SDC         := constraints/cvf_func.sdc constraints/cvf_shift.sdc constraints/cvf_common.sdc
FLOW_COMMON := flow/settings.tcl flow/load.tcl tools/tools.mk

export CVF_BUILD   = $(BUILD)
export CVF_THREADS = $(THREADS)

LOGS := $(BUILD)/logs

PYTHON_EXE ?= python3

# Sign-off, hand-off, the committed views, their read-back and the proof of
# the RTL against a reference commit act on both levels, one after the other,
# unless LEVEL is given on the command line.
BOTH_LEVELS := signoff handoff views read-views read-views-fails equiv-rtl equiv-rtl-fails

.PHONY: $(BOTH_LEVELS) $(BOTH_LEVELS:%=%-level)

ifeq ($(origin LEVEL),command line)
$(BOTH_LEVELS): %: %-level
else
$(BOTH_LEVELS):
	status=0; \
	for level in $(LEVELS); do $(MAKE) LEVEL=$$level $@ || status=1; done; \
	exit $$status
endif

.PHONY: synth equiv floorplan pdn scan place stitch dplace cts route eco final gds \
        signoff-slack power-sources reports images picture \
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

# Both levels are laid out from the RTL by the stages below.

ifeq ($(IN_ECO),)
$(BUILD)/floorplan.odb: $(BUILD)/synth/cvf.v $(FLOORPLAN) flow/outline.tcl flow/split/settings.tcl $(FLOW_COMMON) $(SDC)
$(BUILD)/pdn.odb:       $(BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
$(BUILD)/scan.odb:      $(BUILD)/pdn.odb flow/scan_swap.tcl $(FLOW_COMMON)
$(BUILD)/place.odb:     $(BUILD)/scan.odb flow/place.tcl $(FLOW_COMMON) $(SDC)
$(BUILD)/stitch.odb:    $(BUILD)/place.odb flow/stitch.tcl flow/chains.tcl $(FLOW_COMMON)
$(BUILD)/dplace.odb:    $(BUILD)/stitch.odb flow/dplace.tcl flow/spares.tcl $(FLOW_COMMON) $(SDC)
$(BUILD)/cts.odb:       $(BUILD)/dplace.odb flow/cts.tcl $(FLOW_COMMON) $(SDC)
$(BUILD)/route.odb:     $(BUILD)/cts.odb flow/route.tcl $(FLOW_COMMON) $(SDC)
$(BUILD)/eco.odb:       $(BUILD)/route.odb flow/eco.tcl $(FLOW_COMMON) $(SDC)

$(BUILD)/floorplan.odb:
	@mkdir -p $(LOGS)
	$(PNR) $(FLOORPLAN) 2>&1 | tee $(LOGS)/floorplan.log

$(BUILD)/scan.odb:
	@mkdir -p $(LOGS)
	$(PNR) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/scan.log

$(BUILD)/%.odb:
	@mkdir -p $(LOGS)
	$(PNR) flow/$*.tcl 2>&1 | tee $(LOGS)/$*.log
else
$(BUILD)/%.odb:
	@echo "$@ is a stage of release 1.6 and is made in $(patsubst %-eco,%,$(BUILD)), not here"
	@exit 1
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


ifneq ($(ECO_REDIRECT),1)
handoff-level: $(HANDOFF_VIEWS) $(HANDOFF_SDC) $(foreach corner,$(CORNERS),$(HANDOFF)/cvf.$(corner).spef) \
         $(HANDOFF)/cvf.v $(HANDOFF)/scan_chains.txt $(HANDOFF)/spares.txt $(HANDOFF)/cvf.gds $(HANDOFF_CHECKS) \
         $(HANDOFF)/clock_latency.txt
endif

$(HANDOFF)/cvf.lef: $(FINAL)/cvf.def flow/views.tcl
	@mkdir -p $(HANDOFF_LOGS)
	CVF_VIEW=lef $(PNR) flow/views.tcl 2>&1 | tee $(HANDOFF_LOGS)/views_lef.log

# Port budgets resolved against the layout at both corners
$(HANDOFF_SDC): $(HANDOFF)/cvf_%.sdc: $(FINAL)/cvf.def flow/views.tcl $(SDC)
	@mkdir -p $(HANDOFF_LOGS)
	CVF_VIEW=$* $(PNR) flow/views.tcl 2>&1 | tee $(HANDOFF_LOGS)/views_$*.log

# Each timing view is written in a session of its own, with the settings
# that make the writer time gates as sign-off does.
$(HANDOFF)/cvf_%.lib: $(FINAL)/cvf.def $(HANDOFF_SDC) flow/views.tcl $(VIEWS_HOOK)
	@mkdir -p $(HANDOFF_LOGS)
	CVF_VIEW=$* CVF_PNR_HOOK=$(VIEWS_HOOK) $(PNR) flow/views.tcl 2>&1 | tee $(HANDOFF_LOGS)/views_$*.log

$(HANDOFF)/cvf.%.spef: $(FINAL)/cvf.def
	@mkdir -p $(HANDOFF)
	cp $(FINAL)/cvf.$*.spef $@

$(HANDOFF)/cvf.v: $(FINAL)/cvf.def
	@mkdir -p $(HANDOFF)
	cp $(FINAL)/cvf.v $@

$(HANDOFF)/scan_chains.txt: $(FINAL)/cvf.def
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/scan_chains.txt $@

# Spare cells with their places, the reference of a metal-only change
$(HANDOFF)/spares.txt: $(FINAL)/cvf.def
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/spares.txt $@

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
VIEWS := $(VIEWS_DIR)/cvf.lef $(addprefix $(VIEWS_DIR)/,$(VIEW_LIBS))

ifneq ($(ECO_REDIRECT),1)
views-level: $(VIEWS)
endif

$(VIEWS_DIR)/%: $(HANDOFF)/%
	@mkdir -p $(VIEWS_DIR)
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
VIEWS_FAILS := $(BUILD)/views_work/fails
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

ifneq ($(ECO_REDIRECT),1)
read-views-level: $(HANDOFF_VIEWS) $(HANDOFF_SDC) $(READ_LAYOUT) $(HEAVY_LAYOUT)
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
endif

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
ifneq ($(ECO_REDIRECT),1)
read-views-fails-level: $(HANDOFF_VIEWS) $(HANDOFF)/cvf_func.sdc $(READ_BACK)/layout_func_SS.txt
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
endif

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

SIGNOFF_DIR := build/signoff

# The whole run, from synthesis to the stream and the hand-off views, which
# sign-off compares with the committed ones, then the project's checks,
# which run even when sign-off fails; either failing fails the target. The
# placed layout is there for the faults and the floorplan check that read
# it.
# SIGNOFF_FLAGS passes options such as --record or --release to the run.
# Sign-off runs without make's own environment, so that the variables given
# to this make (RTL_FILES, BUILD) do not reach the make commands of its
# planted faults, which run in copies of the project.
SIGNOFF_RUN := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff run
CHECKS_MAKE := $(wildcard scripts/checks.mk)
CHECKS_RUN  := $(MAKE) -k -f Makefile $(if $(CHECKS_MAKE),-f $(CHECKS_MAKE)) checks check-floorplan

ifneq ($(ECO_REDIRECT),1)
signoff-level: gds $(HANDOFF_VIEWS) $(BUILD)/dplace.odb
	@mkdir -p $(SIGNOFF_DIR)
	status=0; \
	$(SIGNOFF_RUN) $(SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(LEVEL) 2>&1 | tee $(SIGNOFF_DIR)/$(LEVEL).log || status=1; \
	$(CHECKS_RUN) || status=1; \
	exit $$status
endif

# Slack and electrical rules alone, between layouts.
signoff-slack: gds
	@mkdir -p $(SIGNOFF_DIR)
	$(SIGNOFF_RUN) $(SIGNOFF) --only slack,electrical --out $(SIGNOFF_DIR)/$(LEVEL)-slack \
	    2>&1 | tee $(SIGNOFF_DIR)/$(LEVEL)-slack.log

# IR-drop sources at the crossings of the block's M7 straps with the top's
# assumed M8 straps, which flow/split/settings.tcl gives
power-sources: $(BUILD)/pdn.odb scripts/power_sources.py flow/split/settings.tcl
	m8=$$(echo 'source flow/split/settings.tcl; puts "--vdd $$m8_vdd_y --vss $$m8_vss_y"' | tclsh); \
	$(PYTHON_EXE) scripts/power_sources.py $(BUILD)/pdn.def $$m8 --out signoff/$(LEVEL).power.toml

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
ifneq ($(ECO_REDIRECT),1)
picture: $(FINAL)/cvf.def flow/picture.tcl flow/image.tcl $(FLOW_COMMON)
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen CVF_IMAGE_DEF=$(FINAL)/cvf.def CVF_IMAGE_WIDTH=1200 CVF_IMAGE_OUT=runs/$(LEVEL)_layout.png \
	    $(VIEWER) -gui -no_settings flow/picture.tcl 2>&1 | tee $(LOGS)/image_layout.log
	QT_QPA_PLATFORM=offscreen CVF_STAGE=final CVF_IMAGE_DEF=$(FINAL)/cvf.def CVF_IMAGE_WIDTH=1200 \
	    CVF_IMAGE_OUT=runs/$(LEVEL)_routed.png $(VIEWER) flow/image.tcl 2>&1 | tee $(LOGS)/image_routed.log
endif

$(BUILD)/images/%.png: $(BUILD)/%.odb flow/image.tcl
	@mkdir -p $(BUILD)/images $(LOGS)
	QT_QPA_PLATFORM=offscreen CVF_STAGE=$* $(VIEWER) flow/image.tcl 2>&1 | tee $(LOGS)/image_$*.log

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check-floorplan: $(BUILD)/dplace.odb scripts/check_floorplan.tcl
	CHECK_DEF=$(BUILD)/dplace.def $(VIEWER) scripts/check_floorplan.tcl 2>&1 \
	    | grep -v '^\[INFO ODB' | tee $(LOGS)/check_floorplan.log

# $(1) damage, $(2) layout, $(3) what the check must say, $(4) more environment
define floorplan_fails
	if $(4) CHECK_DEF=$(2) $(VIEWER) scripts/check_floorplan.tcl > $(BUILD)/check/$(1).log 2>&1; then \
	    echo "check_floorplan passed a damaged layout ($(1))"; exit 1; fi
	grep '$(3)' $(BUILD)/check/$(1).log
endef

# $(1) macro moved by $(2) and $(3) DEF units in x and y into $(4)
move_macro = awk -v name='$(1)' -v dx=$(2) -v dy=$(3) \
    '$$1 == "-" && $$2 == name && / FIXED / { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += dx; $$(i + 2) += dy; break } } {print}' \
    $(BUILD)/dplace.def > $(4) && ! cmp -s $(BUILD)/dplace.def $(4)

# The check must fail on a layout with one volume pin moved to the west edge.
# That of cvf_split must fail as well on a macro moved 0.024 um off the M4
# grid, a macro in front of another's pins, the top row removed, a die over
# the area goal, and a synthesized area under the starting utilization.
check-floorplan-fails: $(BUILD)/dplace.odb scripts/check_floorplan.tcl
	@mkdir -p $(BUILD)/check
	awk '/^    - vol_data\[0\] /{pin=1} pin && /PLACED/{sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( 0 44280 )"); pin=0} {print}' \
	    $(BUILD)/dplace.def > $(BUILD)/check/damaged.def
	grep -q 'PLACED ( 0 44280 )' $(BUILD)/check/damaged.def
	if CHECK_DEF=$(BUILD)/check/damaged.def $(VIEWER) scripts/check_floorplan.tcl \
	        > $(BUILD)/check/damaged.log 2>&1; then \
	    echo "check_floorplan passed a damaged layout"; exit 1; fi
	grep 'MISS.*wrong side.*vol_data\[0\]' $(BUILD)/check/damaged.log
ifeq ($(LEVEL),cvf_split)
	$(call move_macro,u_bank_b.u_macro_hi,0,24,$(BUILD)/check/macro_grid.def)
	$(call floorplan_fails,macro_grid,$(BUILD)/check/macro_grid.def,MISS.*off the 0.048 um grid: u_bank_b.u_macro_hi at y 2.184)
	$(call move_macro,u_bank_a.u_macro_hi,-4320,0,$(BUILD)/check/pin_clearance.def)
	$(call floorplan_fails,pin_clearance,$(BUILD)/check/pin_clearance.def,MISS.*u_bank_a.u_macro_hi in front of the east pins of u_bank_a.u_macro_lo)
	awk 'NR == FNR { if ($$1 == "ROW" && $$5 > top) top = $$5; next } !($$1 == "ROW" && $$5 == top)' \
	    $(BUILD)/dplace.def $(BUILD)/dplace.def > $(BUILD)/check/rows.def
	$(call floorplan_fails,rows,$(BUILD)/check/rows.def,MISS.*core has 271 row positions)
	grep 'MISS.*not a multiple of 8' $(BUILD)/check/rows.log
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 319680 79920 ) ;/' $(BUILD)/dplace.def > $(BUILD)/check/die_area.def
	$(call floorplan_fails,die_area,$(BUILD)/check/die_area.def,MISS.*die area [0-9.]* um2 over 24600)
	mkdir -p $(BUILD)/check/low_area/synth
	sed 's/^area .*/area 11000.0/' $(BUILD)/synth/results.txt > $(BUILD)/check/low_area/synth/results.txt
	! cmp -s $(BUILD)/synth/results.txt $(BUILD)/check/low_area/synth/results.txt
	$(call floorplan_fails,low_area,$(BUILD)/dplace.def,MISS.*starting utilization 48.8% below,CVF_BUILD=$(BUILD)/check/low_area)
endif

ci-flow: dplace reports check-floorplan check-floorplan-fails

clean:
	rm -rf $(BUILD)/synth $(BUILD)/equiv $(BUILD)/logs $(BUILD)/reports $(BUILD)/images $(BUILD)/check \
	    $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/scan_chains.txt \
	    $(BUILD)/final $(BUILD)/stream $(BUILD)/handoff

include ci.mk
include tools/equiv_rtl.mk
include rehearsal.mk
include eco/eco.mk
