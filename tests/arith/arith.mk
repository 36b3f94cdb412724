# -----------------------------------------------------------------------------
# arith.mk    checks of the arithmetic modules
# -----------------------------------------------------------------------------

ARITH_BUILD   := build/arith
ARITH_TESTS   := tests/arith
ARITH_THREADS := 2
ARITH_TIMEOUT := 900

ARITH_RTL := rtl/cvf_pkg.sv rtl/models/ICGx1_ASAP7_75t_R.sv rtl/cvf_clock_gate.sv \
             rtl/cvf_shift_round.sv rtl/cvf_saturation.sv rtl/cvf_prefix_adder.sv rtl/cvf_dot9.sv rtl/cvf_requant.sv

ARITH_VERILATOR := verilator --binary --timing -j $(ARITH_THREADS) -Wno-fatal -Wno-lint -Wno-style

.PHONY: arith-check arith-sim arith-unknown arith-formal arith-formal-tree
.PHONY: arith-broken arith-broken-tree arith-synth

arith-check: arith-sim arith-unknown arith-formal arith-broken arith-rows arith-rows-broken
arith-check: arith-formal-sat arith-broken-sat

# -----------------------------------------------------------------------------
# Simulation against the behavioural references
# -----------------------------------------------------------------------------

# arith_sim_run: testbench, source list, build folder
define arith_sim_run
	rm -rf $(3)
	mkdir -p $(3)
	$(ARITH_VERILATOR) --top-module $(1) -Mdir $(3) $(2) \
	  $(ARITH_TESTS)/sim/arith_reference_pkg.sv $(ARITH_TESTS)/sim/$(1).sv > $(3)/build.log
	$(3)/V$(1)
endef

arith-sim:
	$(call arith_sim_run,tb_dot9,$(ARITH_RTL),$(ARITH_BUILD)/sim/dot9)
	$(call arith_sim_run,tb_requant,$(ARITH_RTL),$(ARITH_BUILD)/sim/requant)
	$(call arith_sim_run,tb_shift_round,$(ARITH_RTL),$(ARITH_BUILD)/sim/shift_round)

# Four-state run: masked taps with unknown operands must give a known sum
arith-unknown:
	mkdir -p $(ARITH_BUILD)/sim/unknown
	iverilog -g2012 -o $(ARITH_BUILD)/sim/unknown/tb.vvp $(ARITH_RTL) \
	  $(ARITH_TESTS)/sim/arith_reference_pkg.sv $(ARITH_TESTS)/sim/tb_dot9_unknown.sv
	vvp -n $(ARITH_BUILD)/sim/unknown/tb.vvp | tee $(ARITH_BUILD)/sim/unknown/run.log
	grep -q "tb_dot9_unknown: 0 errors" $(ARITH_BUILD)/sim/unknown/run.log

# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------

# arith_prove: sby file, task, work folder; passes only on PASS
define arith_prove
	timeout $(ARITH_TIMEOUT) sby -f -d $(3) $(1) $(2) > $(3).log 2>&1; \
	  status=$$?; tail -n 1 $(3).log; test $$status -eq 0
endef

arith-formal: arith-formal-shift-round
	mkdir -p $(ARITH_BUILD)/formal
	$(call arith_prove,$(ARITH_TESTS)/formal/dot9_parts.sby,booth,$(ARITH_BUILD)/formal/dot9_booth)
	$(call arith_prove,$(ARITH_TESTS)/formal/requant_parts.sby,booth,$(ARITH_BUILD)/formal/requant_booth)

# Rows with copied weights and scale against one copy, the final adders, every
# counter level on its own with its input rows cut free, and the level chains
# with their registers and ports
ARITH_DOT9_TREE    := level0 level1 level2 level3 level4 level5 level6 level7 rank
ARITH_REQUANT_TREE := level0 level1 level2 level3 rank

arith-formal-tree:
	mkdir -p $(ARITH_BUILD)/formal
	$(call arith_prove,$(ARITH_TESTS)/formal/dot9_parts.sby,copies,$(ARITH_BUILD)/formal/dot9_copies)
	$(call arith_prove,$(ARITH_TESTS)/formal/requant_parts.sby,copies,$(ARITH_BUILD)/formal/requant_copies)
	$(call arith_prove,$(ARITH_TESTS)/formal/prefix_adder.sby,width20,$(ARITH_BUILD)/formal/prefix_adder_width20)
	$(call arith_prove,$(ARITH_TESTS)/formal/prefix_adder.sby,width36,$(ARITH_BUILD)/formal/prefix_adder_width36)
	for task in $(ARITH_DOT9_TREE); do \
	  $(call arith_prove,$(ARITH_TESTS)/formal/dot9_tree.sby,$$task,$(ARITH_BUILD)/formal/dot9_tree_$$task) || exit 1; \
	done
	for task in $(ARITH_REQUANT_TREE); do \
	  $(call arith_prove,$(ARITH_TESTS)/formal/requant_tree.sby,$$task,$(ARITH_BUILD)/formal/requant_tree_$$task) || exit 1; \
	done

# -----------------------------------------------------------------------------
# Every check must fail on a broken copy
# -----------------------------------------------------------------------------

ARITH_BROKEN := $(ARITH_BUILD)/broken

# arith_expect_failure: command that must fail
define arith_expect_failure
	if $(1) > /dev/null 2>&1; then echo "check passed a broken copy: $(1)"; exit 1; else echo "failed as expected: $(1)"; fi
endef

arith-broken:
	rm -rf $(ARITH_BROKEN)
	mkdir -p $(ARITH_BROKEN)/rtl/models $(ARITH_BROKEN)/tests $(ARITH_BROKEN)/unknown/tests
	cp rtl/cvf_pkg.sv rtl/cvf_clock_gate.sv rtl/cvf_shift_round.sv rtl/cvf_saturation.sv rtl/cvf_prefix_adder.sv rtl/cvf_dot9.sv rtl/cvf_requant.sv $(ARITH_BROKEN)/rtl/
	cp rtl/models/ICGx1_ASAP7_75t_R.sv $(ARITH_BROKEN)/rtl/models/
	cp -r $(ARITH_TESTS) $(ARITH_BROKEN)/tests/
	# Flipped sign bit of the Booth rows, and rounding half down
	sed -i 's/~partial\[8\], partial\[7:0\]/partial[8], partial[7:0]/' $(ARITH_BROKEN)/rtl/cvf_dot9.sv
	sed -i 's/{{(PRODUCT_BITS-ROW_BITS){1.b0}}, ~sign,/{{(PRODUCT_BITS-ROW_BITS){1'"'"'b0}}, sign,/' $(ARITH_BROKEN)/rtl/cvf_requant.sv
	sed -i 's/assign round_up = half & (sticky | quotient\[0\]);/assign round_up = half \& sticky;/' $(ARITH_BROKEN)/rtl/cvf_shift_round.sv
	! cmp -s rtl/cvf_dot9.sv $(ARITH_BROKEN)/rtl/cvf_dot9.sv
	! cmp -s rtl/cvf_requant.sv $(ARITH_BROKEN)/rtl/cvf_requant.sv
	! cmp -s rtl/cvf_shift_round.sv $(ARITH_BROKEN)/rtl/cvf_shift_round.sv
	cd $(ARITH_BROKEN) && $(call arith_expect_failure,$(MAKE) -f tests/arith/arith.mk ARITH_BUILD=out arith-sim-dot9)
	cd $(ARITH_BROKEN) && $(call arith_expect_failure,$(MAKE) -f tests/arith/arith.mk ARITH_BUILD=out arith-sim-requant)
	cd $(ARITH_BROKEN) && $(call arith_expect_failure,$(MAKE) -f tests/arith/arith.mk ARITH_BUILD=out arith-sim-shift-round)
	mkdir -p $(ARITH_BROKEN)/unknown/rtl/models
	cp rtl/cvf_pkg.sv rtl/cvf_clock_gate.sv rtl/cvf_shift_round.sv rtl/cvf_saturation.sv rtl/cvf_prefix_adder.sv rtl/cvf_dot9.sv rtl/cvf_requant.sv $(ARITH_BROKEN)/unknown/rtl/
	cp rtl/models/ICGx1_ASAP7_75t_R.sv $(ARITH_BROKEN)/unknown/rtl/models/
	cp -r $(ARITH_TESTS) $(ARITH_BROKEN)/unknown/tests/
	cd $(ARITH_BROKEN)/unknown && $(call arith_expect_failure,$(MAKE) -f tests/arith/arith.mk ARITH_BUILD=out arith-unknown-broken)
	cd $(ARITH_BROKEN) && $(call arith_expect_failure,$(MAKE) -f tests/arith/arith.mk ARITH_BUILD=out arith-formal-shift-round)
	cd $(ARITH_BROKEN) && $(call arith_expect_failure,$(MAKE) -f tests/arith/arith.mk ARITH_BUILD=out arith-formal-dot9)
	cd $(ARITH_BROKEN) && $(call arith_expect_failure,$(MAKE) -f tests/arith/arith.mk ARITH_BUILD=out arith-formal-requant)

# Single checks, as run on the broken copy
.PHONY: arith-sim-dot9 arith-sim-requant arith-sim-shift-round arith-unknown-broken
.PHONY: arith-formal-shift-round arith-formal-dot9 arith-formal-requant

arith-sim-dot9:
	$(call arith_sim_run,tb_dot9,$(ARITH_RTL),$(ARITH_BUILD)/sim/dot9)

arith-sim-requant:
	$(call arith_sim_run,tb_requant,$(ARITH_RTL),$(ARITH_BUILD)/sim/requant)

arith-sim-shift-round:
	$(call arith_sim_run,tb_shift_round,$(ARITH_RTL),$(ARITH_BUILD)/sim/shift_round)

# The masked-tap check on a copy whose rows take in an unknown operand; the
# added term is 0 in two states, so only a four-state run can see it.
arith-unknown-broken:
	sed -i 's/({9{one \& ~negative}} \& single)/({9{one \& ~negative}} \& single) | (single ^ single)/' rtl/cvf_dot9.sv
	grep -q "single ^ single" rtl/cvf_dot9.sv
	$(MAKE) -f $(ARITH_TESTS)/arith.mk ARITH_BUILD=$(ARITH_BUILD) arith-unknown

# Result and saturation flag of both widths, then the covers of the range ends
ARITH_SHIFT_ROUND := pass1 pass2 pass1_cover pass2_cover

arith-formal-shift-round:
	mkdir -p $(ARITH_BUILD)/formal
	for task in $(ARITH_SHIFT_ROUND); do \
	  $(call arith_prove,$(ARITH_TESTS)/formal/shift_round.sby,$$task,$(ARITH_BUILD)/formal/shift_round_$$task) || exit 1; \
	done

arith-formal-dot9:
	mkdir -p $(ARITH_BUILD)/formal
	$(call arith_prove,$(ARITH_TESTS)/formal/dot9_parts.sby,booth,$(ARITH_BUILD)/formal/dot9_booth)

arith-formal-requant:
	mkdir -p $(ARITH_BUILD)/formal
	$(call arith_prove,$(ARITH_TESTS)/formal/requant_parts.sby,booth,$(ARITH_BUILD)/formal/requant_booth)

# -----------------------------------------------------------------------------
# Every tree proof must fail on a broken copy
# -----------------------------------------------------------------------------

ARITH_BROKEN_TREE := $(ARITH_BUILD)/broken_tree

# arith_refute: sby file, task, work folder; passes only on FAIL
define arith_refute
	timeout $(ARITH_TIMEOUT) sby -f -d $(3) $(1) $(2) > $(3).log 2>&1; \
	  if grep -q "DONE (FAIL" $(3).log; then echo "failed as expected: $(3)"; \
	  else tail -n 1 $(3).log; echo "proof did not fail on the broken copy: $(3)"; exit 1; fi
endef

# Only the first copy gives its share of the rows, the last counter of every
# level loses a term of its carry, the prefix adder takes a wrong span at its
# third level, the dot product bypasses its register and the requantizer
# decodes the shift one place off. Each proof sees only the fault in its own
# part.
arith-broken-tree:
	rm -rf $(ARITH_BROKEN_TREE)
	mkdir -p $(ARITH_BROKEN_TREE)/rtl/models $(ARITH_BROKEN_TREE)/tests $(ARITH_BROKEN_TREE)/out
	cp rtl/cvf_pkg.sv rtl/cvf_clock_gate.sv rtl/cvf_shift_round.sv rtl/cvf_saturation.sv rtl/cvf_prefix_adder.sv rtl/cvf_dot9.sv rtl/cvf_requant.sv $(ARITH_BROKEN_TREE)/rtl/
	cp rtl/models/ICGx1_ASAP7_75t_R.sv $(ARITH_BROKEN_TREE)/rtl/models/
	cp -r $(ARITH_TESTS) $(ARITH_BROKEN_TREE)/tests/
	sed -i 's/(selected\[copy\] & copy_bits(copy))/(selected[copy] \& copy_bits(0))/' $(ARITH_BROKEN_TREE)/rtl/cvf_dot9.sv $(ARITH_BROKEN_TREE)/rtl/cvf_requant.sv
	sed -i 's/| (a\[SUM_BITS-2:0\] & c\[SUM_BITS-2:0\]) |/| ((counter == COUNTERS - 1) ? 1'"'"'b0 : a[SUM_BITS-2:0] \& c[SUM_BITS-2:0]) |/' $(ARITH_BROKEN_TREE)/rtl/cvf_dot9.sv
	sed -i 's/| (a\[PRODUCT_BITS-2:0\] & c\[PRODUCT_BITS-2:0\]) |/| ((counter == COUNTERS - 1) ? 1'"'"'b0 : a[PRODUCT_BITS-2:0] \& c[PRODUCT_BITS-2:0]) |/' $(ARITH_BROKEN_TREE)/rtl/cvf_requant.sv
	sed -i 's/localparam int SPAN = 1 << level;/localparam int SPAN = (level == 2) ? 3 : 1 << level;/' $(ARITH_BROKEN_TREE)/rtl/cvf_prefix_adder.sv
	sed -i 's/assign level_in = held_q;/assign level_in = g_level[level-1].level_out;/' $(ARITH_BROKEN_TREE)/rtl/cvf_dot9.sv
	sed -i 's/pick_d\[value\] = shift == SHIFT2_BITS'"'"'(value);/pick_d[value] = shift == SHIFT2_BITS'"'"'(value + 1);/' $(ARITH_BROKEN_TREE)/rtl/cvf_requant.sv
	grep -q "copy_bits(0)" $(ARITH_BROKEN_TREE)/rtl/cvf_dot9.sv
	grep -q "copy_bits(0)" $(ARITH_BROKEN_TREE)/rtl/cvf_requant.sv
	grep -q "counter == COUNTERS - 1" $(ARITH_BROKEN_TREE)/rtl/cvf_dot9.sv
	grep -q "counter == COUNTERS - 1" $(ARITH_BROKEN_TREE)/rtl/cvf_requant.sv
	grep -q "(level == 2) ? 3" $(ARITH_BROKEN_TREE)/rtl/cvf_prefix_adder.sv
	! grep -q "assign level_in = held_q;" $(ARITH_BROKEN_TREE)/rtl/cvf_dot9.sv
	grep -q "(value + 1)" $(ARITH_BROKEN_TREE)/rtl/cvf_requant.sv
	cd $(ARITH_BROKEN_TREE) && $(call arith_refute,tests/arith/formal/dot9_parts.sby,copies,out/dot9_copies)
	cd $(ARITH_BROKEN_TREE) && $(call arith_refute,tests/arith/formal/requant_parts.sby,copies,out/requant_copies)
	cd $(ARITH_BROKEN_TREE) && $(call arith_refute,tests/arith/formal/prefix_adder.sby,width20,out/prefix_adder_width20)
	cd $(ARITH_BROKEN_TREE) && $(call arith_refute,tests/arith/formal/prefix_adder.sby,width36,out/prefix_adder_width36)
	cd $(ARITH_BROKEN_TREE) && for task in $(ARITH_DOT9_TREE); do \
	  $(call arith_refute,tests/arith/formal/dot9_tree.sby,$$task,out/dot9_tree_$$task); \
	done
	cd $(ARITH_BROKEN_TREE) && for task in $(ARITH_REQUANT_TREE); do \
	  $(call arith_refute,tests/arith/formal/requant_tree.sby,$$task,out/requant_tree_$$task); \
	done

# -----------------------------------------------------------------------------
# Stand-alone synthesis at the slow corner
# -----------------------------------------------------------------------------

arith-synth:
	mkdir -p $(ARITH_BUILD)/synth
	TMPDIR=/tmp tools/arith-synth.tcl cvf_dot9 $(ARITH_BUILD)/synth
	TMPDIR=/tmp tools/arith-synth.tcl cvf_requant $(ARITH_BUILD)/synth
	TMPDIR=/tmp tools/arith-synth.tcl cvf_shift_round $(ARITH_BUILD)/synth

# -----------------------------------------------------------------------------
# Booth rows against their sum
# -----------------------------------------------------------------------------

# The dot product rows of each tap are enumerated over all 65,536 weight and
# operand pairs, and the requantizer rows with a zero value over all 65,536
# scales. The proofs cover what the enumerations leave open.

ARITH_ROWS_BUILD   := $(ARITH_BUILD)/rows
ARITH_ROWS_TIMEOUT := 300

.PHONY: arith-rows arith-rows-dot9-sim arith-rows-dot9-formal
.PHONY: arith-rows-requant-sim arith-rows-requant-formal arith-rows-broken

arith-rows: arith-rows-dot9-sim arith-rows-dot9-formal arith-rows-requant-sim arith-rows-requant-formal

# arith_rows_prove: sby file, task, work folder; passes only on PASS
define arith_rows_prove
	mkdir -p $(dir $(3))
	timeout $(ARITH_ROWS_TIMEOUT) sby -f -d $(3) $(1) $(2) > $(3).log 2>&1; \
	  status=$$?; tail -n 1 $(3).log; test $$status -eq 0 && grep -q "DONE (PASS" $(3).log
endef

arith-rows-dot9-sim:
	$(call arith_sim_run,tb_dot9_rows,$(ARITH_RTL),$(ARITH_ROWS_BUILD)/sim/dot9_rows)

arith-rows-dot9-formal:
	$(call arith_rows_prove,$(ARITH_TESTS)/formal/dot9_rows.sby,,$(ARITH_ROWS_BUILD)/formal/dot9_rows)

arith-rows-requant-sim:
	$(call arith_sim_run,tb_requant_rows,$(ARITH_RTL),$(ARITH_ROWS_BUILD)/sim/requant_rows)

arith-rows-requant-formal:
	$(call arith_rows_prove,$(ARITH_TESTS)/formal/requant_rows.sby,,$(ARITH_ROWS_BUILD)/formal/requant_rows)

# -----------------------------------------------------------------------------
# Every row check must fail on a broken copy
# -----------------------------------------------------------------------------

ARITH_ROWS_BROKEN := $(ARITH_ROWS_BUILD)/broken

# arith_rows_copy: folder; fresh copy of the sources and checks
define arith_rows_copy
	rm -rf $(1)
	mkdir -p $(1)/tests
	cp --parents $(ARITH_RTL) $(1)/
	cp -r $(ARITH_TESTS) $(1)/tests/
endef

# arith_rows_expect_errors: copy, target, testbench; the testbench must run
# and count errors, so a copy that no longer compiles is not taken as a pass
define arith_rows_expect_errors
	if (cd $(1) && $(MAKE) -f tests/arith/arith.mk ARITH_ROWS_BUILD=out $(2)) > $(1).log 2>&1; then \
	  echo "check passed a broken copy: $(1)"; exit 1; fi
	grep -E "$(3): [0-9]+ checks, [1-9][0-9]* errors" $(1).log
	echo "failed as expected: $(1)"
endef

# The increment of the digit below one column too high, one bit of the sign
# constant flipped, the count row without the carry into its twos, a row
# taking the increment of the next tap, and a row with the sign bit where its
# inverse belongs
arith-rows-broken:
	rm -rf $(ARITH_ROWS_BROKEN)
	$(call arith_rows_copy,$(ARITH_ROWS_BROKEN)/dot9_increment)
	sed -i 's/digit_negative\[tap\]\[digit-1\]} << (2\*digit - 2)/digit_negative[tap][digit-1]} << (2*digit - 1)/' $(ARITH_ROWS_BROKEN)/dot9_increment/rtl/cvf_dot9.sv
	grep -q "(2\*digit - 1)" $(ARITH_ROWS_BROKEN)/dot9_increment/rtl/cvf_dot9.sv
	$(call arith_rows_expect_errors,$(ARITH_ROWS_BROKEN)/dot9_increment,arith-rows-dot9-sim,tb_dot9_rows)
	$(call arith_rows_copy,$(ARITH_ROWS_BROKEN)/dot9_constant)
	sed -i "s/SIGN_CONSTANT = 20'hd0300;/SIGN_CONSTANT = 20'hd0380;/" $(ARITH_ROWS_BROKEN)/dot9_constant/rtl/cvf_dot9.sv
	grep -q "20'hd0380" $(ARITH_ROWS_BROKEN)/dot9_constant/rtl/cvf_dot9.sv
	$(call arith_rows_expect_errors,$(ARITH_ROWS_BROKEN)/dot9_constant,arith-rows-dot9-sim,tb_dot9_rows)
	$(call arith_rows_copy,$(ARITH_ROWS_BROKEN)/dot9_count)
	sed -i 's/assign twos_bit    = count_carry\[0\] ^ count_carry\[1\] ^ count_carry\[2\] ^ twos_carry;/assign twos_bit    = count_carry[0] ^ count_carry[1] ^ count_carry[2];/' $(ARITH_ROWS_BROKEN)/dot9_count/rtl/cvf_dot9.sv
	! grep -q "count_carry\[2\] ^ twos_carry" $(ARITH_ROWS_BROKEN)/dot9_count/rtl/cvf_dot9.sv
	mkdir -p $(ARITH_ROWS_BROKEN)/dot9_count/out
	cd $(ARITH_ROWS_BROKEN)/dot9_count && $(call arith_refute,tests/arith/formal/dot9_rows.sby,,out/dot9_rows)
	$(call arith_rows_copy,$(ARITH_ROWS_BROKEN)/dot9_isolation)
	sed -i 's/digit_negative\[tap\]\[digit-1\]} << (2\*digit - 2)/digit_negative[(tap+1)%TAPS][digit-1]} << (2*digit - 2)/' $(ARITH_ROWS_BROKEN)/dot9_isolation/rtl/cvf_dot9.sv
	grep -q "(tap+1)%TAPS" $(ARITH_ROWS_BROKEN)/dot9_isolation/rtl/cvf_dot9.sv
	mkdir -p $(ARITH_ROWS_BROKEN)/dot9_isolation/out
	cd $(ARITH_ROWS_BROKEN)/dot9_isolation && $(call arith_refute,tests/arith/formal/dot9_rows.sby,,out/dot9_rows)
	$(call arith_rows_copy,$(ARITH_ROWS_BROKEN)/requant_increment)
	sed -i 's/digit_negative\[digit-1\]} << (2\*digit - 2)/digit_negative[digit-1]} << (2*digit - 1)/' $(ARITH_ROWS_BROKEN)/requant_increment/rtl/cvf_requant.sv
	grep -q "(2\*digit - 1)" $(ARITH_ROWS_BROKEN)/requant_increment/rtl/cvf_requant.sv
	$(call arith_rows_expect_errors,$(ARITH_ROWS_BROKEN)/requant_increment,arith-rows-requant-sim,tb_requant_rows)
	$(call arith_rows_copy,$(ARITH_ROWS_BROKEN)/requant_constant)
	sed -i "s/{13'b1010101010101, ~sign/{13'b1010101010111, ~sign/" $(ARITH_ROWS_BROKEN)/requant_constant/rtl/cvf_requant.sv
	grep -q "13'b1010101010111" $(ARITH_ROWS_BROKEN)/requant_constant/rtl/cvf_requant.sv
	$(call arith_rows_expect_errors,$(ARITH_ROWS_BROKEN)/requant_constant,arith-rows-requant-sim,tb_requant_rows)
	$(call arith_rows_copy,$(ARITH_ROWS_BROKEN)/requant_sign)
	sed -i 's/{{(PRODUCT_BITS-ROW_BITS){1.b0}}, ~sign,/{{(PRODUCT_BITS-ROW_BITS){1'"'"'b0}}, sign,/' $(ARITH_ROWS_BROKEN)/requant_sign/rtl/cvf_requant.sv
	! cmp -s rtl/cvf_requant.sv $(ARITH_ROWS_BROKEN)/requant_sign/rtl/cvf_requant.sv
	mkdir -p $(ARITH_ROWS_BROKEN)/requant_sign/out
	cd $(ARITH_ROWS_BROKEN)/requant_sign && $(call arith_refute,tests/arith/formal/requant_rows.sby,,out/requant_rows)

# -----------------------------------------------------------------------------
# Saturation count
# -----------------------------------------------------------------------------

# The count against a wide sum from reset by k-induction and by PDR, from any
# count near the wrap by k-induction, and the covers of both starts. The
# saturation flag is proved with the rounding shift above.
ARITH_SAT := reset wrap pdr reset_cover wrap_cover

.PHONY: arith-formal-sat arith-broken-sat

arith-formal-sat:
	mkdir -p $(ARITH_BUILD)/formal
	for task in $(ARITH_SAT); do \
	  $(call arith_prove,$(ARITH_TESTS)/formal/sat_acc.sby,$$task,$(ARITH_BUILD)/formal/sat_acc_$$task) || exit 1; \
	done

# -----------------------------------------------------------------------------
# Every saturation proof must fail on a broken copy
# -----------------------------------------------------------------------------

ARITH_BROKEN_SAT := $(ARITH_BUILD)/broken_sat

# arith_sat_copy: folder; fresh copy of the count, the shift and the checks
define arith_sat_copy
	rm -rf $(1)
	mkdir -p $(1)/rtl $(1)/tests $(1)/out
	cp rtl/cvf_sat_acc.sv rtl/cvf_pkg.sv rtl/cvf_shift_round.sv rtl/cvf_saturation.sv $(1)/rtl/
	cp -r $(ARITH_TESTS) $(1)/tests/
endef

# arith_not_proved: sby file, task, work folder; passes only on FAIL or
# UNKNOWN, so that a run that never finished is not taken as a refutation
define arith_not_proved
	timeout $(ARITH_TIMEOUT) sby -f -d $(3) $(1) $(2) > $(3).log 2>&1; \
	  if grep -E "DONE \((FAIL|UNKNOWN)" $(3).log; then echo "not proved, as expected: $(3)"; \
	  else tail -n 1 $(3).log; echo "proof did not fail on the broken copy: $(3)"; exit 1; fi
endef

# The count one bit narrower, the carry into its top bit lost, the flags
# ORed instead of added, a close that keeps the count, and the flag set for
# a quotient of -129 that rounds to -128. A run from reset cannot reach the
# top bit of the count, so the first two fail the proof from near the wrap,
# and from reset only their induction fails.
arith-broken-sat:
	rm -rf $(ARITH_BROKEN_SAT)
	$(call arith_sat_copy,$(ARITH_BROKEN_SAT)/narrow)
	sed -i 's/logic \[WIDTH-1:0\] count_q;/logic [WIDTH-2:0] count_q;/' $(ARITH_BROKEN_SAT)/narrow/rtl/cvf_sat_acc.sv
	grep -q "logic \[WIDTH-2:0\] count_q;" $(ARITH_BROKEN_SAT)/narrow/rtl/cvf_sat_acc.sv
	cd $(ARITH_BROKEN_SAT)/narrow && $(call arith_refute,tests/arith/formal/sat_acc.sby,wrap,out/sat_acc_wrap)
	cd $(ARITH_BROKEN_SAT)/narrow && $(call arith_not_proved,tests/arith/formal/sat_acc.sby,reset,out/sat_acc_reset)
	$(call arith_sat_copy,$(ARITH_BROKEN_SAT)/top_carry)
	sed -i 's/assign total = count_q + increment;/assign total = {count_q[WIDTH-1], count_q[WIDTH-2:0] + increment[WIDTH-2:0]};/' $(ARITH_BROKEN_SAT)/top_carry/rtl/cvf_sat_acc.sv
	grep -q "count_q\[WIDTH-1\], count_q\[WIDTH-2:0\]" $(ARITH_BROKEN_SAT)/top_carry/rtl/cvf_sat_acc.sv
	cd $(ARITH_BROKEN_SAT)/top_carry && $(call arith_refute,tests/arith/formal/sat_acc.sby,wrap,out/sat_acc_wrap)
	$(call arith_sat_copy,$(ARITH_BROKEN_SAT)/increment)
	sed -i 's/increment = increment + WIDTH.(flags\[flag\]);/increment = increment | WIDTH'"'"'(flags[flag]);/' $(ARITH_BROKEN_SAT)/increment/rtl/cvf_sat_acc.sv
	grep -q "increment = increment | " $(ARITH_BROKEN_SAT)/increment/rtl/cvf_sat_acc.sv
	cd $(ARITH_BROKEN_SAT)/increment && $(call arith_refute,tests/arith/formal/sat_acc.sby,reset,out/sat_acc_reset)
	cd $(ARITH_BROKEN_SAT)/increment && $(call arith_refute,tests/arith/formal/sat_acc.sby,pdr,out/sat_acc_pdr)
	$(call arith_sat_copy,$(ARITH_BROKEN_SAT)/close)
	sed -i 's/if (!rst_n || close) begin/if (!rst_n) begin/' $(ARITH_BROKEN_SAT)/close/rtl/cvf_sat_acc.sv
	! grep -q "rst_n || close" $(ARITH_BROKEN_SAT)/close/rtl/cvf_sat_acc.sv
	cd $(ARITH_BROKEN_SAT)/close && $(call arith_refute,tests/arith/formal/sat_acc.sby,reset,out/sat_acc_reset)
	$(call arith_sat_copy,$(ARITH_BROKEN_SAT)/low_end)
	sed -i 's/return range.outside & ~(round_up & low_ones & range.above_ones);/return range.outside;/' $(ARITH_BROKEN_SAT)/low_end/rtl/cvf_pkg.sv
	grep -q "return range.outside;" $(ARITH_BROKEN_SAT)/low_end/rtl/cvf_pkg.sv
	cd $(ARITH_BROKEN_SAT)/low_end && for task in $(ARITH_SHIFT_ROUND); do \
	  $(call arith_refute,tests/arith/formal/shift_round.sby,$$task,out/shift_round_$$task); \
	done
