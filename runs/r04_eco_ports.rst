.. -----------------------------------------------------------------------------
.. r04_eco_ports.rst    repair on extracted wires, port buffers
.. -----------------------------------------------------------------------------

=============================
r04: ECO and port buffers
=============================

1. Cause
========

Setup repair after global routing ended at -45 ps on the routes' estimate,
and the first extraction read -48 ps. The first slack run of sign-off found
4 ports without a buffer: ``paddr[4]`` to ``paddr[7]`` drive decode logic
directly already after placement repair, which the electrical check fails.

::

   fail port_buffers: 4 ports meet logic with no buffer or pad between: paddr[4], paddr[5], paddr[6], paddr[7]

2. Fix
======

``flow/eco.tcl`` repairs setup and hold on the extracted routed database,
destroys the wires of every net of a new, resized or moved cell, and routes
them again incrementally. The stages that repair (tree, route, ECO) put a
buffer on any input port left bare. The ECO stops with an error when the
router leaves a violation.

3. Figures
==========

The table gives the slack before and after the first ECO (RTL of 14:15), and
what sign-off read on that layout.

=========================  ==========  ==========  ==========  =========
Step                       Setup SS    TNS (ps)    Hold FF     Router
=========================  ==========  ==========  ==========  =========
Route, extracted           -47.9       -11,985     +7.5        0
After ECO                  -22.3       -3,429      +13.2       0
Sign-off slack run         -21.4       .           +12.6       .
=========================  ==========  ==========  ==========  =========

The ECO touched 3,224 nets and its detailed route took 18 s. Sign-off read
setup within 1 ps of the flow on both runs compared (-21.4 against -22.3,
and -18.4 against -19.3).
