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

.PHONY: synth equiv floorplan pdn scan place stitch dplace reports images \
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

$(BUILD)/floorplan.odb: $(BUILD)/synth/cvf.v flow/floorplan.tcl $(FLOW_COMMON) $(SDC)
$(BUILD)/pdn.odb:       $(BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
$(BUILD)/scan.odb:      $(BUILD)/pdn.odb flow/scan_swap.tcl $(FLOW_COMMON)
$(BUILD)/place.odb:     $(BUILD)/scan.odb flow/place.tcl $(FLOW_COMMON) $(SDC)
$(BUILD)/stitch.odb:    $(BUILD)/place.odb flow/stitch.tcl $(FLOW_COMMON)
$(BUILD)/dplace.odb:    $(BUILD)/stitch.odb flow/dplace.tcl $(FLOW_COMMON) $(SDC)

$(BUILD)/scan.odb:
	@mkdir -p $(LOGS)
	$(PNR) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/scan.log

$(BUILD)/%.odb:
	@mkdir -p $(LOGS)
	$(PNR) flow/$*.tcl 2>&1 | tee $(LOGS)/$*.log

# -----------------------------------------------------------------------------
# Reports and pictures
# -----------------------------------------------------------------------------

reports: $(BUILD)/reports/place.timing.txt $(BUILD)/reports/dplace.timing.txt

$(BUILD)/reports/%.timing.txt: $(BUILD)/%.odb flow/report.tcl $(FLOW_COMMON)
	@mkdir -p $(LOGS)
	CVF_STAGE=$* $(PNR) flow/report.tcl 2>&1 | tee $(LOGS)/report_$*.log
	@head -3 $@; cat $(BUILD)/reports/$*.area.txt

images: $(BUILD)/images/floorplan.png $(BUILD)/images/pdn.png $(BUILD)/images/dplace.png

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
	    $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/scan_chains.txt
