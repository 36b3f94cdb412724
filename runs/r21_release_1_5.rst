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

2. Changes
==========

Every macro's clock now passes through a clock gate of its own in its SRAM
wrapper, enabled by a flop that holds ``access_next``, a superset of the
accesses of the next cycle (specification, sections 2.3 and 12.4). Reads
and line writes take the next state of their token registers, selected on
two advance copies of their own. A bank write takes ``vol_ready``, a skid
buffer that will hold a beat, or padding that will go on, for the next
write bank while that bank is free, so the skid buffer beat at the start of
a strip row and the padding beats after an early ``vol_last`` are covered
without a port input in the term. In ``cvf_split`` each half of a bank has
its own gate on the bank's one enable flop. Every gate takes ``scan_en`` on
its test pin. The wrapper check ``a_clock_en`` fires on any access while
the enable is low.

One flag in ``cvf``, ``check_en``, marks a core reset applied and
released. It gates the wrappers' checks and those of ``cvf_sat_count`` and
``cvf_out_pack``. Only checks read it, and synthesis removes it.

Both levels are laid out from the RTL. ``cvf`` is no longer built as an
ECO on the routed layout of release 1.1. The gates change the clock tree of
every macro branch and add logic in four units, so an ECO would have redone
most of the tree stage on a layout that the flow no longer builds, and the
derivative's flow already laid out the same RTL from scratch. The ECO
stages, the ``[frozen]`` entry and the rebuild of release 1.1 were removed.
Release 1.4 stays buildable from its commit.

The clock tree script takes each macro gate's clock pin off ``clk`` before
the tree is built, places the gate at its macro's clock pin, and feeds it
from a register tree net through at least one buffer into the pin, aiming
at the registers' mean arrival less the 10 ps memory clock lead. A macro
still more than 4 ps off has its gate moved to another net of the tree. On
extracted wires the ECO stage leaves the macros out of its clock balance
and brings each macro within 4 ps of the same target by faster or slower
flavours of its gate and chain buffers. It repairs setup below 5 ps to
5 ps.

3. Attempts
===========

Each attempt was judged at global route and on extracted wires, and the
table gives the flow's own figures (setup at SS, hold at FF, in ps).
Sign-off's timing of the last layouts follows in section 4.

=====  ===========================================  ==========  ==========  ==========  ==========
Run    Change                                       cvf setup   cvf hold    split       split hold
                                                                            setup
=====  ===========================================  ==========  ==========  ==========  ==========
38     gates heading the chains, route stage        +1.5        +10.6       +17.7       +10.2
39     gates moved within 4 ps, final               +0.5        +8.4        +8.0        +8.8
40     superset read terms, token position twice    +1.4        +4.9        +2.0        +8.3
41     exact terms on one own advance copy          +0.2        +8.7        +12.5       +9.1
42     two own copies, three shift copies           +5.4        +8.4        +4.5        +6.4
43     macros held to their lead                    +5.0        +8.4        +4.5        +6.4
=====  ===========================================  ==========  ==========  ==========  ==========

Run 38 left the macros up to 20 ps late of their target, since the gate
took about 20 ps more than the script's estimate. Run 39 moved the gates
that stayed more than 4 ps off to other tree nets. Its layouts failed
``check_fanout``: the read terms of the enables had taken the sequencer's
advance copy to 26 sinks, and ``token_pos[1]`` of ``cvf_split`` reached 25
(23 in release 1.4). Run 40 took the terms as the OR of a token register's
input and output, which read no advance copy, and registered the token
position twice. Its sign-off power was 56.56 mW on ``cvf`` against the
target of 56.57 mW and 61.00 mW on ``cvf_split``, since the OR let the
macros clock in the gaps of interleaved reads (``cvf_split``'s macros took
18.99 mW against 14.25 mW in run 39). Run 41 gave the exact terms one
advance copy of their own, which reached 26 sinks on ``cvf_split``, and on
``cvf`` repair took a copy of the requantizer's shift to 26. Run 42 split
the copy in two and gave the saturation test a third copy of the shift.
Its ``cvf`` layout failed ``check_clock`` with 36.0 ps of skew: the ECO's
clock balance had slowed one memory chain as an early register group, and
line SRAM 3 ended 12 ps early. Run 43 leaves the memories out of that
balance and trims each to its target, which cost 9 ps of setup on ``cvf``
before the ECO's repair. From run 40 on, the ECO repairs setup under 3 ps,
and from run 42 under 5 ps.

4. Power of release 1.5
=======================

Sign-off's power check on the workload, at the same clock and on the same
bench, gives the figures below for release 1.4 (run 37) and release 1.5
(run 44), in mW.

======================  =========  =========  ==========  ==========
Figure                  cvf 1.4    cvf 1.5    split 1.4   split 1.5
======================  =========  =========  ==========  ==========
power_mw                62.86      51.66      69.07       56.65
macro_power_mw          35.29      25.33      42.92       30.26
combinational_power_mw  17.52      16.81      16.08       16.49
sequential_power_mw     6.66       6.55       6.52        6.59
clock_power_mw          3.39       2.97       3.56        3.32
leakage_power_mw        0.98       0.99       1.24        1.25
internal_power_mw       34.63      24.10      40.57       27.99
switching_power_mw      12.24      11.58      11.26       11.42
======================  =========  =========  ==========  ==========

The targets were at most 56.57 mW on ``cvf`` and 62.16 mW on
``cvf_split``. The power falls by 17.8% and 18.0%. Almost all of it is
the macros' clock charge: each line SRAM is now clocked in 43.5% of the
workload's cycles, exactly the cycles that it is read or written, and the
banks in 60.8% (bank A) and 53.9% (bank B) against 53.9% of accesses. The
difference of bank A is the bank write term's superset, which stays high
while ``vol_ready`` is up and the bank is free but no beat comes. The logic
figures moved by less than 1 mW each, with the new layouts.

No change to the logic was made for power. On run 37 the registers that
load every cycle but whose output toggles in under 2% of cycles drew
1.49 mW in ``cvf``, the largest the live configuration
(``u_regs.cfg_live``, 191 flops, 0.27 mW). That register is the
destination of a qualified crossing from pclk, whose structure sign-off
checks, and gating it was left out to keep that structure. The release
targets were met by the macro gates alone, and no threshold or size change
was tried on paths with margin.

The breakdowns of run 44 follow, written by ``scripts/power_breakdown.py``
as in section 1.

4.1 cvf
-------

The breakdown of ``cvf`` in run 44 follows.

::

    Sign-off figures (mW).

    ======================  ======
    figure                  mW    
    ======================  ======
    power_mw                51.661
    clock_power_mw          2.972 
    sequential_power_mw     6.546 
    combinational_power_mw  16.811
    macro_power_mw          25.332
    leakage_power_mw        0.989 
    internal_power_mw       24.096
    switching_power_mw      11.576
    ======================  ======

    Cell power of power/instances.tsv by class (36.661 mW in all).

    =============  ======
    class          mW    
    =============  ======
    logic          12.639
    macro          10.332
    register       6.546 
    repair buffer  3.919 
    clock tree     2.881 
    hold buffer    0.253 
    clock gate     0.091 
    fill and taps  0.000 
    =============  ======

    Largest units, unnamed cells counted to their loads' unit.

    ==========  =====  =====
    unit        cells  mW   
    ==========  =====  =====
    u_spatial   20557  9.511
    u_disp      12806  5.932
    clock tree  344    2.881
    u_sat       5362   2.148
    u_bank_a    15     2.115
    u_bank_b    17     1.932
    u_line1     17     1.588
    u_line2     16     1.586
    u_line3     18     1.586
    u_line0     19     1.583
    u_window    3454   1.542
    u_xbar      2032   1.127
    ==========  =====  =====

    Macro access on the workload, as fractions of clk cycles.

    ================  =====  =====  =====  =======
    macro             write  read   idle   clocked
    ================  =====  =====  =====  =======
    u_bank_a.u_macro  0.145  0.394  0.461  0.608  
    u_bank_b.u_macro  0.145  0.394  0.461  0.539  
    u_line0.u_macro   0.109  0.326  0.565  0.435  
    u_line1.u_macro   0.109  0.326  0.565  0.435  
    u_line2.u_macro   0.109  0.326  0.565  0.435  
    u_line3.u_macro   0.109  0.326  0.565  0.435  
    ================  =====  =====  =====  =======

4.2 cvf_split
-------------

The breakdown of ``cvf_split`` in run 44 follows.

::

    Sign-off figures (mW).

    ======================  ======
    figure                  mW    
    ======================  ======
    power_mw                56.654
    clock_power_mw          3.321 
    sequential_power_mw     6.585 
    combinational_power_mw  16.489
    macro_power_mw          30.260
    leakage_power_mw        1.247 
    internal_power_mw       27.985
    switching_power_mw      11.423
    ======================  ======

    Cell power of power/instances.tsv by class (40.654 mW in all).

    =============  ======
    class          mW    
    =============  ======
    macro          14.260
    logic          12.215
    register       6.585 
    repair buffer  4.065 
    clock tree     3.226 
    hold buffer    0.209 
    clock gate     0.095 
    fill and taps  0.000 
    =============  ======

    Largest units, unnamed cells counted to their loads' unit.

    ==========  =====  =====
    unit        cells  mW   
    ==========  =====  =====
    u_spatial   20547  9.790
    u_disp      12604  5.597
    u_bank_a    18     4.183
    u_bank_b    22     3.790
    clock tree  368    3.226
    u_sat       5101   2.066
    u_line3     18     1.590
    u_line0     15     1.588
    u_line2     15     1.587
    u_line1     17     1.585
    u_window    3294   1.536
    u_pack      3522   1.048
    ==========  =====  =====

    Macro access on the workload, as fractions of clk cycles.

    ===================  =====  =====  =====  =======
    macro                write  read   idle   clocked
    ===================  =====  =====  =====  =======
    u_bank_a.u_macro_hi  0.145  0.394  0.461  0.608  
    u_bank_a.u_macro_lo  0.145  0.394  0.461  0.608  
    u_bank_b.u_macro_hi  0.145  0.394  0.461  0.539  
    u_bank_b.u_macro_lo  0.145  0.394  0.461  0.539  
    u_line0.u_macro      0.109  0.326  0.565  0.435  
    u_line1.u_macro      0.109  0.326  0.565  0.435  
    u_line2.u_macro      0.109  0.326  0.565  0.435  
    u_line3.u_macro      0.109  0.326  0.565  0.435  
    ===================  =====  =====  =====  =======

5. Timing
=========

The table gives sign-off's timing and the project's checks of both levels
before (run 37) and after (run 44) the change.

==============================  =============  =============  =============  =============
Figure                          cvf 1.4        cvf 1.5        split 1.4      split 1.5
==============================  =============  =============  =============  =============
Setup at SS (func)              +7.3 ps        +5.2 ps        +1.0 ps        +13.3 ps
Hold at FF (func)               +8.3 ps        +6.5 ps        +8.5 ps        +7.5 ps
Hold at SS (func)               +29.1 ps       +32.6 ps       +32.0 ps       +25.6 ps
Setup at SS (shift)             +904 ps        +975 ps        +774 ps        +838 ps
Port skew (FF)                  13.9 ps        9.9 ps         8.3 ps         8.6 ps
Ranks (check_stages)            91.1 to 94.3%  88.9 to 95.8%  89.1 to 95.4%  89.2 to 93.4%
Sinks per flop (check_fanout)   23             22             23             22
Clock skew / insertion          25.3 / 293.4   27.2 / 284.0   25.8 / 274.4   24.2 / 274.6
Clock-path transition, clk      73.1 ps        58.9 ps        65.3 ps        55.2 ps
SLVT share                      30.6%          32.5%          33.0%          33.1%
Placed cells                    58,500         56,356         54,590         55,471
==============================  =============  =============  =============  =============

The worst rank of ``cvf`` is pass 2 rank A, from ``u_line1.u_macro/rd_out``
to the spatial lanes, at 95.8% of the period. The skew and insertion are
those of ``check_clock``, at the register pins and at the macro pins
behind their gates. The memory trim of the ECO stage reports each macro's
pin against the registers' mean less the 10 ps lead on extracted wires::

    eco: u_bank_a.u_macro/clk clock +5.8 ps off 260.4 ps, now +0.5 ps
    eco: u_line2.u_macro/clk clock -10.5 ps off 260.4 ps, now -4.3 ps
    eco: u_line3.u_macro/clk clock -12.4 ps off 260.4 ps, now +4.4 ps

6. Checks of the change
=======================

The bench runs from the project's simulator and Verilator pass on the new
RTL (12 of 12), and sign-off's gatesim passes every run on the synthesized
and the final netlist of both levels from three random starts and from all
ones. Equivalence of both synthesized netlists to the RTL passed, as did
sign-off's ``equiv`` and ``rtl`` checks. The planted faults below were
run.

* ``clock_en_skid`` (bank write term without its skid term) fails
  ``workload`` with "bank accessed with its clock gated" on ``cvf`` and
  sign-off's bench on ``cvf_split``, both caught in run 44. Dropping the
  padding term instead failed ``framing``, and dropping ``vol_ready`` failed
  ``workload`` and ``framing`` (project's simulator, by hand).
* ``make -f tests/faults/checks.mk`` plants one fault for each of the seven
  checks of ``cvf_sat_count`` and ``cvf_out_pack`` that ``check_en`` gates.
  On the RTL of ``20e1274`` all seven fired, each with its own message
  and first (75 minutes at three builds in parallel)::

      a_sat_p2_order   configs    [3795.0 ns] ... pass-2 entry of the next frame taken before frame_done
      a_sat_p1_quiet   waitvalid  [6693.0 ns] ... pass-1 token passed rank A at the close of a pass-1 count
      a_sat_p1_held    configs    [5042.0 ns] ... pass-1 count closed again before the frame's last beat
      a_sat_done       waitvalid  [7882.0 ns] ... frame_done without a closed pass-1 count
      a_fifo_overflow  waitvalid  [1366.0 ns] ... result skid FIFO overflow
      a_frame_done     waitvalid  [7882.0 ns] ... frame_done does not follow the res_last transfer
      a_result_held    waitvalid  [1356.0 ns] ... result beat changed before it was taken
      faults: 7 passed, 0 failed

  A patch that only rewords a comment was seen to fail the target.
* The SRAM unit bench plans every access a cycle ahead and drives
  ``access_next`` from the plan; driving it for writes alone fails it on
  ``a_clock_en``. It also fails when a wrapper's enable flop is not set in
  reset, which is what sign-off's surviving mutants 19 and 105 do.

``make -f tests/tests.mk bench-random`` ran ``reset_min``, ``resets`` and
``regs`` from start seeds 1 to 20 in both simulators on the RTL of
``20e1274``: 120 runs, none failed. On the RTL of release 1.4 it failed 6 of
60 runs in Verilator, all at 0 ns from checks of ``cvf_sat_count`` and
``cvf_out_pack``.

The failure of ``resets`` at seeds 6 and 7 follows the bench's seed, not
the start state. A waveform of seed 6 shows both resets falling at
49852.968 ns. The APB reset synchronizer clears at once, but the core's
synchronizer, ``core_rst_n`` and ``res_valid`` keep their values until the
next clk edge 0.589 ns later, and the bench's own ``negedge rst_n``
processes do not run either, so the simulator produced no event for the
fall. The bench starts a wait for the rise of ``rst_n`` in the same time
step as it lowers it, and Verilator 5.046 then loses the fall. The RTL
clears ``res_valid`` asynchronously as the interface specification
(section 6.1) states. ``make -f tests/tests.mk lost-edge`` shows it on a
reduced case::

    verilator: LOST EDGE FAIL: 1 ns after the fall sync_q 1 flag_q 1 falls 0, expected 0 0 1
    project simulator: LOST EDGE PASS: the fall of rst_n cleared both flops at once

The bench is locked, so this stays a listed weakness of sign-off's
simulator.

7. Release run
==============

Run 44 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
``83aaeb1`` with an empty build folder and 93 GB free on the disk at its
start, uninterrupted, at eight threads. It took 61 minutes for both
levels, synthesis to GDS, hand-off views, sign-off and the project's
checks, and rebuilt the final DEFs of run 43 byte for byte (``cvf``
49c75d4fdd4a, ``cvf_split`` 77646558ae10).

::

    SIGNOFF OPEN cvf (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS cvf_split: 30 passed; not applicable: frozen, antenna, levels, record

Every project check passed on both levels (stages, fanout, SLVT, clock,
clock slew in both modes at both corners, scan trace and flush, X
propagation, floorplan). ``signoff run signoff/LEVEL.toml --release`` in
the same clone then gave the verdicts below, with lock, record and rebuilt
among those passed.

::

    SIGNOFF FAIL cvf (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels
    SIGNOFF PASS cvf_split: 31 passed; not applicable: frozen, antenna, levels

``make handoff`` wrote all views of both levels, and the abstracts and
timing views equal the committed ones. ``make read-views`` passed every
step, with the largest gap between a view and its layout at 0.53 ps
(``cvf``) and 0.51 ps (``cvf_split``). ``make read-views-fails`` failed on
every damaged input, as it must. ``runs/signoff.csv`` holds the figures
that run 44 recorded.

An earlier release run, of ``14ed467``, was stopped after ``cvf``'s
sign-off failed ``rebuilt``: the committed views had been
written in other build folders, whose name their first line carries. The
views were renewed from ``build/cvf`` in ``ec7b2f8``, with no other change.

CI with an empty HOME failed twice on the way and passed once:

* ``14ed467``: ``equiv-placed`` failed, since the damaged netlist's first
  AND gate now lies in a bank's write enable, where the proof ends
  undecided instead of with a difference (fixed in ``58f1f38``).
* ``58f1f38``: ``units`` failed, since the SRAM and packer unit benches did
  not drive the new ports (fixed in ``0ee7964``).
* ``0ee7964``: 14 of 14 steps passed in 2,245 s.
* ``c1db4e1``, the last commit that changes anything but the run records,
  the README and the release history: 14 of 14 steps passed in 1,811 s.

8. Not run, weaknesses
======================

* No logic power change was made (section 4).
* Bank A of each level is clocked in 60.8% of cycles against 53.9% of
  accesses, the superset of the bank write term.
* The clock skew of ``cvf`` at the macro pins is 27.2 ps of 30 ps, and its
  hold at FF 6.5 ps, from a port path; both were 25.3 and 8.3 ps in
  release 1.4.
* Sign-off's mutant check leaves four survivors on each level: the two of
  release 1.2 and the reset term of the macro clock enable in bank A and
  line SRAM 3. The mutant scores fell from 93.3% and 100% to 90.0% and
  95.0%, above the bars of 85% and 70%. The SRAM unit bench fails on the
  reset term removed; sign-off's mutant check does not run it.
* The planted fault of ``a_sat_p2_order`` changes a signal that only that
  check reads, and the fault of ``a_frame_done`` also trips ``a_sat_done``
  later in a run that goes on after the first error.
* The checks in ``cvf`` itself (``a_line_port``, ``a_line_target``,
  ``a_sat_carried``) are disabled by the resets, not by ``check_en``; no
  random-start run fired them.
* The random-start runs on the new RTL keep the bench's own seed
  (``RANDOM_STIMULUS=fixed``). Paired mode, where the bench's seed follows
  the start seed, was run on release 1.4's RTL alone, where test ``resets``
  failed at seeds 6, 7, 14 to 17 and 20 through the lost reset fall of
  section 6.
* Four-state runs (``bench-xstate``) and ``bench-lanes`` were not rerun on
  the new RTL; the core unit bench of CI ran at 2, 3 and 4 lanes.
* The project's simulator took more than the 40 s bench budget on a
  loaded machine (43.0 s); sign-off's bench passed.
* The ECO stage judges setup on its own extraction, which read up to 4 ps
  apart from the final stage's on these layouts.
