.. -----------------------------------------------------------------------------
.. interface.rst    ports, streams, registers and resets of cvf
.. -----------------------------------------------------------------------------

==================================
Bremen-CVF interface specification
==================================

Bremen-CVF (module ``cvf``) filters a stream of matching-cost slices with a
3 x 3 convolution over the displacement axes followed by a 3 x 3 convolution
over the spatial axes, and returns INT8 results on a second stream. This
document gives everything that is seen at the ports and registers. It
covers both levels of the block, ``cvf`` and its derivative ``cvf_split``,
which differ only in the bank macros and the layout. The arithmetic, the
internal pipeline and the floorplan are in the plan.

1. Ports
========

The block has the ports below. Every output is driven from a flop. Every
input of the two streams is registered before any logic, except
``res_ready``, which drives the output register and skid FIFO of the result
stream directly. The APB inputs feed the address decode of the APB slave
directly, which their 5 ns budget allows and zero-wait transfers need.

===============================  =====  ==========  =====  ==========================
Port                             Dir    Clock       Edge   Budget in mode func
===============================  =====  ==========  =====  ==========================
``clk``                          in     core        west   841.75 ps period
``rst_n``                        in     async       west   asynchronous assertion
``pclk``                         in     APB         west   10 ns period
``presetn``                      in     async       west   asynchronous assertion
``paddr[11:0]``                  in     pclk        west   5 ns input
``psel``, ``penable``            in     pclk        west   5 ns input
``pwrite``, ``pwdata[31:0]``     in     pclk        west   5 ns input
``prdata[31:0]``                 out    pclk        west   5 ns output, 10 fF
``pready``, ``pslverr``          out    pclk        west   5 ns output, 10 fF
``vol_valid``                    in     clk         north  337 ps input
``vol_data[127:0]``              in     clk         north  337 ps input
``vol_start``, ``vol_last``      in     clk         north  337 ps input
``vol_ready``                    out    clk         north  337 ps output, 5 fF
``res_valid``                    out    clk         south  379 ps output, 5 fF
``res_data[31:0]``               out    clk         south  379 ps output, 5 fF
``res_keep[3:0]``                out    clk         south  379 ps output, 5 fF
``res_start``, ``res_last``      out    clk         south  379 ps output, 5 fF
``res_ready``                    in     clk         south  379 ps input
``scan_en``                      in     clk, pclk   west   mode shift only
``scan_in[7:0]``                 in     clk, pclk   west   mode shift only
``scan_out[7:0]``                out    clk, pclk   west   mode shift only
===============================  =====  ==========  =====  ==========================

Port budgets count from the mean clock arrival at the registers. In mode
shift both clocks run at 10 ns, ``scan_en`` is 1, and the scan ports have an
input and output budget of 2 ns. ``scan_in[7]`` and ``scan_out[7]`` belong to
the pclk chain, the other seven chains to clk.

2. Volume stream
================

2.1 Framing
-----------

A frame is one cost volume of W x H positions (1 <= W <= 1024,
1 <= H <= 1024, sizes set in register VOL_SIZE). The volume is cut into
S = ceil(W / 22) vertical strips. Strip s holds the 24 columns 22s-1 to
22s+22, called positions 0 to 23 of the strip. A strip row is one strip at
one volume row.

A frame is sent strip by strip (s = 0 to S-1), and within a strip row by row
(r = 0 to H-1). A strip row is 162 beats, two for each displacement
d = 9 dv + du (0 to 80) in increasing order:

=========  ======================================================
Beat       Content
=========  ======================================================
2d         cost of displacement d at positions 0 to 15, byte q at bits 8q+7 to 8q
2d + 1     cost of displacement d at positions 16 to 23 in bytes 0 to 7; bytes 8 to 15 are ignored
=========  ======================================================

A frame therefore has N = 162 x S x H beats. ``vol_start`` is 1 on the
first beat of a frame and ``vol_last`` on its last. Costs are signed INT8.
The costs of positions whose column lies outside 0 to W-1 are replaced by
zero inside the block, so the stream may carry anything there.

A beat is transferred at a rising edge of ``clk`` where ``vol_valid`` and
``vol_ready`` are both 1. ``vol_valid`` and the data may not be withdrawn
until the beat is taken, except while ``rst_n`` or its synchronized copy is
asserted.

2.2 When the block takes beats
------------------------------

``vol_ready`` is 0 while ``rst_n`` or its synchronized copy is asserted,
while the block holds no valid configuration (section 4.3), and whenever the
loader's two-beat input stage may not empty: while both displacement banks
are full, while a frame is being completed with zero beats (section 2.3),
and while a beat with ``vol_start`` waits inside because the configuration
copy of the previous frame has not yet been taken by the displacement pass.
It falls at most two edges after the cause, and the input stage holds the
beats transferred meanwhile.

2.3 Framing errors
------------------

The block counts beats against N of the frame's own configuration. Each error
below sets a sticky flag in register STATUS, and the block recovers as
listed, so that the next correctly framed volume is processed correctly.

=====================================  ==============  =====================================================
Case                                   Flag            Action
=====================================  ==============  =====================================================
``vol_start`` on beat n > 0            EARLY_START     the beat is transferred and held inside; the rest of
                                                       the frame is filled with zero beats, then the held
                                                       beat starts the next frame
``vol_last`` on beat n < N-1           EARLY_LAST      the beat is taken; the rest of the frame is filled
                                                       with zero beats
beat N-1 without ``vol_last``          MISSING_LAST    the beat is taken and ends the frame
beat outside a frame without           NO_START        the beat is taken and discarded
``vol_start``
=====================================  ==============  =====================================================

A beat with both flags set on beat n > 0 counts as EARLY_START only; once it
starts the next frame, its ``vol_last`` counts as EARLY_LAST of that frame. A
frame completed with zero beats is processed and output like any other. Zero
beats are written at one per cycle whenever a bank is free.

Because ``vol_ready`` comes from a flop and the inputs are registered before
any logic, the framing logic sees a beat only after it has been transferred.
The port therefore never refuses a beat for its flags. The loader holds up to
two transferred beats in its input stage, and "taken" in this section means
taken by the framing logic. A frame's configuration copy is captured at the
edge where the framing logic takes its ``vol_start`` beat, which for an early
start is after the padding. Each error sets its flag one cycle after the beat
is taken. NO_START is raised once for every discarded beat.

3. Result stream
================

3.1 Order and format
--------------------

For each strip s, each row r and each displacement d (in that nesting, all in
increasing order), the block sends the results of the interior positions 1 to
n of the strip, with n = min(22, W - 22s); position q holds column 22s-1+q.
These n entries go out in ceil(n / 4) beats of up to four entries, lowest
column first: entry i of a beat is ``res_data[8i+7:8i]`` and is valid where
``res_keep[i]`` is 1. Only the last beat of a group may be partial, and its
valid entries are the low ones; the bytes whose ``res_keep`` bit is 0 are 0.
Results are signed INT8. Each strip is computed from its own beats, so where
the stream carries different costs for a column that two strips share, each
strip's results follow its own.

``res_start`` is 1 on the first beat of a frame (s = 0, r = 0, d = 0) and
``res_last`` on its last (s = S-1, r = H-1, d = 80). A beat is transferred at
a rising edge of ``clk`` where ``res_valid`` and ``res_ready`` are both 1.
``res_valid`` never depends on ``res_ready``, so a sink may wait for
``res_valid`` before it raises ``res_ready``. Once ``res_valid`` is 1 it
stays 1, with data and flags unchanged, until the beat is taken or ``rst_n``
clears it.

3.2 Latency and rate
--------------------

With both streams unthrottled, the displacement pass retires LANES entries a
cycle (four in this build) and a strip row takes 82 steps of 24 / LANES
cycles. The last two output rows of a frame are produced by two drain periods
that follow the frame's last strip row whatever comes next, so ``res_last``
leaves without a following frame. Pass 2 outputs a strip row two row
periods after pass 1 processes it, so with both streams unthrottled the
row's first result beat leaves two to three row periods after its last
volume beat, unless the row waited for the drain periods of the frame
before. Results of frames that follow each other are never mixed or
reordered.

4. Registers
============

4.1 Map
-------

The APB slave (APB3) decodes ``paddr[11:0]`` as
byte addresses of 32-bit registers. Addresses that are not listed answer
with PSLVERR = 1 and read data 0. A write to a read-only register answers
with PSLVERR = 1 and has no effect. Unused bits read 0.

Transfers have no wait states, so PREADY rises at the pclk edge that ends
the setup phase. An access that the APB reset holds gets PREADY only after
the release (section 6.2). The read data is registered at the edge at which
PREADY rises, so a read returns the value that the register held just before
that edge. A write takes effect at the edge that completes it (PSEL, PENABLE
and PREADY all 1), and a CTRL write with COMMIT = 1 starts its commit there.

======  ==========  ======  ================================================  ================================
Offset  Name        Access  Fields                                            Reset value
======  ==========  ======  ================================================  ================================
0x000   ID          RO      [31:0] 0x43564631                                 0x43564631
0x004   CTRL        W       [0] COMMIT, [1] CLEAR_ERRORS                      0x00000000
0x008   STATUS      RO      [0] COMMIT_PENDING, [1] CORE_BUSY,                0x00000008 (section 4.2)
                            [2] CORE_CONFIGURED, [3] CORE_RESET,
                            [4] EARLY_START, [5] EARLY_LAST,
                            [6] MISSING_LAST, [7] NO_START
0x00C   FRAMES      RO      [15:0] frames completed, modulo 2^16              0x00000000
0x010   VOL_SIZE    RW      [9:0] COLS_M1 (W-1), [25:16] ROWS_M1 (H-1)        0x021B03BF
0x014   SHIFTS      RW      [4:0] SHIFT1, [13:8] SHIFT2                       0x00000000
0x018   SCALE2      RW      [15:0] SCALE2                                     0x00000001
0x020   WEIGHT1_0   RW      bytes 0 to 3: pass-1 taps 0 to 3                  0x00000000
0x024   WEIGHT1_1   RW      bytes 0 to 3: pass-1 taps 4 to 7                  0x00000001
0x028   WEIGHT1_2   RW      byte 0: pass-1 tap 8                              0x00000000
0x030   WEIGHT2_0   RW      bytes 0 to 3: pass-2 taps 0 to 3                  0x00000000
0x034   WEIGHT2_1   RW      bytes 0 to 3: pass-2 taps 4 to 7                  0x00000001
0x038   WEIGHT2_2   RW      byte 0: pass-2 tap 8                              0x00000000
0x040   SAT1        RO      [26:0] saturated pass-1 entries                   0 after ``rst_n`` (section 4.4)
0x044   SAT2        RO      [26:0] saturated pass-2 entries                   0 after ``rst_n`` (section 4.4)
======  ==========  ======  ================================================  ================================

CTRL reads 0 with PSLVERR = 0. A CTRL write without COMMIT has no effect. Addresses are
decoded on all twelve bits, so an address that is not a multiple of four is
unmapped. The reset values give W = 960, H = 540 and two identity
filters (centre tap 1, SHIFT1 = 0, SCALE2 = 1, SHIFT2 = 0). Tap t = 3i + j
weights the neighbour at offset (i-1, j-1): in pass 1 the offset is
(dv, du), in pass 2 it is (row, column). Weights are signed INT8.

4.2 Frame count and status
--------------------------

FRAMES counts result frames whose ``res_last`` beat has been transferred; the
count moves one ``clk`` cycle after the transfer.
CORE_BUSY is 1 while the loader holds a transferred beat, also one that it
discards, while a frame is being loaded, while the pipeline holds any part
of a frame, and while the result stream holds an untaken beat, and 0
otherwise. Status bits and FRAMES reach the APB side through synchronizers,
so they lag the core by up to four pclk cycles, from the ``clk`` edge at
which the core's status flop or frame counter changes to the pclk edge that
registers the read data. CORE_BUSY's flop follows the busy condition by one
``clk`` cycle. FRAMES is passed in Gray code and never reads
a value that the counter did not hold.

CORE_RESET tells software that the core has been reset, and so has dropped
any frame in progress and taken a new live set by the automatic commit of
section 4.3. It is set in every ``clk`` cycle in which the core's
synchronized reset is asserted, so it is 1 after power-on and after every
``rst_n``, and it stays 1 after the reset ends. It is cleared at the capture
edge of a commit with CLEAR_ERRORS = 1 that the core captures while it is
configured (CORE_CONFIGURED = 1 before that edge). The capture that
configures the core after a reset therefore never clears it, whichever
commit that is. The reset wins over a clear in the same cycle. ``presetn``
neither sets nor clears it, and like the other core bits its synchronizer has
no reset. It reads 1 at the latest four pclk cycles after ``rst_n`` falls.
Software that has seen CORE_RESET = 1 clears it with a commit with
CLEAR_ERRORS = 1 once CORE_CONFIGURED reads 1.

4.3 Commit
----------

The registers from VOL_SIZE to WEIGHT2_2 are a register file in the pclk
domain, and reach the core only by a commit. Writing CTRL with COMMIT = 1
starts one: the register file is copied into a commit copy, COMMIT_PENDING
rises, the core captures the whole copy at once into its live set through a
four-phase request and acknowledge handshake, and COMMIT_PENDING falls after
the core's acknowledge has fallen again. With CLEAR_ERRORS = 1 in the same
write, the core clears the four sticky error flags when it captures, and
also CORE_RESET if the core was configured before the capture
(section 4.2). The register file can be written at any time, also during a commit, without
effect on the copy in flight. A frame keeps its configuration in every pass,
so every register may change between back-to-back frames.

A frame uses the live set of the edge where the loader takes its
``vol_start`` beat (section 2.3). That edge comes one or two cycles after the
beat's transfer normally, after the padding for an early start, or once the
previous frame's copy has been taken by the displacement pass. A commit that
completes before the ``vol_start`` beat is transferred applies to the frame.
A commit that starts after the frame's ``res_start`` beat applies only to
later frames. For a commit in between, either set may apply.

After ``rst_n`` the core holds no live set (CORE_CONFIGURED = 0) and, once
its reset has ended, asks for one. The APB side starts a commit by itself
when it sees that request and no commit is pending, so the core takes the
register file's current values without software action. COMMIT_PENDING is
1 during the automatic commit, as during any other. ``vol_ready`` stays 0
until then. The core does not ask while it is in reset, nor after an APB
reset alone, so an APB reset never commits the reset values to a configured
core. Software that programs the block after a reset should wait for
CORE_CONFIGURED = 1 before its own commit, so that the automatic commit does
not take a half-written set.

At the rated clocks each crossing of the handshake into ``clk``, with the
core's answer, settles within one pclk cycle, and each crossing into pclk
takes two pclk edges, so a commit takes a fixed number of pclk edges.
Counted from the edge at which a commit starts (the edge that completes its
CTRL write, or for a remembered commit the edge at which the commit before
it ends), COMMIT_PENDING reads 0 in a read whose data is registered at the
sixth edge or later, and a remembered commit starts at that sixth edge.
After ``rst_n`` rises, or after ``presetn`` rises where that is later, the
APB side starts the automatic commit at the third or fourth pclk edge,
CORE_CONFIGURED reads 1 from the seventh edge at the latest, and
COMMIT_PENDING reads 0 from the tenth. Software that waits for either bit
can set its time-out from these counts.

4.4 Saturation counts
---------------------

SAT1 and SAT2 give the number of entries of a frame that saturated in pass 1
and in pass 2. An entry saturates when its value after rounding (half to
even, as in the datapath) and before the clamp to INT8 lies outside -128 to
127. An entry that rounds to exactly -128 or 127 does not count. The table
gives the cases at the edges of the range. The value before rounding is the
sum divided by 2^SHIFT1 in pass 1, and the scaled sum divided by 2^SHIFT2 in
pass 2.

================  =======  ======
Before rounding   Rounded  Counts
================  =======  ======
-128.75           -129     yes
-128.5            -128     no
126.5             126      no
127.5             128      yes
================  =======  ======

SAT1 counts every entry that pass 1 computes for the frame. For each strip
s, row r = 0 to H-1 and displacement d = 0 to 80, pass 1 computes all 24
positions of the strip. A column that two neighbouring strips share is
therefore counted once in each of them, and positions whose column lies
outside 0 to W-1 are counted as well. The costs of those positions are
replaced by zero inside the block (section 2.1), so their entries are 0 and
never saturate. The zero beats of a framing error (section 2.3) are
processed like transferred beats. An entry computed from zero costs alone
is 0 and never counts, but an entry that combines transferred costs with
padding counts by its value like any other. The drain periods (section 3.2)
compute no pass-1 entries.

SAT2 counts exactly the entries that the result stream carries for the
frame, which are positions 1 to n of every strip, row and displacement
(section 3.1), results that leave during the drain periods included. Halo
positions and columns beyond W-1 never count in SAT2.

Both counts are 27 bits wide and never wrap within a frame. In the largest
volume (W = H = 1,024, S = 47), pass 1 computes 47 x 24 x 81 x 1,024 =
93,560,832 entries, of which 92,565,504 lie inside the volume, since the
strips of a row hold W + 2(S-1) = 1,116 positions inside it. The stream
carries 1,024 x 1,024 x 81 = 84,934,656 entries. All three figures are below
2^27 = 134,217,728.

SAT1 and SAT2 hold the counts of the last completed frame, which is the
frame whose completion FRAMES counted last (section 4.2). The core updates
both at the ``clk`` edge where the frame counter moves, and holds them until
the next frame completes. The counts of a frame that ``rst_n`` cuts short
are dropped, and after ``rst_n`` both read 0 until the first frame completes,
apart from the window below.

On the APB side the counts follow FRAMES by one pclk cycle. The table gives
the pclk cycles in which SAT1 and SAT2 may show another frame than FRAMES.
At all other times they read the counts of the frame that FRAMES shows. A
read falls in a window when the edge that registers its read data does
(section 4.1). Cycles after ``rst_n`` falls are counted as rising edges of
pclk, the first being the first edge after the fall.

=======================  ========================  ===========================================
Case                     Window                    SAT1 and SAT2 read
=======================  ========================  ===========================================
Normal operation         the first pclk cycle in   the counts of the frame before
                         which FRAMES reads a new
                         value
``rst_n`` alone          five pclk cycles after    the previous counts or 0, while FRAMES may
                         ``rst_n`` falls           read any value in the first four (section
                                                   6.1), and from then on all three read 0
                                                   until a frame completes
``presetn`` alone, also  as in normal operation    the current counts, which ``presetn`` does
held low across a                                  not clear, also for an access that the
frame end                                          reset holds until its release
Both resets              as ``rst_n`` alone        as ``rst_n`` alone
=======================  ========================  ===========================================

5. Requests that meet
=====================

The table gives the outcome wherever two requests can meet on one register
or resource.

============================================  ====================================================
Requests                                      Outcome
============================================  ====================================================
APB write to VOL_SIZE..WEIGHT2_2 while        completes without wait states and changes the
COMMIT_PENDING = 1                            register file only, not the commit in flight
COMMIT while COMMIT_PENDING = 1               remembered (one deep, CLEAR_ERRORS bits ORed); it
                                              starts when the pending commit completes, with the
                                              register file's values at that time;
                                              COMMIT_PENDING stays 1 until the remembered commit
                                              completes
Commit captured at the edge that takes a      the frame uses the set live before the capture;
``vol_start`` beat                            the commit applies from the next frame
Frame start while a commit is pending         the frame may use the old or the new set; software
                                              that needs one of them waits for COMMIT_PENDING = 0
Error event and CLEAR_ERRORS in one cycle     the flag is set: the event wins
Zero beat N-1 written by padding              no MISSING_LAST; only the error that started the
                                              padding is flagged
CTRL write with CLEAR_ERRORS = 1 and          no effect
COMMIT = 0
Two error events in one frame                 both flags are set
Loader writing a bank while the displacement  cannot occur: a bank is read only after its strip
pass reads it                                 row is complete, and written again only after the
                                              period that read it has ended
Displacement-pass write and spatial-pass      cannot occur: the schedule of the plan gives them
read on one line SRAM in one cycle            distinct cycles (an assertion checks it)
``res_ready`` falling while the skid FIFO     beats wait in the FIFO in order; none is lost or
fills                                         sent twice
Read of SAT1 or SAT2 in the first pclk cycle  the counts of the frame before (section 4.4)
in which FRAMES reads a new value
Frame end while ``presetn`` is low            FRAMES, SAT1 and SAT2 move as in normal operation,
                                              and an access held by the reset reads the values
                                              current when its read data is registered, with
                                              the window of section 4.4
``rst_n`` during a frame                      the frame's counts are dropped, and after the
                                              window of section 4.4 SAT1 and SAT2 read 0 until
                                              a frame completes
``rst_n`` while a commit with CLEAR_ERRORS    the commit completes after the reset and
is in flight                                  configures the core; the four error flags are
                                              cleared and CORE_RESET stays 1
Commit with CLEAR_ERRORS started in the       one commit configures the core; the four error
pclk cycle in which the APB side starts the   flags are cleared and CORE_RESET stays 1
automatic commit
Commit with CLEAR_ERRORS while the automatic  remembered as any other, and captured with the
commit is pending                             core configured: CORE_RESET is cleared
Core reset in the cycle of a capture with     CORE_RESET is 1: the reset wins
CLEAR_ERRORS
``presetn`` alone                             CORE_RESET keeps its value
Read of STATUS in the first pclk cycle after  CORE_RESET = 1 if ``rst_n`` lasted four pclk
``rst_n`` ends                                cycles or more, and otherwise 1 or the value
                                              before the reset
Read of STATUS in the first pclk cycle after  CORE_RESET as before the reset
``presetn`` ends
APB write to SAT1 or SAT2                     PSLVERR = 1, and the counts are not changed
Read of SAT1 or SAT2 right after ``rst_n``    0, but the previous counts or 0 within the
ends                                          window of section 4.4, which can outlast ``rst_n``
Read of SAT1 or SAT2 right after ``presetn``  the counts held before the reset, or those of a
ends                                          frame that completed during it
Read of SAT1 or SAT2 right after both resets  as after ``rst_n`` alone
end
============================================  ====================================================

6. Resets
=========

6.1 Core reset ``rst_n``
------------------------

``rst_n`` low asynchronously clears the core's reset synchronizer, whose
output asynchronously clears the port flops of ``vol_ready`` and
``res_valid``. Its release reaches the core after two rising edges of
``clk``. The core reset alone empties the loader, both banks'
state, the pipeline, the skid FIFO and the output register, drops any frame
in progress (the next frame must start with ``vol_start``), clears the live
set (CORE_CONFIGURED = 0), the sticky errors, the frame counter and the
saturation counts, and sets CORE_RESET (section 4.2). The APB register file keeps its values and re-commits
them by itself (section 4.3). A commit in flight completes normally, since
its handshake is level based.

The minimum length of ``rst_n`` is 4 cycles of ``clk`` and 2 cycles of
``pclk`` (20 ns at 100 MHz), with both clocks running. The block needs one
edge of the synchronized reset to clear its flops, and the synchronizer
holds that reset for at least two edges after ``rst_n`` rises, so the
``clk`` length leaves margin. The ``pclk`` length is needed because the APB
side must see CORE_CONFIGURED = 0 to take the cleared saturation counts.

The specified bound is that no beat is transferred on either stream at an
edge that comes 400 ps or more after ``rst_n`` falls. At such an edge the
neighbour must already see the port at 0 within its share of the port's
budget (section 1), so the clear must reach the ``vol_ready`` pin within
400 - 337 = 63 ps of the fall at the ``rst_n`` pin, and the ``res_valid``
pin within 400 - 379 = 21 ps, at SS with 5% OCV. Neither level keeps the
bound. The path runs through the synchronizer's clear arc, its reset net
and the port flop's clear arc, and the synchronizer's clear arc alone takes
about 60 ps and the port's output buffer about 50 ps, so no layout of this
structure meets either limit. The integration notes (section 4) give the
delays of the layouts and the windows that they keep instead: a beat may be
transferred at an edge up to 1,066 ps after the fall on the volume stream
and 1,163 ps after it on the result stream, which can be the second edge
after the fall. At an edge inside the window the clear may not yet have
reached the port flop: a volume beat transferred there is discarded, and a
result beat may be taken by the sink although the block counts it as lost.

FRAMES may read any value for four pclk cycles after ``rst_n`` falls
(counted as in section 4.4), because all bits of its Gray code clear at
once. The window of SAT1 and SAT2 is one cycle longer (section 4.4). After
the release, ``vol_ready`` rises at the earliest at the
fourth rising edge of ``clk`` after ``rst_n`` rises, two edges after the
synchronized reset ends.

6.2 APB reset ``presetn``
-------------------------

``presetn`` low asynchronously clears the APB reset synchronizer, whose
output asynchronously clears ``pready``, and its release reaches the APB
side after two rising edges of ``pclk``. The APB reset alone returns the register file (VOL_SIZE to
WEIGHT2_2) to its reset values and abandons a commit in flight on the APB
side (the core then drops its acknowledge). The core keeps processing with
its live set, which no longer matches the register file until software
commits again. The core's bits of STATUS, FRAMES, SAT1 and SAT2 are not
cleared, and CORE_RESET is not set. Their synchronizers and pclk copies have
no reset and keep following the core while ``presetn`` is low, also when a frame completes
during the reset. The core's request for a configuration is 0 while the
core is configured, so the APB reset starts no commit.

An APB access that starts while the synchronized reset is still asserted, or
whose setup phase is under way when ``presetn`` falls, is held with
PREADY = 0 until the release, and then completes. An access whose
access phase is under way when ``presetn`` falls is abandoned: PREADY is 0 at
every rising edge of ``pclk`` that comes 6 ns or more after the fall, and a
write may or may not have taken effect. Of these 6 ns the master takes the
5 ns of PREADY's budget (section 1), which leaves the clear 1 ns, a tenth of
the pclk period, from the fall at the ``presetn`` pin to the ``pready`` pin
at SS with 5% OCV. Both levels keep it (integration notes, section 4).

The minimum length of ``presetn`` is 4 cycles of ``pclk``, with ``pclk``
running.

6.3 Both resets
---------------

Both resets together give the reset state of sections 6.1 and 6.2, in
either order of release, with CORE_RESET set. SAT1 and SAT2 behave as after
``rst_n`` alone.
After both, the first commit is started by the APB side as in section 4.3.

7. Test
=======

In mode shift, ``scan_en`` = 1 turns every scan flop into a shift register
stage. Eight chains run from ``scan_in[c]`` to ``scan_out[c]``; chain 7
holds the pclk flops and chains 0 to 6 the clk flops. Reset synchronizers,
synchronizer stages and the three asynchronously cleared port flops
(``vol_ready``, ``res_valid``, ``pready``) are not on a chain, nor are the
CORE_RESET flag and its copy of CORE_CONFIGURED, which were added on the
metal layers (design plan, section 15). Clock gates
pass the clock while ``scan_en`` is 1. The chain order is set by placement
and is listed with the netlist handed off. In mode func ``scan_en`` must be 0.
