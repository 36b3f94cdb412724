.. -----------------------------------------------------------------------------
.. r21_release_1_5.rst    power recovery on both levels, release 1.5
.. -----------------------------------------------------------------------------

====================================================
r21: Release 1.5
====================================================

Release 1.5 recovers workload power on both levels at the same clock and
on the same bench. The target is at most 56.57 mW on ``cvf`` and at most
62.16 mW on ``cvf_split``, 10% below release 1.4, with every target of the
requirements still met.

1. Power of release 1.4
=======================

The tables below are the breakdown of sign-off's power check on the final
layouts of release 1.4, taken from run 37 (``make signoff`` in a fresh
clone of ``ef57448``) before any change. They were written by
``scripts/power_breakdown.py`` from each level's sign-off folder
(``report.json``, ``power/instances.tsv``, ``activity/activity.tcl`` and
``layout/final.v``). Cells that synthesis left without a unit in their
name, and repair buffers, are counted to the unit of most of their loads.
The macro fractions are the static probabilities of ``we_in`` and
``ce_in`` on the workload, and ``clocked`` is the toggle rate of the
macro's clock pin against that of ``clk``.

The macro figure of sign-off adds the limits' fixed 15.0 mW (``cvf``) and
16.0 mW (``cvf_split``), 3.5 mW for each fakeram_256x128 and 2.0 mW for
each fakeram_256x64, to the cells' own 20.29 mW (``cvf``) and 26.92 mW (``cvf_split``). Of each
macro's 3.38 mW in ``instances.tsv``, 3.196 mW is the charge of every
rise and fall of its clock pin, with no condition on ``ce_in``, so the
idle cycles below are the part that clock gating can recover: 10.2 mW on
``cvf`` and 13.1 mW on ``cvf_split`` if the gates were exact, against the
6.29 and 6.91 mW that the targets need. The largest unit outside the
macros is the spatial pass (10.0 and 9.6 mW), then the displacement pass
(5.7 and 5.5 mW) and the clock tree (3.3 and 3.5 mW).

1.1 cvf
-------

The breakdown of ``cvf`` in run 37 follows.

::

    Sign-off figures (mW).

    ======================  ======
    figure                  mW    
    ======================  ======
    power_mw                62.857
    clock_power_mw          3.391 
    sequential_power_mw     6.661 
    combinational_power_mw  17.516
    macro_power_mw          35.290
    leakage_power_mw        0.984 
    internal_power_mw       34.628
    switching_power_mw      12.245
    ======================  ======

    Cell power of power/instances.tsv by class (47.857 mW in all).

    =============  ======
    class          mW    
    =============  ======
    macro          20.290
    logic          12.844
    register       6.661 
    repair buffer  4.289 
    clock tree     3.309 
    hold buffer    0.382 
    clock gate     0.081 
    fill and taps  0.000 
    =============  ======

    Largest units, unnamed cells counted to their loads' unit.

    ==========  =====  ======
    unit        cells  mW    
    ==========  =====  ======
    u_spatial   20729  10.039
    u_disp      12561  5.749 
    u_bank_b    7      3.407 
    u_line0     11     3.393 
    u_line1     6      3.385 
    u_line3     6      3.383 
    u_line2     8      3.381 
    u_bank_a    7      3.369 
    clock tree  373    3.309 
    u_xbar      3103   1.606 
    u_pack      4555   1.569 
    u_sat       4841   1.550 
    ==========  =====  ======

    Macro access on the workload, as fractions of clk cycles.

    ================  =====  =====  =====  =======
    macro             write  read   idle   clocked
    ================  =====  =====  =====  =======
    u_bank_a.u_macro  0.145  0.394  0.461  1.000  
    u_bank_b.u_macro  0.145  0.394  0.461  1.000  
    u_line0.u_macro   0.109  0.326  0.565  1.000  
    u_line1.u_macro   0.109  0.326  0.565  1.000  
    u_line2.u_macro   0.109  0.326  0.565  1.000  
    u_line3.u_macro   0.109  0.326  0.565  1.000  
    ================  =====  =====  =====  =======

1.2 cvf_split
-------------

The breakdown of ``cvf_split`` in run 37 follows.

::

    Sign-off figures (mW).

    ======================  ======
    figure                  mW    
    ======================  ======
    power_mw                69.070
    clock_power_mw          3.555 
    sequential_power_mw     6.522 
    combinational_power_mw  16.077
    macro_power_mw          42.916
    leakage_power_mw        1.237 
    internal_power_mw       40.572
    switching_power_mw      11.261
    ======================  ======

    Cell power of power/instances.tsv by class (53.070 mW in all).

    =============  ======
    class          mW    
    =============  ======
    macro          26.916
    logic          12.858
    register       6.522 
    clock tree     3.474 
    repair buffer  2.976 
    hold buffer    0.243 
    clock gate     0.081 
    fill and taps  0.000 
    =============  ======

    Largest units, unnamed cells counted to their loads' unit.

    ==========  =====  =====
    unit        cells  mW   
    ==========  =====  =====
    u_spatial   20401  9.596
    u_bank_b    12     6.722
    u_bank_a    8      6.688
    u_disp      12430  5.493
    clock tree  376    3.474
    u_line0     7      3.387
    u_line1     7      3.383
    u_line3     8      3.380
    u_line2     6      3.378
    u_sat       5134   2.104
    u_window    3167   1.500
    u_xbar      1926   0.954
    ==========  =====  =====

    Macro access on the workload, as fractions of clk cycles.

    ===================  =====  =====  =====  =======
    macro                write  read   idle   clocked
    ===================  =====  =====  =====  =======
    u_bank_a.u_macro_hi  0.145  0.394  0.461  1.000  
    u_bank_a.u_macro_lo  0.145  0.394  0.461  1.000  
    u_bank_b.u_macro_hi  0.145  0.394  0.461  1.000  
    u_bank_b.u_macro_lo  0.145  0.394  0.461  1.000  
    u_line0.u_macro      0.109  0.326  0.565  1.000  
    u_line1.u_macro      0.109  0.326  0.565  1.000  
    u_line2.u_macro      0.109  0.326  0.565  1.000  
    u_line3.u_macro      0.109  0.326  0.565  1.000  
    ===================  =====  =====  =====  =======
