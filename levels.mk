# -----------------------------------------------------------------------------
# levels.mk    levels of the block and their build folders
# -----------------------------------------------------------------------------

# cvf, or the derivative cvf_split, whose banks are each two 256 x 64 macros
# and which has its own file list and build folder
LEVELS    := cvf cvf_split
LEVEL     ?= cvf

ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is one of $(LEVELS), not $(LEVEL))
endif

BUILD     ?= build/$(LEVEL)
RTL_FILES ?= $(if $(filter cvf_split,$(LEVEL)),rtl/files_split.f,rtl/files.f)

export CVF_LEVEL = $(LEVEL)

# Release 1.7 is a metal-only change of each level, eco/$(LEVEL).txt, laid on
# the routed layout of release 1.6 in $(BUILD)-eco (eco/eco.mk). The final
# layout, its views and its sign-off are made there. Inside that folder the
# stages of release 1.6 are inputs and are never remade.
ECO_CHANGE   := eco/$(LEVEL).txt
IN_ECO       := $(filter %-eco,$(BUILD))
ECO_REDIRECT := $(if $(IN_ECO),,$(if $(wildcard $(ECO_CHANGE)),1))
