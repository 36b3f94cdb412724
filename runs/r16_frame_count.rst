.. -----------------------------------------------------------------------------
.. r16_frame_count.rst    frame-count mutant against the bench budget
.. -----------------------------------------------------------------------------

===============================================
r16: Frame-count synchronizer and bench budget
===============================================

1. Cause
========

The one mutant that survives the sign-off's bench holds bit 12 of the first
stage of the frame count's synchronizer at 0
(``u_regs.u_sync_frames.stage1_q[12]``). Bit 12 of the Gray count is bit 12
of the binary count XORed with bit 13, so it is 0 for every count below
4,096 and the mutant is invisible until then. After the 4,096th result frame
a FRAMES read returns 4,095. The counter is cleared only by ``rst_n`` and the
bench may not reach inside the design, so a run that catches the mutant must
pass 4,096 frames through the block.

2. Shortest frame
=================

The smallest frame that the interface specification allows (section 2.1) has
W = 1 and H = 1, so S = 1 and N = 162 beats. Run ``frames`` already sends
frames of this size (list 1 of case set ``resets``, 162 input beats and 81
result beats each), with the next frame offered as soon as the port takes it.

With LANES = 4 in the package a period is 82 steps of 6 cycles, or 492
cycles. A frame of one strip row takes its row period and the two drain
periods, and the sequencer starts no row while a drain period is pending, so
frames cannot overlap further. The run measured 1,476 cycles between every
pair of frame ends, which is three periods with no idle cycle. No legal frame
or schedule is shorter, and 4,096 frames need 6,045,696 cycles.

3. Runs
=======

The bench was built with ``make -f tests/tests.mk bench-verilator``, which
uses plain Verilator 5.046 with the sign-off's options (``--binary
--timing``). The model runs on one thread, and ``run_bench.sh`` ran three
runs at a time. The bench was measured three times. During the first
measurement run ``frames`` ran alongside it as a fourth process, started by
hand with ``+test=frames +period_ns=0.84175``. Times are user and system CPU
seconds from ``/usr/bin/time``, as the script sums them.

The table gives the twelve sign-off runs.

==========  =========  ======  ======  ======
Run         Cycles     CPU s   CPU s   CPU s
==========  =========  ======  ======  ======
workload       52,014    1.23    1.19    0.69
stalls         71,860    1.59    1.12    0.82
waitvalid       9,604    0.11    0.12    0.11
idle           91,682    1.09    1.22    1.07
sizes          53,772    0.89    0.98    0.66
configs        19,378    0.25    0.24    0.45
extremes       40,031    0.48    0.49    0.50
framing        44,330    0.55    0.51    0.55
regs           10,993    0.12    0.12    0.13
resets         65,839    1.49    0.81    0.81
resets2        66,183    0.82    0.86    1.07
reset_min     180,210    2.11    2.12    2.11
Total         705,896   10.73    9.78    8.97
==========  =========  ======  ======  ======

Every run passed in all three measurements. Run ``frames`` passed as well:

::

   BENCH NOTE 4097 frames, 1476 to 1476 cycles apart, 1476 on average
   FIGURE cycles 6047988
   BENCH PASS
   - Verilator: cpu 72.138 s on 1 threads; allocated 11 MB

To bound the rate that any bench could reach, a scratch bench that only
toggles the clocks of ``cvf`` and holds its other inputs idle ran for 2,000,000
clk cycles in 19.88 s.

4. Figures
==========

The figures below compare the frame count with the budget of 40 s for all
runs together.

============================================  ========================
Figure                                        Value
============================================  ========================
Cycles for each frame, W = H = 1              1,476
Frames to reach bit 12 of the Gray count      4,096
Cycles for 4,096 frames                       6,045,696
Rate in run ``frames``                        83,800 cycles/s
Rate with clocks only, inputs idle            100,600 cycles/s
Time for 4,096 frames, run ``frames``         72.1 s
Time for 4,096 frames, clocks-only rate       60.1 s
Twelve sign-off runs                          9.0 to 10.7 s
Budget left for the frame count               29.3 to 31.0 s
Rate needed to fit the budget left            195,000 to 207,000 cycles/s
Frames that fit in the budget left            1,660 to 1,760
All runs with the frame count in one of them  81 to 83 s
============================================  ========================

Folding the frame count into another run keeps the bench at twelve runs, but
the cycles stay the same and the total rises to about twice the budget. Even
at the clocks-only rate, 4,096 frames alone take 60 s.

5. Mutant by hand
=================

The mutant was applied to a copy of the RTL by masking bit 12 at the input of
``u_sync_frames`` (``frames_gray_q & 16'hEFFF``), which holds the first stage
at 0 from the first pclk edge. The bench was rebuilt on the copy with the same
Verilator options. The twelve sign-off runs all passed on it (12.1 s), so the
mutant survives them. Run ``frames`` failed with 32 errors (73.2 s), the
first at cycle 6,046,373, right after the 4,096th frame:

::

   BENCH ERROR 5091046.2 ns cycle 6046373 frames: FRAMES reads 4095 after 4095, between frames 4096 and 4096
   BENCH FAIL frames: 32 errors

6. Verdict
==========

Neither a smaller frame nor folding the count into another run brings the
bench under 40 s. The testbench and the run lists are unchanged, run
``frames`` stays in the long runs, and the mutant stays listed as a survivor.

7. Not checked
==============

The team simulator's build (``make -f tests/tests.mk bench``) was not run,
because the sign-off uses Verilator. The sign-off's mutant check was not
repeated, and the mutant was applied as a mask at the synchronizer's input
rather than as the sign-off's own change to the flop. The rates were measured
on this machine with up to four runs at a time, and the bench totals varied
by 1.8 s between the three measurements.
