.. -----------------------------------------------------------------------------
.. r23_release_1_7.rst    CORE_RESET on the metal layers, release 1.7
.. -----------------------------------------------------------------------------

====================================================
r23: Release 1.7
====================================================

Release 1.7 defines STATUS bit 3, CORE_RESET, on both levels by rewiring
spare cells of release 1.6 on the metal layers alone. The specification
gives the logic, cells, taps and clocks in its section 15, and the
interface specification the bit in its sections 4.2 and 5.

1. The change
=============

Each level's description (``eco/cvf.txt``, ``eco/cvf_split.txt``) was
written from that level's netlist of release 1.6, read with the timer on
the routed database: the framing flags' clear term ``~(capture &
copy_clear_q)`` as one net, the STATUS address decode as one net, the AND4
that gives the complement of bit 3 of the other read values, and a core
reset leaf near the register group. Both levels take the same eight cells
of ``spare_rregs``: four SDFHx1 (the flag, a copy of ``cfg_valid``, two
synchronizer stages), a NOR2, an OR2, a NAND2 and an AO22.

The first description tapped ``cfg_valid``'s QN for the clear term. The
stage's timing of the touched nets gave that net 130.8 ps of setup slack at
SS, down from 152 ps, and the path behind it runs to a bank clock enable::

    Startpoint: u_regs.cfg_valid$_DFF_P_
    Endpoint: u_bank_a.clock_en_q$_DFF_P_
          112.8  390.6 v u_regs.cfg_valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
           21.8  412.4 ^ _058253_/Y (INVx2_ASAP7_75t_SL)
           51.9  464.3 ^ _063594_/Y (AND3x1_ASAP7_75t_R)
    ...
                 152.0   slack (MET)

Both nets of ``cfg_valid`` hold less than the 200 ps that a tap needs
(189 ps on ``cvf_split``), so a fourth spare flop on ``cfg_valid``'s leaf
takes its next state (424 and 342 ps) and stands in for it. The patched RTL
writes the copy as ``core_configured_q``. The stage's timing of the touched
nets after the change:

=====================================  ===================  ===================
Net (setup at SS / hold at FF, ps)     ``cvf``              ``cvf_split``
=====================================  ===================  ===================
Clear term of the framing flags        533.8 / 67.0         494.5 / 66.3
``cfg_valid``'s next state             409.4 / 59.3         330.4 / 54.7
Core reset leaf                        357.9 / 123.8        356.4 / 123.7
Flag's next state                      432.2 / 34.5         414.0 / 34.7
First stage to second stage            9,881.7 / 16.1       9,882.1 / 15.8
Read term into ``prdata[3]``           4,090.8 / 56.4       4,060.0 / 98.6
=====================================  ===================  ===================

The stage moved, added, removed and resized no cell, and rerouted 16 nets
on each level, the two clock leaves and the tie net of ``spare_rregs``
among them.

2. Runs
=======

Run 51 laid the change on the routed databases of release 1.6 in the
working tree (flow of 40cb9a8) and ran sign-off's frozen, equiv, rtl,
structure, crossings, slack and clocks checks, then its layout and timing
checks (size, placement, macros, grid, routing, power, IR, DRC, LVS,
corners, parasitics, electrical, sdc, constrained, exceptions) on both
levels. All passed. Run 52 is the release run of section 6.

While the flow was built, three faults of the project's own scripts came
out, and each was mended before run 52:

* ``make`` inside the change's build folder was called with ``-o`` on the
  changed database, which kept the final stage from following a new one.
  Inside ``build/LEVEL-eco`` the stages of release 1.6 now have no rule,
  and ``-o`` is gone. Two ``make eco-layout`` runs gave the same DEF.
* The rehearsal configurations set ``[frozen]`` a second time once the
  levels' own configurations held it, and sign-off refused them. They now
  take it from the level's configuration.
* ``make patched`` removed the copy before writing it again, under runs
  that read it. It now writes the copy in a folder of its own and takes
  over only the files whose content changed.

The project's proof of the changed netlist against the patched RTL in one
job ended INCONCLUSIVE after 1,800 s, with and without a named reset::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the
    registers was found

The same job proved release 1.6's netlist against release 1.6's RTL. The
proof is now made in two steps (``make eco-equiv``): the synthesis of the
patched RTL against that RTL, then the changed netlist against that
synthesis, which passed on ``cvf`` in under ten and under two minutes.

3. Figures before and after
===========================

Release 1.6 figures are those of run 50, release 1.7 those of run 52.

====================================  ===============  ===============  =================  =================
Figure                                ``cvf`` 1.6      ``cvf`` 1.7      ``cvf_split`` 1.6  ``cvf_split`` 1.7
====================================  ===============  ===============  =================  =================
STATUS[3]                             0                CORE_RESET       0                  CORE_RESET
Cells added, removed, resized, moved  .                0, 0, 0, 0       .                  0, 0, 0, 0
Nets rerouted (sign-off)              .                17               .                  16
Spares used                           none             8 of ``regs``    none               8 of ``regs``
Register to a complete logic group    28.1 um          28.1 um          26.6 um            26.6 um
Setup at SS                           +2.9 ps          +2.9 ps          +15.7 ps           +15.7 ps
Hold at FF                            +5.1 ps          +5.1 ps          +6.5 ps            +6.5 ps
Shift setup at SS                     +787 ps          +787 ps          +849 ps            +849 ps
Skew / insertion (check_clock)        29.2 / 295.2 ps  29.2 / 295.2 ps  25.7 / 279.1 ps    25.7 / 279.1 ps
Clock-path transition, clk / pclk     65.0 / 46.8 ps   65.0 / 47.0 ps   62.2 / 42.4 ps     62.2 / 42.2 ps
Workload power                        51.62 mW         51.62 mW         56.38 mW           56.38 mW
IR drop, worst rail                   1.70%            1.70%            1.31%              1.31%
Ranks                                 90.2 to 95.4%    90.2 to 95.4%    89.0 to 94.5%      89.0 to 94.5%
Sinks per flop                        22               22               22                 22
SLVT share                            33.1%            33.1%            32.9%              32.9%
====================================  ===============  ===============  =================  =================

4. Checks of the change
=======================

* Function. The patched bench passed sign-off's bench on both levels (16
  of 16 items each) and the project's runs on the patched RTL, 13 of 13 in
  the project's simulator with every one of its 16 CORE_RESET checks run.
  On release 1.6's RTL every run fails, on CORE_RESET checks alone, and
  every check fails at least once (``make -f eco/bench.mk eco-bench-old``).
  Coverage stayed at 99.82% of lines and 99.44% of branches, and mutants at
  90% and 95% with release 1.6's four survivors. None of sign-off's 50
  drawn mutants fell in the new logic. Of twelve mutants of the new logic
  made by hand, the bench killed eight. The other four (the clear winning
  over the reset, the copy of ``cfg_valid`` without its capture term, one
  or three synchronizer stages) stay within the specification's four-pclk
  lag at the ports, and the formal properties of ``make -f eco/formal.mk
  eco-formal-check`` kill all four.
* Locked bench on the changed netlists. On both levels 11 of 12 runs pass
  with release 1.6's cycle counts and logs, and regs fails on its four
  exact STATUS reads, each 0x0C where 0x04 was expected: CORE_RESET alone
  (``make -f eco/netlist_bench.mk netlist-differences``). The patched bench
  passed 13 of 13 runs on both changed netlists in the four-state
  simulator.
* Equivalence. Sign-off's equiv (against the synthesis of the patched RTL)
  and rtl (against the patched RTL) passed on both levels, as did the
  project's two-step proof, and the proof of release 1.6's netlist against
  the patched synthesis reported a difference (``make eco-equiv-fails``).
* Spares. The spare report judged the eight used cells as described and
  every other spare as before, and it failed on the four planted faults,
  the new one a spare connected that no description names.
* Scan. ``check-scan`` traced and shifted the eight chains of each changed
  layout, which the change left as they were.
* Seed 20. The paired-seed failure of test ``resets`` at seed 20 is the
  simulator's lost fall of ``rst_n``, as for seeds 6 and 7: reduced to
  ``tests/sim/seed20_vol_ready.sv``, it fails in Verilator and passes with
  the wait started 1 ps later, and passes in the project's simulator.

5. Release run
==============

Run 52 is the fresh clone of ``bbf7c3f`` with an empty build folder and
82 GB free at its start. ``make signoff SIGNOFF_FLAGS=--record`` ran
uninterrupted at eight threads, 112 minutes for both levels with CI beside
it. It rebuilt release 1.6's final DEFs byte for byte (``cvf``
5e51750f693c, ``cvf_split`` c2bf873f536a) and laid the change on them
(``cvf`` a2c85b2362c5, ``cvf_split`` 8da151c7c471, those of run 51).
Sign-off's frozen check found no cell added, removed, resized or moved on
either level and 17 and 16 nets rerouted. Every project check passed on
both levels, as did the two-step proof of each changed netlist and its
failing input.

Sign-off's faults check failed on both levels, on faults of the project's
configuration:

* ``cvf``, 13 of 14: the X fault (``xprop_res_valid``) passed. make signoff
  ran sign-off from a make whose command line held ``RTL_FILES`` of the
  patched copy, and ``MAKEFLAGS`` carried it into the fault's own make in
  the copy, so the four-state run read the patched copy while the fault lay
  in ``rtl/``::

      the command exited with 0 and did not print 'XPROP FAIL'

* ``cvf_split``, 12 of 14: the two bench faults (``bank_collision``,
  ``clock_en_skid``) patch ``rtl/cvf.sv``, and sign-off's bench reads the
  patched copy::

      fail clock_en_skid: no item of bench went from pass to fail

The clone was moved to ``fed60e7`` between the two levels (sign-off runs
outside make's environment; the X fault is carried into the patched copy),
and to ``f123a60`` after them (the bench faults remake the patched copy).
In the same build, ``make LEVEL=cvf signoff SIGNOFF_FLAGS=--record`` on
``fed60e7`` gave SIGNOFF OPEN with 30 checks passed, faults 14 of 14, and
only the die-area goal open. It ran every project check and the two-step
proof again, which passed. The same for ``cvf_split`` on ``f123a60``, the
two ``--release`` runs on ``f123a60`` and the hand-off, all started side
by side with CI, overloaded the machine (load 40 on 15 cores) and were
stopped with the session's shell before they ended. The ``--release`` run
of ``cvf`` had then passed every check but the die-area goal, faults not
yet judged. They were started again, the two ``--release`` runs side by
side at seven jobs each, and the hand-off after them.

``signoff run --release`` on ``f123a60`` (the last lines)::

    cvf        PASS  faults  14 of 14 items passed
               FAIL  goals   1 of 2 items passed
               SIGNOFF FAIL cvf (not signed off): 31 passed; failed: goals;
               not applicable: antenna, levels
    cvf_split  PASS  faults  14 of 14 items passed
               PASS  record  19 of 19 items passed
               SIGNOFF PASS cvf_split: 32 passed; not applicable: antenna, levels

Both passed lock, rebuilt, frozen, equiv, rtl and record. ``make handoff``
wrote every view of both levels equal to the committed ones, the marked
``spares.txt`` among them. ``make read-views`` passed every step, with
largest gaps of 0.51 ps at SS and 0.46 ps at FF on ``cvf`` and 0.46 and
0.55 ps on ``cvf_split``, and ``make read-views-fails`` failed on each
damaged input on both levels. ``runs/signoff.csv`` comes from the record
runs.

CI with an empty HOME (``.ci/run``) passed 14 of 14 steps on ``bbf7c3f``
in 3,235 s, beside the release run. The later commits change the way make
starts sign-off, the commands of three planted faults, the pictures and
documents, none of which CI runs.

6. Not run, weaknesses
======================

* ``cvf`` keeps its margins of release 1.6: clock skew 29.2 of 30 ps and
  insertion 295.2 of 300 ps (``check_clock``), and hold at FF 5.1 ps. The
  change added two sinks to a ``clk`` leaf and two to a ``pclk`` leaf and
  moved none of these figures.
* The project's one-step proof of the changed netlist against the patched
  RTL is inconclusive; the two-step proof stands in for it.
* The stuck-at cost of the two flops off the chains (about 50 faults,
  0.01%) is a count of pins. No ATPG has been run on either level.
* The kit's flop models race in Verilator (a flop behind a clock gate and
  one on a buffered clock capture in the same edge), so that release 1.6's
  own netlist fails there. The netlist runs in Verilator use plain flop
  models, checked only against the four-state runs on the kit's models.
  The patched bench ran on the netlists in the four-state simulator only,
  where the random start state was not drawn.
* The Verilator build of the patched bench with Verilator's own C++
  options did not finish in an hour. The Verilator figures of section 4
  are those of sign-off's own build.
* The bench tells a clearing commit merged with the core's request from a
  queued one by timing; one of nine write times a run falls between the
  two and is not judged. The formal properties name internal signals, so
  which software commits become a clearing capture rests on the bench.
* Sign-off takes twelve bench runs, so the separate ``core_reset`` run is
  in the project's runs only.
* Seven paired-seed runs of ``resets`` still fail in Verilator, all now
  traced to its lost reset fall.
* The change descriptions name numbered cells and nets of each level's
  release 1.6 netlist and hold for those layouts alone. The spare report
  finds a level's description by the build folder's name.
* ``make equiv-rtl`` against release 1.5 stays undecided (r22).
