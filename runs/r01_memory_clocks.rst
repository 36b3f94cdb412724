.. -----------------------------------------------------------------------------
.. r01_memory_clocks.rst    memory clock pins hung on the register tree
.. -----------------------------------------------------------------------------

==============================
r01: Memory clocks on the tree
==============================

1. Cause
========

The six fakeram clock pins are taken off ``clk`` before the tree is built and
joined to the register tree afterwards. The first version joined each pin to
the nearest net that drives registers directly. Near the east edge every
register sits behind a clock gate, so ``u_line2`` and ``u_line3`` were joined
to ungated leaves 99 and 133 um away. Their clocks arrived late, the read
paths into ``cvf_dot9`` missed by 182 ps, and hold repair was taken back
after 1,353 buffers.

::

   cts: u_line3.u_macro clock on clknet_leaf_34_clk, driver 132.9 um away
   [INFO LPN-0116] The worst path runs from u_line3.u_macro/clk to
   u_spatial.g_lane\[1\].u_dot9.held_q\[12\]$_DFF_P_/D, with slack -181.708.

2. Fix
======

Each memory now gets buffers of its own beside its clock pin. They are fed
from the net of the ungated register tree whose arrival, plus an estimate of
the wire and of each buffer, comes closest to the registers' mean arrival.
Nets more than ``memory_reach`` (20 um) beyond the nearest one are not taken,
and up to ``memory_chain_max`` (4) buffers make up the time where only the
early inputs of clock gates are near. One version without the reach limit
took a net 205 um away for ``u_line2``.

3. Figures
==========

The table gives the slow-corner slack after the repairs of the tree stage,
on placement estimates (LVT tree buffers in all three).

=========================================  ==========  ==========  =========
Memory clock                               Setup (ps)  TNS (ps)    Hold FF
=========================================  ==========  ==========  =========
Nearest leaf, no buffer                    -181.7      -71,551     +2.0
Own buffer, fed by latency estimate        -89.8       -32,728     +2.9
=========================================  ==========  ==========  =========

With the chain and the reach limit (after the RTL change of 14:44), the six
memories were joined 6 to 70 um from their pins, with 1 to 4 buffers, and
arrive 10 to 29 ps ahead of the registers' mean after extraction. The read
paths out of the memories and the write paths into them then balance within
about 30 ps, so the remaining misses are logic depth, not clocking.
