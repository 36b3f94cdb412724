# -----------------------------------------------------------------------------
# equiv_rtl.mk    RTL against a reference commit, by eqcheck
# -----------------------------------------------------------------------------

EQUIV_REF       ?= 83aaeb1
EQUIV_RTL       := $(BUILD)/equiv_rtl
EQUIV_RTL_FAILS := $(BUILD)/equiv_rtl_fails
EQUIV_RTL_FAULT := tests/faults/equiv_bank_swap.patch

.PHONY: equiv-rtl-level equiv-rtl-fails-level

# The work tree's RTL of the level against that of EQUIV_REF
equiv-rtl-level: tools/equiv_rtl.sh tools/equiv.sh
	@mkdir -p $(LOGS)
	tools/equiv_rtl.sh $(EQUIV_REF) $(RTL_FILES) $(EQUIV_RTL) 2>&1 | tee $(LOGS)/equiv_rtl.log

# A copy of the RTL with the bank read tokens swapped must differ.
equiv-rtl-fails-level: tools/equiv_rtl.sh tools/equiv.sh $(EQUIV_RTL_FAULT)
	rm -rf $(EQUIV_RTL_FAILS)
	mkdir -p $(EQUIV_RTL_FAILS)/tree
	cp -r rtl $(EQUIV_RTL_FAILS)/tree/
	patch -s -p1 -d $(EQUIV_RTL_FAILS)/tree < $(EQUIV_RTL_FAULT)
	! diff -rq rtl $(EQUIV_RTL_FAILS)/tree/rtl > /dev/null
	if tools/equiv_rtl.sh $(EQUIV_REF) $(RTL_FILES) $(EQUIV_RTL_FAILS)/proof $(EQUIV_RTL_FAILS)/tree \
	        > $(EQUIV_RTL_FAILS)/equiv_rtl.log 2>&1; then \
	    echo "equivalence passed a damaged RTL"; exit 1; fi
	grep '^equiv-rtl: FAIL the candidate RTL differs' $(EQUIV_RTL_FAILS)/equiv_rtl.log
