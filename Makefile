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

$(BUILD)/floorplan.odb: $(BUILD)/synth/cvf.v flow/floorplan.tcl $(FLOW_COMMON) $(SDC)
$(BUILD)/pdn.odb:       $(BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
$(BUILD)/scan.odb:      $(BUILD)/pdn.odb flow/scan_swap.tcl $(FLOW_COMMON)
$(BUILD)/place.odb:     $(BUILD)/scan.odb flow/place.tcl $(FLOW_COMMON) $(SDC)
$(BUILD)/stitch.odb:    $(BUILD)/place.odb flow/stitch.tcl $(FLOW_COMMON)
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
PYTHON_EXE   ?= python3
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

HANDOFF := $(BUILD)/handoff
CORNERS := SS FF

handoff: $(HANDOFF)/cvf.lef $(foreach corner,$(CORNERS),$(HANDOFF)/cvf_$(corner).lib $(HANDOFF)/cvf.$(corner).spef) \
         $(HANDOFF)/cvf.v $(HANDOFF)/cvf.sdc $(HANDOFF)/cvf.gds

$(HANDOFF)/cvf.lef: $(FINAL)/cvf.def flow/views.tcl
	@mkdir -p $(HANDOFF) $(LOGS)
	CVF_VIEW=lef $(PNR) flow/views.tcl 2>&1 | tee $(LOGS)/views_lef.log

# Each corner's timing view is written in a session of its own.
$(HANDOFF)/cvf_%.lib: $(FINAL)/cvf.def flow/views.tcl
	@mkdir -p $(HANDOFF) $(LOGS)
	CVF_VIEW=$* $(PNR) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log

$(HANDOFF)/cvf.%.spef: $(FINAL)/cvf.def
	@mkdir -p $(HANDOFF)
	cp $(FINAL)/cvf.$*.spef $@

$(HANDOFF)/cvf.v $(HANDOFF)/cvf.sdc: $(HANDOFF)/%: $(FINAL)/cvf.def
	@mkdir -p $(HANDOFF)
	cp $(FINAL)/$* $@

$(HANDOFF)/cvf.gds: $(FINAL)/cvf.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

SIGNOFF     := signoff/cvf.toml
SIGNOFF_DIR := build/signoff

# The whole run, from synthesis to the stream, then the project's checks,
# which run even when sign-off fails; either failing fails the target.
CHECKS_MAKE := $(wildcard scripts/checks.mk)
CHECKS_RUN  := $(MAKE) -k -f Makefile $(if $(CHECKS_MAKE),-f $(CHECKS_MAKE)) checks

signoff: gds
	@mkdir -p $(SIGNOFF_DIR)
	status=0; \
	signoff run $(SIGNOFF) --out $(SIGNOFF_DIR)/cvf 2>&1 | tee $(SIGNOFF_DIR)/cvf.log || status=1; \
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

# The README's picture of the routed layout, committed under runs/.
picture: $(BUILD)/eco.odb flow/image.tcl
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen CVF_STAGE=eco CVF_IMAGE_WIDTH=1200 CVF_IMAGE_OUT=runs/cvf_layout.png \
	    $(VIEWER) flow/image.tcl 2>&1 | tee $(LOGS)/image_picture.log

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
