.. -----------------------------------------------------------------------------
.. r09_clock_check.rst    clock gates and the project's clock check
.. -----------------------------------------------------------------------------

===================================
r09: Clock tree against check_clock
===================================

1. Cause
========

The third whole sign-off (RTL of 15:33, routing from M2) passed 25 checks,
with setup +10.7 ps and hold +5.6 ps, and failed only bench, coverage and
goals (the assertion at ``cvf_out_pack.sv:307``) and record (wire length 7%
over the figure recorded before routing moved off M1). The project's own
``check_clock`` then failed: at SS, with the late derate and extracted wires,
the register clock pins of ``clk`` spread over 41.4 ps (limit 30) and the
latest arrives at 320.0 ps (limit 300).

::

   earliest       278.6  u_line1.u_macro/clk
   latest         320.0  u_window.g_slot[6].low_q[89]$_DFF_P_/CLK
   FAIL   check_clock: skew 41.4 ps over 30, insertion 320.0 ps over 300

The flops alone spread 38.9 ps. The latest ones sit behind the RTL's ICGx1
RVT clock gates, whose 47 ps set the latency of every gated branch and so the
target that the tree balances the rest to. The tree builder reported 23 ps of
skew at placement and warned that routing may add 18.

2. Tries
========

Setting the 56 clock gates to ``ICGx2_ASAP7_75t_SL`` (same function and
pins) before the tree took 26 ps off the tree's latency at placement. Each
memory's chain is now also measured after it is placed, and lengthened or
shortened by a buffer when it misses its target by more than half a buffer;
on this netlist all six were within that.

3. Figures
==========

All rows start from one placement (RTL of 15:33). Setup and hold are the
flow's, on extracted wires; skew and insertion are check_clock's.

==================================  =======  =========  =========  =========
Tree                                Setup    Hold FF    Skew       Insertion
==================================  =======  =========  =========  =========
ICGx1 RVT gates                     +9.6     +3.9       41.4       320.0
ICGx2 SLVT gates                    +7.5     +8.6       71.7       311.6
ICGx2 SLVT, ``-max_skew 0``         +7.5     +8.6       71.7       311.6
ICGx2 SLVT, short chains preferred  +1.1     +6.7       52.6       294.2
==================================  =======  =========  =========  =========

``-max_skew 0`` built the same tree. Preferring
short memory chains met the insertion limit but cost 6 ps of setup and still
left 44.6 ps among the flops, so it was dropped. The larger skew of the kept
tree is ``u_line1.u_macro``: its chain leaves the tree at 155 ps, and that
part of the trunk is 21 ps faster on extracted wires than on the placement
estimate, so the memory arrives at 239.9 ps against 266.0 ps when the chain
was chosen.

4. Outcome
==========

The SLVT gates went into the fourth whole run (r10), where sign-off read
setup at +3.2 ps against +10.7 ps with the RTL's gates, while check_clock
failed either way. They were taken out again, and the chain measurement
stays.

check_clock still fails on skew and insertion. The flops' own spread after
routing (39 to 45 ps) is over its limit in every variant, so the remaining
step is a tree balanced on routed wires, and choosing the memory chains on
the routes' estimate rather than the placement's.
