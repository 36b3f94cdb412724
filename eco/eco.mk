# -----------------------------------------------------------------------------
# eco.mk    release 1.7: STATUS[3] CORE_RESET, made on the metal layers of
#           the routed layouts of release 1.6
# -----------------------------------------------------------------------------

# The RTL, testbench and model of release 1.6 stay as they are in rtl/, tb/
# and model/, so that the stages rebuild the layouts of release 1.6 byte for
# byte. The change is made on copies: make patched copies those three
# folders to $(PATCHED) and applies the patches of eco/ to them, in name
# order. The file lists of the copy name the copied sources, and design.json
# and design_split.json name the copy.

PATCHED       := build/patched
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
PATCHED_FROM  := $(shell find rtl tb model -type f 2>/dev/null)
PATCHED_STAMP := $(PATCHED)/patched.txt
PATCHED_LISTS := $(PATCHED)/rtl/files.f $(PATCHED)/rtl/files_split.f $(PATCHED)/rtl/models.f

.PHONY: patched

patched: $(PATCHED_STAMP)

# The copy is made in a folder of its own and takes only the files whose
# content changed, so that a file that stays the same keeps its date and
# nothing reads a half-patched tree. A patch that does not apply exactly (no
# fuzz) fails the target and leaves the copy as it was.
PATCHED_WORK := $(PATCHED).work

$(PATCHED_STAMP): $(ECO_PATCHES) $(PATCHED_FROM) eco/eco.mk
	rm -rf $(PATCHED_WORK)
	mkdir -p $(PATCHED_WORK)
	cp -r rtl tb model $(PATCHED_WORK)/
	for file in $(ECO_PATCHES); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $(PATCHED_WORK) < $$file \
	        || { echo "patched: $$file does not apply"; exit 1; }; \
	done
	sed -i 's:^rtl/:$(PATCHED)/rtl/:' $(PATCHED_LISTS:$(PATCHED)/%=$(PATCHED_WORK)/%)
	for list in $(PATCHED_LISTS); do \
	    sed -e 's://.*::' -e 's:#.*::' $(PATCHED_WORK)/$${list#$(PATCHED)/} | awk 'NF' | while read -r file; do \
	        test -f "$(PATCHED_WORK)/$${file#$(PATCHED)/}" || { echo "patched: $$list names $$file, which is missing"; exit 1; }; \
	    done || exit 1; \
	done
	mkdir -p $(PATCHED)
	rsync -rc --delete --exclude $(notdir $(PATCHED_STAMP)) $(PATCHED_WORK)/ $(PATCHED)/
	rm -rf $(PATCHED_WORK)
	{ echo "# Written by make patched (eco/eco.mk): rtl/, tb/ and model/ with these patches"; \
	  for file in $(ECO_PATCHES); do sha256sum $$file; done; } > $@.work
	mv $@.work $@

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

ifeq ($(IN_ECO),)

# The level's build folder holds release 1.6, laid out by the stages from
# rtl/. Its routed database is copied into $(ECO_BUILD) as the start, the
# level's change description is applied there by flow/metal_eco.tcl, and the
# final stage, the stream and the hand-off views are written from the
# changed database. Inside $(ECO_BUILD) the stages of release 1.6 have no
# rule (Makefile), so the copied files are taken as they are.
ECO_BUILD    := $(patsubst %/,%,$(BUILD))-eco
ECO_CHANGE   := eco/$(LEVEL).txt
ECO_LOGS     := $(ECO_BUILD)/logs
ECO_RTL      := $(PATCHED)/rtl/$(notdir $(RTL_FILES))
ECO_COPIES   := dplace.odb dplace.def scan_chains.txt
ECO_MAKE     := $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES=$(ECO_RTL)

.PHONY: eco-synth eco-layout eco-equiv eco-equiv-fails

# The patched RTL, synthesized as the reference of the change's netlist
eco-synth: $(ECO_BUILD)/synth/cvf.v

# The patched sources are known once make patched has run, and the RTL
# patch stands for them before.
ECO_RTL_SOURCES := $(shell sed -e 's://.*::' -e 's:#.*::' $(ECO_RTL) 2>/dev/null)

$(ECO_BUILD)/synth/cvf.v: eco/rtl.patch $(ECO_RTL_SOURCES) $(SDC) tools/synth.tcl tools/tools.mk | $(PATCHED_STAMP)
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES=$(ECO_RTL) synth

$(ECO_COPIES:%=$(ECO_BUILD)/%): $(ECO_BUILD)/%: $(BUILD)/eco.odb
	@mkdir -p $(@D)
	cp $(BUILD)/$* $@

# The spares of release 1.6, with those that the change uses marked
$(ECO_BUILD)/spares.txt: $(BUILD)/eco.odb $(ECO_CHANGE) scripts/spares_used.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/spares_used.py $(BUILD)/spares.txt $(ECO_CHANGE) > $@.work
	mv $@.work $@

$(ECO_BUILD)/start/eco.odb: $(BUILD)/eco.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/start/eco.odb $(ECO_CHANGE) flow/metal_eco.tcl $(FLOW_COMMON) $(SDC) \
                      $(ECO_COPIES:%=$(ECO_BUILD)/%) $(ECO_BUILD)/spares.txt
	@mkdir -p $(ECO_LOGS)
	CVF_BUILD=$(ECO_BUILD) CVF_CHANGE=$(ECO_CHANGE) $(PNR) flow/metal_eco.tcl 2>&1 | tee $(ECO_LOGS)/metal_eco.log

eco-layout: $(ECO_BUILD)/eco.odb $(ECO_BUILD)/synth/cvf.v
	$(ECO_MAKE) gds

# The project's proof of the changed netlist against the patched RTL, in two
# steps: the patched RTL's synthesis against that RTL, then the changed
# netlist against the synthesis. In one step the proof found no relation
# between the registers. Release 1.6's netlist against the same synthesis
# must show a difference, in STATUS[3].
eco-equiv: eco-layout
	@mkdir -p $(ECO_LOGS)
	$(EQUIV_RUN) $(ECO_BUILD) $(ECO_RTL) 2>&1 | tee $(ECO_LOGS)/equiv_synth.log
	$(EQUIV_NETLISTS) $(ECO_BUILD)/equiv_final $(ECO_BUILD)/synth/cvf.v $(ECO_BUILD)/final/cvf.v \
	    2>&1 | tee $(ECO_LOGS)/equiv_final.log

eco-equiv-fails: eco-layout $(FINAL)/cvf.def
	@mkdir -p $(ECO_BUILD)/check
	if $(EQUIV_NETLISTS) $(ECO_BUILD)/check/equiv_base $(ECO_BUILD)/synth/cvf.v $(FINAL)/cvf.v \
	        > $(ECO_BUILD)/check/equiv_base.log 2>&1; then \
	    echo "equivalence passed the netlist of release 1.6 against the patched synthesis"; exit 1; fi
	grep '^equiv: FAIL .* differs from ' $(ECO_BUILD)/check/equiv_base.log

# -----------------------------------------------------------------------------
# Targets of the released layout
# -----------------------------------------------------------------------------

# Sign-off, hand-off, the committed views, their read-back and the pictures
# act on the changed layout. Sign-off first records the hashes of both final
# DEFs, then runs in $(ECO_BUILD) against release 1.6's final DEF, and the
# project's proof of the changed netlist follows.
ifeq ($(ECO_REDIRECT),1)
handoff-level views-level read-views-level read-views-fails-level picture: eco-layout
	$(ECO_MAKE) $@

signoff-level: eco-layout $(FINAL)/cvf.def
	@mkdir -p $(ECO_LOGS)
	sha256sum $(FINAL)/cvf.def $(ECO_BUILD)/final/cvf.def | tee $(ECO_LOGS)/def_sha256.txt
	status=0; \
	$(ECO_MAKE) signoff-level || status=1; \
	$(MAKE) --no-print-directory eco-equiv eco-equiv-fails || status=1; \
	exit $$status
endif
endif
