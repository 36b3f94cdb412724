# -----------------------------------------------------------------------------
# checks.mk    layout and simulation checks beyond the sign-off
# -----------------------------------------------------------------------------

ifndef VIEWER
include tools/tools.mk
endif
include tools/checks.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

PYTHON        ?= python3
STAGE         ?= final
CHECK_THREADS ?= 1

# The derivative's check results stay in its own build folder.
include levels.mk

ifeq ($(LEVEL),cvf)
CHECKS        := build/checks/$(STAGE)
XPROP         := build/checks/xprop
else
CHECKS        := $(BUILD)/check/$(STAGE)
XPROP         := $(BUILD)/check/xprop
endif

# -----------------------------------------------------------------------------
# Inputs by stage
# -----------------------------------------------------------------------------

# The routed stage has its own netlist and, where extracted, its parasitics.
# Earlier stages are read from their DEF, and their netlist is written from it.
ifeq ($(STAGE),final)
CHECK_DEF     ?= $(BUILD)/final/cvf.def
CHECK_NETLIST ?= $(BUILD)/final/cvf.v
CHECK_SPEF    ?= $(BUILD)/final/cvf.SS.spef
else
CHECK_DEF     ?= $(BUILD)/$(STAGE).def
CHECK_NETLIST ?= $(CHECKS)/cvf.v
CHECK_SPEF    ?=
endif
CHECK_CHAINS  ?= $(BUILD)/scan_chains.txt
CHECK_PLACED  ?= $(BUILD)/dplace.def

# Stages before the clock tree are timed with ideal clocks.
PRE_TREE_STAGES := floorplan pdn scan place stitch dplace
CHECK_TREE      := $(if $(filter $(STAGE),$(PRE_TREE_STAGES)),0,1)

CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, \
                 asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                 asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                 asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SRAM_MODELS := rtl/models/fakeram_256x128.sv rtl/models/fakeram_256x64.sv

.PHONY: checks checks-fails check-stages check-fanout check-slvt check-clock check-clock-slew \
        check-spares check-scan check-xprop check-stages-fails check-fanout-fails check-slvt-fails \
        check-clock-fails check-clock-slew-fails check-spares-fails check-scan-fails check-xprop-fails \
        check-reset-path check-reset-path-fails

checks: check-stages check-fanout check-slvt check-clock check-clock-slew check-spares check-scan check-xprop \
        check-reset-path

checks-fails: check-stages-fails check-fanout-fails check-slvt-fails check-clock-fails \
              check-clock-slew-fails check-spares-fails check-scan-fails check-xprop-fails \
              check-reset-path-fails

# -----------------------------------------------------------------------------
# Layout checks
# -----------------------------------------------------------------------------

# $(1) script, $(2) log, $(3) layout, $(4) more environment
check_layout = CVF_BUILD=$(BUILD) CVF_THREADS=$(CHECK_THREADS) CHECK_TREE=$(CHECK_TREE) \
               CHECK_SPEF=$(CHECK_SPEF) CHECK_DEF=$(3) $(4) $(VIEWER) scripts/$(1) 2>&1 \
               | grep -v '^\[INFO ODB' | tee $(2)

# $(1) damage, $(2) damaged layout
damage_layout = CVF_BUILD=$(BUILD) CVF_THREADS=$(CHECK_THREADS) CHECK_DEF=$(CHECK_DEF) \
                CHECK_DAMAGE=$(1) CHECK_DAMAGED_DEF=$(2) $(VIEWER) scripts/damage_layout.tcl 2>&1 \
                | grep -v '^\[INFO ODB' | tee $(2:.def=.log)

check-stages check-fanout check-slvt check-clock: check-%:
	@mkdir -p $(CHECKS)
	$(call check_layout,check_$(subst -,_,$*).tcl,$(CHECKS)/check_$(subst -,_,$*).log,$(CHECK_DEF))

# A damaged layout alone, for the planted faults: $(DAMAGED_DEF) from $(CHECK_DEF)
DAMAGED_DEF ?= $(CHECKS)/fails/damaged.def
damage-%:
	@mkdir -p $(dir $(DAMAGED_DEF))
	$(call damage_layout,$*,$(DAMAGED_DEF))

# Bank A moved to the far end of the die: rank A of pass 1 must run over.
check-stages-fails:
	@mkdir -p $(CHECKS)/fails
	$(call damage_layout,stages,$(CHECKS)/fails/stages.def)
	if $(call check_layout,check_stages.tcl,$(CHECKS)/fails/check_stages.log,$(CHECKS)/fails/stages.def,CHECK_SPEF=); then \
	    echo "check_stages passed a damaged layout"; exit 1; fi
	grep -E '^pass1 A .* over ' $(CHECKS)/fails/check_stages.log

# A hundred and fifty flop inputs moved onto one advance-tree flop
check-fanout-fails:
	@mkdir -p $(CHECKS)/fails
	$(call damage_layout,fanout,$(CHECKS)/fails/fanout.def)
	if $(call check_layout,check_fanout.tcl,$(CHECKS)/fails/check_fanout.log,$(CHECKS)/fails/fanout.def); then \
	    echo "check_fanout passed a damaged layout"; exit 1; fi
	grep -F 'u_advance.leaf_q[0]' $(CHECKS)/fails/check_fanout.log

# Cells swapped to SLVT up to 40%.
check-slvt-fails:
	@mkdir -p $(CHECKS)/fails
	$(call damage_layout,slvt,$(CHECKS)/fails/slvt.def)
	if $(call check_layout,check_slvt.tcl,$(CHECKS)/fails/check_slvt.log,$(CHECKS)/fails/slvt.def); then \
	    echo "check_slvt passed a damaged layout"; exit 1; fi
	grep '^FAIL   check_slvt: SLVT' $(CHECKS)/fails/check_slvt.log

# The placed design has no clock tree, and in the damaged copy one register
# hangs on the clk port's net ahead of the tree.
check-clock-fails:
	@mkdir -p $(CHECKS)/fails
	if $(call check_layout,check_clock.tcl,$(CHECKS)/fails/check_clock.log,$(CHECK_PLACED)); then \
	    echo "check_clock passed a layout without a clock tree"; exit 1; fi
	grep 'no clock tree' $(CHECKS)/fails/check_clock.log
	$(call damage_layout,clock_bare,$(CHECKS)/fails/clock_bare.def)
	if $(call check_layout,check_clock.tcl,$(CHECKS)/fails/check_clock_bare.log,$(CHECKS)/fails/clock_bare.def); then \
	    echo "check_clock passed a register ahead of the tree"; exit 1; fi
	grep 'no clock tree (1 of ' $(CHECKS)/fails/check_clock_bare.log

# -----------------------------------------------------------------------------
# Reset assertion paths
# -----------------------------------------------------------------------------

# Reset pin, port and promise in ps: no beat is transferred on either stream
# at an edge 400 ps or more after rst_n falls (interface specification,
# section 6.1), and PREADY is 0 at every pclk edge 6 ns or more after
# presetn falls (section 6.2). The check takes each port's output budget off
# its promise and times the path at SS through the clear arcs.
RESET_PATHS ?= rst_n vol_ready 400 rst_n res_valid 400 presetn pready 6000

check-reset-path:
	@mkdir -p $(CHECKS)
	$(call check_layout,check_reset_path.tcl,$(CHECKS)/check_reset_path.log,$(CHECK_DEF),CHECK_RESET_PATHS='$(RESET_PATHS)')

# The promise of pready cut to 5,100 ps leaves a limit of 100 ps, below the
# delay of the synchronizer's clear arc alone, which must fail.
check-reset-path-fails:
	@mkdir -p $(CHECKS)/fails
	if $(call check_layout,check_reset_path.tcl,$(CHECKS)/fails/check_reset_path.log,$(CHECK_DEF),CHECK_RESET_PATHS='presetn pready 5100'); then \
	    echo "check_reset_path passed a limit of 100 ps on pready"; exit 1; fi
	grep -E '^path   presetn to pready .* limit +100.0 ps .* over by ' $(CHECKS)/fails/check_reset_path.log
	grep '^FAIL   check_reset_path: 1 of 1 reset paths over their limits at SS' $(CHECKS)/fails/check_reset_path.log

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# A layout changed on the metal layers is judged against the descriptions of
# its change, in the order made. The ECO folder of a level takes the level's
# own, and any other folder SPARES_UNCHANGED: empty judges the spares as
# inserted, none judges the layout as one that no change has touched.
# SPARES_START is the layout that a change started from, read for a net
# named by a pin that the change moves later.
SPARES_FOLDER    := $(patsubst %/,%,$(BUILD))
SPARES_UNCHANGED ?=
SPARES_CHANGE    ?= $(if $(filter $(LEVEL)-eco,$(notdir $(SPARES_FOLDER))),eco/$(LEVEL).txt,$(SPARES_UNCHANGED))
SPARES_START     ?= $(if $(filter %-eco %-rehearsal,$(SPARES_FOLDER)),$(patsubst %-rehearsal,%,$(patsubst %-eco,%,$(SPARES_FOLDER)))/final/cvf.def)

# $(1) change descriptions
spares_env = SPARES_CHANGE='$(strip $(1))' SPARES_START=$(SPARES_START)

check-spares:
	@mkdir -p $(CHECKS)
	$(call check_layout,check_spares.tcl,$(CHECKS)/check_spares.log,$(CHECK_DEF),$(call spares_env,$(SPARES_CHANGE)))

# An unused spare of the regs group, its first input moved from the tie net
# onto the output net of a regs register: a connection that only a change
# may make. The DEF is edited as text, so the routes stay as they were.
SPARES_UNNAMED_GROUP  ?= spare_rregs
SPARES_UNNAMED_SOURCE ?= u_regs.regs_q

damage-spare_unnamed:
	@mkdir -p $(dir $(DAMAGED_DEF))
	spare=$$(cat $(BUILD)/spares.txt \
	    $(foreach change,$(filter-out none,$(SPARES_CHANGE)),| $(PYTHON) scripts/spares_used.py --level $(LEVEL) /dev/stdin $(change) -) \
	    | awk '$$2 == "$(SPARES_UNNAMED_GROUP)" && $$3 !~ /^(TIELO|SDF)/ && $$7 != "used" { print $$1; exit }'); \
	test -n "$$spare" || { echo "damage: no unused spare in $(SPARES_UNNAMED_GROUP)"; exit 1; }; \
	awk -v spare="$$spare" -v tie=$(SPARES_UNNAMED_GROUP)_lo -v source='$(SPARES_UNNAMED_SOURCE)' \
	    -v report=$(DAMAGED_DEF:.def=.log) ' \
	    BEGIN { gsub(/\./, "\\.", source) } \
	    FNR == 1 { pass++ } \
	    /^NETS / { nets = 1 } \
	    /^END NETS/ { nets = 0 } \
	    nets && $$1 == "-" { net = $$2 } \
	    pass == 1 && nets && net == tie && pin == "" && match($$0, "\\( " spare " [^ )]+ \\)") { pin = substr($$0, RSTART, RLENGTH) } \
	    pass == 1 && nets && target == "" && match($$0, "\\( " source "[^ ]* QN \\)") { target = net } \
	    pass == 2 && nets && net == tie && pin != "" && (at = index($$0, pin)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin) + 1) } \
	    pass == 2 && nets && $$1 == "-" && $$2 == target { at = index($$0, "- "); $$0 = substr($$0, 1, at + 1) target " " pin substr($$0, at + 2 + length(target)) } \
	    pass == 2 { print } \
	    END { if (pin == "" || target == "") exit 1; print "damage: " pin " moved from " tie " onto " target > report } \
	    ' $(CHECK_DEF) $(CHECK_DEF) > $(DAMAGED_DEF).work
	mv $(DAMAGED_DEF).work $(DAMAGED_DEF)
	cat $(DAMAGED_DEF:.def=.log)

# $(1) damage, $(2) what check_spares must say of it, $(3) change descriptions
define spares_fails
	$(MAKE) --no-print-directory -f scripts/checks.mk damage-$(1) DAMAGED_DEF=$(CHECKS)/fails/$(1).def
	if $(call check_layout,check_spares.tcl,$(CHECKS)/fails/check_$(1).log,$(CHECKS)/fails/$(1).def,$(call spares_env,$(3))); then \
	    echo "check_spares passed a damaged layout ($(1))"; exit 1; fi
	grep '^FAIL   check_spares: .*$(2)' $(CHECKS)/fails/check_$(1).log
endef

# A spare's output on a register's data net, a logic group taken out, a
# spare flop stitched into a scan chain, and a spare connected where no
# change names it, judged as changed by nothing where the layout has no
# change of its own
check-spares-fails:
	@mkdir -p $(CHECKS)/fails
	$(call spares_fails,spare_output,connected output,$(SPARES_CHANGE))
	$(call spares_fails,spare_group,missing group,$(SPARES_CHANGE))
	$(call spares_fails,spare_scan,on a scan chain,$(SPARES_CHANGE))
	$(call spares_fails,spare_unnamed,connected by no change,$(or $(SPARES_CHANGE),none))

# -----------------------------------------------------------------------------
# Clock-path slew
# -----------------------------------------------------------------------------

# Each mode at each corner, one session apiece. The routed stage is read with
# the parasitics extracted at that corner, earlier stages with estimates.
CHECK_SDC_DIR ?= constraints
SLEW_SESSIONS ?= func:SS func:FF shift:SS shift:FF
ifeq ($(STAGE),final)
SLEW_SPEF      = $(BUILD)/final/cvf.$$corner.spef
endif

# $(1) layout, $(2) constraints folder, $(3) log folder. Every session runs,
# its result lines are printed, and any that fails fails the whole.
clock_slew_run = ( mkdir -p $(3); status=0; \
    for session in $(SLEW_SESSIONS); do \
        mode=$${session%:*}; corner=$${session\#*:}; log=$(3)/$$mode.$$corner.log; \
        $(call check_layout,check_clock_slew.tcl,$$log,$(1),CHECK_SDC=$(2)/cvf_$$mode.sdc CHECK_MODE=$$mode \
            CHECK_CORNER=$$corner CHECK_SPEF=$(SLEW_SPEF)) > /dev/null || status=1; \
        grep -E '^(clock|over|PASS|FAIL) ' $$log || { tail -5 $$log; status=1; }; \
        grep -q '^PASS ' $$log || status=1; \
    done; \
    exit $$status )

check-clock-slew:
	$(call clock_slew_run,$(CHECK_DEF),$(CHECK_SDC_DIR),$(CHECKS)/clock_slew)

# The limit cut to 20 ps in a copy of the constraints must fail every session.
# A copy of the layout with the clk buffer of most loads downsized must fail
# on the net of that buffer.
check-clock-slew-fails:
	@mkdir -p $(CHECKS)/fails/slew_sdc
	cp $(CHECK_SDC_DIR)/*.sdc $(CHECKS)/fails/slew_sdc/
	for mode in func shift; do \
	    echo 'set_max_transition 20 -clock_path [all_clocks]' >> $(CHECKS)/fails/slew_sdc/cvf_$$mode.sdc; done
	if $(call clock_slew_run,$(CHECK_DEF),$(CHECKS)/fails/slew_sdc,$(CHECKS)/fails/slew_limit); then \
	    echo "check_clock_slew passed a 20 ps limit"; exit 1; fi
	test $$(grep -l '^FAIL   check_clock_slew: .* over the 20 ps limit' $(CHECKS)/fails/slew_limit/*.log | wc -l) \
	    -eq $(words $(SLEW_SESSIONS))
	$(call damage_layout,clock_slew,$(CHECKS)/fails/clock_slew.def)
	if $(call clock_slew_run,$(CHECKS)/fails/clock_slew.def,$(CHECK_SDC_DIR),$(CHECKS)/fails/slew_layout); then \
	    echo "check_clock_slew passed a downsized clock buffer"; exit 1; fi
	net=$$(sed -n 's/^damage: .* on net \([^ ]*\) .*/\1/p' $(CHECKS)/fails/clock_slew.log); \
	test -n "$$net" && awk -v net="$$net" '$$1 == "over" && $$NF == net {print; found = 1} END {exit !found}' \
	    $(CHECKS)/fails/slew_layout/*.log

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

# $(1) netlist, $(2) work folder. The cell models exist in RVT only, so the
# simulated copy takes the RVT names; the function is the same in every Vt.
define scan_prepare
	@mkdir -p $(2)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)/cvf_sim.v
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(2)/cvf_sim.v tests/scan/tb_scan.sv > $(2)/files.f
endef

# $(1) netlist, $(2) work folder; the trace and the simulation must both pass.
define scan_run
	$(call scan_prepare,$(1),$(2))
	status=0; \
	$(PYTHON) tests/scan/scan_trace.py $(1) $(CHECK_CHAINS) $(2)/scan_chains.svh > $(2)/trace.log 2>&1 || status=1; \
	cat $(2)/trace.log; \
	$(call check_scan_sim,$(2)/files.f,$(2)) > $(2)/sim.log 2>&1 || status=1; \
	grep -q '^SCAN PASS' $(2)/sim.log || status=1; \
	grep -E '^chain|SCAN' $(2)/sim.log | tail -20; \
	if [ $$status = 0 ]; then echo "PASS   check_scan: 8 chains traced and shifted"; \
	else echo "FAIL   check_scan: see $(2)/trace.log and $(2)/sim.log"; fi; \
	exit $$status
endef

# $(1) damage, $(2) chain, $(3) work folder; the trace and the simulation must both fail.
define scan_fails
	@mkdir -p $(3)
	$(PYTHON) tests/scan/damage_chain.py $(1) $(2) $(CHECK_NETLIST) $(CHECK_CHAINS) $(3)/cvf.v
	$(call scan_prepare,$(3)/cvf.v,$(3))
	if $(PYTHON) tests/scan/scan_trace.py $(3)/cvf.v $(CHECK_CHAINS) $(3)/scan_chains.svh > $(3)/trace.log 2>&1; then \
	    echo "scan trace passed a damaged chain"; exit 1; fi
	grep MISS $(3)/trace.log
	if $(call check_scan_sim,$(3)/files.f,$(3)) > $(3)/sim.log 2>&1; then \
	    echo "scan simulation passed a damaged chain"; exit 1; fi
	grep -m3 -E '^chain [0-9]+ shift' $(3)/sim.log
	grep 'SCAN FAIL' $(3)/sim.log
endef

ifneq ($(STAGE),final)
$(CHECKS)/cvf.v: FORCE
	@mkdir -p $(CHECKS)
	CVF_BUILD=$(BUILD) CVF_THREADS=$(CHECK_THREADS) CHECK_DEF=$(CHECK_DEF) CHECK_VERILOG=$@ \
	    $(VIEWER) scripts/write_netlist.tcl 2>&1 | grep -v '^\[INFO ODB'
endif

FORCE:

check-scan: $(CHECK_NETLIST)
	$(call scan_run,$(CHECK_NETLIST),$(CHECKS)/scan)

# Chain 3 cut before its last flop, chain 5 with its first two flops swapped
check-scan-fails: $(CHECK_NETLIST)
	$(call scan_fails,cut,3,$(CHECKS)/fails/scan_cut)
	$(call scan_fails,swap,5,$(CHECKS)/fails/scan_swap)

# -----------------------------------------------------------------------------
# Four-state run of the RTL
# -----------------------------------------------------------------------------

# $(1) RTL file list, $(2) work folder
define xprop_prepare
	@mkdir -p $(2)
	cat $(1) rtl/models.f > $(2)/files.f
	echo tests/xprop/tb_xprop.sv >> $(2)/files.f
endef

check-xprop:
	$(call xprop_prepare,$(RTL_FILES),$(XPROP))
	$(call check_xprop_sim,$(XPROP)/files.f) > $(XPROP)/run.log 2>&1 \
	    || { grep -v 'Time:' $(XPROP)/run.log | tail -5; echo "FAIL   check_xprop"; exit 1; }
	grep '^XPROP PASS' $(XPROP)/run.log
	@echo "PASS   check_xprop: control outputs known after both resets"

# The reset of res_valid's flop removed in a copy of the packer
check-xprop-fails:
	@mkdir -p $(XPROP)/fails
	sed "s/res_valid <= 1'b0;/res_valid <= res_valid;/" rtl/cvf_out_pack.sv > $(XPROP)/fails/cvf_out_pack.sv
	! cmp -s rtl/cvf_out_pack.sv $(XPROP)/fails/cvf_out_pack.sv
	sed 's:^rtl/cvf_out_pack.sv:$(XPROP)/fails/cvf_out_pack.sv:' $(RTL_FILES) > $(XPROP)/fails/rtl.f
	grep -q '^$(XPROP)/fails/cvf_out_pack.sv' $(XPROP)/fails/rtl.f
	$(call xprop_prepare,$(XPROP)/fails/rtl.f,$(XPROP)/fails)
	if $(call check_xprop_sim,$(XPROP)/fails/files.f) > $(XPROP)/fails/run.log 2>&1; then \
	    echo "check_xprop passed an RTL without the reset of res_valid"; exit 1; fi
	grep -m3 'res_valid is' $(XPROP)/fails/run.log
	grep 'XPROP FAIL' $(XPROP)/fails/run.log
