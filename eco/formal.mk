# -----------------------------------------------------------------------------
# formal.mk    proofs of the CORE_RESET flag on the patched RTL
# -----------------------------------------------------------------------------

# Run from the project's root after make patched:
#   make -f eco/formal.mk eco-formal eco-formal-mutants

ECO_FORMAL_BUILD   := build/eco_formal
ECO_FORMAL_SBY     := eco/formal/core_reset.sby
ECO_FORMAL_TIMEOUT := 900
ECO_FORMAL_RTL     := build/patched/rtl
ECO_FORMAL_FILES   := $(ECO_FORMAL_RTL)/cvf_pkg.sv $(ECO_FORMAL_RTL)/cvf_sync.sv $(ECO_FORMAL_RTL)/cvf_apb_regs.sv

.DEFAULT_GOAL := eco-formal

.PHONY: eco-formal eco-formal-prove eco-formal-cover eco-formal-mutants eco-formal-check eco-formal-sources

eco-formal-check: eco-formal eco-formal-mutants

eco-formal: eco-formal-prove eco-formal-cover

eco-formal-sources:
	@for file in $(ECO_FORMAL_FILES); do \
	  test -f $$file || { echo "eco-formal: $$file is missing, run make patched"; exit 1; }; \
	done

# -----------------------------------------------------------------------------
# Proof and covers
# -----------------------------------------------------------------------------

# The clocks are free inputs (multiclock on), so every interleaving of clk
# and pclk edges is checked, and every register starts in any state. Each
# assertion relates registers that are loaded at the same edge, so the
# assertions are inductive in one time step. Depth 4 covers two edges of each
# clock in the base case, which is where every mutant below fails.

# eco_formal_pass: task, work folder; passes only on PASS
define eco_formal_pass
	mkdir -p $(dir $(2))
	timeout $(ECO_FORMAL_TIMEOUT) sby -f -d $(2) $(ECO_FORMAL_SBY) $(1) > $(2).log 2>&1; \
	  status=$$?; grep "summary: Elapsed clock time" $(2).log; tail -n 1 $(2).log; \
	  test $$status -eq 0 && grep -q "DONE (PASS" $(2).log
endef

eco-formal-prove: eco-formal-sources
	$(call eco_formal_pass,prove,$(ECO_FORMAL_BUILD)/patched/prove)

# Covers from any state, and from both resets
eco-formal-cover: eco-formal-sources
	$(call eco_formal_pass,cover_any,$(ECO_FORMAL_BUILD)/patched/cover_any)
	$(call eco_formal_pass,cover_reset,$(ECO_FORMAL_BUILD)/patched/cover_reset)

# -----------------------------------------------------------------------------
# Every mutant must fail the proof
# -----------------------------------------------------------------------------

ECO_FORMAL_MUTANTS := $(ECO_FORMAL_BUILD)/mutants

# eco_formal_copy: folder; the patched sources and the proof, laid out as in
# the project so that the proof runs unchanged
define eco_formal_copy
	rm -rf $(1)
	mkdir -p $(1)/$(ECO_FORMAL_RTL) $(1)/eco/formal $(1)/out
	cp $(ECO_FORMAL_FILES) $(1)/$(ECO_FORMAL_RTL)/
	cp eco/formal/core_reset.sv eco/formal/core_reset.sby $(1)/eco/formal/
endef

# eco_formal_fail: folder, assertion; passes only on FAIL with that
# assertion among the failed ones, so that a run that never finished or that
# failed elsewhere is not taken as a kill
define eco_formal_fail
	(cd $(1) && timeout $(ECO_FORMAL_TIMEOUT) sby -f -d out/prove eco/formal/core_reset.sby prove > out/prove.log 2>&1); \
	  grep "summary: Elapsed clock time" $(1)/out/prove.log; \
	  grep "Assert failed in" $(1)/out/prove.log | sort -u; \
	  if grep -q "DONE (FAIL" $(1)/out/prove.log && grep -Eq "basecase: .*Assert failed in formal_core_reset: $(2)( |$$)" $(1)/out/prove.log; then \
	    echo "failed as expected at $(2): $(1)"; \
	  else tail -n 1 $(1)/out/prove.log; echo "proof did not fail at $(2) on the mutant: $(1)"; exit 1; fi
endef

ECO_FORMAL_MUTANT_RTL = $(ECO_FORMAL_MUTANTS)/$(1)/$(ECO_FORMAL_RTL)/cvf_apb_regs.sv

# The clear wins over the reset in the same cycle, the copy of cfg_valid
# lacks its capture term, and the flag crosses through one stage or three.
# The copy without the capture term lags cfg_valid by one clk cycle only
# after the configuring capture, where the handshake allows no second
# capture, so only the copy's own assertion sees it.
eco-formal-mutants: eco-formal-sources
	$(call eco_formal_copy,$(ECO_FORMAL_MUTANTS)/clear_wins)
	sed -i 's/core_reset_q      <= ~rst_n | (core_reset_q & ~(capture & copy_clear_q & core_configured_q));/core_reset_q      <= (~rst_n | core_reset_q) \& ~(capture \& copy_clear_q \& core_configured_q);/' \
	  $(call ECO_FORMAL_MUTANT_RTL,clear_wins)
	grep -q "(~rst_n | core_reset_q) & ~(capture" $(call ECO_FORMAL_MUTANT_RTL,clear_wins)
	$(call eco_formal_fail,$(ECO_FORMAL_MUTANTS)/clear_wins,reset_sets)
	$(call eco_formal_copy,$(ECO_FORMAL_MUTANTS)/no_capture)
	sed -i 's/core_configured_q <= rst_n & (cfg_valid | capture);/core_configured_q <= rst_n \& cfg_valid;/' \
	  $(call ECO_FORMAL_MUTANT_RTL,no_capture)
	grep -q "core_configured_q <= rst_n & cfg_valid;" $(call ECO_FORMAL_MUTANT_RTL,no_capture)
	$(call eco_formal_fail,$(ECO_FORMAL_MUTANTS)/no_capture,configured_copy)
	$(call eco_formal_copy,$(ECO_FORMAL_MUTANTS)/one_stage)
	sed -i 's/core_reset_sync   <= ~core_reset_meta_n;/core_reset_sync   <= core_reset_q;/' \
	  $(call ECO_FORMAL_MUTANT_RTL,one_stage)
	grep -q "core_reset_sync   <= core_reset_q;" $(call ECO_FORMAL_MUTANT_RTL,one_stage)
	$(call eco_formal_fail,$(ECO_FORMAL_MUTANTS)/one_stage,second_stage)
	$(call eco_formal_copy,$(ECO_FORMAL_MUTANTS)/three_stages)
	sed -i -e 's/^  logic        core_reset_sync;/&\n  logic        core_reset_extra_q;/' \
	  -e 's/core_reset_sync   <= ~core_reset_meta_n;/core_reset_extra_q <= ~core_reset_meta_n;\n    core_reset_sync   <= core_reset_extra_q;/' \
	  $(call ECO_FORMAL_MUTANT_RTL,three_stages)
	grep -q "^  logic        core_reset_extra_q;" $(call ECO_FORMAL_MUTANT_RTL,three_stages)
	grep -q "core_reset_sync   <= core_reset_extra_q;" $(call ECO_FORMAL_MUTANT_RTL,three_stages)
	$(call eco_formal_fail,$(ECO_FORMAL_MUTANTS)/three_stages,second_stage)
