.. -----------------------------------------------------------------------------
.. r20_release_1_4.rst    own limits of cvf_split, resets, release 1.4
.. -----------------------------------------------------------------------------

====================================================
r20: Release 1.4
====================================================

Release 1.4 signs off ``cvf_split`` under limits of its own, holds every
reset of the testbench to its interface minimum, and starts the SRAM
wrappers' collision check only after reset. It changes no layout: the
final DEFs of release 1.1 (sha256 3df5a2bca214), release 1.2
(41713bdaa436) and ``cvf_split`` (4df05447ba6c) came back byte for byte in
runs 36 and 37.

1. Changes
==========

The limits of the specification now include those of the derivative,
which equal those of ``cvf`` except that the macro power names
fakeram_256x64 alone, at 2.0 mW each. ``signoff/cvf_split.toml`` includes
them in place of those of ``cvf``. With the limits of ``cvf``, sign-off's
power and IR checks had stopped before running:

::

    power.macro_mw: fakeram_256x128 must be a macro of the layout

The two ``tool:`` rows of ``cvf_split`` left ``signoff/pending``, and the
stand-in configuration and its two make targets were removed.

The testbench released ``rst_n`` at power-on after five clk edges (3.9 ns),
before the first pclk edge, and 200 of the 242 reset pulses of its twelve
runs were shorter than the interface minimum (4 clk and 2 pclk cycles for
``rst_n``, 4 pclk cycles for ``presetn``). Each pulse is now held from its
fall to the first edge that, with its release delay, gives at least that
minimum, counted from the start of pclk at power-on. Edge counts that a
test gives stay as a floor. The tests at the minimum pulse at it:
``rst_n`` 20.1 to 20.8 ns and ``presetn`` 40 to 50 ns, alone, together,
from a random start and in every cycle of the commit crossing, with their
assertions. The RTL and the test cases are unchanged.

``a_no_meet`` in the line SRAM wrapper and both bank wrappers judged every
clk edge from time zero. Each wrapper now takes the core's synchronized
reset, and the check judges an edge only once that reset has been seen low
at an edge and is high again. Only the check reads the flag, so synthesis
removes it, and both levels' netlists are unchanged (sha256 65f7709a2b3d
for ``cvf``, 9ef06488ab12 for ``cvf_split``).

2. Power and IR drop of cvf_split
=================================

Sign-off's own checks now run on the derivative. Their figures equal those
of the stand-in of release 1.3, which ran the same checks on the same
layout with the limits less one entry. Run 37, ``cvf_split``:

::

    PASS  power        4 of 4 items passed
            note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 58 points of power.sources; VSS at the 58 points of power.sources
    drop/VDD  2.1683 % (at most 3), 15.2 mV at u_line0_u_macro_clock_buffer0 (187.92, 75.33)
    drop/VSS  1.626 % (at most 3), 11.4 mV at clkbuf_1_0__f_clk (143.802, 39.42)

The table compares them.

==========================  ======================  ======================
Figure                      Release 1.3, stand-in   Release 1.4, run 37
==========================  ======================  ======================
Power on the workload       69.07 mW                69.07 mW
Macro power                 42.9 mW                 42.9 mW
IR drop, VDD                2.17%                   2.17%
IR drop, VSS                1.63%                   1.63%
==========================  ======================  ======================

3. Four-state runs
==================

Every test but ``fullsize`` was run in four states (``make -f
tests/tests.mk bench-xstate TEST=name``), before the change on the
testbench of release 1.3 and after it on commit ef57448. Test
``fullsize`` was not run in four states, because of its length.

==========  ===============================================  ==========
Test        Release 1.3                                      Release 1.4
==========  ===============================================  ==========
workload    pass                                             pass
stalls      fail, watchdog with ``vol_ready`` unknown        pass
waitvalid   fail, watchdog with ``vol_ready`` unknown        pass
idle        fail, watchdog with ``vol_ready`` unknown        pass
sizes       fail, watchdog with ``vol_ready`` unknown        pass
configs     fail, watchdog with ``vol_ready`` unknown        pass
extremes    fail, watchdog with ``vol_ready`` unknown        pass
framing     fail, watchdog with ``vol_ready`` unknown        pass
regs        fail, STATUS reads ``0000000X`` after power-on   pass
frames      fail, watchdog with ``vol_ready`` unknown        pass
resets      fail, watchdog with ``vol_ready`` unknown        pass
reset_min   fail, watchdog with ``vol_ready`` unknown        pass
==========  ===============================================  ==========

The cause of every failure was the short power-on ``rst_n``. The commit
request of the APB side is cleared at the first pclk edge, and its
synchronizer into the clk domain has no reset. Released after 3.9 ns, the
core's handshake flops sampled the request before its cleared value had
crossed, so ``cfg_valid`` took an unknown value and held it, and with it
COMMIT_PENDING, CORE_CONFIGURED and ``vol_ready``. After the change no
test of the twelve shows an unknown control output: the testbench fails a
run on an unknown STATUS or stream handshake, as the runs of release 1.3
show, and a monitor of ``vol_ready``, ``res_valid``, ``res_last``,
``pready``, ``pslverr`` and the read data, run outside the project, saw no
unknown after the releases.

Both two-state builds pass all twelve runs. Sign-off's simulator took
16.6 s of CPU for them, within the budget of 40 s. The project's simulator
took 42.7 s, over the budget, on a machine loaded with other runs. The
testbench of release 1.3 was over the budget there too in 3 of 7 rounds
(up to 54.7 s), and the medians per run add up to 39.1 s before and 39.4 s
after the change.

4. Collision check
==================

Test ``regs`` was run 40 times in sign-off's simulator from random start
states (``+verilator+rand+reset+2``, seeds 1 to 40). With the check of
release 1.3, 6 runs failed at 0 ns:

::

    [0.0 ns] %Error: cvf_line_sram.sv:33: Assertion failed in cvf_tb.dut.u_line3.a_no_meet: line SRAM written and read in one cycle

With the new check, all 40 passed. Two planted faults read line SRAM 0 or
bank A in every cycle that writes it. On ``cvf`` the fault
``line_sram_collision`` fails a bench run of ``workload``, and the
wrapper's check is the first error; on ``cvf_split`` sign-off's bench check
catches ``bank_collision`` with the check of the two-macro wrapper:

::

    pass line_sram_collision the command exited with 2 and printed 'line SRAM written and read in one cycle'
    pass bank_collision caught by bench:run/test=workload: %Error: cvf_bank_sram.sv:57: Assertion failed in cvf_tb.dut.u_bank_a.a_no_meet: bank written and read in one cycle

5. Release run
==============

Run 36 is a fresh clone of bbe2db4, with the limits and the collision
check but the testbench of release 1.3, and run 37 a fresh clone of
ef57448, the release commit. Both had an empty build folder and ran at
eight threads.

* ``make signoff SIGNOFF_FLAGS=--record`` rebuilt in both runs the layout
  of release 1.1 with its final DEF unchanged (sha256 3df5a2bca214), the
  ECO of release 1.2 with its final DEF unchanged (41713bdaa436) and the
  derivative with the final DEF of release 1.3 (4df05447ba6c). In run 36
  it took 57 minutes, ``cvf`` gave SIGNOFF OPEN (30 passed, the die-area
  goal open) and ``cvf_split`` SIGNOFF PASS (30 passed).
* In run 37, ``cvf_split`` gave **SIGNOFF PASS** with 30 checks passed, and
  its figures renewed ``runs/signoff.csv``, which gains the power of
  ``cvf_split``. The run took 51 minutes.
* In run 37 the sign-off of ``cvf`` first gave SIGNOFF FAIL, because its
  faults check could not copy the project: the disk was full, with a CI
  run and older build folders beside it.

  ::

      ERROR faults       0 of 9 items passed, 27 s
              error stages_rvt: the project could not be copied: [Errno 28] No space left on device

  Older build folders were removed, and ``make signoff LEVEL=cvf
  SIGNOFF_FLAGS=--record`` was run again in the same clone, on the same
  build. It gave SIGNOFF OPEN with 30 passed and only the die-area goal
  open, and every fault was caught, ``line_sram_collision`` among them.
* Every project check passed on both levels, the floorplan check among
  them.
* ``make handoff`` wrote every view of both levels, equal byte for byte to
  the committed ones. ``make read-views`` passed every step, with the
  largest gap to the layout 1.02 ps at SS and 0.48 ps at FF on ``cvf`` and
  0.52 ps and 0.42 ps on ``cvf_split``, and ``make read-views-fails``
  failed on each damaged input on both levels.
* ``signoff run signoff/cvf_split.toml --release`` gave **SIGNOFF PASS**
  with 31 checks passed, the lock and the record among them.
  ``signoff run signoff/cvf.toml --release`` gave SIGNOFF FAIL with 31
  checks passed, the lock and the record among them, and only the die-area
  goal failed, since nothing may stay open at a release.

7. Continuous integration
=========================

A first ``.ci/run`` with an empty HOME, in a fresh clone of ef57448,
failed in its step ``units`` on the same full disk (``No space left on
device`` while compiling a unit bench), after the seven steps before it
had passed. It was run again with an empty HOME, in a fresh clone of
e8e9eb4, the commit that adds this record, and passed 14 of 14 steps in
1,960 s:

::

    ci: 1956 s in all, 0 steps not run
    ci: 14 passed, 0 failed

6. Not run, weaknesses
======================

* Test ``fullsize`` was not run in four states.
* In sign-off's simulator from random start states, 4 of 14 further runs
  of ``resets`` and ``reset_min`` (seeds 4 to 8, 50 and 96) failed, on the
  testbench of release 1.3 as on the new one:

  * ``reset_min`` at start seeds 5 and 8: ``a_sat_p1_held`` and
    ``a_sat_p2_order`` fire at 0 ns. Their gate ``checks_armed_q`` in
    ``cvf_sat_count`` (and in ``cvf_out_pack``) starts at a random value,
    so these checks can judge an edge before any reset, as ``a_no_meet``
    did. They are left for a later release.
  * ``resets`` at seeds 6 and 7: the sink reports ``res_valid`` high at an
    edge while ``rst_n`` is low, in the step that lowers both resets at
    once. A probe showed the simulator passing the fall of ``presetn`` but
    no event for the fall of ``rst_n``, so the block cleared one clk edge
    late. The project's simulator passes these runs. The cause was not
    settled.

* The project's simulator exceeds the bench's CPU budget on a loaded
  machine (section 3).
* The two surviving mutants of release 1.2 survive on both levels.
* Setup of ``cvf_split`` at SS has 1.0 ps of margin. Sign-off's worst path
  runs from ``u_line1.u_macro/rd_out[8]``, and ``check_stages`` reads pass 2
  rank A, from ``u_line1.u_macro/rd_out[12]``, at 95.4% of the period.
* Hold at FF (8.3 ps on ``cvf``, 8.5 ps on ``cvf_split``) relies on the
  fakeram holding its read data while it is not enabled.
