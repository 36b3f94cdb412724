.. -----------------------------------------------------------------------------
.. r02_slvt_tree.rst    LVT against SLVT clock buffers
.. -----------------------------------------------------------------------------

=============================
r02: Threshold of the tree
=============================

1. Cause
========

With a BUFx12 LVT tree and clock wires estimated on M5, ``clk`` had 301 to
326 ps of insertion. The 5% derates act on both clock paths of each check, so
about 30 ps of each register-to-register path went to derate on the parts of
the tree that launch and capture do not share.

2. Fix
======

The tree is built of ``BUFx12_ASAP7_75t_SL`` (``cts_buffer``). The tree adds
about 470 buffers, which the SLVT cap of 35% of the cells easily holds (the
final share is 30 to 31%).

3. Figures
==========

Both runs started from the same placement (RTL of 14:15).

============  ===================  ==========  ===========  ==========
Tree          Insertion clk (ps)   Setup (ps)  TNS (ps)     Hold FF
============  ===================  ==========  ===========  ==========
BUFx12 LVT    300.9 to 326.2       -89.8       -32,728      +2.9
BUFx12 SLVT   279.0 to 302.3       -53.7       -20,930      +5.1
============  ===================  ==========  ===========  ==========

::

   [INFO CTS-0901]  Latency 279.0 - 302.3 ps, skew 23.4 ps, largest slew at a register 37.7 ps, wire 15009 um
   [INFO CTS-0901]  Latency 117.3 - 120.6 ps, skew 3.3 ps, largest slew at a register 34.1 ps, wire 631 um
