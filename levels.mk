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
