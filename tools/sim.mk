# -----------------------------------------------------------------------------
# sim.mk    simulator command lines of the testbench
# -----------------------------------------------------------------------------

ifndef SIM_MK_INCLUDED
SIM_MK_INCLUDED := 1

SIM_THREADS ?= 3

# Two-state builds, with the options the sign-off gives Verilator
BENCH_OPTIONS   = --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-TIMESCALEMOD
BENCH_VERILATE  = poppy verilate $(BENCH_OPTIONS) -j $(SIM_THREADS)
BENCH_VERILATOR = verilator $(BENCH_OPTIONS) -j $(SIM_THREADS)

# Four-state run of one test, compiled and run at once
BENCH_XSTATE    = poppy sim --timescale 1ns/1ps --threads 1

endif
