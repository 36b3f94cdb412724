.. -----------------------------------------------------------------------------
.. r06_memory_lead.rst    memory clocks ahead of the registers
.. -----------------------------------------------------------------------------

=============================
r06: Memory clock lead
=============================

1. Cause
========

After r05 every memory's read paths missed (-5 to -19 ps) while its write
paths had 8 to 19 ps to spare. The worst paths all start at ``rd_out`` of a
memory (218 ps clock to output with the 10% derate) and end in
``cvf_dot9.held_q``.

2. Fix
======

``memory_clock_lead`` (10 ps) clocks each memory that much ahead of the
registers' mean arrival, as the chain of r01 is chosen. The ECO aims at no
margin, because a 5 ps margin made it resize cells in a dense spot of the
pass-2 region until the router left one violation there (M1 corner spacing
at 251.5, 31.8 um). Footprint-matched ECO sizing was tried to keep the
placement and left 2,924 violations in the router's final check, so it was
dropped.

3. Figures
==========

All runs in the table start from one placement (RTL of 14:44) in build
folders of their own.

=========================  ==========  ==========  ==========  ==========
Setting                    Setup SS    TNS (ps)    Hold FF     Router
=========================  ==========  ==========  ==========  ==========
Lead 0                     -19.3       -1,630      +10.0       0
Lead 10                    -0.02       0           +13.4       0
Lead 10, ECO margin 5      +0.9        0           +13.4       1
Lead 15                    -13.6       -507        +9.6        0
=========================  ==========  ==========  ==========  ==========

The lead of 15 ps chose other nets for three memories and came out worse, so
the difference between 10 and 15 is within the run-to-run spread of about
10 ps. Lead 10 is kept.
