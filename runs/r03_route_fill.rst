.. -----------------------------------------------------------------------------
.. r03_route_fill.rst    first routing, fill before detailed route
.. -----------------------------------------------------------------------------

=============================
r03: First route and fill
=============================

1. Cause
========

The first routing was run at -45 ps (placement RTL of 14:15) to learn the
runtime and the router's state, not as a candidate. Filling the rows with
FILLER and FILLERxp5 alone after detailed routing placed 561,406 instances,
against 45,000 cells, and the filler call stopped once on a gap beside an
LVT cell that only the R fillers could not fill (DPL-0050).

2. Fix
======

The rows are filled ahead of detailed routing with the decaps of all three
thresholds for the wide gaps and the fillers of all three for the rest, so
the router keeps clear of the decaps. A first try with decaps alone stopped
on gaps of odd widths (DPL-0002).

3. Figures
==========

The table compares the two fills on the same database.

==========================  ==============  ===================  =============
Fill                        Instances       Route DEF (MB)       Router viol.
==========================  ==============  ===================  =============
Fillers after routing       561,406         96                   0
Decaps and fillers before   83,025          55                   0
==========================  ==============  ===================  =============

Global routing ended with 1 to 11 gcell edges over the capacity left by the
25% layer adjustment, and none over the real track count:

::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (91.2, 6.8) (93.5, 9.1) um: 93% of what detailed routing can fill

Detailed routing on M1 to M7 with 8 threads took 7 to 11 s and ended with no
violation. Antenna checks find nothing (the ASAP7 technology LEF has no
antenna rules). The whole flow from floorplan to GDS takes 2.5 minutes.
