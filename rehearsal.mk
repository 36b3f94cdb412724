# -----------------------------------------------------------------------------
# rehearsal.mk    metal-only ECO rehearsal on a scratch build
# -----------------------------------------------------------------------------

# The routed layout of $(BUILD) is copied into a scratch build beside it,
# changed there by flow/metal_eco.tcl from the level's description, written
# out and streamed as the flow does, and judged against the unchanged final
# DEF. Nothing of $(BUILD) is written, and no stage of it is run.

REHEARSAL         := $(patsubst %/,%,$(BUILD))-rehearsal
REHEARSAL_CHANGE  := flow/metal/rehearsal_$(LEVEL).txt
REHEARSAL_SIGNOFF := signoff/rehearsal_$(LEVEL).toml
REHEARSAL_CHECKS  := frozen,routing,drc,lvs,slack,clocks,electrical
REHEARSAL_LOGS    := $(REHEARSAL)/logs

# Files of $(BUILD) that the stage, final.tcl, the stream and sign-off read
REHEARSAL_INPUTS  := eco.odb final/cvf.def synth/cvf.v scan_chains.txt spares.txt

.PHONY: rehearsal rehearsal-copy rehearsal-eco rehearsal-signoff

rehearsal: rehearsal-signoff

rehearsal-copy:
	for file in $(REHEARSAL_INPUTS); do \
	    test -f $(BUILD)/$$file || { echo "rehearsal: $(BUILD)/$$file missing"; exit 1; }; done
	rm -rf $(REHEARSAL)
	mkdir -p $(REHEARSAL)/start $(REHEARSAL)/synth $(REHEARSAL_LOGS)
	cp $(BUILD)/eco.odb $(REHEARSAL)/start/eco.odb
	cp $(BUILD)/synth/cvf.v $(REHEARSAL)/synth/cvf.v
	cp $(BUILD)/scan_chains.txt $(BUILD)/spares.txt $(REHEARSAL)/

# The stage reads start/eco.odb and saves the changed layout as eco.odb,
# which final.tcl and the stream then take as the flow's own. eco.odb is
# given to make as old, so that no earlier stage is asked for.
rehearsal-eco: rehearsal-copy
	CVF_BUILD=$(REHEARSAL) CVF_CHANGE=$(REHEARSAL_CHANGE) \
	    $(PNR) flow/metal_eco.tcl 2>&1 | tee $(REHEARSAL_LOGS)/metal_eco.log
	$(MAKE) BUILD=$(REHEARSAL) -o $(REHEARSAL)/eco.odb gds

# Sign-off and the clock checks both run, and either failing fails the target.
rehearsal-signoff: rehearsal-eco
	status=0; \
	signoff run $(REHEARSAL_SIGNOFF) --only $(REHEARSAL_CHECKS) -j $(THREADS) \
	    -D build=$(REHEARSAL) -D start=$(BUILD) --out $(REHEARSAL)/signoff \
	    2>&1 | tee $(REHEARSAL_LOGS)/signoff.log || status=1; \
	$(MAKE) -k -f scripts/checks.mk check-clock check-clock-slew BUILD=$(REHEARSAL) \
	    CHECKS=$(REHEARSAL)/check/final 2>&1 | tee $(REHEARSAL_LOGS)/checks.log || status=1; \
	exit $$status
