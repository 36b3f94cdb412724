.. -----------------------------------------------------------------------------
.. r07_rtl_update.rst    the flow on the RTL of 15:08 and 15:14
.. -----------------------------------------------------------------------------

=============================
r07: Updated RTL
=============================

1. Cause
========

The RTL was reworked for timing while the flow was built: the APB register
file became zero-wait, and the slice window, sequencer, dot product and
requantizer were pipelined further (7,140 flops against 6,419). Each change
was taken from synthesis on, with the settings of r06.

2. Results
==========

The table gives both builds. Setup and hold are the flow's own figures on
extracted wires (SS setup, FF hold), and sign-off's where it ran.

=====================  =========  =========  =========  =========  =========
Build                  Setup SS   Hold FF    Cells      SLVT       Util.
=====================  =========  =========  =========  =========  =========
RTL of 15:08           +17.2      +5.7       44,345     30.9%      42.3%
Sign-off slack run     +16.6      +8.8       .          .          .
RTL of 15:14           +16.1      +8.5       44,222     31.2%      42.3%
=====================  =========  =========  =========  =========  =========

Both met timing on the routes, so the ECO stage kept the routed database
unchanged. Detailed routing ended with no violation in both.

::

   corner SS setup slack 16.130371
   corner FF hold slack 8.508941
   eco: setup and hold are met, the routed database is kept

Global routing of the 15:14 build ended with 8 gcell edges over the capacity
left by the 25% layer adjustment and none short of tracks. Utilization stays
at 42%, under the 53% aim, because the core is set by the height of the
upright banks (84.24 um), and the west region is mostly fill in the picture
of the routed layout.
