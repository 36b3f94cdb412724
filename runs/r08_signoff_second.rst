.. -----------------------------------------------------------------------------
.. r08_signoff_second.rst    second whole sign-off, M1 kept free of wires
.. -----------------------------------------------------------------------------

=============================
r08: Second whole sign-off
=============================

1. Run
======

The layout of the RTL of 15:14 (run 12, +16.1 ps in the flow) was signed off
in full with ``--record``, which wrote ``runs/signoff.csv``. It took 15 min
46 s. The run is not clean: six minutes in, ``make handoff`` found the RTL
newer than the netlist and rebuilt the whole flow into ``build/cvf/final``
under it. The checks up to slack (230 s) read the layout of run 12, and
routing, drc, power, ir and rtl read its rebuild from the RTL of 15:18. No
make target of ``build/cvf`` may run while sign-off reads it.

2. Results
==========

23 checks passed, crossings among them after the entries of r05. Setup read
+17.2 ps and hold +6.4 ps on run 12. The table lists what failed.

============  ===============================================================
Check         Finding
============  ===============================================================
drc           1 marker of V0.M1.AUX.3 at (236.60, 66.28) um, inside a
              DECAPx10 under an M1 signal wire
bench         every run stops on the assertion at ``cvf_out_pack.sv:307``
coverage      cannot run, the workload run fails
rtl           113 of 7,341 registers differ (``cvf_dot9``), the RTL having
              changed after the netlist was made
goals         no bench figure, since the bench failed
============  ===============================================================

::

   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
   direction perpendicular to the M1 length' at (236.60, 66.28) in cvf; stock blocks have none

The project's checks (``scripts/checks.mk``) failed ``check_fanout``:
``u_pack.write_pointer_q[1]`` drives 24 sinks in the RTL, and its scan
output to the next flop of its chain makes 25. An SDFH flop has only QN, so
the chain adds a load wherever the flop stands in it; this needs 23 sinks at
most in the RTL or a rule that leaves the scan input out.

3. Fix
======

Detailed routing now starts on M2 (``route_bottom``), as the global route
always did, and reaches the M1 pins by vias. M1 carries no signal wire (0 um
against 540 um), and the deck found no marker of the rule in the next build.

=====================  =========  =========  ========  ==========
Build                  Setup SS   Hold       M1 wire   DRC markers
=====================  =========  =========  ========  ==========
RTL 15:14, M1 to M7    +17.2      +6.4       540 um    1
RTL 15:32, M2 to M7    +22.8      +6.2       0 um      0
=====================  =========  =========  ========  ==========

The second row is from ``--only slack,electrical`` and ``--only
drc,routing,lvs``, which passed. DRC draws 65 of the die's 324 windows, so a
second draw (``--seed 2``) was run too.
