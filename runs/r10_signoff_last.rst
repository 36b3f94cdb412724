.. -----------------------------------------------------------------------------
.. r10_signoff_last.rst    last two whole sign-off runs
.. -----------------------------------------------------------------------------

=============================
r10: Last whole sign-offs
=============================

1. Runs
=======

Both runs were started with nothing else writing ``build/cvf``, as
``signoff run signoff/cvf.toml --record --out build/signoff/full``, and
renewed ``runs/signoff.csv``. The first signed off run 15 (SLVT clock gates,
RTL of 15:33). The second signed off run 17: the RTL's own clock gates, the
measured memory chains, and the RTL of 16:22, which fixed the packer's
assertion and grew the design to 53,035 cells and 7,839 flops.

2. Results
==========

The table compares the two runs.

========================  ===================  ===================
Figure                    Run 15               Run 17
========================  ===================  ===================
Verdict                   FAIL, 25 passed      PASS, 28 passed
Failed                    bench, coverage,     none
                          goals
Setup (ns)                +0.0032              +0.0155
Hold (ns)                 +0.0070              +0.0046
Cell area (um2)           6,934.7              8,077.3
Wire length (um)          349,110              369,060
Power (mW)                55.9                 61.9
Result rate (per kcycle)  .                    3,409.4 (goal 1,768)
Run time                  17 min 17 s          14 min 11 s
========================  ===================  ===================

::

   figures: bench_entries_per_kcycle=3409.4 synth_cells=44997 cell_area_um2=8077.3
   wire_length_um=3.6906e+05 power_mw=61.868 setup_slack_ns=0.015547 hold_slack_ns=0.004625
   SIGNOFF PASS cvf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

IR drop passed at the 66 assumed M8 crossings a net, and DRC passed on its
draw of 65 of the 324 windows. ``record`` is not applicable in a run that
writes the record; the next run without ``--record`` compares against it.

3. Open
=======

The project's checks on run 17 pass but for check_clock (skew 63.4 ps,
insertion 323.8 ps, limits 30 and 300). ``u_line1.u_macro`` arrives at
260.4 ps: its chain reached the limit of four buffers 23 ps short of its
target at placement and ran earlier still on extracted wires (r09).
