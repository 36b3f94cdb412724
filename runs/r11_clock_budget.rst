.. -----------------------------------------------------------------------------
.. r11_clock_budget.rst    clk tree against its skew and insertion budgets
.. -----------------------------------------------------------------------------

=============================
r11: Clock budgets
=============================

1. Cause
========

Run 17 signed off, but check_clock read 63.4 ps of skew and 323.8 ps of
insertion on ``clk`` (limits 30 and 300). Rebuilt unchanged in a build folder
of its own, it gave exactly the same figures, and every attempt below starts
from that rebuild's placement.

The arrivals at all 7,375 sinks were read on extracted wires at SS and, at
the tree stage, on the flow's placement estimate. Three findings decide the
fix:

* 6,864 of the 7,369 register sinks sit behind the 61 clock gates. The mean
  arrival of each gate's registers runs from 283.0 ps (``u_disp`` lane 0 dot
  product) to 321.0 ps (``u_pack`` FIFO 1), while inside one gate's branch
  the registers mostly lie within 1 to 10 ps. The flops' spread of 41.7 ps
  is thus the spread between gated branches, which the tree builder
  balances only coarsely. It reported 23.6 ps on its own model, while
  CTS-0928 gave 65.1 ps by the timer.
* Extraction is faster than the placement estimate by 26.0 ps on average,
  with a standard deviation of only 3.5 ps over the registers. The estimate
  shifts the tree but hardly spreads it. An estimate on the routed layers
  (the clock runs mostly on M6, 5.9 of 20.4 mm) would not cut the skew, so
  it was not tried.
* ``u_line1.u_macro`` and ``u_line0.u_macro`` stopped at the cap of four
  chain buffers, 23 and 17 ps short of their targets at the tree stage.

The latest path runs through five tree buffers of 24 to 42 ps each, then the
gate and two buffers below it:

::

   clkbuf_leaf_7_clk/Y (BUFx12_ASAP7_75t_SL)                        184.1
   u_spatial.g_lane[3].u_requant.u_clock_gate.u_icg/GCLK (ICGx1)   232.7
   clkbuf_leaf_3__08387_/Y (BUFx12_ASAP7_75t_SL)                    293.1

2. Attempts
===========

1. **Clock gates ICGx4_ASAP7_75t_R.** The larger gate of the same flavour
   was meant to drive its leaves without a buffer level of its own. The
   builder's latest register moved from 312.8 to 325.5 ps instead,
   because an ICG drives a single buffer, and at that load the larger gate
   is no faster (about 28 ps against 23 ps in the Liberty tables). The
   attempt was stopped at the tree stage.
2. **BUFx16f root and tree, gated branches moved by estimate, chains of up
   to six.** With ``BUFx16f_ASAP7_75t_SL`` beside BUFx12 and at the root,
   the builder's latest register came down from 312.8 to 298.6 ps. After
   the repairs of the tree stage, each gate whose registers missed the mean
   of all registers by more than 5 ps had its clock input moved to the
   ungated tree net within 60 um that, by a wire estimate, came nearest to
   making up the difference. Both rounds moved 16 gates. A gate moved onto a
   leaf net could land 35 ps past its aim, and the second round was never
   measured.
3. **Moves timed one by one.** As in attempt 2, but the three nets with the
   best estimate are each timed after the move, and the best is kept only if
   it brings the branch at least 2 ps nearer the mean. Judged on its own
   branch alone (3a), a move put extra load on shared leaf nets and pushed
   other branches away, so 26 gates were still moving in the third round.
   In 3b a move must also keep the earliest and latest flop where they
   were. Then 10 and 5 gates moved, and the memory chains are measured again
   against the registers' new mean.

The table gives check_clock's figures and the flow's worst slack on
extracted wires, in ps.

=======================================  =====  =========  =======  =======
Tree                                     Skew   Insertion  Setup    Hold FF
=======================================  =====  =========  =======  =======
Run 17 rebuilt                           63.4   323.8      +13.8    +5.6
2: BUFx16f, moves by estimate            56.9   311.1      +7.2     +4.3
3a: moves timed, branch alone            51.0   318.2      +6.2     +4.5
3b: moves timed, flops held              41.6   300.1      +13.5    +4.4
=======================================  =====  =========  =======  =======

Sign-off of attempt 2 (slack, electrical and clocks) passed with setup at
+7.95 ps and hold at +3.58 ps. Sign-off of 3b is given in section 3.

::

   cts: 10 clock gates moved in round 0, flops 290.0 to 322.1 ps
   cts: 5 clock gates moved in round 1, flops 290.0 to 322.1 ps
   earliest       258.5  u_bank_b.u_macro/clk
   latest         300.1  u_seq.weight2_c_q[32]$_DFF_P_/CLK
   FAIL   check_clock: skew 41.6 ps over 30, insertion 300.1 ps over 300

3. Outcome
==========

Attempt 3b is kept: the BUFx16f root and tree, the timed moves of gated
branches and chains of up to six buffers, measured again after the moves
(``flow/cts.tcl``, ``flow/settings.tcl``). It passed the slack,
electrical and clocks parts of sign-off, with setup at +7.5 ps and hold at
+4.1 ps against +15.5 and +4.6 ps for run 17. Sign-off read setup 6 ps worse
than the flow here, where it had read run 17 1.7 ps better. The flow was run
once more with the scripts as left and gave the same figures.

::

   PASS  clocks       16 of 16 items passed, 774 s
   figures: period_ns=0.84175 setup_slack_ns=0.007489 hold_slack_ns=0.004101

Both budgets are still missed, the insertion by 0.1 ps. On extracted wires
the flops alone span 267.9 to 300.1 ps (32.2 ps), and the memories arrive at
258.5 to 280.3 ps, 4 to 25 ps ahead of the flops' mean of 284 ps. A chain
is only lengthened when it misses its target by more than half a buffer
(15 ps), and the target already stands 10 ps ahead of the mean. The tree
stage added 2,264 hold buffers against 1,606 in run 17.

4. Open
=======

The memories are now the earliest sinks. A finer step than a whole BUFx12
in their chains, or a chain set on extracted arrivals in the ECO stage,
would take about 10 ps off the skew. The flops' own 32 ps come from the
branches of ``u_spatial.u_control_gate`` (442 registers, 25 ps inside one
branch) and the ungated ``u_loader`` leaves, which no gate move reaches.
Balancing on routed wires needs the moves in the ECO stage, with the touched
clock nets routed again. That was not tried.
