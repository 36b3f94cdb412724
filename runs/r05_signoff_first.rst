.. -----------------------------------------------------------------------------
.. r05_signoff_first.rst    first whole sign-off run of the routed block
.. -----------------------------------------------------------------------------

=============================
r05: First whole sign-off
=============================

1. Run
======

The layout of the RTL of 14:44 (7,022 registers in the RTL, 6,419 scan and
plain flops placed) was signed off in full with
``signoff run signoff/cvf.toml --out build/signoff/full``. It took 17 min 46 s
(160 min of CPU) and ran beside other jobs. The RTL was edited again during
the run.

2. Results
==========

22 checks passed, among them placement, grid, routing, drc, lvs, power, ir,
clocks, sdc, constrained, exceptions, equiv, structure, gatesim and mutants.
The table lists what failed.

============  ===============================================================
Check         Finding
============  ===============================================================
slack         setup func SS -18.4 ps, ``u_line0.u_macro/rd_out[7]`` to
              ``u_spatial.g_lane[2].u_dot9.held_q[9]``, 146 endpoints
bench         every run stops on the assertion at ``cvf_out_pack.sv:301``
              (RTL being edited)
coverage      cannot run, the workload run fails
rtl           585 of 7,022 registers differ: the netlist was made from an
              earlier RTL than the one checked
crossings     the entries ``u_regs.*`` took the configuration copy as
              synchronizers
goals         no bench figure, since the bench failed
record        ``runs/signoff.csv`` has no row yet
============  ===============================================================

::

   figures: synth_cells=35872 die_area_um2=31371 core_area_um2=27885 cell_area_um2=6582.4
   wire_length_um=3.2034e+05 power_mw=55.482 setup_slack_ns=-0.018382 hold_slack_ns=0.007806

IR drop passed with 66 feed points a net at the assumed M8 crossings. DRC ran
on 65 of the die's 324 windows and found only the 18 rules that stock blocks
break (27,074 markers).

3. Fix
======

The crossing entries now name the synchronized levels (request, acknowledge,
status, Gray count) and the qualified configuration copy with its clear flag
one by one, from ``crossings/crossings.tsv`` of this run.
