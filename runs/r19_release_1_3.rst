.. -----------------------------------------------------------------------------
.. r19_release_1_3.rst    derivative cvf_split, release 1.3
.. -----------------------------------------------------------------------------

====================================================
r19: Derivative cvf_split
====================================================

Release 1.3 adds the derivative ``cvf_split`` (specification, section 13),
whose displacement banks are each two fakeram_256x64, laid out from scratch
on a 311.04 x 77.76 um die within the die-area goal. ``cvf`` stays as
released in 1.2: run 35 rebuilt its final DEF byte for byte (sha256
41713bdaa436).

1. Runs
=======

Runs 31 to 34 were made in the working checkout and run 35 in a fresh clone
of commit 3a009da with an empty build folder. All ran at eight threads. The
table gives the flow's own figures at the last stage that each reached.

===  ======================================  ======  ========  =======  ========  ====  =====
Run  Change                                  Stage   Setup SS  Hold FF  Overflow  DRC   Util.
===  ======================================  ======  ========  =======  ========  ====  =====
31   first layout, macros snapped to sites   route   +9.1      +10.0    18        1     62.6
32   macros after macros abut                final   +0.8      +8.7     7         0     62.2
33   register file fenced west (dropped)     final   +24.1     +3.5     2         0     62.7
34   run 32 rebuilt, views hook              final   +0.8      +8.7     7         0     62.2
35   clean checkout of 3a009da               final   +0.8      +8.7     7         0     62.2
===  ======================================  ======  ========  =======  ========  ====  =====

Run 31 left one violation, M4 spacing between ``u_bank_b.u_macro_lo`` and
``u_line0.u_macro``:

::

    violation type: Metal Spacing
        srcs: inst:u_bank_b.u_macro_lo inst:u_line0.u_macro
        bbox = (168.4060, 33.6000) - (168.4260, 75.6000) on Layer M4

The floorplan snapped every macro to a 0.054 um site, and the macro width of
16.72 um is no multiple of it, so the two macros that stand back to back
were 0.02 um apart and their M4 blockages broke the spacing rule. A macro
that follows a macro now abuts it, and run 32 routed clean.

Run 32 was signed off in the working checkout (section 3). Its read-back of
the views failed at SS on the hold checks of two APB inputs:

::

    MISS   paddr[4] min: 134.75 ps in the view, 140.83 ps in the layout
    MISS   pwrite min: 145.58 ps in the view, 152.99 ps in the layout

The views were 6.1 and 7.4 ps pessimistic, over the 5 ps that the read-back
allows. The router that writes the views times the inputs of a gate that
carry one signal as switching together, and sign-off's timer, which the
read-back uses, times them one by one. On ``pwrite``'s path through an
AO32 gate the writer took up to 15.5 ps off one arc's early delay for
that. Run 33
fenced the register file's flops into the west region to shorten the APB
inputs. Setup came out at +24.1 ps, but the fenced flops gathered on the
region's east edge and left the rest of it empty, hold fell to +3.5 ps, and
``pwrite`` still read 5.3 ps pessimistic. The fence was dropped. The views
are now written with the inputs timed one by one (``tools/``), and their
constraint for ``pwrite`` equals sign-off's figure.

Run 34 rebuilt run 32 from the floorplan after the fence was removed and
gave the same final DEF (sha256 4df05447ba6c). Run 35 gave it again.

2. Power and IR drop
====================

Sign-off stops the power and IR checks of ``cvf_split`` before they run:

::

    ERROR power        0 of 1 items passed, 781 s
            error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

The specification's limits give the power of both macro types, and the
derivative holds only fakeram_256x64. The configuration must include those
limits, and a macro of the layout cannot be given for a master that it does
not hold, so the two checks stand open in ``signoff/pending`` as tool rows.
``make power-standin LEVEL=cvf_split`` runs the same two checks of the same
command on the same layout, with the limits less that one entry
(``signoff/cvf_split_standin.toml``), and ``make power-standin-fails``
shows them failing at an IR limit of 1%. Its figures are in section 3.

3. cvf and cvf_split
====================

The table compares the two levels as sign-off and the project's checks read
them in run 35. The power and IR figures of ``cvf_split`` come from the
stand-in of section 2, and every figure that depends on the fakeram views,
which are typical only, is an estimate.

====================================  ===========================  ===========================
Figure                                cvf (release 1.2)            cvf_split
====================================  ===========================  ===========================
die                                   354.24 x 88.56 um            311.04 x 77.76 um
die area                              31,371.5 um2                 24,186.5 um2
starting utilization (synthesis)      42.4% of 29,477 um2          55.4% of 22,525.5 um2
sign-off utilization (placed cells)   51.7%                        62.1%
placed cells                          58,500                       54,590
signal wire length                    415,234 um                   355,844 um
setup func SS / TT / FF               +7.3 / +150.0 / +223.4 ps    +1.0 / +159.6 / +236.6 ps
hold func SS / TT / FF                +29.1 / +18.0 / +8.3 ps      +32.0 / +19.7 / +8.5 ps
setup shift SS / FF                   +904.1 / +956.6 ps           +773.6 / +888.9 ps
hold shift SS / FF                    +29.1 / +8.3 ps              +32.0 / +8.5 ps
port skew at SS                       13.9 ps                      8.3 ps
ranks (check_stages)                  91.1% to 94.3%               89.1% to 95.4%
worst rank                            pass 1 B, 793.9 ps           pass 2 A, 802.7 ps
sinks per flop, worst                 23                           23
SLVT share                            30.6%                        33.0%
static IR drop VDD / VSS              2.50% / 1.62%                2.17% / 1.63%
power on the workload                 62.9 mW                      69.1 mW
macro power (Liberty and limits)      35.3 mW                      42.9 mW
clk skew / insertion (check_clock)    25.3 / 293.4 ps              25.8 / 274.4 ps
clock-path transition, clk SS / FF    73.1 / 60.9 ps               65.3 / 57.1 ps
clk scan chains                       6 x 1,091 and 1,086          6 x 1,091 and 1,086
pclk scan chain                       474                          474
====================================  ===========================  ===========================

The limits add 2.0 mW for each fakeram_256x64 and 3.5 mW for each
fakeram_256x128, 16.0 mW for the eight macros of the derivative against
15.0 mW for the six of ``cvf``. With the macros' own Liberty power at the
workload's activity, sign-off reads 42.9 against 35.3 mW of macro power,
and the split costs 6.2 mW on the whole block. IR drop on VDD falls from
2.50% to 2.17%, because the derivative's assumed M8 straps lie inside its
core, 21.6 um apart.

Setup at SS has 1.0 ps of margin. The worst path is rank A of pass 2, from
``u_line1.u_macro/rd_out[12]`` to ``u_spatial.g_lane[1].u_dot9.held_q[10]``,
at 95.4% of the period.

The register file was placed in the middle of the block, near the loader
that takes its configuration copy, and not in the west region. The APB
inputs cross about 100 um with repair buffers, which the 5 ns budget of the
APB allows. The fence of run 33 left the west region empty instead.

4. Four-state run of test regs
==============================

The four-state run of test ``regs`` reads STATUS as ``0000000X`` after
power-on. The testbench releases ``rst_n`` after five clk edges (3.9 ns),
before the first pclk edge. The core's handshake flops (``ack_q``,
``cfg_valid`` and ``need_q`` of the APB slave) therefore leave reset while
the synchronized commit request still holds its power-up value, since
``request_q`` is cleared synchronously at the first pclk edge and needs two
more clk edges to cross. In four states ``cfg_valid`` keeps its X, and the
request and acknowledge loop feeds it back, so COMMIT_PENDING,
CORE_CONFIGURED and ``vol_ready`` stay unknown for the whole run. The
interface specification requires ``rst_n`` to last 4 clk and 2 pclk
cycles. With ``rst_n`` held for 20 ns the run passed at all 97 pclk phases
that the testbench can set (a copy of the testbench, outside the project).
The two-state bench starts every flop at 0 and cannot see the effect. The
cause is the testbench's power-on sequence, not the RTL, and the testbench
is locked for this release, so the run stays a listed miss.

The same study found that the line SRAM wrapper's assertion ``a_no_meet``
is not gated by reset: with a random start state it fired at 0 ns in 2 of
8 two-state runs. It is listed for a later release.

5. Release run
==============

Run 35 is a fresh clone of 3a009da beside the working checkout, with an
empty build folder, at eight threads.

* ``make signoff SIGNOFF_FLAGS=--record`` rebuilt the layout of release 1.1
  with its final DEF unchanged (sha256 3df5a2bca214), the ECO of release
  1.2 with its final DEF unchanged (sha256 41713bdaa436), and the
  derivative with the final DEF of runs 32 and 34 (sha256 4df05447ba6c).
  ``cvf`` gave SIGNOFF OPEN, 30 passed, with only the die-area goal open,
  as in release 1.2, and ``cvf_split`` SIGNOFF OPEN, 28 passed, with power
  and IR open as tool rows. Both renewed ``runs/signoff.csv``. The run took
  46 minutes.
* Every project check passed on both levels, the floorplan check among
  them.
* ``make LEVEL=cvf_split power-standin`` passed power and IR with the
  figures of section 3, and ``power-standin-fails`` failed on its IR
  limit of 1%:

  ::

      FAIL  ir           0 of 2 items passed, 630 s
* ``make handoff`` wrote every view of both levels, equal to the committed
  ones. ``make read-views`` passed every step, with the largest gap to the
  layout 1.02 ps at SS and 0.48 ps at FF on ``cvf`` and 0.52 ps and
  0.42 ps on ``cvf_split``, and ``make read-views-fails`` failed on each
  damaged input on both levels.
* ``signoff run --release`` gave SIGNOFF FAIL on both configurations, with
  the lock and the record passed: ``cvf`` with 31 checks passed and the
  die-area goal failed, ``cvf_split`` with 29 passed and power and IR
  failed. Nothing may stay open at a release.

``.ci/run`` passed with an empty HOME in a fresh clone of 3a009da: 14 of 14
steps in 1,516 s.

6. Not run, weaknesses
======================

* Sign-off's power and IR checks do not run on ``cvf_split`` (section 2).
  Their figures come from the stand-in, which runs the same checks with the
  limits less one entry.
* Setup of ``cvf_split`` at SS has 1.0 ps of margin at sign-off, and the
  flow reads +0.8 ps. A layout that changes at all must be signed off again
  before it is trusted.
* The README showed 91.3% to 93.8% for the ranks of release 1.2, which are
  release 1.1's figures. ``check_stages`` reads 91.1% to 94.3% on the
  final layout of release 1.2, in run 35 as with the script of release 1.2.
* The two surviving mutants of release 1.2 (bit 12 of the frame count's
  synchronizer and bit 26 of the pass-2 count) survive on both levels.
* The four-state run of test ``regs`` and the ungated ``a_no_meet``
  assertion (section 4).
