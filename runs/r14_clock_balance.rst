.. -----------------------------------------------------------------------------
.. r14_clock_balance.rst    clk tree in SLVT, balanced on extracted wires
.. -----------------------------------------------------------------------------

=======================================
r14: Clock balance on extracted wires
=======================================

1. Cause
========

Run 21 missed the plan's clock budgets (skew 41.6 ps against 30 ps,
insertion 300.1 ps against 300 ps), after the three attempts of r09 and r11.
Run 21 was rebuilt in a folder of its own from the RTL with the shared
prefix adder, which gives the same netlist but for instance names, and the
arrivals at every clk sink were read on extracted wires at SS. They equalled
run 21's to 0.1 ps (258.4 to 300.1 ps).

Of the 406 buffers of the clk tree, 251 were LVT. The SLVT cap of the tree
stage, which returns the SLVT cells with the most slack to LVT, took them
first: a clock buffer carries no data slack, so it sorts ahead of every
data cell. The builder had balanced a tree of SLVT buffers, and every leaf
over 294 ps was driven by an LVT buffer:

::

   297.6  299.0   31  clknet_leaf_3__08396_   BUFx12_ASAP7_75t_L
   300.0  300.0    3  clknet_leaf_8__08362_   BUFx12_ASAP7_75t_L
   300.0  300.1    3  clknet_leaf_7__08362_   BUFx12_ASAP7_75t_L

2. Fix
======

* The SLVT cap skips every cell that drives a clock net. The tree's cells
  still count toward the share, which rises from 32% to 33% of the cells to
  give back the room that the tree now keeps (35% allowed).
* The ECO stage reads the clk arrivals on extracted wires. Each group of
  sinks that arrives more than 26 ps ahead of the latest sink is made later
  by one flavour step (SLVT to LVT, LVT to RVT) of the buffer that drives it,
  or of the single-load buffers above it, which are the memories' chains. A
  step is kept only if the group moves later and stays within the latest
  arrival. Flavours share footprint and pins, so the routed wires stay.
* The constraints limit the clock-path transition to 84 ps (specification,
  section 12.2).

Run 22 had the cap's new rule and the balance, with the share still at 32%.
Run 23 added the share of 33% and the transition limit. In run 23 the ECO stage swapped 17 buffers in two rounds (13 leaf
buffers and 4 in memory chains). Setup repair then changed two cells, one to a
larger size and one to a faster flavour, and the router rerouted the two
nets that the larger cell touched.

::

   eco: clk sinks 257.0 to 293.0 ps in round 1
   eco: u_line1_u_macro_clock_buffer5 to BUFx12_ASAP7_75t_R, its sinks 275.5 to 275.5 ps
   eco: u_line2_u_macro_clock_buffer0 to BUFx12_ASAP7_75t_R, its sinks 271.0 to 271.0 ps
   eco: 17 buffers swapped, clk sinks 267.1 to 293.0 ps, skew 25.9 ps

3. Results
==========

The table gives check_clock's figures and the flow's worst slack on
extracted wires after the ECO stage, in ps. Run 22 was not taken past the
ECO stage.

==========================  =====  =========  ==========  =======  =======
Run                         Skew   Insertion  Worst slew  Setup    Hold FF
==========================  =====  =========  ==========  =======  =======
21 rebuilt                  41.6   300.1      77.6        +13.5    +4.4
22 tree in SLVT, balanced   25.8   288.4      68.0        +0.5     +5.9
23 SLVT share 33%           25.9   293.0      71.9        +4.3     +9.7
==========================  =====  =========  ==========  =======  =======

The skew of run 22 is the ECO's own reading before its repair. On run 23,
check_clock passed on the final layout:

::

   earliest       267.1  u_pack.write_copy_q[1]$_DFF_P_/CLK
   latest         293.0  u_spatial.g_word[1].word_q[48]$_DFF_P_/CLK
   PASS   check_clock: skew 25.9 ps, insertion 293.0 ps

Sign-off's slack, electrical and clocks checks passed on run 23:

::

   PASS  electrical   13 of 13 items passed, 197 s
   PASS  slack        48 of 48 items passed, 197 s
   PASS  clocks       16 of 16 items passed, 668 s
   figures: period_ns=0.84175 setup_slack_ns=0.006721 hold_slack_ns=0.007985

The spread inside the spatial pass's control-gate branch fell from 25 to
15 ps (268.0 to 283.0 ps) once its buffers kept their flavour, and it now
lies inside the window, so it was not reworked. The six memory clocks
arrive at 267.6 to 290.3 ps, against the registers' mean of 278.3 ps, so
the 10 ps lead of the tree stage is not kept on extracted wires. Setup
into and out of the memories passed sign-off without it.
