.. -----------------------------------------------------------------------------
.. lane_count.rst    trial synthesis at two, three and four lanes
.. -----------------------------------------------------------------------------

=========================
Run record: lane count
=========================

The requirements accept two to four lanes and ask for about 50,000 placed
cells, so the lane count was set from a trial synthesis of each. The RTL of
commit a9cc2f0 was synthesized three times at the SS corner, with ``LANES``
set to 2, 3 and 4 in a copy of the package (``build/lanes/``) and nothing else
changed. Placed cells are estimated with the ratio of placed to synthesized
cells of the first placed run at three lanes (39,963 after detailed placement
for 36,156 synthesized, 1.105).

The table gives the counts. Area includes the six macros (5,618 um2).

=====  ================  =========  =========  ===========  ================  ===============
Lanes  Synthesized       Registers  SLVT       Area (um2)   Placed (est.)     Synthesis
       cells                        cells                                     estimate of WNS
=====  ================  =========  =========  ===========  ================  ===============
2      27,273            5,776      1,984      9,724        30,100            -40 ps
3      36,738            6,168      3,889      10,910       40,600            -43 ps
4      42,543            6,565      5,616      11,714       47,000            +2 ps
=====  ================  =========  =========  ===========  ================  ===============

Four lanes come nearest 50,000 placed cells, and the clock tree and hold
buffers add about 1,000 more. The lane count is therefore set to four. At
four lanes a step takes six cycles and its six bank reads fill the bank port
(plan section 4.3), and the result stream carries one beat a cycle on
average, with two in the last cycle of a step (plan section 6.5). The
testbench passed every run at four lanes before the change (the package
copy of ``make bench-lanes``), and the workload reads 3,409 entries per
1,000 cycles there.

The figures are from synthesis alone; the placed count at four lanes is
recorded with its first placed run in the runs table.

After the timing rework of the RTL (commit fdf97a7) the lane count was
changed to four. The testbench passed all twelve runs at four lanes, with
3,409 entries per 1,000 cycles, and the first placed run at four lanes
(``build/l4``) gave 49,463 cells after detailed placement, a utilization of
45.0%, 30.8% SLVT, and a worst setup slack of -15.6 ps at SS with OCV, on the
path from bank B's read data into the rank-A register of lane 2.
