.. -----------------------------------------------------------------------------
.. r15_release.rst    clean-checkout sign-off and release 1.0
.. -----------------------------------------------------------------------------

=====================================
r15: Clean-checkout sign-off, 1.0
=====================================

1. Runs
=======

Commit 9a5fcdc was cloned afresh with an empty build folder, and the three
commands below ran there one after another at eight threads. The layout
they built is run 24. Its final DEF is byte for byte that of run 23, and so
are the abstract and both timing views, which equal the copies committed in
``views/``.

==============================================  ========  ====================
Command                                         Time      Verdict
==============================================  ========  ====================
``make signoff SIGNOFF_FLAGS=--record``         21 min      SIGNOFF OPEN, exit 0
``make handoff``                                3 min       every view written
``signoff run signoff/cvf.toml --release``      15 min    SIGNOFF FAIL, exit 1
==============================================  ========  ====================

The first run renewed ``runs/signoff.csv``, which was then committed. The
project's own checks ran after the sign-off within ``make signoff``, and all
passed.

2. Sign-off
===========

The sign-off passed 29 checks and left one open, the die-area goal, which
the pending list gives with its cause. Frozen, antenna and levels had
nothing to judge, and record had nothing to compare against while it was
being renewed.

::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 271 s
   PASS  slack        48 of 48 items passed, 152 s
   PASS  clocks       16 of 16 items passed, 584 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 31371 (at most 24600) [open: ...]
   SIGNOFF OPEN cvf (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

The pending list held one row:

::

   cvf:goals:die_area_um2  31,371.5 um2 (354.24 x 88.56 um) against at most 24,600; ...

The table gives the main figures against run 21, the last layout signed off
before.

=========================  ==========  ==========
Figure                     Run 21      Run 24
=========================  ==========  ==========
Setup slack at SS          +7.5 ps     +6.7 ps
Hold slack at FF           +4.1 ps     +8.0 ps
Placed cells               53,057      53,104
Cell area                  8,082 um2   8,067 um2
Power on the workload      61.7 mW     61.5 mW
IR drop, VDD               2.38%       2.30%
Clock skew (check_clock)   41.6 ps     25.9 ps
Clock insertion            300.1 ps    293.0 ps
SLVT share                 31.6%       33.2%
=========================  ==========  ==========

3. Project checks
=================

Every check of ``scripts/checks.mk`` and the floorplan check passed:

::

   PASS   check_stages: 5 ranks within 75.0% to 100.0% of 841.75 ps
   PASS   check_fanout: no flop drives more than 24 sinks (worst 23)
   PASS   check_slvt: SLVT 33.2% of 53104 cells, limit 35%
   PASS   check_clock: skew 25.9 ps, insertion 293.0 ps
   PASS   check_clock_slew: func SS, clk 71.9 of 84 ps, pclk 33.1 of 84 ps
   PASS   check_clock_slew: func FF, clk 59.8 of 84 ps, pclk 23.2 of 84 ps
   PASS   check_scan: 8 chains traced and shifted
   PASS   check_xprop: control outputs known after both resets
   check_floorplan: PASS

The ranks run from 89.8% (pass 2, rank C) to 92.9% (pass 2, rank A) of the
period. The floorplan check notes the utilization after the repairs, 45.2%
of the core inside its margins, below 53%, as a recorded miss.

4. Release
==========

The release run applies the release bars, under which nothing may be open,
so the listed die-area goal fails it. Every other check passed, the record
included (19 of 19 figures within 2% of the renewed ``runs/signoff.csv``).
This is the honest state of release 1.0: built, checked and handed off, but
not signed off, because the outline goal cannot be met with the upright
bank.

::

   PASS  rebuilt      3 of 3 items passed, 1 s
   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 31371 (at most 24600) [open: ...]
   PASS  faults       8 of 8 items passed, 269 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL cvf (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

``make handoff`` wrote the GDS, the abstract, the SS and FF timing views,
the netlist and chain list, both SPEF files, the constraints of both modes,
the stage and fanout reports and the clock arrival at the registers, which
equals the table of the integration notes (section 3).

5. Not run
==========

``make ci`` was not part of these runs. ``.ci/run`` passed in a fresh clone
of commit f213c5c with an empty HOME (8 steps, 0 failed, 846 s). The frame-count run of the testbench (``bench-long``) and the
requantizer's Booth proof, which are outside CI, were not rerun here.
