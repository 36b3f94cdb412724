.. -----------------------------------------------------------------------------
.. r24_release_1_8.rst    reset assertion timed, interface completed, release 1.8
.. -----------------------------------------------------------------------------

====================================================
r24: Release 1.8
====================================================

Release 1.8 keeps the layouts of release 1.7 and times the fall of each
reset through to the port flops that it clears, which no timing session
had followed. It also corrects one cycle count of the interface
specification and states twelve points that it left open.

1. The reset assertion path
===========================

The interface specification promises that no beat is transferred on either
stream at an edge 400 ps or more after ``rst_n`` falls (section 6.1), and
said that PREADY falls at once after ``presetn`` falls (section 6.2). The
constraints bound each reset pin by ``set_max_delay -ignore_clock_latency
1000``. Read in a session of the final layout, that bound ends at the
synchronizer: each reset pin reaches the clear pins of its synchronizer's
two flops and nothing else (``cvf`` and ``cvf_split`` alike), and the timer
follows no path through a clear arc unless ``sta_preset_clear_arcs_enabled``
is set, which neither the flow nor the constraints set. The delay to the
port flops was therefore neither bounded nor known to the project.

``scripts/check_reset_path.tcl`` sets the variable, reads the final layout
at SS with its SPEF and the func constraints (5% OCV), and times each path
of ``RESET_PATHS`` (``scripts/checks.mk``) as a maximum delay of its
promise from the reset pin to the port, from which the timer takes the
port's output budget, the neighbour's share: the limit is the promise less
that budget. It fails a path without a clear pin of a register on it, a
path it cannot find and an unconstrained one. ``make signoff`` runs it
among the layout checks of both levels.

==================  =======  ==============  ========
Path                Promise  Output budget   Limit
==================  =======  ==============  ========
rst_n to vol_ready  400 ps   337 ps          63 ps
rst_n to res_valid  400 ps   379 ps          21 ps
presetn to pready   6 ns     5 ns            1 ns
==================  =======  ==============  ========

The bound of ``pready`` is new: 6 ns of which the master takes PREADY's
5 ns budget and the block 1 ns, a tenth of the pclk period.

2. Figures
==========

Run 53 rebuilt the layouts of release 1.7 in a working build folder
(``make eco-layout`` on both levels, DEFs a2c85b2362c5 and 8da151c7c471,
those of run 52) and ran the check on them. Arrival at SS with 5% OCV, in
ps, at each point of the path:

===================================  =======  =========  =======  =========  =======  =========
Point                                vol_ready           res_valid           pready
-----------------------------------  ------------------  ------------------  ------------------
(arrival in ps)                      cvf      cvf_split  cvf      cvf_split  cvf      cvf_split
===================================  =======  =========  =======  =========  =======  =========
reset pin (driver and wire)          8.3      7.9        8.3      7.9        10.5     2.9
synchronizer clear pin               236.8    183.9      236.8    183.9      52.7     48.8
synchronizer output (clear arc)      297.2    261.2      297.2    261.2      155.6    166.7
port flop clear pin (reset net)      474.3    399.4      475.1    532.5      265.7    384.8
port flop output (clear arc)         614.1    530.7      559.1    665.6      383.8    492.0
port pin                             729.1    638.3      741.1    783.7      500.7    739.1
limit                                63.0     63.0       21.0     21.0       1,000.0  1,000.0
===================================  =======  =========  =======  =========  =======  =========

Both stream paths miss on both levels by 575 to 763 ps, and ``pready``
keeps its limit with 499 ps (``cvf``) and 261 ps (``cvf_split``) to spare.
The window that the layouts keep, the delay plus the neighbour's share, is
at most 1,066 ps on the volume stream and 1,163 ps on the result stream,
so a transfer can still come at the second edge after the fall.

The placer put the core synchronizer 134 um from the ``rst_n`` pin on
``cvf`` and 84 um from it on ``cvf_split``, and six buffers (``cvf``)
carry the pin to it. The port
flops sit by their logic: ``vol_ready`` 26 um from the north edge,
``res_valid`` 22 um from the south edge and 51 um west of its pin on
``cvf``, ``pready`` 77 um from the west edge. Each port flop is a
DFFASRHQNx1, whose clear arc takes 84 to 140 ps on these paths.

3. Why the stream limits are not mended
=======================================

No layout of the present structure meets either stream limit. On the path
to ``vol_ready`` the reset pin and the synchronizer's own clear arc take
68.7 ps on ``cvf`` (8.3 ps, then 60.4 ps through an SLVT flop at 0.6 fF)
and 85.2 ps on ``cvf_split``, more than the 63 ps, before the reset net,
the port flop's clear arc and the output buffer. The 21 ps of ``res_valid``
are less than the buffer that drives the port's 5 fF alone (52.3 and
49.6 ps on these paths). A shorter branch from the synchronizer, a
synchronizer beside the pin or stronger port flops would shorten the
window, but none comes near the limits, so no ECO or new layout was made
for them. Meeting the volume limit at all would take a gate on the output
that the reset pin drives directly, which the interface's rule that every
output comes from a flop excludes; the result limit is below one such gate
as well. The rows ``reset_path_LEVEL_PORT`` of ``signoff/pending`` and the
README list the four misses with their figures and causes.

4. Timing views
===============

A trial view of ``cvf`` at SS, written by the flow's view step with the
clear arcs enabled, gave ``vol_ready``, ``res_valid`` and ``pready`` a
combinational arc from their reset (cell fall 625 to 957 ps across the
tables of ``vol_ready``). It also gave ``vol_ready`` a clock-to-output arc
of 699 ps for 463 ps, and each reset pin a check of its falling edge against its
clock (716 ps of setup at zero slew on ``rst_n``): the model takes the
synchronizer's clocked output through the port flop's clear arc as a path,
which is false, since the synchronizer's output falls only by its clear.
The writer leaves out exceptions with ``-through``, which a false path
through the clear pins would need. The views therefore stay as they were,
and the integration notes (section 4) give the delays.

5. Checks
=========

* ``check-reset-path`` fails on both levels, on the two stream paths, and
  passes ``pready``.
* ``check-reset-path-fails`` cuts the promise of ``pready`` to 5.1 ns
  (limit 100 ps) and requires the check to fail on it: it did on both
  levels (500.7 and 739.1 ps over).
* The first record runs of run 54 ended SIGNOFF ERROR at once: sign-off
  takes a row of ``signoff/pending`` that starts with a configuration's
  name as one of its own checks, and ``reset_path`` is none. The rows now
  start with ``reset_path``; a sign-off run read the list without
  complaint (``95bcf8b``). Since the requirements key a miss of the
  project's own scripts without a colon, the rows were then keyed
  ``reset_path_LEVEL_PORT``, with their figures and causes unchanged, and
  run 55, a sign-off run of each level on the build of run 54's layouts,
  read the list without complaint (section 9).

6. Interface corrections
========================

The interface specification's sentence that ``vol_ready`` rises at the
earliest three edges after the synchronized reset ends was one edge late:
with a commit held over the reset, ``cfg_valid`` is set at the third
``clk`` edge after ``rst_n`` rises and the ready flop takes it at the
fourth. Twelve points were added or made exact in sections 2.1 to 6.2 and
in integration notes, section 7; the commit ``463551b`` lists them. The
length of a commit was derived from the handshake: at the rated clocks
each pclk-triggered crossing into ``clk``, with the core's answer, settles
within about 5.6 ns, before the next pclk edge, so COMMIT_PENDING reads 0
from the sixth pclk edge after the write's edge, and after ``rst_n`` the
automatic commit starts at the third or fourth edge, CORE_CONFIGURED reads
1 from the seventh and COMMIT_PENDING 0 from the tenth. A scratch bench of
run 53, not kept in the repository, drove the patched RTL in the project's
simulator without delays at 60 random phases of both clocks and of the
release of ``rst_n``, and sampled the register file's signals ahead of each
pclk edge: the automatic commit started at the third or fourth edge,
CORE_CONFIGURED read 1 from the sixth or seventh, COMMIT_PENDING 0 from the
ninth or tenth, and a CTRL commit read 0 from the sixth edge in every run.
Wire delays and metastable first stages were not simulated; the counts
allow for them by the derivation.

7. Release run
==============

Run 54 is a fresh clone of ``3abc4f0`` with an empty build folder:
``make LEVEL=cvf signoff SIGNOFF_FLAGS=--record`` and the same for
``cvf_split`` beside it, at eight threads. Both rebuilt release 1.6's DEFs
byte for byte (5e51750f693c, c2bf873f536a) and release 1.7's change on
them (a2c85b2362c5, 8da151c7c471). Sign-off stopped at once on the keys of
the open list (section 5); every project check gave the figures of run 53,
``check-reset-path`` failed as listed, and the two-step proof of each
change passed and failed release 1.6's netlist, as in run 52. After
``95bcf8b`` the record runs were made again in the same build on
``9ef08f4``, which changes no input of the layouts, and wrote a
``runs/signoff.csv`` equal to the committed one. Sign-off's summaries::

    SIGNOFF OPEN cvf (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record
    OPEN  goals        1 of 2 items passed
    PASS  faults       14 of 14 items passed
    SIGNOFF PASS cvf_split: 31 passed; not applicable: antenna, levels, record
    PASS  faults       14 of 14 items passed

Each ``make signoff`` then ran the project's checks, which all passed but
``check-reset-path``::

    FAIL   check_reset_path: 2 of 3 reset paths over their limits at SS
    check_floorplan: PASS
    equiv: PASS .../cvf-eco/final/cvf.v equals .../cvf-eco/synth/cvf.v
    equiv: FAIL .../cvf/final/cvf.v differs from .../cvf-eco/synth/cvf.v

and exited 2 on that check alone. The last line is ``make
eco-equiv-fails``, which requires release 1.6's netlist to differ from the
patched synthesis. The release run of ``cvf_split``,
``signoff run signoff/cvf_split.toml --release`` in the same build on
``9ef08f4``, gave::

    PASS  lock         3 of 3 items passed
    PASS  frozen       4 of 4 items passed
    PASS  faults       14 of 14 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS cvf_split: 32 passed; not applicable: antenna, levels

``cvf`` had no release run: its record run leaves the die-area goal open,
which fails any release run, as in every release before.

``make read-views`` in the same build passed every step, with largest gaps
of 0.51 ps at SS and 0.46 ps at FF on ``cvf`` and 0.46 and 0.55 ps on
``cvf_split``, those of release 1.7. CI with an empty HOME (``.ci/run`` in a
fresh clone of ``9ef08f4``) passed 14 of 14 steps in 2,482 s, beside the
release run and the read-back.

8. Not run, weaknesses
======================

* No layout or ECO was made for the reset paths (section 3).
* The commit and configuration counts of interface specification section
  4.3 are derived, and were simulated only without delays in a scratch
  bench that the repository does not keep.
* The check times the paths at SS in mode func; FF and mode shift were not
  timed, since SS gives the longest delay and the streams run in func.
* The window counts the neighbour's whole port budget; a neighbour that
  takes less would see a shorter window, which the block does not promise.
* The bound of ``pready`` (6 ns, 1 ns of it the block's) was set in this
  release, after its delay had been measured; it is a tenth of the pclk
  period and not derived from a requirement of the top.
* The stream bound of 400 ps stands as specified and no layout of the
  present structure can keep it; keeping it would need a different bound
  or ports that the reset pin clears without a flop, which the interface
  rules out.
* The timing views carry no reset-to-output arc (section 4).
* No ``make signoff`` ran uninterrupted from an empty build folder on
  ``9ef08f4``; run 54 built the layouts from ``3abc4f0`` and ran sign-off
  and the checks again on ``9ef08f4`` in the same build.

9. Run 55: the open rows keyed without a colon
==============================================

Run 55 is ``signoff run`` of each level, with no flags, at seven cores, in
the working build of run 53's layouts, after the four reset-path rows of
``signoff/pending`` were keyed ``reset_path_LEVEL_PORT``. Both runs read the
list without complaint. Every other check passed, but the die-area goal of
``cvf``, which stays open, and ``frozen``, which could not run: the working
build held no final DEF of release 1.6 (``there is no file
build/LEVEL/final/cvf.def``), so each run ended SIGNOFF FAIL (``cvf`` 30
passed, the die-area goal open; ``cvf_split`` 31 passed). The final folders
of release 1.6 from run 54's build, whose DEFs hash to 5e51750f693c and
c2bf873f536a as listed in section 7, were copied in, and ``signoff run
--only frozen`` then passed 4 of 4 items on each level. The figures that
sign-off printed (slack, power, area, bench) equal those of run 54. No
``make signoff`` and no project check was run, since no input of either
changed.

.. code-block:: text

    SIGNOFF FAIL cvf (not signed off): 30 passed; failed: frozen; open: goals; not applicable: antenna, levels
    SIGNOFF FAIL cvf_split (not signed off): 31 passed; failed: frozen; not applicable: antenna, levels
    PASS  frozen       4 of 4 items passed, 82 s
    PASS  frozen       4 of 4 items passed, 90 s
