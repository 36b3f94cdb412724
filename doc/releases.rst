.. -----------------------------------------------------------------------------
.. releases.rst    releases 1.0 to 1.7 and their runs
.. -----------------------------------------------------------------------------

===============
Release history
===============

Bremen-CVF has had eight releases. Release 1.0 is the layout of the flat
block ``cvf``, and release 1.1 keeps that layout with new timing views.
Release 1.2 adds the saturation counts SAT1 and SAT2 to it as a functional
ECO, release 1.3 adds the derivative ``cvf_split``, release 1.4 signs off
the derivative, release 1.5 gates the macros' clocks for power, release
1.6 adds spare cells for metal-only changes, and release 1.7 uses them to
add STATUS[3] CORE_RESET on the metal layers alone. Every
release was checked by ``make signoff`` in a fresh
clone with an empty build folder and by a sign-off run with ``--release``.

1. Releases
===========

The releases are listed below with the commit of each fresh clone, the run
that built it and the run record that describes it.

=======  ========  ===  ======  ====================================================
Release  Clone of  Run  Record  Change
=======  ========  ===  ======  ====================================================
1.0      9a5fcdc   24   r15     layout of ``cvf``
1.1      f8abb58   26   r17     timing views, layout of release 1.0
1.2      fb56ca4   30   r18     saturation counts as a functional ECO
1.3      3a009da   35   r19     derivative ``cvf_split``
1.4      ef57448   37   r20     limits of ``cvf_split``, testbench resets,
                                collision check after reset
1.5      83aaeb1   44   r21     macro clock gates, both levels laid out from the
                                RTL
1.6      03ad15f   50   r22     spare cells on both levels
1.7      bbf7c3f   52   r23     CORE_RESET on the metal layers of both levels;
                                release commit f123a60
1.8      3abc4f0   54   r24     reset assertion timed, its stream misses listed;
                                interface completed; layouts of 1.7;
                                release commit 9ef08f4
=======  ========  ===  ======  ====================================================

The record run of each release is ``make signoff SIGNOFF_FLAGS=--record``.
Its verdicts and counts of passed checks are given below, with the largest
gap between the read-back views and the layout (``make read-views``) where
the run recorded one.

=======  ===  ===========  ============  ======  ================  =============
Release  Run  Level        Verdict       Passed  Open              Gap SS, FF
=======  ===  ===========  ============  ======  ================  =============
1.0      24   cvf          SIGNOFF OPEN  29      die-area goal     .
1.1      26   cvf          SIGNOFF OPEN  29      die-area goal     .
1.2      30   cvf          SIGNOFF OPEN  30      die-area goal     1.02, 0.48 ps
1.3      35   cvf          SIGNOFF OPEN  30      die-area goal     1.02, 0.48 ps
1.3      35   cvf_split    SIGNOFF OPEN  28      power and IR      0.52, 0.42 ps
1.4      37   cvf          SIGNOFF OPEN  30      die-area goal     1.02, 0.48 ps
1.4      37   cvf_split    SIGNOFF PASS  30      none              0.52, 0.42 ps
1.5      44   cvf          SIGNOFF OPEN  29      die-area goal     0.53 ps
1.5      44   cvf_split    SIGNOFF PASS  30      none              0.51 ps
1.6      50   cvf          SIGNOFF OPEN  29      die-area goal     0.51, 0.44 ps
1.6      50   cvf_split    SIGNOFF PASS  30      none              0.40, 0.55 ps
1.7      52   cvf          SIGNOFF OPEN  30      die-area goal     0.51, 0.46 ps
1.7      52   cvf_split    SIGNOFF FAIL  30      faults (r23)      0.46, 0.55 ps
1.8      54   cvf          SIGNOFF OPEN  30      die-area goal     0.51, 0.46 ps
1.8      54   cvf_split    SIGNOFF PASS  31      none              0.46, 0.55 ps
=======  ===  ===========  ============  ======  ================  =============

The release run is ``signoff run signoff/LEVEL.toml --release`` in the same
clone. Nothing may stay open at a release, so every item left open in the
record run fails the release run. The results follow.

=======  ===  ===========  ============  ======  ==================  =============
Release  Run  Level        Verdict       Passed  Among those passed  Failed
=======  ===  ===========  ============  ======  ==================  =============
1.0      24   cvf          SIGNOFF FAIL  30      record              die-area goal
1.1      26   cvf          SIGNOFF FAIL  30      lock, record        die-area goal
1.2      30   cvf          SIGNOFF FAIL  31      lock, record        die-area goal
1.3      35   cvf          SIGNOFF FAIL  31      lock, record        die-area goal
1.3      35   cvf_split    SIGNOFF FAIL  29      record              power and IR
1.4      37   cvf          SIGNOFF FAIL  31      lock, record        die-area goal
1.4      37   cvf_split    SIGNOFF PASS  31      lock, record        none
1.5      44   cvf          SIGNOFF FAIL  30      lock, record        die-area goal
1.5      44   cvf_split    SIGNOFF PASS  31      lock, record        none
1.6      50   cvf          SIGNOFF FAIL  30      lock, record        die-area goal
1.6      50   cvf_split    SIGNOFF PASS  31      lock, record        none
1.7      52   cvf          SIGNOFF FAIL  31      lock, record        die-area goal
1.7      52   cvf_split    SIGNOFF PASS  32      lock, record        none
1.8      54   cvf_split    SIGNOFF PASS  32      lock, record        none
=======  ===  ===========  ============  ======  ==================  =============

In run 37 the release run of ``cvf`` failed only the die-area goal.

2. RTL freeze
=============

The RTL was frozen at commit ``ecd938c``. One change came after the freeze,
from a review finding. The prefix adder that ``cvf_dot9`` and
``cvf_requant`` each wrote out is now one module (``cvf_prefix_adder``),
which gives the same netlist but for instance names.

Release 1.2 changed the RTL for the saturation counts it adds (commits
``f4b8ea8``, ``0964f03`` and ``c0a576b``). The change holds the new modules
``cvf_sat_count``, ``cvf_sat_acc`` and ``cvf_saturation``, the saturation
test's own copies of the shift in both passes, the carried lanes beside the
spatial pass's token, and SAT1 and SAT2 in the register file.

Release 1.3 adds one RTL file, the derivative's bank wrapper
``rtl/split/cvf_bank_sram.sv`` (commit ``53dac11``), and changes none.

Release 1.4 changes the three SRAM wrappers, which take the core's
synchronized reset for their collision check, and their instances in
``rtl/cvf.sv`` (commit ``bbe2db4``). Synthesis removes the check's flag, and
the netlists of both levels are byte for byte those of release 1.3.

Release 1.6 writes the next-state terms of the sequencer's token registers
and of the crossbar's line write once and lets the checks of ``rtl/cvf.sv``
use ``check_en`` (commit ``22dea78``, proved equal to release 1.5), and holds
SCALE2 four times in each spatial lane (commit ``b855092``), 64 registers
more, so that no flop of ``cvf_split`` drives more than 24 sinks.

Synthesis gave the figures below. The areas of the synthesis of release 1.2
are not listed.

==============================  ======  =========  ====================  ============
RTL                             Cells   Registers  Standard cells (um2)  Macros (um2)
==============================  ======  =========  ====================  ============
``cvf`` at the freeze           45,003  7,839      6,523                 5,618
``cvf``, release 1.2            47,744  8,163      .                     .
``cvf_split``, release 1.3      47,833  8,163      6,871.4               5,617.9
``cvf``, release 1.6            48,521  8,264      .                     .
``cvf_split``, release 1.6      48,386  8,264      .                     .
==============================  ======  =========  ====================  ============

3. Release 1.0
==============

Release 1.0 is commit ``9a5fcdc`` (run record r15).

3.1 Release run
---------------

Run 24 is the fresh clone of ``9a5fcdc`` with an empty build folder. Its
record run renewed ``runs/signoff.csv``, and every project check passed.
``make handoff`` wrote every hand-off view.

3.2 Closed and open
-------------------

Release 1.0 closed the following items:

* the plan's clock budgets
* the clock-path transition limit
* the shared prefix adder
* the tree and adder proofs
* a planted fault for each of the project's own checks
* the committed abstract and timing views

Two items stayed open. These are the die-area goal (31,371.5 um2 against
24,600 um2, set by the bank height) and the surviving frame-count mutant.

3.3 Later commits
-----------------

The commits after ``9a5fcdc`` change only run records, documents, one
comment, the recorded sign-off figures, the arithmetic checks and the way
the project's checks open a layout, which gives the same figures. The
arithmetic checks gained the sum of the Booth rows and run in CI.

4. Release 1.1
==============

Release 1.1 is commit ``f8abb58`` (run record r17). It keeps the layout of
release 1.0 and changes its timing views and records. It stays buildable
from that commit, from which release 1.2 rebuilds it as the start of its
ECO.

4.1 Changes
-----------

Release 1.1 changed the following since release 1.0.

* Every arc of the timing views holds the block's own derate, and the top
  sets none on the instance (integration notes, section 1). The writer
  gives the clock-to-output and clock tree arcs without derate, so they are
  scaled by the derated over underated arrival measured on the layout
  (1.05 late, 0.95 early).
* The resets have recovery and removal arcs with the clock latency inside.
* Mode shift has timing views of its own (``cvf_shift_SS.lib``,
  ``cvf_shift_FF.lib``), committed and compared by the sign-off.
* ``make read-views`` times the top with no derate, in both modes at both
  corners, resets included, and again in mode func with 20 fF on every
  output and 40 ps at every input. Every port lies within -1.18 and
  +0.13 ps of the layout's slack. The views of release 1.0 read up to
  24.02 ps optimistic and fail with 176 misses a corner.
* ``check_clock`` decides a missing tree by structure instead of a load
  count.
* The run table names the RTL and flow commits of every run.
* The frame-count mutant had a second attempt (run record r16).

4.2 Release run
---------------

Run 26 is the fresh clone of ``f8abb58`` with an empty build folder. Its
record run did not compare the record and gave the figures of run 24, and
every project check passed. The final DEF equals that of run 24 byte for
byte. ``make handoff`` wrote every view, and ``make read-views`` and
``make read-views-fails`` passed.

4.3 Open items
--------------

The two items open at release 1.0 stayed open. These are the die-area goal
and the frame-count mutant, whose catching run takes 72 s against the
bench's 40 s.

4.4 Later commits
-----------------

The commits after ``f8abb58`` up to ``2b500e4`` change the README and the
run records. They also share repeated code of the read-back, its damaged
views and ``check_clock``, which give the same results.

5. Release 1.2
==============

Release 1.2 is the functional ECO of run record r18. Its inputs are kept
as follows. ``make`` rebuilds the layout of release 1.1 from that release's
commit ``f8abb58``, read from git (``git archive``), whose RTL and scripts
stay as they were, and checks that its final DEF comes back byte for byte.
The RTL of the checkout is synthesized, ``eco/derive.py`` takes the patch
from that netlist, and the stages of ``eco/`` place, clock, chain, repair
and route it on the rebuilt layout.

5.1 Changes
-----------

Release 1.2 made the following changes.

* SAT1 and SAT2 count, per frame, the pass-1 and pass-2 entries whose
  rounded value lies outside -128..127 before the clamp. They are checked
  against the model in the testbench's twelve runs, and their counter and
  test are proved formally in CI.
* The patch adds 5,396 cells and 324 flops, routes 6,733 nets again, swaps
  the threshold flavour of 90 start cells and moves none.
* The sign-off's ``[frozen]`` check keeps ports, placement, pins, pin order
  and outline, and its equivalence check proves the patched netlist equal
  to the resynthesized RTL.
* Every target that release 1.1 meets is met again, and the hand-off views
  were rewritten and read back.
* A review of the changed specification gave six findings, among them the
  longer ``rst_n`` (design review, section 5).

5.2 Release run
---------------

Run 30 is the fresh clone of ``fb56ca4`` with an empty build folder. Its
record run rebuilt the layout of release 1.1 with its final DEF unchanged
and laid the patch on it with the final DEF of runs 28 and 29. It renewed
``runs/signoff.csv``, and every project check passed. ``make handoff`` wrote
every view, equal to the committed ones, ``make read-views`` passed every
step, and ``make read-views-fails`` failed on each damaged input.

5.3 Later commits
-----------------

Commit ``cd8099d``, after run 30, adds test frames that catch one of the
mutants that survived run 30. The later commits change documents and run
records.

6. Release 1.3
==============

Release 1.3 is the derivative of run record r19. Only the bank wrapper
differs (``rtl/split/cvf_bank_sram.sv``, chosen by ``rtl/files_split.f``).
``make LEVEL=cvf_split`` lays it out from scratch in ``build/cvf_split``
with its own floorplan (``flow/split/``) and the stage scripts of ``cvf``.
``signoff/cvf_split.toml`` signs it off with the specification's limits,
the testbench and cases of ``cvf``, and IR sources at its own assumed M8
straps (``signoff/cvf_split.power.toml``, generated by ``make power-sources
LEVEL=cvf_split``).

6.1 Changes
-----------

Release 1.3 made the following changes.

* The die of 311.04 x 77.76 um (272 rows) is the largest 4:1 die of a
  multiple of eight rows within the die-area goal. Its eight macros stand
  flush with the core's top or bottom edge on the 0.048 um grid of the M4
  pins, with the halves of each bank in staggered columns. No macro stands
  within 8.64 um in front of another's pins (``check_floorplan``).
* A review of the derivative's specification gave four findings besides
  the three cases that it had to answer (design review, section 6).
* The timing views of both levels are now written with gate inputs timed
  one by one, as sign-off times them (Tools, section 3, in ``tools/``). Those of
  ``cvf`` changed and were read back with the same result as before.
* CI adds the derivative's function checks, flow through placement,
  floorplan and placed checks, early sign-off and equivalence.

6.2 Release run
---------------

Run 35 is the fresh clone of ``3a009da`` with an empty build folder. Its
record run took 46 minutes for both levels. It rebuilt the layout of
release 1.1 with its final DEF unchanged, the ECO of release 1.2 with its
final DEF unchanged (sha256 41713bdaa436), and the derivative with the
final DEF of the working checkout (sha256 4df05447ba6c). The power and IR
checks of ``cvf_split`` stayed open as tool rows. The figures of both
levels renewed ``runs/signoff.csv``, and every project check passed on
both levels.

``make handoff`` wrote every view of both levels, equal to the committed
ones. ``make read-views`` passed every step, and ``make read-views-fails``
failed on each damaged input on both levels.

6.3 Later commits
-----------------

The commits after ``3a009da`` change documents, run records, the reasons in
``signoff/pending`` and the recorded figures. Three refactors follow:

* the die, tap and pin set-up that both floorplans share moved into
  ``flow/outline.tcl``
* each column of the derivative's floorplan became one list entry
* the levels' build folders and file lists moved into ``levels.mk``

Both floorplans still write the same DEF, and ``make -n`` gives the same
commands.

7. Release 1.4
==============

Release 1.4 is commit ``ef57448`` (run record r20). It changes no layout,
and the commits after it change only the README, the run records and the
recorded sign-off figures.

7.1 Changes
-----------

Release 1.4 made the following changes.

* ``signoff/cvf_split.toml`` includes the derivative's own limits,
  ``signoff/cvf_split.limits.toml``. These equal the limits of ``cvf`` but
  give the macro power of fakeram_256x64 alone (2.0 mW each, 16.0 mW for
  the eight). Sign-off's power and IR checks now run on the derivative.
* Every power-on and reset pulse of the testbench lasts at least the
  interface minimum of its reset, and the tests at the minimum pulse at
  it. All twelve tests now pass in four states, where eleven failed.
* The collision check of the SRAM wrappers judges only edges after the
  core's reset has been applied and released. The netlists are unchanged,
  and two planted faults show the check still firing.
* The design review lists the three cases in its section 7.

7.2 Release run
---------------

Run 37 is the fresh clone of ``ef57448`` with an empty build folder. Its
record run rebuilt the final DEFs of release 1.1 (sha256 3df5a2bca214),
release 1.2 (41713bdaa436) and ``cvf_split`` (4df05447ba6c) byte for byte.
The figures of ``cvf_split`` renewed ``runs/signoff.csv``. The sign-off of
``cvf`` first failed its faults check on a full disk. After space was
freed, it was run again in the same clone and gave the verdict of
section 1. Every project check passed on both levels.

``make handoff`` wrote every view of both levels, equal to the committed
ones. ``make read-views`` passed every step, and ``make read-views-fails``
failed on each damaged input on both levels.

8. Release 1.5
==============

Release 1.5 is commit ``83aaeb1`` (run record r21). Every SRAM macro's
clock passes through a clock gate of its own, enabled a cycle ahead of
each access, and both levels are laid out afresh from the RTL, ``cvf``
included. Sign-off's workload power falls from 62.86 to 51.66 mW on
``cvf`` and from 69.07 to 56.65 mW on ``cvf_split``. The RTL checks of the
SRAM wrappers, ``cvf_sat_count`` and ``cvf_out_pack`` start after a core
reset, through one flag. The design review lists the release's cases in
its section 8. Run 44 rebuilt the final DEFs of run 43 (``cvf``
49c75d4fdd4a, ``cvf_split`` 77646558ae10). Release 1.4 is rebuilt from its
commit as the README describes.

9. Release 1.6
==============

Release 1.6 is commit ``03ad15f`` (run record r22). Both levels carry spare
cells in their base layers for later metal-only changes: logic groups on a
grid over the logic regions and register groups beside the register file,
the configuration copies, the saturation counts and the reset
synchronizers, all LVT, tied, fixed and recorded in ``spares.txt``
(specification, section 14). Both levels are laid out afresh. The project's
spare report judges the groups, their ties, places and reach on every
``make signoff``, and fails on three planted faults. A metal-only change
stage (``flow/metal_eco.tcl``) and its rehearsal (``make rehearsal``) show
the spares usable; the rehearsal is not part of the release.

9.1 Changes
-----------

* RTL: the sequencer's and crossbar's next-state terms are written once and
  the checks of ``cvf.sv`` use ``check_en`` (proved equal to release 1.5);
  SCALE2 is held four times in each spatial lane, so that no flop of
  ``cvf_split`` drives more than 24 sinks.
* Flow: the spare insertion; memory chains off the clock trunk, gate moves
  within the clock transition limit, late branches made earlier in the ECO
  stage.
* Checks: the spare report and its faults, one verdict for every bench run,
  fault copies built through the bench rule, ``make equiv-rtl``.
* The design review lists the release's cases in its section 9.

9.2 Release run
---------------

Run 50 is the fresh clone of ``03ad15f`` with an empty build folder and
92 GB free at its start, ``make signoff SIGNOFF_FLAGS=--record``
uninterrupted at eight threads, 87 minutes for both levels. It rebuilt the
final DEFs of run 49 byte for byte (``cvf`` 5e51750f693c, ``cvf_split``
c2bf873f536a), and its ``rebuilt`` check found the committed views equal to
those just built. Every project check passed on both levels, the spare
report among them, and sign-off's faults check ran the three spare faults
with the others (13 of 13 passed on each level). The figures renewed
``runs/signoff.csv``.

``make handoff`` wrote every view of both levels, the spare list among
them, equal to the committed ones. ``make read-views`` passed every step,
and ``make read-views-fails`` failed on each damaged input on both levels.
Release 1.5 is rebuilt from its commit as the README describes.

10. Release 1.7
===============

Release 1.7 is commit ``f123a60`` (run record r23). It defines STATUS bit 3,
CORE_RESET, on both levels, made on the metal layers alone on the routed
layouts of release 1.6 from eight spare cells of the register group
``regs`` (specification, section 15; interface specification, sections
4.2 and 5). The RTL, testbench and model of release 1.6 are unchanged in
the repository; the change is a description per level in ``eco/``, and the
RTL, testbench and model changes are patches there that ``make patched``
applies to copies.

10.1 Changes
------------

* Design: the flag on ``clk``, a copy of ``cfg_valid`` that qualifies its
  clear, two synchronizer stages on ``pclk`` and a read term into
  ``prdata[3]``, from four spare flops and a NOR2, an OR2, a NAND2 and an
  AO22 of ``spare_rregs`` on each level.
* Flow: ``make signoff`` builds release 1.6 and then the change in
  ``build/LEVEL-eco``, from which the final stage, GDS and views are
  written; sign-off checks ``[frozen]`` against release 1.6's DEF.
* Checks: the patched bench and its failure on release 1.6's RTL, the
  formal properties of the flag, the locked bench on the changed netlists
  with every difference accounted, the two-step proof of the changed
  netlist, and the spare report with used spares and a fourth fault.
* The design review lists the release's cases in its section 10.

10.2 Release run
----------------

Run 52 is the fresh clone of ``bbf7c3f`` with an empty build folder and
82 GB free at its start, ``make signoff SIGNOFF_FLAGS=--record``
uninterrupted at eight threads, 112 minutes for both levels beside CI. It
rebuilt release 1.6's final DEFs byte for byte (``cvf`` 5e51750f693c,
``cvf_split`` c2bf873f536a) and laid the change on them (a2c85b2362c5,
8da151c7c471). Every project check passed on both levels, but sign-off's
faults check failed on both for faults of the configuration, which
``fed60e7`` and ``f123a60`` mend (run record r23, section 5). The record
run of ``cvf`` was made again in the same build on ``fed60e7`` (SIGNOFF
OPEN, 30 passed), and the release runs on ``f123a60``. The figures renewed
``runs/signoff.csv``. The release runs on ``f123a60`` passed every check
but the die-area goal of ``cvf``, faults 14 of 14 on each level, and
``cvf_split`` gave SIGNOFF PASS. ``make handoff`` wrote every view of both
levels equal to the committed ones, ``make read-views`` passed every step,
and ``make read-views-fails`` failed on each damaged input.

The release tables above give the record run of ``cvf`` on ``fed60e7`` and
that of ``cvf_split`` on ``bbf7c3f`` and ``fed60e7``.

11. Release 1.8
===============

Release 1.8 is commit ``9ef08f4`` (run record r24). Its layouts, views
and hand-off files are those of release 1.7, which ``make signoff``
rebuilds byte for byte. It adds the timing of each reset's fall through to
the port flops that it clears, and corrects and completes the interface
specification.

11.1 Changes
------------

* Checks: ``check-reset-path`` (``scripts/check_reset_path.tcl``), run by
  ``make signoff``, times ``rst_n`` to ``vol_ready`` and ``res_valid`` and
  ``presetn`` to ``pready`` at SS through the clear arcs, against the
  specified bounds less the ports' budgets, and ``check-reset-path-fails``
  fails it on a cut bound. The stream paths miss on both levels and stand
  in ``signoff/pending``; ``pready`` keeps its bound.
* Constraints: the comment on the reset pins' bound says what it bounds,
  the path to the synchronizers alone. No timing changed.
* Interface specification: the reset bounds with their derivation and the
  miss (6.1), PREADY's bound (6.2), the first rise of ``vol_ready`` after
  ``rst_n`` (6.1), and twelve points of sections 2.1 to 6.2.
* Integration notes: the reset delays of both levels (section 4), the
  STATUS sequence after power-on (section 7) and the open reset item
  (section 9).

11.2 Release run
----------------

Run 54 is the fresh clone of ``3abc4f0`` with an empty build folder,
``make signoff SIGNOFF_FLAGS=--record`` of each level at eight threads,
the two levels side by side. It rebuilt the final DEFs of releases 1.6 and
1.7 byte for byte, and every project check passed but ``check-reset-path``,
which failed on the listed stream paths of both levels. Sign-off itself
stopped at once on the keys of the new open rows, which ``95bcf8b``
mends, and the record runs were made again in the same build on
``9ef08f4``: ``cvf`` SIGNOFF OPEN (30 passed, the die-area goal open),
``cvf_split`` SIGNOFF PASS (31 passed), with a ``runs/signoff.csv`` equal
to the committed one. The release run of ``cvf_split`` on ``9ef08f4`` gave
SIGNOFF PASS (32 passed, faults 14 of 14). ``cvf`` had no release run,
since its open die-area goal fails one. ``make read-views`` in the same
build passed every step (run record r24, section 7).

