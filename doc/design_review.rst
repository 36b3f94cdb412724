.. -----------------------------------------------------------------------------
.. design_review.rst    review findings and their cover
.. -----------------------------------------------------------------------------

==========================
Bremen-CVF design review
==========================

The plan was reviewed before design work by reviewers who had no part in it
and received only the requirements and the plan. Each finding below came with
a failing case. The table keeps the case, its severity, the fix taken into
the specification, and the test or run that covers it. Test names refer to
the testbench's runs (``+test=NAME``).

1. Findings on the first plan
=============================

The first round gave nine findings, all serious except where noted.

===  ========================================  ========  ===========================================  ============================
No.  Failing case                              Severity  Fix                                          Cover
===  ========================================  ========  ===========================================  ============================
1    H = 6: strip s+1 row 0 overwrites the     serious   line SRAM chosen by a period counter         run sizes; assertion that
     line SRAM that still holds row 4 of                 modulo 4 that runs across strips and         pass 1 writes only SRAM m
     strip s, because the rotation restarted             frames; rows -1 and H zeroed by row index
     at each strip                                       (plan 3.1, 6.1)
2    one frame and then idle: the last two     serious   two drain periods after every frame's last   run idle
     output rows and res_last never leave                strip row, needing no input (plan 3.1)
3    SCALE2 changed between frames: frame n's  serious   the configuration travels with the frame as  run configs
     last rows take frame n+1's values                   copies A, B and C (plan 8)
4    rst_n falls 300 ps after an edge while a  serious   vol_ready, res_valid and pready come from    runs resets, reset_min in
     beat is offered: a synchronously reset              flops cleared asynchronously by the reset    zero delay; check-reset-path
     ready flop takes one more beat                      synchronizer (interface 6)                   times the clear at SS: 638 to
                                                                                                      784 ps to the stream ports,
                                                                                                      so the edge 542 ps after the
                                                                                                      fall can still transfer (open,
                                                                                                      interface 6.1)
5    two lanes: line word 1 written 10 or      serious   read schedule fixed per lane count, with     bound assertions in every
     more cycles after its last bank read                the h0 re-read at two lanes (plan 4.3, 5.2)  run at L = 2, 3, 4
6    late strip row: pass 1 reads a bank the   serious   the period starts only when the row is       run stalls (late row at
     loader is still writing                             offered, decided at the period boundary      every offset)
                                                         before its first read (plan 3.1)
7    the stage into the line SRAM write        serious   no crossbar register: rank B ends at the     stage report after routing
     reaches only 31 to 50% of the period                write pins (plan 5.1)
8    registered res_ready drops or repeats     serious   res_ready drives the output register and     runs stalls, waitvalid
     beats                                               skid FIFO directly (plan 7.3)
9    53% starting utilization cannot be        serious   smallest outline that holds an upright       floorplan check in CI;
     reached with an upright bank                        bank; the miss is listed with its figure     figure at RTL freeze
===  ========================================  ========  ===========================================  ============================

2. Cases from the second review
===============================

A second reading of the plan gave four cases. Each held for the plan as it
then stood, and the specification was changed before any RTL was written.

===  ========================================  ========  ===========================================  ============================
No.  Failing case                              Severity  Fix                                          Cover
===  ========================================  ========  ===========================================  ============================
1    a sink that raises res_ready only after   serious   the advance root stops the pipeline only     run waitvalid
     res_valid: the enable, fed by res_ready             when a beat is blocked or the FIFO holds
     alone, never lets the first beat out                two (plan 7.1)
2    set B reaches the core between pass 1     serious   one complete copy taken at vol_start and     run configs
     and pass 2 of one frame: the frame mixes            passed from loader to pass 1 to pass 2;
     two configurations                                  no vol_start taken while copy A waits
                                                         (plan 8)
3    next frame's row 1 is late: row H-1 and   serious   both drain periods always run after a        runs idle, stalls
     res_last of the previous frame wait, or             frame; no bubble-free claim between frames
     pass 2 reads a stale row                            (plan 3.1)
4    no recovery after a framing error:        serious   recovery per error kind: pad with zero       run framing
     later frames stay misaligned                        beats, hold an early vol_start, discard
                                                         surplus beats (interface 2.3)
===  ========================================  ========  ===========================================  ============================

3. Review of the specification
==============================

The specification, which changed the plan (section 4), was reviewed in the
same way before the RTL was complete. The reviewer worked the read schedule,
both latency bounds, port sharing, rotation, the stall model, the
configuration copies, framing recovery, resets and budgets through concrete
cases, and confirmed the throughput figures and the port budgets.

===  ========================================  ========  ===========================================  ============================
No.  Failing case                              Severity  Fix                                          Cover
===  ========================================  ========  ===========================================  ============================
F1   steps whose new slices all lie outside    serious   idle read slots re-read the slice beside     assertion of the 9-cycle
     the window read nothing: at step (8,0)              the missing one (plan 4.3); the bound        bound in every run at
     line word 1 is written 23 cycles after              counts from the read that completes a word   L = 2, 3, 4
     its latest read                                     (plan 5.2)
F2   presetn released while rst_n is held:     serious   writes never wait; a commit transfers a      APB unit bench cases (a),
     the automatic commit cannot complete and            copy of the register file; the automatic     (c), (d); runs regs,
     every later write waits for ever                    commit starts only on the core's request     reset_min
                                                         (interface 4.3)
F3   APB reset alone: the restarted status     serious   the core asks for a configuration only       APB unit bench case (b);
     synchronizers read CORE_CONFIGURED = 0              while it has none, so an APB reset commits   run reset_min
     and commit the reset values                         nothing (interface 6.2)
F4   a zero-wait APB read needs logic ahead    serious   APB inputs feed the decode directly          run regs
     of the first register, against the                  (interface 1)
     registered-input rule
F5   "taken" cannot be seen at the port: an    serious   the interface states what the input stage    run framing, configs
     early vol_start beat is transferred                 holds and which edge captures a frame's
     before the block sees its flag                      set, and which commits apply (2.2, 4.3)
F6   FRAMES after rst_n: Gray bits clear       minor     stated as a four-cycle exception             none (stated)
     together and read a value never held                (interface 6.1)
F7   missing outcomes: MISSING_LAST on a       minor     each outcome stated (interface 5, 6)         runs framing, resets
     padded last beat, CLEAR_ERRORS alone,
     an access cut by presetn, a result beat
     at the reset edge, drains with H = 1
===  ========================================  ========  ===========================================  ============================

4. Changes made with the specification
======================================

The specification changed the plan in the points below, which were reviewed
again in the same way.

- A late strip row no longer stops the pipeline. The sequencer waits at the
  period boundary and issues empty tokens, and line writes and output beats
  follow tokens that travel with the data, so work in flight always drains.
- Pass 1 has two ranks (Booth and tree; then adder, requantization, merge and
  the wire to the line SRAMs) instead of three, which shortens both latency
  bounds.
- A row period has 82 steps: a preload step that loads the first window
  column, then the 81 displacements. Pass 2 uses steps 0 to 80 with an
  offset of two cycles.
- The slice window keeps its data in place and permutes the weights per step.

5. Release 1.2: saturation counts
=================================

SAT1 and SAT2 were reviewed in the same way before their RTL was written,
by a reviewer who received only the requirements and the changed
specification. The first five rows are cases that the change had to answer
from the start, the rest are the reviewer's findings.

===  ========================================  ========  ===========================================  ============================
No.  Failing case                              Severity  Fix                                          Cover
===  ========================================  ========  ===========================================  ============================
S1   a pass-1 quotient of -129 with a          serious   the count tests the rounded value itself;    proof of the saturation
     remainder of one half rounds to -128,               cvf_shift_round's clamp flag is not used     terms against the arithmetic
     yet the existing clamp flag is set                  (interface 4.4)                              at both widths, with covers
                                                                                                      of the range ends (CI step
                                                                                                      arith); run extremes
S2   positions beyond W, halo positions and    serious   SAT2 counts the lanes that the result        runs sizes and extremes;
     tokens that carry no entry counted in               stream carries, decided beside the token     assertion that the count
     SAT2                                                as the packer decides them (interface 4.4)   and the packer agree on the
                                                                                                      carried lanes, every run
S3   the scan chains have no room for the      serious   new flops join the chain of their clock      chain check and shift
     new flops                                           by location, and the clk chains are evened   simulation on the ECO
                                                         out to 1,091 flops (plan 10)                 netlist (make signoff)
S4   presetn held low across a frame end       serious   the APB copies of the counts and the flops   run resets (presetn across
     leaves SAT1 and SAT2 a frame behind                 that decide when they are taken keep no      a frame end, reads in the
     FRAMES                                              reset (interface 6.2, plan 10)               first cycle after it)
S5   the counters' upper bits are never        serious   the 27-bit count is proved against a wide    proof from reset and from
     reached by the bench, so a lost carry               sum, from reset and from any count near      any count near the wrap
     would pass                                          the wrap                                     (CI step arith); run
                                                                                                      fullsize outside the budget
R1   FRAMES even, a commit in flight and       serious   rst_n lasts at least four clk and two pclk   runs resets, reset_min
     rst_n of 4 clk cycles: the parity of                cycles, so the APB side sees the core
     the Gray count does not change and                  unconfigured and takes the cleared counts
     CORE_CONFIGURED never reads 0 on pclk,              (interface 6.1)
     so SAT1 and SAT2 keep the old counts
R2   if the flop that holds the previous       serious   stated: it, the synchronizers and the        run resets
     parity took presetn, the copies would               copies keep no reset (plan 10)
     be loaded while the published counts
     change and then never again
R3   the copies take the cleared counts at     serious   the rst_n window of SAT1 and SAT2 is five    runs resets, reset_min
     the fifth pclk edge after rst_n falls,              pclk cycles, and a read returns the value
     one later than the FRAMES window                    held before the edge that raises PREADY
                                                         (interface 4.1, 4.4)
R4   an access held by presetn across a        serious   the row of section 5 says it reads the       run resets
     frame end was said to read the new                  values current when its data is registered
     counts
R5   the reset value column did not say        minor     "0 after rst_n"                              none (stated)
     which reset clears SAT1 and SAT2
R6   a slow pclk could take the counts while   minor     the crossing assumes a pclk period below     none (stated; the
     the next frame's are published                      about 360 clk periods (plan 10)              specification's 100 MHz is
                                                                                                      far inside)
===  ========================================  ========  ===========================================  ============================

6. Release 1.3: derivative cvf_split
====================================

The derivative of section 13 of the plan was reviewed before its RTL and
layout, by a reviewer who received only the requirements and the changed
specification. The first three rows are cases that the derivative had to
answer from the start, the rest are the reviewer's findings.

===  ========================================  ========  ===========================================  ============================
No.  Failing case                              Severity  Fix                                          Cover
===  ========================================  ========  ===========================================  ============================
D1   the VSS strap of the top assumed at       serious   the derivative assumes its own M8 straps,    IR check at both rails,
     y = 77.76 um for ``cvf`` lies outside a             VDD at 8.10 and 51.30 um and VSS at 29.70    with the sources at those
     core about 74 um tall, so VSS would be              and 72.90 um, two of each net inside the     straps: 2.17% and 1.63%
     fed from one side over about 41 um                  core (plan 13.5, integration notes 10.4)     (sign-off's IR check from
     (about 3.5% by a strap model calibrated                                                          release 1.4 on, a stand-in
     on ``cvf``'s 11.4 mV)                                                                            before it)
D2   a macro flush with the top of a 274-row   serious   every macro origin lies on the 0.048 um      floorplan check (every
     core stands at y = 34.14 um, off the M4             grid, and the core is a multiple of eight    macro's y, rows a multiple
     track grid, so its 139 signal pins sit              rows (plan 13.2, 13.4)                       of eight); routing check
     12 nm off track
D3   halves of a bank side by side and         serious   no macro stands within 8.64 um in front of   floorplan check (pin
     facing the same way leave one pin                   another's pin edge; the halves are           clearance); stage report
     column facing the other across a                    staggered with 10.8 um between them          after routing
     channel with no rows, with no site for              (plan 13.3, 13.4)
     the hold buffers within 21 um
R1   the outline reaches 55.4%, not 53%;       medium    none: the margins of 2.16 um stay on every   floorplan check (at least
     with a 0.54 um top margin and 0.756 um              side, as in ``cvf``, and 53% is taken as     53%, die area at most
     side margins a 280-row core gives                   the floor of the starting utilization        24,600 um2)
     53.00% in a 313.20 x 78.30 um die                   that the derivative must reach
R2   the derivative signs off against the      medium    none: the locked limits hold no outline,     sign-off of ``cvf_split``
     base level's limits file                            only the die-area goal and the 3% IR limit
                                                         per rail, which bind the derivative too
R3   eight fakeram_256x64 and a second         medium    plan 13.1 states the departure from the      none (stated)
     design depart from the requirements'                six macros and why both levels are kept
     six macros and one design
R4   the pin pitch of 0.288 um holds for       minor     pins stated at y + 0.060 + 0.048j (plan      floorplan check (macro y on
     ``rd_out`` only; ``wd_in[0]`` lies at               13.1); the conclusion on the macro y grid    the 0.048 um grid)
     y + 19.116 um                                       stands
===  ========================================  ========  ===========================================  ============================

The reviewer also worked through the fakeram_256x64 and fakeram_256x128
timing views (equal clock-to-output, setup and hold), the pin counts of
every edge, the pass-1 and pass-2 wire spans, the hold-buffer room at the
macro inputs, the strap distances and the scan bands, and found them sound.

7. Release 1.4: limits, resets and the collision check
======================================================

Release 1.4 changes no layout. The table lists the three cases it answers,
each with the check or run that covers it.

===  ========================================  ========  ===========================================  ============================
No.  Failing case                              Severity  Fix                                          Cover
===  ========================================  ========  ===========================================  ============================
L1   sign-off of ``cvf_split`` stops with      serious   the derivative has limits of its own, those  sign-off's power and IR
     "power.macro_mw: fakeram_256x128 must               of ``cvf`` with the macro power of           checks of ``cvf_split`` in
     be a macro of the layout", because its              fakeram_256x64 alone, 16.0 mW for the        the release run
     configuration took the limits of                    eight (plan 13.5, 13.7)
     ``cvf``, which name a macro that the
     derivative does not hold
B1   the testbench releases ``rst_n`` after    serious   every power-on and reset pulse of the        four-state run of every
     five clk edges (3.9 ns), before the                 testbench lasts at least the minimum of      test but fullsize; runs
     first pclk edge; in four states the                 its reset (interface 6.1, 6.2), and the      resets, resets2 and
     APB slave's handshake leaves reset                  minimum-length tests pulse at that minimum   reset_min
     while the synchronized commit request
     is still unknown, so 11 of 12 tests
     fail and ``regs`` reads STATUS as
     unknown
A1   ``a_no_meet`` in the SRAM wrappers        minor     the check judges an edge only after the      40 random-start runs of
     judges every edge from time zero, so a              core's reset has been seen low at an edge    test regs; planted faults
     random start state fires it before any              and is high again; only the check reads      line_sram_collision and
     reset (6 of 40 random-start runs)                   the flag, and the netlists are unchanged     bank_collision (sign-off)
===  ========================================  ========  ===========================================  ============================

8. Release 1.5: power recovery
==============================

The change plan for release 1.5 was reviewed before the work by a reviewer
who had no part in it and received the requirements, the change plan and
the project as it stood. Rows P1 to P5 are the reviewer's cases. Rows R1 to
R3 are findings on the read of release 1.4 that the release answers.

===  ========================================  ========  ===========================================  ============================
No.  Failing case                              Severity  Fix                                          Cover
===  ========================================  ========  ===========================================  ============================
P1   an enable registered from the write       serious   the bank write term is high where            bench on the RTL in both
     handshake gives no edge for the beat                ``vol_ready`` is high, the skid buffer       simulators and on both
     written from the skid buffer at the                 will hold a beat or padding will go on,      netlists (sign-off gatesim);
     start of a strip row, nor for padding               for the next write bank while it is free     ``a_clock_en``; planted
     beats after an early ``vol_last``, so               (plan 2.3); reads and line writes take       fault clock_en_skid on both
     bank word 0 keeps old data                          their token registers' next state            levels; the padding and
                                                                                                      ``vol_ready`` terms dropped
                                                                                                      fail framing and workload
                                                                                                      (run record r21)
P2   the ICGx1 cannot drive a 25 fF macro      serious   the gate heads its macro's buffer chain,     ``check_clock`` and
     pin within 84 ps, and the tree script               its clock pin is taken off the tree before   ``check_clock_slew`` at the
     would bypass the gate or clock the                  the tree is built, it is placed at the       macro pins behind their
     macro 50 ps late                                    macro pin and fed for the 10 ps lead; each   gates, and sign-off's timing
                                                         half of a split bank has its own gate on     at SS and FF, in the release
                                                         one flop (plan 12.4, 13.6)                   run
P3   part of the macro power is fixed, and     minor     the plan states the fixed 15.0 and 16.0 mW   the breakdown before and
     "at most 62.2 mW" accepts less than 10%             and the targets 56.57 and 62.16 mW           after (run record r21)
P4   no rule for the macro gates in shift      minor     every gate, the macro gates included, is     mode shift timing in
                                                         open in shift through ``scan_en`` (plan 10)  sign-off and the chain
                                                                                                      flush of ``check-scan``
P5   access rates understated                  minor     idle fractions measured on the workload      macro fractions before and
                                                                                                      after (run record r21)
R1   the checks of ``cvf_sat_count`` and       minor     one flag in ``cvf``, reset applied and       ``bench-random``, 20 start
     ``cvf_out_pack`` fire at 0 ns from a                released, gates these checks and those of    states of reset_min, resets
     random start state (reset_min, seeds 5              the SRAM wrappers; only checks read it       and regs in both simulators;
     and 8)                                                                                           planted faults of
                                                                                                      ``tests/faults/checks``
R2   in sign-off's simulator, resets at        minor     none in the RTL: a waveform shows the        ``make lost-edge`` on the
     seeds 6 and 7 sees ``res_valid`` high               simulator losing the fall of ``rst_n``       reduced case
     while both resets are low                           where the locked bench starts a wait for     ``tests/sim/lost_edge.sv``
                                                         its rise in the same time step; listed
R3   the README holds the release history      minor     the history is in the release history        the README as landed
     (412 lines)                                         document
===  ========================================  ========  ===========================================  ============================

9. Release 1.6: spare cells
===========================

The change plan for release 1.6 had one review round by a reviewer who had
no part in it and received the requirements, the whole plan and the
project as released in 1.5. Rows S1 to S5 are the reviewer's cases. Rows
F1 to F6 are findings on the read of release 1.5 that the release answers.
Figures are those of run 50, the release run.

===  ========================================  ========  ===========================================  ============================
No.  Failing case                              Severity  Fix                                          Cover
===  ========================================  ========  ===========================================  ============================
S1   spare flops with tied clocks reach the    serious   the groups are inserted at the start of      check_floorplan, check_placed
     stitch stage and stop it ("scan flops               detailed placement, after stitching and      and check-scan pass on both
     have no clock"), or count as scan flops             before the first legalization, under the     levels with the spares; the
     on no chain and as unclocked pins in                prefix ``spare_``; the chain script and      spare report fails on the
     the project's checks                                every check that counts flops, scan cells    planted fault spare_scan
                                                         or unclocked pins skip exactly the prefix
                                                         (plan 14.3)
S2   a configuration bit or status flag        serious   register groups of six flops, six INV,       spare report: six register
     needs more flops, on more gated                     three AO22 and three AND2 beside the         groups on each level; the
     branches, than a group of two flops                 register file, the configuration copies,     rehearsal's flop on a leaf
     holds, and the nearest leaf may be of               the saturation counts and the reset          of the right branch, checked
     another gated branch                                synchronizers; an ECO flop takes a leaf of   by the stage; check_clock and
                                                         the same gated branch as the register it     sign-off's clocks on the
                                                         extends (plan 14.1, 14.4)                    rehearsal
S3   a two-gate insertion 30 um away costs     serious   LVT spares; datapath ranks take no spare;    spare report: the cost timed
     more than any datapath rank's margin                the spare report times the insertion and     on every run, and by unit the
                                                         counts by unit the endpoints with more       endpoints over it
                                                         slack than its cost (plan 14.5)
S4   ten columns do not hold 30 um on          minor     the grid takes as many columns in each       spare report: worst register
     ``cvf``; the cell count was wrong                   region as keep 30 um, measured to the        28.1 um (cvf) and 26.6 um
                                                         group's farthest cell after legalization;    (cvf_split) from a complete
                                                         33 groups (3, 4 and 4) on ``cvf``, 36 on     group; planted fault
                                                         ``cvf_split``; 16 cells a logic group        spare_group
S5   the rehearsal ran too few checks to       minor     the rehearsal runs sign-off's frozen         run record r22, section 6
     show the spares usable, and "not moved"             (``base_layers``), routing, DRC, LVS,
     failed on every group                               slack, clocks and electrical with the fill
                                                         in place, and ``check_clock`` and
                                                         ``check_clock_slew``;
                                                         the reference places are those after
                                                         legalization
F1   the sequencer's token registers and       minor     one bank read term and one line read term    ``make equiv-rtl``: 22dea78
     their macro-gate look-ahead each wrote              feed both                                    proved equal to release 1.5
     the bank and line read terms                                                                     on both levels
F2   the crossbar wrote ``line_write_next``    minor     each token stage's line write term is        the same proof
     apart from its stages' terms                        named once
F3   the checks of ``cvf.sv`` were disabled    minor     they use ``check_en`` like the others        bench and sign-off's bench
     by the resets, not by ``check_en``                                                               on both levels
F4   three copies of the bench verdict, and    minor     one sourced ``bench_verdict``; a run passes  55 bad logs, each failed;
     a fourth in the four-state recipe,                  only with exit 0, no failure line of the     the old copies passed up to
     passed a four-state run whose assertion             bench or either simulator and one BENCH      12 of them; 200 logs of the
     fired 3,404 times before BENCH PASS                 PASS as its last line                        final RTL judged alike
F5   ``tests/faults/checks.mk`` built each     minor     it builds through the bench rule of          7 of 7 checks fired
     patched copy by its own Verilator rule              ``tests/tests.mk``
F6   paired-seed random runs, the four-state   minor     rerun on the final RTL                       run record r22, section 5;
     runs and ``bench-lanes`` were not rerun                                                          7 of 60 paired Verilator
     on release 1.5's RTL                                                                             runs fail (listed)
===  ========================================  ========  ===========================================  ============================

10. Release 1.7: CORE_RESET on the metal layers
===============================================

The change plan for release 1.7 had one review round by a reviewer who had
no part in it and received the requirements, the whole plan, the released
specification and the RTL of the register file. Rows R1 to R5 are the
reviewer's cases. Rows N1 to N8 are findings made while the change was
built and checked. Figures are those of the release run (run record r23).

===  ========================================  ========  ===========================================  ==============================
No.  Failing case                              Severity  Fix                                          Cover
===  ========================================  ========  ===========================================  ==============================
R1   a clearing commit in flight across        serious   the clear is qualified by the core being     bench checks clear-in-flight,
     ``rst_n`` is captured as the reset ends             configured before the capture edge, so the   merged-clear, automatic-commit
     and clears the flag at once; the                    capture that configures the core never       and queued-clear; formal
     automatic commit may carry CLEAR_ERRORS             clears it; a clearing commit queued behind   property clear_or_hold
     (queued, or merged with a CTRL write)               it does (interface specification, 4.2 and
                                                         5)
R2   gates from a logic group break the        serious   every cell comes from the register group     spare report on both changed
     30 um reach of the spare report                     ``regs``; used cells of a register group     layouts: eight spares of
                                                         stay out of the reach figure, which counts   ``spare_rregs`` used as
                                                         complete logic groups only                   described, reach 28.1 and
                                                                                                      26.6 um; a change using a
                                                                                                      logic group fails it (38.3 um)
R3   the flag flop is a functional flop on     minor     the specification lists it, and the copy of  specification 10 and 15.4,
     no chain, and the scan checks skip the              ``cfg_valid`` (N1), as exceptions with       interface specification 7;
     spare prefix                                        their reason and the stuck-at faults that    check-scan passes on both
                                                         they cost; the chain list is unchanged       changed layouts
R4   the tap rule forbade the STATUS read      minor     APB paths may be tapped with their           change descriptions: every tap
     term and the flops' clock pins                      measured slack; a clock leaf takes a pin     with its slack; the stage's
                                                         only through the stage's clock command,      clock command checked each
                                                         which checks the branch                      leaf's head
R5   CI's function checks read patched         minor     CI runs ``make patched`` before its          CI on ``bbf7c3f`` with an
     sources that a clean checkout lacks                 function checks, on both levels              empty HOME, 14 of 14 steps
N1   ``cfg_valid``'s output has 152 ps         serious   a spare flop on ``cfg_valid``'s leaf takes   sign-off's equiv and rtl; the
     (``cvf``) and 189 ps (``cvf_split``) of             its next state (424 / 342 ps) and stands     formal property
     setup slack at SS, below the 200 ps of a            in for it: four flops, not three             configured_copy
     tap; a tap of its QN cut 21 ps off a
     bank clock enable path
N2   paired seed 20 of test ``resets`` fails   minor     none in the design: Verilator loses the      ``make -f tests/tests.mk
     in Verilator on ``vol_ready``                       fall of ``rst_n`` when a wait starts in the  lost-edge``: seed 20 reduced,
                                                         same time step, as for seeds 6 and 7         Verilator FAIL, PASS with a
                                                                                                      1 ps gap; project simulator
                                                                                                      PASS
N3   four mutants of the new logic survive     minor     formal properties of the register file's     ``make -f eco/formal.mk
     the bench within the four-pclk lag                  flag, copy and stages                        eco-formal-check``: all four
     (clear over reset, copy without its                                                              mutants fail their property
     capture term, one or three stages)
N4   sign-off runs twelve bench runs at most   minor     the CORE_RESET checks sit in the regs,       sign-off's bench on both
                                                         resets and reset_min runs; the separate      levels; ``make -f eco/bench.mk
                                                         ``core_reset`` run is the project's only     eco-bench-project``
N5   the locked bench reads STATUS exactly     minor     every difference accounted as CORE_RESET     ``make -f eco/netlist_bench.mk
     in regs                                             alone (bit 3, 0x0C for 0x04)                 netlist-differences``, four
                                                                                                      lines on each changed netlist
N6   the kit's flop models race in Verilator   minor     plain flop models for the netlist runs in    release 1.6's netlist: 12 of
     and fail release 1.6's own netlist                  Verilator; the kit's models in the           12 with them; listed
                                                         four-state simulator
N7   the changed layout's final stage did not  minor     inside ``build/LEVEL-eco`` the stages of     two ``make eco-layout`` runs
     follow a new changed database (make                 release 1.6 have no rule, and make is        gave the same DEF
     ``-o``)                                             called without ``-o``
N8   the rehearsal configurations set          minor     they take it from the level's                ``signoff validate``
     ``[frozen]`` a second time                          configuration
===  ========================================  ========  ===========================================  ==============================
