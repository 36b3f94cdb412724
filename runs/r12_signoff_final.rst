.. -----------------------------------------------------------------------------
.. r12_signoff_final.rst    whole sign-off of the balanced clock tree
.. -----------------------------------------------------------------------------

===========================================
r12: Whole sign-off of the balanced tree
===========================================

1. Runs
=======

Two whole runs were made on the RTL of commit ecd938c (four lanes). First,
``make signoff`` in a fresh clone of commit f9a8a56 rebuilt everything from
synthesis to GDS and gave SIGNOFF PASS with 29 checks passed; its record
check found every figure within 2% of run 17's record, so the flow repeats
exactly at eight threads. Second, after the gated branches were balanced
(r11, commit f0ab96c), ``make gds`` rebuilt ``build/cvf`` and
``signoff run signoff/cvf.toml --record --out build/signoff/full`` signed
off run 21 and renewed ``runs/signoff.csv``. It took about 14 minutes.

2. Results
==========

The table compares the two layouts.

==========================  ==============  ==============
Figure                      Run 17          Run 21
==========================  ==============  ==============
Verdict                     PASS, 28        PASS, 28
Setup at SS (ps)            +15.5           +7.5
Hold at FF (ps)             +4.6            +4.1
Placed cells                53,035          53,057
Utilization (%)             49.5            49.5
Power (mW)                  61.9            61.7
IR drop (%)                 2.31            2.38
Sign-off clock skew (ps)    41.5            34.1
check_clock skew (ps)       63.4            41.6
check_clock insertion (ps)  323.8           300.1
Mutants caught (%)          93.3            96.7
==========================  ==============  ==============

::

   figures: synth_cells=44997 cell_area_um2=8082.3 wire_length_um=3.691e+05
   power_mw=61.686 setup_slack_ns=0.007489 hold_slack_ns=0.004101
   SIGNOFF PASS cvf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks on run 21: stages 89.5% to 94.6% of the period, at
most 23 sinks a flop, SLVT 31.6%, eight chains shifted, no unknown control
output. check_clock fails, with the SRAM clock pins now the earliest sinks:

::

   earliest       258.5  u_bank_b.u_macro/clk
   latest         300.1  u_seq.weight2_c_q[32]$_DFF_P_/CLK
   FAIL   check_clock: skew 41.6 ps over 30, insertion 300.1 ps over 300

3. Open
=======

The plan's clock budgets stay open in ``signoff/pending`` with these
figures. The next steps are the memory chains set on extracted arrivals in
the ECO stage, and the 25 ps spread inside the spatial pass's control-gate
branch (r11). The one remaining mutant survivor is bit 12 of the frame
counter's synchronizer, which 4,096 frames would reach in about 124 s of
simulation, beyond the testbench's 40 s budget.
