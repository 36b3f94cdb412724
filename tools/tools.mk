# -----------------------------------------------------------------------------
# tools.mk    tools and command lines of the cvf flow
# -----------------------------------------------------------------------------

THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Synthesis: a Tcl script, with its inputs in CVF_FILES, CVF_SDC and CVF_OUT
SYNTH        = gatesyn --run-record $(BUILD)/synth/run.json tools/synth.tcl

# Layout: the OpenROAD Tcl of flow/, one script a stage
PNR          = laypnr -exit
PNR_HOOK     =

# Settings of laypnr's own for the timing views
VIEWS_HOOK   = tools/views_hook.tcl

# Pictures and the floorplan check read DEF in OpenROAD itself
VIEWER       = openroad -exit -no_init -no_splash

# Simulation: file list, C model and top
SIM          = poppy sim

# Equivalence: a job file written beside the netlist, run in the real folder
EQUIV          = eqcheck --config
EQUIV_RUN      = tools/equiv.sh
EQUIV_NETLISTS = tools/equiv_netlists.sh

export PLATFORM_DIR
export CVF_PNR_HOOK = $(PNR_HOOK)
