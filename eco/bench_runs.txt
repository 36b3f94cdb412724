# -----------------------------------------------------------------------------
# bench_runs.txt    testbench runs of release 1.7, one a line
# -----------------------------------------------------------------------------
workload   +test=workload
stalls     +test=stalls +seed=1
waitvalid  +test=waitvalid +seed=1
idle       +test=idle
sizes      +test=sizes +seed=1
configs    +test=configs
extremes   +test=extremes
framing    +test=framing +seed=1
regs       +test=regs
resets     +test=resets +seed=1
resets2    +test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2
reset_min  +test=reset_min +seed=3 +verilator+rand+reset+2 +verilator+seed+3
core_reset +test=core_reset +seed=5 +verilator+rand+reset+2 +verilator+seed+5
