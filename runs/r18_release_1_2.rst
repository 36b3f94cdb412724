.. -----------------------------------------------------------------------------
.. r18_release_1_2.rst    saturation counts as a functional ECO, release 1.2
.. -----------------------------------------------------------------------------

====================================================
r18: Saturation counts as a functional ECO
====================================================

Release 1.2 adds SAT1 and SAT2, the per-frame counts of saturated entries
(interface specification, section 4.4), to the routed layout of release
1.1. The layout of release 1.1 is rebuilt from its commit and must come back
with its final DEF unchanged (sha256 3df5a2bca214). The patch keeps the
place of every start cell, the ports, pins, pin order and outline, which
the sign-off's ``[frozen]`` table checks.

1. Patch
========

``eco/derive.py`` takes from the resynthesized netlist every register that
the layout lacks, with the logic between it and the registers and ports
that the layout holds. The D nets of the shift decoders are read from the
layout where an unchanged register already takes them. The read data and
error flops of the APB slave change their next state, and ``eco/patch.tcl``
patches them by hand with an OR or AND gate each, which the equivalence
check proves together with the rest. The new logic is spread by the placer
around the locked start cells, new registers hang on existing clock leaves
with room (arrival, slew and hold margins), the new scan flops are linked
into the chains by location, and ``eco/repair.tcl``, ``eco/route.tcl`` and
``eco/fix.tcl`` repair, route and mend the touched nets only.

The sign-off's frozen figures of runs 28 and 30:

==============================  ========
Figure                          Value
==============================  ========
cells added                     5,396
cells removed                   0
cells resized (threshold only)  90
cells moved                     0
nets rerouted                   6,733
==============================  ========

2. Runs
=======

Run 27 lays the RTL of release 1.2 out from scratch (``LAYOUT=scratch``)
through detailed routing. Run 28 is the functional ECO in the working
checkout, and runs 29 and 30 the same from fresh clones (section 5).

The table gives the flow's own figures of each run's last stage, the
route stage for run 27 and the final stage for run 28.

=================================  ==================  ==================
Figure (flow)                      Run 27, from        Run 28, ECO
                                   scratch, route
=================================  ==================  ==================
setup at SS                        -5.4 ps             +1.6 ps
hold at FF                         +11.3 ps            +9.8 ps
TNS at SS                          -33 ps              0
placed cells                       55,567              58,500
flops                              8,174               8,163
SLVT share                         33.2%               30.6%
utilization                        47.6%               48.6%
=================================  ==================  ==================

Run 27 stops before the flow's own ECO stage, so its setup would still be
repaired there. The ECO reaches its figures with 5,396 cells added to a
layout that keeps every place.

3. Before and after
===================

The table compares run 30 with the layout of release 1.1 as the same
sign-off version reads it (run 23, whose final DEF runs 24 to 26 and the
start of run 28 rebuilt byte for byte).

====================================  ===========================  ===============================
Figure                                Release 1.1                  Release 1.2 (run 30)
====================================  ===========================  ===============================
setup func SS / TT / FF               +6.7 / +150.6 / +224.0 ps    +7.3 / +150.0 / +223.4 ps
hold func SS / TT / FF                +29.1 / +18.0 / +8.0 ps      +29.1 / +18.0 / +8.3 ps
setup shift SS / FF                   +904.5 / +956.5 ps           +904.1 / +956.6 ps
hold shift SS / FF                    +29.1 / +8.0 ps              +29.1 / +8.3 ps
placed cells (flow)                   53,104                       58,500
SLVT share (check_slvt)               33.2%                        30.6%
static IR drop                        2.30%                        2.50%
power on the workload                 61.5 mW                      62.9 mW
clk skew (sign-off)                   22.2 ps                      24.2 ps
clk skew / insertion (check_clock)    25.9 / 293.0 ps              25.3 / 293.4 ps
clock-path transition, clk at SS      71.9 ps                      73.1 ps
clk scan chains                       6 x 1,052 and 1,051          6 x 1,091 and 1,086
pclk scan chain                       419                          474
worst path into the new logic         .                            +8.7 ps (85.8% of the period)
====================================  ===========================  ===============================

The worst path into the new logic runs from
``u_spatial.g_lane[2].u_requant.save_q[3]`` through the copied adder and
the range test to ``u_sat.p2_range_q[34]``. ``check_stages`` keeps its
definition: its five ranks end at the lanes' rank registers, the crossbar,
the line SRAMs and the packer, so no new register falls in a rank, and the
ranks read 91.3% to 93.8% of the period.

4. What failed on the way
=========================

* The first patch registered one saturation flag a lane. The flag missed
  setup by 58 ps: the copied adder, masks derived from a one-hot copy of
  the shift (ten gates of prefix chain) and the range test ran in one
  cycle, and new registers hung on clock nets that drive buffers and clock
  gates, 160 ps ahead of the registers. The saturation test now takes the
  shift in binary, builds each mask bit by a comparison with a constant,
  and registers twelve range terms a lane, which ``saturates()`` combines
  a cycle later. Leaves are nets that drive register clock pins only.
* With eight new sinks allowed on every leaf, five leaves near the counters
  took 22 to 30 each, because only 18 leaves of the ungated clk tree exist.
  Skew rose to 48 ps and insertion to 316 ps, the clock-path transition
  to 121.7 ps, and hold into ``u_advance.leaf_q[1]``, on a net that the
  patch never touched, ended 1.9 ps short. Leaves now take new sinks only
  while their arrival stays behind the clock's latest, their slew under
  70 ps and their registers' hold above 15 ps, registers that stand more
  than 20 um from their leaf move beside it, and the RTL gave up 35 flops
  of the ungated tree.
* Repair legalized its buffers and moved seven start cells by one site,
  which the frozen check failed. The start cells are now locked through
  every repair.
* A timing-driven spread of the new cells left the patch 31 ps short after
  threshold swaps, against +0.1 ps for the wire-length spread that stays.

5. Release runs
===============

Runs 29 and 30 are fresh clones of b825798 and fb56ca4 beside the working
checkout, each with an empty build folder, at eight threads. Both rebuilt
the layout of release 1.1 with its final DEF unchanged (sha256
3df5a2bca214) and the patched final DEF of run 28 byte for byte (sha256
41713bdaa436).

* Run 29: ``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF FAIL, with
  29 checks passed and two faults that could not run: under the ECO the
  placed layout is a copy of release 1.1's, made only when a target read
  it, and the sign-off ran before the floorplan check had made it. Commit
  fb56ca4 builds it ahead of the sign-off.
* Run 30: ``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF OPEN, with
  30 checks passed, the die-area goal open and the record renewed. Every
  project check passed. ``make handoff`` wrote every view equal to the
  committed ones, ``make read-views`` passed every step (largest gap to
  the layout 1.02 ps at SS, 0.48 ps at FF), ``make read-views-fails``
  failed on each damaged input, and ``signoff run signoff/cvf.toml
  --release`` gave SIGNOFF FAIL with 31 checks passed, the lock and the
  record among them, and only the die-area goal failed.

The sign-off lines of run 30::

    PASS  frozen       5 of 5 items passed, 305 s
    PASS  equiv        6 of 6 items passed, 280 s
    PASS  slack        48 of 48 items passed, 279 s
    PASS  clocks       16 of 16 items passed, 1064 s
    PASS  mutants      2 of 2 items passed, 1216 s
    PASS  faults       8 of 8 items passed, 452 s
    SIGNOFF OPEN cvf (not signed off): 30 passed; open: goals

Coverage reads 99.81% of lines and 99.43% of branches. The mutants read
27 of 30 (90%) and 20 of 20 in control logic. The survivors were bit 12 of
the frame count's synchronizer (as in release 1.1), bit 26 of the pass-2
count, and bit 0 of ``amount + 7`` in lane 3's pass-2 range test, which
acts only at SHIFT2 = 25. Commit cd8099d, after run 30, adds frames to run
``extremes`` with values one bit past INT8 in every lane of both passes at
every shift that can give them, which catches the last of the three.

6. Not checked and open
=======================

* Bits 16 to 26 of both counts: no frame of the twelve runs counts past
  36,288, so the mutants of those bits survive the bench. The formal
  proof of ``cvf_sat_acc`` from any count near the wrap covers the width
  and carry, and run ``fullsize`` (472 s of CPU on the RTL of cd8099d)
  counts SAT1 86,098,944 and SAT2 73,999,476, equal to the model.
* At mutant seed 3 the bench of cd8099d catches 25 of 30, under the bar
  of 26. Besides the count bits, two survivors flip the constant of
  ``amount + 8`` for lane 3's pass-2 mask, which matters only for a
  quotient of -129 that rounds to -128 at SHIFT2 = 16 or 18, and two
  (a sequencer window term and the reset value of an advance flop) were
  not proved harmful or harmless. The default seed and seed 2 pass.
* A lag of SAT1 and SAT2 behind FRAMES of one pclk cycle cannot be told
  from one of two or a lead of one through the APB, since a transfer
  takes two cycles, so a mutant that inverts the previous parity
  survives. Only lags of three cycles or more are caught.
* The project's simulator exceeds the bench's 40 s CPU budget on this
  shared machine before and after the change (38.8 to 62.3 s, load 16 on
  15 cores); the sign-off's simulator stays within it (17 to 24 s).
* The four-state run of test ``regs`` reads STATUS as unknown after power
  on, with or without this change.
* Run 27 was not taken past detailed routing and was not signed off.
