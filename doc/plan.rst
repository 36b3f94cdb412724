.. -----------------------------------------------------------------------------
.. plan.rst    specification of the cost-volume filter
.. -----------------------------------------------------------------------------

==============================
Bremen-CVF block specification
==============================

Bremen-CVF is the separable 4-D cost-volume filter of the optical-flow NPU.
It takes a volume of up to 960 x 540 positions, each a 9 x 9 window of INT8
matching costs, applies a 3 x 3 convolution over the two displacement axes
(pass 1) and then a 3 x 3 convolution over the two spatial axes (pass 2), and
requantizes the result to INT8. It is one flat ASAP7 block, level ``cvf``,
clocked at 1.188 GHz, with six SRAM macros. Ports, registers, stream formats
and resets are in the interface specification. The derivative level
``cvf_split``, which builds each displacement bank from two smaller macros,
is specified in section 13.

1. Arithmetic
=============

1.1 Pass 1
----------

For a position and output displacement (dv, du), with costs c and the pass-1
weights w1 (tap t = 3i + j),

  s1 = sum over i, j in 0..2 of w1[3i+j] * c(dv+i-1, du+j-1)

where a cost outside 0 <= dv, du <= 8 reads zero. All operands are signed
INT8 and s1 is a 20-bit signed value (largest magnitude 9 x 128 x 128 =
147,456). The pass-1 result is y = sat8(rne(s1, SHIFT1)).

1.2 Pass 2
----------

For a position (x, r) of the volume and a displacement d,

  s2 = sum over i, j in 0..2 of w2[3i+j] * y(r+i-1, x+j-1, d)

where a pass-1 result outside the volume (row -1 or H, column -1 or W) reads
zero. s2 is a 20-bit signed value, p = s2 * SCALE2 is a 36-bit signed value
(SCALE2 unsigned, 16 bits), and the result is sat8(rne(p, SHIFT2)).

1.3 Rounding and saturation
---------------------------

rne(x, k) is x divided by 2^k and rounded to the nearest integer, ties to
even. For k = 0 it is x. For k > 0, with q = floor(x / 2^k) and
m = x - q 2^k, it is q + 1 if m > 2^(k-1), q if m < 2^(k-1), and q + (q mod 2)
if m = 2^(k-1). Shifts beyond the operand's width follow the same rule.
sat8 clips to -128 .. 127. An entry saturates where sat8 changes its
rounded value, and the saturation counts of the interface specification
(section 4.4) count these entries. The reference model in ``model/``
implements exactly these formulas and is the judge of every result.

1.4 Proof of the arithmetic
---------------------------

The arithmetic of ``cvf_dot9`` and ``cvf_requant`` is proved in parts that
join by equal sums modulo 2^W, with W = 20 for the dot product and 36 for
the requantizer. The method follows Automated and Scalable Verification of
Integer Multipliers (section 1.4), in which the final adder is proved alone
and then stands for a plain sum.

* Each Booth row holds its digit times the operand at its place, and the
  digits rebuild the weight or scale. The rows with two weight copies and
  three scale copies equal the rows of one copy.
* Each level of 3:2 counters, with its input rows left free, keeps the sum
  of its rows modulo 2^W, rows that pass unchanged included.
* Each level reads the rows of the level before it, the register passes its
  rows unchanged after one enabled cycle, and the final adder takes the last
  two rows. The adder gives their sum modulo 2^W.

Each part is an equality modulo 2^W for all of its inputs, so the parts
chain by transitivity, and both results fit in W bits as two's complement
numbers. The rounding proof carries the requantizer's product to its INT8
output.

The sum of the Booth rows is shown without a multiplier in any solver. The
four rows of each dot-product tap, with its top increment, are enumerated
over all 65,536 weight and operand pairs and add up to the product plus
21,760 modulo 2^20. A proof shows that these rows depend on their own tap
alone, that the count row holds 64 times the top increments and that the
constant row is fixed, and the nine offsets cancel against the constant
row. Each requantizer row is proved to exceed the row of a zero value by its
selected multiple of the value (0, x, -x, 2x or -2x) at its place, and the
rows of a zero value are enumerated over all 65,536 scales and add up to 0
modulo 2^36. Only ring algebra is left: the sum of these equalities and, for
the requantizer, the distributive law that turns the selected multiples
into the value times the scale that the digits rebuild. The clock gate is
taken as a register enable, and the netlist is proved equal to the RTL by
equivalence, not by these proofs.

2. Data flow
============

2.1 Strips
----------

The volume is processed in vertical strips of 24 positions (section 2.1 of
the interface specification). Strip s covers columns 22s-1 to 22s+22 and
outputs its 22 interior positions, so neighbouring strips recompute a
two-column halo. The engine walks strip 0 from row 0 to row H-1, then strip 1,
and so on. Each strip row is processed in one row period.

2.2 Units
---------

The units are listed below in the order that data passes through them. L is
the lane count, set by ``LANES`` in ``cvf_pkg`` (4 in this build, chosen by
trial synthesis as described in the run record of the lane count; 2, 3 and 4
are supported).

=====================  ==================  ==================================================
Unit                   Module              Job
=====================  ==================  ==================================================
Stream loader          cvf_loader          input register, framing, column zeroing, bank writes
Displacement banks     2 x cvf_bank_sram   fakeram_256x128, one strip row each, ping-pong
Slice window           cvf_slice_window    nine slices of 24 positions, lane operand select
Displacement pass      cvf_disp_pass       L lanes of cvf_dot9, shift, round and saturate
Transpose crossbar     cvf_xbar            line-word assembly and the write to the line SRAMs
Line buffer            4 x cvf_line_sram   fakeram_256x64, one strip row each, rotating
Spatial pass           cvf_spatial_pass    line window, L lanes of cvf_dot9
Requantizer            cvf_requant         L lanes of scale multiply, shift, round, saturate
Output packer          cvf_out_pack        beats of four entries, skid FIFO, output register
Saturation counts      cvf_sat_count,      saturated entries of both passes, per frame
                       cvf_sat_acc
Sequencer              cvf_sequencer       periods, steps, read schedule, rotation, tokens
Advance enable         cvf_advance_tree    duplicated enable flops for every pipeline flop
Register file          cvf_apb_regs        APB slave, commit handshake, status synchronizers,
                                           pclk copies of the saturation counts
Wrappers               cvf_clock_gate,     ICG, level synchronizer, reset synchronizer
                       cvf_sync,
                       cvf_reset_sync
=====================  ==================  ==================================================

``cvf_dot9`` is a nine-tap INT8 dot product built from radix-4 Booth
partial products (the weight is the recoded operand), a compressor tree, one
register rank and a parallel-prefix final adder (``cvf_prefix_adder``, which
``cvf_requant`` shares), all written out so that equivalence closes on it.
The block holds 2L of them.

The saturation counts came with release 1.2, which was made as a functional
ECO on the routed layout of release 1.1 with the placement of the existing
cells kept. Each shift-and-round stage (``cvf_shift_round``) of both passes
also flags an entry whose rounded value lies outside -128 to 127 before the
clamp. ``cvf_sat_count`` (instance ``u_sat``) registers the flags of the
pass-1 entries of valid tokens as they leave rank A and of the pass-2
entries that the stream carries. For each pass a ``cvf_sat_acc`` adds the
flags of a cycle (0 to L) into a 27-bit count. The pass-1 count of a frame
closes when the frame's second drain period starts, and waits. By then the
frame's last token has left rank A, and the next frame's first token comes
only after that period. The pass-2 count closes when the frame's last result
beat has been transferred. Both counts are published (``u_sat.sat1``,
``u_sat.sat2``) one cycle after that transfer, at the edge where the frame
counter moves.

Assertions in ``cvf_sat_count`` check the frame attribution in every run:

* no pass-2 entry of the next frame is taken between a frame's last token
  and the publication of its counts,
* no pass-1 token passes rank A at the close of a pass-1 count,
* a pass-1 count is never closed twice before a publication,
* every publication takes one closed pass-1 count.

2.3 Memories
------------

Each displacement bank holds one strip row as 162 words of 128 bits. Word
2d + h holds half h of the slice of displacement d, in the layout of the
stream (positions 0 to 15, or positions 16 to 23 in the low 64 bits), so the
loader writes beat b of a strip row at address b.

Each line SRAM holds the pass-1 results of one strip row as 243 words of 64
bits. Line word 3d + g holds positions 8g to 8g+7 of displacement d, position
8g+j in byte j.

The memories are single-ported. The SRAM simulation models in
``rtl/models`` return read data in the cycle after the edge that took the
address, and leave ``rd_out`` unchanged on cycles without a read. The design
uses read data in the cycle after the read, except that a stalled pipeline
takes the same data again in later cycles.

Each macro is clocked through a clock gate of its own (``cvf_clock_gate``,
an ICGx1) inside its SRAM wrapper. The gate's enable is a flop
(``clock_en_q``) on the ungated clock that holds ``access_next``, a term
that is high in the cycle before every read or write of the macro and may
be high in other cycles as well. The flop is set while the core reset is
asserted, so the gate is open during reset. The gate's test pin takes
``scan_en``. The table gives the two terms whose OR is ``access_next`` for
line SRAM l and bank b (bank A is 0, bank B is 1), with the unit that
drives each.

===========  ================================  ================================
Macro        Write term                        Read term
===========  ================================  ================================
Line SRAM l  ``line_write_next[l]``, crossbar  ``line_read_next[l]``, sequencer
Bank b       ``bank_write_next[b]``, loader    ``bank_read_next[b]``, sequencer
===========  ================================  ================================

A read or a line write is the AND of a token flop and a copy of the advance
enable, and the token flops load only while the state or token clock runs.
Each term is therefore the token's value in the next cycle, taken from the
token register's input where the pipeline advances and from its output
otherwise, and is exact up to the advance enable of the next cycle. It
stays high in a cycle where the advance enable then holds the access back.
The terms select on two advance copies of their own, one in the sequencer
and one in the crossbar, since the copies of the state and token clocks
have no sinks to spare.

A bank write cannot be foreseen from the handshake in this way. The first
beat of a strip row can be written from the skid buffer, and the padding
beats after an early ``vol_last`` are written with no handshake in the
cycle before. The loader's term is therefore high where ``vol_ready`` is
high, the skid buffer will hold a beat in the next cycle or padding will
continue, for the bank that takes the next write and only while that bank
will not be busy. No port input enters the term without a register.

In a cycle where the gate is closed, the macro has no clock edge, so it
does nothing and ``rd_out`` holds. In a cycle where the gate is open
without an access, the hold rests on ``ce_in`` being low. The design
relies on both (integration notes, section 8).

Each wrapper checks in every run that its macro is never read and written
in one cycle (``a_no_meet``) and never accessed while its clock enable is
low (``a_clock_en``). Because the start state is arbitrary, these checks
and those of ``cvf_sat_count`` and ``cvf_out_pack`` judge an edge only once
the core reset has been applied and released. The flag that marks this
(``check_en``) is derived once in ``cvf`` and read by checks alone, so
synthesis removes it.

2.4 Power of the macros
-----------------------

The fakeram Liberty view charges every rise and fall of the macro's clock
pin, with no condition on ``ce_in``, which comes to 3.196 mW per macro at
1.188 GHz. The gates of section 2.3 remove that charge in every cycle in
which ``clock_en_q`` is low. On the workload a bank is idle in
46% and a line SRAM in 56% of cycles (run 37), and these idle cycles bound
what the gates can save. The limits add a fixed 3.5 mW per
fakeram_256x128 and 2.0 mW per fakeram_256x64 to the macro figure, which
no change of the design recovers.

The table gives sign-off's power on the workload in release 1.4 (run 37),
in which every macro was clocked in every cycle, and in release 1.5 with
the gates (run 44), in mW.

======================================  ==========  ==========  ==========  ==========
Figure                                  cvf 1.4     cvf 1.5     split 1.4   split 1.5
======================================  ==========  ==========  ==========  ==========
Block                                   62.86       51.66       69.07       56.65
Macros                                  35.29       25.33       42.92       30.26
Macros, fixed by the limits             15.0        15.0        16.0        16.0
======================================  ==========  ==========  ==========  ==========

With the gates a line SRAM is clocked in 43.5% of the workload's cycles,
the cycles of its accesses, and a bank in 53.9% to 60.8% against 53.9% of
accesses, the rest being the bank write term's superset.

3. Row periods and steps
========================

3.1 Period
----------

All work is organised in row periods. A period is 82 steps of T = 24 / L
cycles (6 cycles at four lanes, 492 cycles a period). Pass 1 processes one
strip row in a period, and pass 2 outputs the row whose centre row pass 1
processed two periods earlier. A running period counter m (modulo 4) selects
the line SRAM m that pass 1 writes. Pass 2 in period m reads the row above
from SRAM m-3, the centre row from m-2 and the row below from m-1 (modulo 4),
so the two passes use different SRAMs within a period. The counter runs on
across strips and frames.

The sequencer starts a row period only when the loader offers a complete
strip row in a bank. If none is offered, it waits at the period boundary and
issues empty tokens. The pipeline keeps advancing meanwhile, so work already
issued drains to its SRAM write or to the output. Because the wait is decided
at the boundary, before the period's first read, pass 1 never reads a bank
that the loader is still writing.

After the period of a frame's last strip row (s = S-1, r = H-1), the
sequencer always runs two drain periods. They read no bank and write no line
SRAM, need no input, and let pass 2 output the centre rows of the frame's
last two row periods (rows H-2 and H-1 of the last strip, or for H = 1 row 0
of the last two strips) with ``res_last``. A frame's first row period follows the drain periods of the
previous frame. The two drain periods cost 2 of the 23,762 periods of a full
frame.

3.2 Steps of pass 1
-------------------

Pass 1 sweeps the 81 output displacements in serpentine order: dv = 0 with
du = 0 to 8, dv = 1 with du = 8 to 0, dv = 2 with du = 0 to 8, and so on.
Step 0 of a period is a preload step that computes nothing and loads the
first column of the window. Steps 1 to 81 compute the 81 displacements.

In cycle k (0 to T-1) of a step, lane i processes position Lk + i. A
displacement therefore takes T cycles for all 24 positions.

3.3 Steps of pass 2
-------------------

Pass 2 processes displacement d = 0 to 80 in raster order in steps 0 to 80
of the period and rests in step 81. Its steps start two cycles after the
steps of pass 1 (offset 2), which keeps its reads apart from the last writes
of pass 1 (section 6.3). Lane i processes position Lk + i in cycle k of its
step.

4. Slice window
===============

4.1 Slots
-----------

The 3 x 3 neighbourhood of slices is held in nine slots of 24 bytes (one per
position), 1,728 flops. A slot never moves its data. A ring offset (ra, rb)
maps physical slot (a, b) to the logical neighbour (a - ra mod 3,
b - rb mod 3), logical (i, j) meaning the slice (dv+i-1, du+j-1). Each step
moves the window by one slice: +du and -du steps move rb, serpentine turns
move ra. The three new slices of a step are written into the three physical
slots that held the logical row or column that the step drops. A slice
outside the 9 x 9 window is not read, and its slot keeps stale data.

4.2 Weights per step
--------------------

Instead of moving data, the sequencer permutes the pass-1 weights: for each
step it gives every lane the weight of physical slot (a, b) as
w1[3i+j] for the logical (i, j) of that slot, or 0 where the logical slice
lies outside the 9 x 9 window. Each lane has its own copy of these nine
weights, loaded at the first cycle of the step. A zero weight gives a zero
product even on stale or unknown data.

4.3 Read schedule
-----------------

Each step needs the up to three new slices of its move, two bank words each.
The reads of a step are issued at fixed offsets from the step's cycle 0, some
in the step before. The table gives the offsets per lane count; n0, n1 and
n2 are the new slices, h0 the word with positions 0 to 15 and h1 the word
with positions 16 to 23.

=====  ====  ==================  =================  ====================
L      T     h0 of n0, n1, n2    h0 again           h1 of n0, n1, n2
=====  ====  ==================  =================  ====================
2      12    -2, -1, 0           2, 3, 4            6, 7, 8
3      8     -2, -1, 0           none               3, 4, 5
4      6     -2, -1, 0           none               1, 2, 3
=====  ====  ==================  =================  ====================

Where a new slice lies outside the window, its read slot re-reads instead
the slice beside it towards the window's centre: the slice of the middle
column for a +du or -du step, of the middle row for a serpentine turn, in
the same row or column. The slot receives the data it already holds, so the
read only renews the latest read that contributes to the step's words. Ten
steps a period have no valid new slice (the last du of each row, and the turn
into dv = 8), and without these reads their line words would be written up
to 23 cycles after the last read that fed them. A read slot stays idle only
where the slice beside it lies outside the window too. The preload step 0 reads
h0 and h1 of the two valid slices of its column (dv = 0 and 1 at du = 0) at
offsets 0 to 3, and step 1's reads at offsets -2 and -1 fall at its offsets
T-2 and T-1 without conflict. At four lanes the six reads of a step fill its
six cycles.

A read at edge e returns data in cycle e, which the slot captures at edge
e+1. In cycle e the lanes take that data straight from the SRAM output for
the positions they process (the bypass), so the newest slice enters the
first Booth and compression level without a register. The first rank of the
pass (SRAM read data to the rank-A register) is therefore as long as the
SRAM's clock-to-output, the bypass and operand select, Booth selection and
the compressor tree together.

A slot half is overwritten only after the previous step has used it: the h0
half is last used in cycle floor(15 / L) and the h1 half in cycle T-1 of the
previous step, and every write falls later.

5. Pass 1 pipeline
==================

5.1 Ranks
---------

Pass 1 has two register ranks between the bank read data and the line SRAM
write pins.

======  ========================================================================  ============
Rank    Logic ending at the rank's registers                                      Routed
======  ========================================================================  ============
A       SRAM clock-to-output (218 ps, 10% derate), one-hot byte pick of the       796 ps (95%)
        bank word, bypass mux, Booth selection, compressor tree to three rows
B       last counter level, prefix final adder, shift, round half to even,        753 ps (89%)
        saturate, line-word byte merge, the crossbar's wire to the line SRAM
        write pins
======  ========================================================================  ============

The routed figures are the worst path of each rank at SS with OCV on the
signed-off layout at four lanes (run 21, run record r12), measured by the project's
stage report; the requirement is 75% to 100% of the period. All selects of
rank A are registered one cycle ahead, so the bank data meets only the byte
pick and the bypass mux before the Booth rows. The crossbar has no register of its own in front of the line SRAMs. Rank B
ends at the SRAM write pins, so the wire across the block belongs to that
rank and helps it reach the stage floor. Results of earlier cycles that
belong to the same line word wait in the crossbar's collect registers,
loaded at rank B.

5.2 The 9-cycle bound
---------------------

Line word g of a displacement is complete when its last position leaves the
lanes, in cycle k_g = floor((8g + 7) / L) of the step, and is written at edge
k_g + 2. The bound counts from the latest bank read that contributes to the
word, the read that completes its data. Slices kept in the window from
earlier steps were read earlier; that is the purpose of the window, and the
bound does not apply to them. Every step reads its new slices, or the
slices beside them (section 4.3), so the latest read is the last h0 read
(words 0 and 1) or the last h1 read (word 2) of the step itself. The table derives the bound
from the read schedule; the testbench asserts it in every run.

=====  ===============  ================  =====================  ==========
L      k_g              Write edges       Latest read per word   Worst
=====  ===============  ================  =====================  ==========
2      3, 7, 11         5, 9, 13          3, 4, 8                6
3      2, 5, 7          4, 7, 9           0, 0, 5                8
4      1, 3, 5          3, 5, 7           0, 0, 3                6
=====  ===============  ================  =====================  ==========

The latest reads in the table are those of a step whose three new slices are
all inside the window. In a step whose last new slice n2 lies outside the
window and whose re-read slot for it is idle too (the last row dv = 8, and
turns at du = 8), the latest h0 read is n1's at offset -1, one cycle earlier,
which gives the worst column. The RTL's assertion saw 6, 8 and 6.

At two lanes the h0 words are read again before position 8 (offsets 2 to 4).
Without those reads, word 1 would be written exactly 9 cycles after the last
h0 read, at the bound, and any later change of the pipeline would break it.
Loading a whole column one step ahead would break the bound at three lanes
(word 1 written 15 cycles after its read).

5.3 Line-word assembly
----------------------

This is the corner turn between the passes. Because the banks hold
displacement-major slices and the lanes work position-parallel, pass-1
results already leave in spatial-major order. The crossbar collects each
word's eight bytes and writes the finished word to line SRAM m at address
3d + g. At three lanes at most one word completes a cycle (cycles 2, 5 and 7
of each step). A 16 x 16 byte block transpose would complete sixteen words
within a few cycles; written at one word a cycle, the last of them would
reach its SRAM at least 11 cycles after its bank read, beyond the bound.

6. Line buffer and pass 2
=========================

6.1 Rotation
------------

Each strip row goes into the line SRAM of its period, m mod 4. Rows -1 and H
are zeroed by row index: the sequencer sets the pass-2 weights of the row
above to 0 when the centre row is 0, and of the row below when it is H-1,
whatever the SRAM holds. Because the counter runs on across strips, a new
strip's row 0 goes into the SRAM after the last strip's row H-1, and pass 2
never mixes rows of two strips.

6.2 Line window and reads
-------------------------

Pass 2 needs, for a displacement, the three words of each of its three rows.
The three SRAMs are read in parallel, word g of displacement d at address
3d + g, at the pass-2 step offset r_g where the first lane needs a byte of
word g. The line window (three rows of 24 bytes) captures each word at the
next edge, and the lanes take the word straight from the SRAMs in the cycle
of the read, as in pass 1. Positions -1 and 24 read zero; they affect only
the halo positions 0 and 23, which are not output.

=====  ==========  =============================
L      r_g         Read cycles in the period step
=====  ==========  =============================
2      0, 3, 7     2, 5, 9
3      0, 2, 5     2, 4, 7
4      0, 1, 3     2, 3, 5
=====  ==========  =============================

6.3 Port sharing
----------------

Pass 1 writes its last line word of a period (word 2 of step 81) at edge
k_2 + 2 of that step, which is cycle 1 of the next period. In that period the
SRAM is read by pass 2 as the row below. Pass 2's reads start at cycle 2 of
a period (offset 2 plus r_0 = 0), so the two never meet. Within a period
pass 1 writes only SRAM m and pass 2 reads only the other three. An assertion
checks that no line SRAM is read and written in one cycle.

6.4 Pass 2 pipeline
-------------------

Pass 2 has three ranks between the line SRAM read data and the output
register.

======  ========================================================================  ============
Rank    Logic ending at the rank's registers                                      Routed
======  ========================================================================  ============
A       SRAM clock-to-output, registered row select, one-hot byte pick, bypass,   791 ps (94%)
        Booth selection, compressor tree to three rows
B       last counter level, prefix final adder, SCALE2 Booth products and         760 ps (90%)
        compressor tree
C       36-bit final adder, shift by a one-hot amount, round half to even,        766 ps (91%)
        saturate, one AND-OR of beat assembly, into the collect register, the
        skid FIFO or the output register
======  ========================================================================  ============

The figures are measured as for pass 1.

6.5 The 10-cycle bound
----------------------

An entry at position q depends on positions q-1 to q+1 and is computed in
cycle floor(q / L) of its step. The latest line read that contributes to it
is the read of the word that holds its last neighbour. The entry then waits
for the rest of its beat, and the complete beat reaches the output register
three edges after the cycle in which its last entry is computed, or one edge
later where two beats of a group complete in the same cycle (the beats of positions 17 to 20 and 21 to 22
at four lanes, and some beats of narrow strips at any lane count). The table gives the worst entry per lane count; the testbench
asserts the bound in every run, counting only cycles in which the pipeline
advances.

=====  =============  ===================  ===============  ============
L      Worst entry    Its latest read      Beat registered  Cycles
=====  =============  ===================  ===============  ============
2      13             word 1 at cycle 3    edge 11          8
3      13             word 1 at cycle 2    edge 8           6
4      13, 21         word 1 at 1, 2 at 3  edges 7, 9       6
=====  =============  ===================  ===============  ============

7. Advance enable and stalls
============================

7.1 Cause
---------

The only cause that stops the pipeline is a blocked result stream. The root
of the advance enable is a register in the output packer:

  root(t+1) = not (res_valid(t) and not res_ready(t)) and (FIFO count(t) <= 1)

An empty output never stops the pipeline, so a sink that waits for
``res_valid`` before raising ``res_ready`` cannot deadlock the block. A late
strip row does not stop the pipeline either; the sequencer waits at the
period boundary instead (section 3.1).

7.2 Tree
--------

The root drives a tree of duplicated enable flops, each driving at most 24
clock-gate enables or gating terms. At four lanes the units take 58 such
sinks (sequencer 11, window 19, displacement pass 8, crossbar 3, spatial
pass 16, packer 1), served by one branch flop and one leaf copy per unit,
and two more leaf copies serve the macro clock enables of section 2.3. The
enable acts on the third edge after the root changes (E = 3). Every pipeline flop (sequencer, window,
lanes, requantizer, collect registers, tokens and per-lane weights) is either
behind a clock gate driven by the tree or takes a tree copy as its enable.
The loader, the register file, the skid FIFO, the output register and the
saturation counters are not pipeline flops. The counters take a flag only
in a cycle where the pipeline advances.

7.3 Skid FIFO
-------------

The skid FIFO takes the beats that the packer completes while the output is
blocked and the enable has not yet acted. With E = 3, at most one beat a
cycle in steady state and at most two in one cycle of a step, at most six
beats arrive after the root falls, so the FIFO has 8 entries. ``res_ready``
drives the output register and the FIFO's read side directly, as a
valid/ready handshake needs (the 379 ps budget leaves about 400 ps for this
logic). An assertion checks that the FIFO never overflows.

8. Configuration
================

The register file commits a complete set to the core's live set through a
four-phase request and acknowledge handshake (interface specification,
section 4.3). The configuration then travels with the frame as a copy:

======  ==============================  ==========================================
Copy    Taken                           Used by
======  ==============================  ==========================================
A       when the loader takes the       loader (W, H for beat counting and column
        frame's ``vol_start`` beat      zeroing)
B       from A when the sequencer       sequencer and pass 1 (W, H, pass-1
        starts the frame's first row    weights, SHIFT1)
C       from B when pass 2 starts the   pass 2, requantizer, packer (W, H,
        frame's first output row        pass-2 weights, SCALE2, SHIFT2)
======  ==============================  ==========================================

The loader takes no ``vol_start`` beat while copy A still waits for the
sequencer. Copy B is always free when A moves into it, and copy C when B
moves into it, because a frame has at least one row period and two drain
periods, and pass 2 takes B two periods after pass 1 has taken it. Each lane
keeps its own copy of its pass's weights, SCALE2 and SHIFT2, placed beside
it, so no weight broadcast crosses the block in a timed path.

9. Throughput
=============

A row period gives 81 x 22 = 1,782 valid entries in 82 x 24 / L cycles, that
is L x (22 / 24) x (81 / 82) entries a cycle: 2.72 at three lanes (2,716 per
1,000 cycles), 3.62 at four lanes (3,622) and 1.81 at two lanes. A full 960 x 540 frame has 44 strips
whose 968 interior columns hold the 960 real ones, and two drain periods in
23,762, so a frame runs at 0.992 of that rate. At two lanes that is 1.80
entries a cycle, or 2.13 G entries/s at 1.188 GHz, against the 2.1 G
entries/s of the 4K50 camera after halo recompute. Four lanes give
4.27 G entries/s. The workload run of the testbench measured 3,409 entries
per 1,000 cycles at four lanes on frames of 66 x 8 positions, in which the
two drain periods take 2 of every 26 periods. The testbench's workload run reports
``FIGURE entries_per_kcycle`` on a volume whose width is a multiple of 22;
the specification's goal is at least 1,768.

10. Clocks, resets and test
===========================

Two clocks exist, ``clk`` and ``pclk``, asynchronous to each other. The
crossings are the commit handshake (request into clk, acknowledge into pclk,
data held stable by the request), the status synchronizers (busy, the four
error flags and CORE_CONFIGURED as levels, the frame count in Gray code), the
saturation counts and the two reset synchronizers. Each is bounded in
the constraints by a maximum delay with its reason.

The saturation counts cross without a synchronizer of their own. The pclk
copies (``u_regs.sat1_q``, ``u_regs.sat2_q``) take the published counts
(``u_sat.sat1``, ``u_sat.sat2``) in every pclk cycle where the parity of the
synchronized Gray frame count differs from its parity one cycle before, and
in every cycle where the synchronized CORE_CONFIGURED is 0. A Gray count
flips one bit at each step of one, so its parity toggles at every step,
which is how the count moves in operation. A core reset clears the count at
once, and where it clears an even count to 0 the parity does not change.
The copies catch a core reset through the synchronized CORE_CONFIGURED = 0
instead. No frame runs while CORE_CONFIGURED is 0, and taking the counts in
every such cycle brings the reset's zero across. A commit in flight can
configure the core again a few clk cycles after the reset ends, so
CORE_CONFIGURED = 0 may last little longer than the reset. The minimum
length of ``rst_n`` (interface specification, section 6.1) therefore counts
pclk cycles as well.

The published counts change only at the edge where the frame counter moves,
or when a core reset clears them. They are published at most once per
minimum frame, which is 1,476 clk cycles at four lanes, or a few fewer when
the skid FIFO lets the pipeline run on while the previous ``res_last``
waits. The synchronized count moves two to three pclk edges after a
publication, so the copies take the counts within four pclk edges of it.
The counts are therefore stable whenever they are taken as long as the pclk
period stays below about 360 clk periods (about 300 ns, or a pclk of at
least about 3.4 MHz at 1.188 GHz). The specified pclk of 100 MHz is far
inside this.

The flops that decide when the copies are taken have no reset: the
synchronizers of the Gray count and of the status, the flop that holds the
previous parity, and the copies themselves. An APB reset must neither stop
nor force the taking of counts, so it leaves them following the core as it
leaves FRAMES.

The rule of at most 24 sinks a flop covers every flop of both passes: the
sequencer, the window, the lanes, the crossbar, the requantizer, the packer
and the advance tree. The outputs of the two reset synchronizers are reset
nets, which the layout buffers.

Every flop is a scan flop except the reset synchronizers, the synchronizer
stages, the three port flops that the reset synchronizer's output clears
asynchronously (``vol_ready``, ``res_valid``, ``pready``) and the two
functional flops of the CORE_RESET change (section 15.4). Datapath flops
have no reset; control flops have a synchronous one. Clock gates take
``scan_en`` on their test pin, and flops with a reset sit on clocks that no
gate stops during reset. The macro gates of section 2.3 take ``scan_en``
as well, so in mode shift every macro is clocked, although no macro is on
a chain. Eight chains are stitched by placement; the pclk flops form chain
7.

11. Floorplan
=============

11.1 Outline
------------

The die is four times as long as tall. The displacement banks
(fakeram_256x128, 16.72 x 84.0 um) stand upright, so the core must be at
least 84.0 um tall, which takes 312 rows of 0.27 um (84.24 um). With core
margins of 2.16 um (eight rows), the die is 354.24 x 88.56 um (31,371.5 um2)
and the core 349.92 x 84.24 um (29,477 um2).

Starting utilization is the cell area of the synthesized netlist plus the
macro area, over the core area. The frozen RTL gives 6,523 um2 of cells and
5,618 um2 of macros, 12,141 um2 in all, which fills 41.2% of this core.
Sign-off reports the extent of the rows as the core instead, 331.02 x
84.24 um (27,885 um2), since no row runs east of the last macro column; on
that measure the figure is 43.5%.
53% would need a core of 22,908 um2. With the same margins and aspect, that
is a die of about 313.6 x 78.4 um (24,600 um2, the specification's die-area
goal), whose core is only 74.1 um tall.

Every 4:1 die that holds the bank upright has a core at least 84.24 um
tall, and therefore at least 29,477 um2 with these margins (28,386 um2 with
none at all). The starting utilization of the frozen RTL is thus bounded at
41.2% (42.8% without margins, 43.5% on sign-off's measure), and the
die-area goal cannot be met. It is listed as missed with these figures.

The banks are not turned by 90 degrees. A FinFET process fixes the gate
direction for every device on the die, so a macro can only be mirrored or
rotated by 180 degrees, and a turned bank would put the abstract's M4 pins
on an edge where they face M4's non-preferred direction. The design is not
padded with logic to fill the outline.

11.2 Regions and pins
---------------------

The macros stand in columns flush with the core's top and bottom edges,
and face the logic that uses them. The regions below are listed from west
to east. They set the macro columns only; the placer spreads each unit's
cells from there, and no unit is fenced.

======================  =====================================================
Region                  Content
======================  =====================================================
West, 80 um             register file, synchronizers, sequencer, advance tree
Bank A                  fakeram_256x128, mirrored (MY), pins facing east
Pass 1, 100 um          loader under the input pins, slice window, lanes
Bank B                  fakeram_256x128 (R0), pins facing west
Line SRAMs 0 and 1      two fakeram_256x64 stacked, mirrored, back to back
                        with bank B
Pass 2                  line window, spatial lanes, requantizers, output
                        packer over the result pins
Line SRAMs 2 and 3      two fakeram_256x64 stacked (R0) at the east edge
======================  =====================================================

The crossbar runs from the pass-1 region over bank B, whose blockages
cover M1 to M4 only, to the pins of the line SRAMs. Rows are cut 2.16 um
from every macro. The volume stream's pins lie on the
north edge (M5), the result stream's on the south edge (M5), and APB,
clocks, resets and scan on the west edge (M4).

11.3 Power grid
---------------

M1 and M2 rails feed the rows. M5 and M6 straps stand every 5.4 um, and the
M7 straps every 10.8 um are the block's supply pins, onto which the top's M8
straps drop. Macro grids join the fakerams' M4 supply pins with M5.

12. Clock tree
==============

12.1 Budgets
------------

``clk`` enters on the west edge and drives one tree of BUFx12 and BUFx16f
buffers in SLVT, with the 67 clock gates inside it. Six of them gate the
SRAM macros (section 2.3). Each of these heads a short buffer chain into
its macro's clock pin and is fed from a net of the register tree (section
12.4), so that no separate macro tree runs ahead of the registers. The
budgets below hold at SS with late derate on extracted wires, at every
register clock pin and at every SRAM clock pin behind its gate, where the
project's clock checks measure them.

=========================  ==========
Figure                     Budget
=========================  ==========
Skew                       30 ps
Insertion delay            300 ps
Transition at every pin    84 ps
=========================  ==========

12.2 Transition limit
---------------------

The transition limit is 10% of the core period, rounded down to 84 ps. It
is set on both clocks in both modes (``set_max_transition -clock_path``) and
holds at both corners, since the tree is one network in every mode. At SS a
flop's clock-to-output grows by about 11 ps between 40 and 80 ps of clock
transition (SDFHx1, 2.9 fF), and the slew differences between sinks add to
the skew in the same measure. A BUFx12 in SLVT reaches 84 ps at SS with
about 85 fF of load, well above a leaf cluster of the tree, so the limit
binds only long wires in the upper levels.

12.3 Balance on extracted wires
-------------------------------

The tree is built and its gated branches balanced on estimated wires. On
the routed layout, the ECO stage reads the arrivals on extracted wires and
makes every group of sinks that arrives more than 26 ps ahead of the latest
sink later, by a slower threshold flavour of the buffer that drives it or
of the chain above it. Flavours share footprint and pins, so the routed
wires stay as they are. Clock cells are never swapped by the SLVT cap.

12.4 Macro clock gates
----------------------

A macro gate cannot drive its macro's clock pin. The fakeram ``clk`` pin
presents 25 fF, and an ICGx1 meets the 84 ps transition limit only up to
about 6 fF. ICG cells are don't-use for repair, so the gate is not upsized
either. Each gate therefore heads its macro's clock buffer chain and drives
at least one buffer into the macro pin.

The tree builder would take a macro gate as a sink and clock the macro
well after the registers. The clock tree script therefore takes each macro
gate's clock pin off ``clk`` before the tree is built. Once the tree
stands, the gate is placed beside its macro's clock pin, at the location
that the layout gives for that pin, and is fed from the net of the register
tree that brings the macro pin to the registers' mean arrival less the
memory clock lead of 10 ps. The chain is then made a buffer longer or
shorter where that brings the pin nearer this target. A gate whose pin is
still more than 4 ps off is moved to another net of the tree, and each
move is timed and kept only if it brings the pin nearer. The balancing of
the other clock gates leaves the macro gates alone. Once it has moved the
registers' mean, the chains and feeds are measured again against the new
target.

13. Derivative cvf_split
========================

13.1 Memories
-------------

The derivative ``cvf_split`` is the design of ``cvf`` with each displacement
bank built from two fakeram_256x64 instead of one fakeram_256x128. It departs
from the six macros of the requirements on purpose. The upright 256 x 128
bank keeps ``cvf`` from the die-area goal (section 11.1), and the derivative
gives integration a 4:1 block at that area with shorter macros. Both levels
are kept, and a top uses one of them. Only the
bank wrapper differs (``rtl/split/cvf_bank_sram.sv``, module
``cvf_bank_sram`` with the same ports). In each bank, ``u_macro_lo`` holds
word bits 63:0 and ``u_macro_hi`` bits 127:64. The two share the address,
chip enable and write enable and are read in the same cycle, so a bank word
arrives as in section 2.3. The 9-cycle and 10-cycle bounds (sections 5.2
and 6.5), the throughput and the interface are those of ``cvf``.

The level thus holds eight fakeram_256x64 of 16.72 x 42.00 um (702.24 um2),
four in the banks and the four line SRAMs. Their 5,617.9 um2 equal the area
of the six macros of ``cvf``. Every macro's 139 signal pins lie on M4 along
its west edge (in R0), at y = macro y + 0.060 + 0.048j um. The M4 tracks lie
at 0.012 + 0.048k um, so the pins are on track only when the macro's origin
y is a multiple of 0.048 um.

13.2 Outline
------------

The first synthesis of the derivative gives 47,833 cells (8,163 registers)
in 6,871.4 um2, and 12,489.3 um2 with the macros. At exactly 53% the core
would be 23,565 um2, which with core margins of 2.16 um and a 4:1 die takes
a die of about 317.9 x 79.5 um (about 25,300 um2). That exceeds the die-area
goal of 24,600 um2, so the goal sets the outline and the utilization comes
out above 53%.

The core height is a multiple of eight rows. Eight rows of 0.27 um are
2.16 um, or 45 x 0.048 um, so every boundary of eight rows from the core's
origin lies on the 0.048 um grid, and a macro flush with the core's top edge
has its pins on track. The tallest such core whose 4:1 die stays within the
goal has 272 rows (73.44 um). The next, 280 rows, would give a die of
319.68 x 79.92 um (25,549 um2). The outline is given below.

=====================  =====================================================
Figure                 Value
=====================  =====================================================
Die                    311.04 x 77.76 um (24,186.5 um2)
Core                   (2.16, 2.16) to (308.88, 75.60) um, 306.72 x 73.44 um
                       (22,525.5 um2), 272 rows
Starting utilization   12,489.3 / 22,525.5 um2 = 55.4% (at least 53%)
=====================  =====================================================

No macro stands in a column of the full core height, so rows run across the
whole core and sign-off's row extent equals the core.

13.3 Regions and pins
---------------------

Every macro is flush with the core's top edge (origin y = 33.60 um) or its
bottom edge (y = 2.16 um). The halves of a bank stand in staggered columns
10.8 um apart, one at each edge, and both face the pass they feed. Their
heights overlap by 10.56 um, and only there do the pins of the outer half
face the back of the inner half, across a channel with 6.48 um of rows.
Above or below the inner half, they face open rows. The line SRAMs follow
the same pattern. The columns are listed below from west to east. The
floorplan derives the x figures from the region widths. A macro after a
region starts on a 0.054 um site, one after a macro abuts it, and the last
ends on the core's east edge. As in ``cvf``, the regions set the macro
columns only, and the placer spreads each unit's cells from there.

=========================  ======  ==========  =====================================
Column                     x (um)  Placement   Pins face, or content
=========================  ======  ==========  =====================================
West region, 25.92 um      2.16    logic       APB, clock, reset and scan pins;
                                               no unit assigned
``u_bank_a.u_macro_lo``    28.08   MY, top     east, channel
Channel, 10.8 um           44.80   rows
``u_bank_a.u_macro_hi``    55.62   MY, bottom  east, pass 1
Pass 1, 51.84 um           72.34   logic       loader under the volume pins, slice
                                               window, lanes
``u_bank_b.u_macro_hi``    124.20  R0, bottom  west, pass 1
Channel, 10.8 um           140.92  rows
``u_bank_b.u_macro_lo``    151.74  R0, top     west, channel
``u_line0.u_macro``        168.46  MY, top     east, channel (back to back with
                                               ``u_bank_b.u_macro_lo``)
Channel, 10.8 um           185.18  rows
``u_line1.u_macro``        195.97  MY, bottom  east, pass 2
Pass 2, 52.0 um            212.69  logic       line window, spatial lanes,
                                               requantizers, output packer
``u_line2.u_macro``        264.71  R0, bottom  west, pass 2
Channel, 10.8 um           281.43  rows
``u_line3.u_macro``        292.16  R0, top     west, channel (flush with the
                                               core's east edge)
=========================  ======  ==========  =====================================

The crossbar runs from the pass-1 region over bank B and line SRAM 0, whose
blockages cover M1 to M4 only, to the pins of the line SRAMs. The pins keep
the edges and layers of ``cvf``. The volume stream spans the north edge from
``u_bank_a.u_macro_lo`` to ``u_bank_b.u_macro_lo``, the result stream lies
on the south edge over the pass-2 region, and on the west edge each clk
chain's ``scan_in`` and ``scan_out`` sit at the height of its band.

13.4 Macro placement rules
--------------------------

The floorplan places the macros by the rules below.

* Every macro's origin y is a multiple of 0.048 um.
* Every macro is fixed, flush with the core's top or bottom edge, in the
  orientation of section 13.3.
* Rows are cut 2.16 um from every macro, and about 29 um of rows remain
  above or below it. No macro stands on another, since 42 + 42 um exceeds
  the core height.
* No macro stands within 8.64 um in front of another macro's pin edge, so
  that the facing channel keeps at least 4.32 um of rows for the hold
  buffers of the macro's inputs. The floorplan leaves 10.8 um.

The floorplan check tests these rules, the side and layer of every pin, a
die of exactly 4:1 and at most 24,600 um2, a starting utilization of at
least 53% and a core of a multiple of eight rows.

13.5 Power grid
---------------

The grid has the structure of ``cvf`` (section 11.3). The M7 straps stand
every 10.8 um from x = 4.860 um (VSS) and x = 5.948 um (VDD), 29 of each
net. The IR analysis assumes horizontal M8 straps of the top at a pitch of
21.6 um with the nets alternating, two of each net inside the core.

=======  ===============
Net      M8 strap y (um)
=======  ===============
VDD      8.10, 51.30
VSS      29.70, 72.90
=======  ===============

The straps assumed for ``cvf`` do not fit, because its VSS strap at
77.76 um lies outside this core. A via stack at each crossing of an M7
strap and an M8 strap of the same net is a source of the analysis, which
gives 58 sources a net. The derivative has limits of its own, equal to
those of ``cvf`` except that the macro power names fakeram_256x64 alone, at
2.0 mW each. The analysis therefore assumes 16.0 mW for the eight macros,
against 15.0 mW for the six of ``cvf``.

13.6 Clock tree and scan
------------------------

The clock tree has the budgets of section 12.1 and is built and balanced as
in sections 12.2 to 12.4. The eight macros are gated as in section 2.3 by
eight gates, two per bank, and both gates of a bank take the bank's one
enable flop, so the halves of a bank are never clocked apart. Each half's
gate stands beside its own macro and heads that macro's buffer chain, so no
gated clock net spans two macro columns. The synthesized netlist holds 69
clock gates. The seven clk scan chains are stitched by location in
horizontal bands across the core, and the pclk flops form chain 7 as in
``cvf``.

13.7 Shared and own parts
-------------------------

The derivative shares the rest of the RTL, the constraints
(``constraints/cvf_*.sdc``), the flow's stage scripts from synthesis to the
final stage except the floorplan (the power grid included), the checks, and
the testbench with its cases. The parts below
are its own.

==========================  ==================================================
Part                        Derivative
==========================  ==================================================
File list                   ``rtl/files_split.f``
Floorplan                   ``flow/split/floorplan.tcl``, with the settings
                            in ``flow/split/settings.tcl``
IR sources                  ``signoff/cvf_split.power.toml``, generated from
                            the power grid and the assumed M8 straps
Limits                      ``signoff/cvf_split.limits.toml``, those of
                            ``cvf`` with the macro power of fakeram_256x64
                            alone
Sign-off configuration      ``signoff/cvf_split.toml`` (``cvf_split``)
Build folder                ``build/cvf_split/``
Views                       ``views/cvf_split/``
==========================  ==================================================

The layout and its views name the cell ``cvf``, as the base level does,
because both are the same module and the testbench instantiates ``cvf``. A
top therefore uses one of the two levels. The figures of the derivative's
routed layout are not part of this specification.

14. Spare cells
===============

Both levels carry spare cells in their base layers, so that a late
functional change of a few gates and a few registers at one place can be
made by rewiring on the metal layers alone, with every cell and fill cell
where it was.

14.1 Changes that the spares serve
----------------------------------

=============================  ==============================================
Change                         Cells
=============================  ==============================================
Gate on a control path         an extra term in a condition, an inversion or
                               a select between two signals: two to four
                               gates at one place
Sticky status flag             its flop on ``clk``, two synchronizer stages
                               on ``pclk`` and a read-data term: three flops
                               on two clocks
Configuration bit end to end   ``regs_q`` and ``copy_q`` on ``pclk``,
                               ``cfg_live`` on ``clk``, ``copy_a_q`` behind
                               ``u_copy_gate``, ``copy_b_q`` and the pass-2
                               copy behind ``u_copy_b_gate`` and
                               ``u_copy_c_gate``: six flops in three units on
                               five clock branches
=============================  ==============================================

A spare flop is the scan flop of the scan swap, SDFHx1, with QN only and no
reset. Every register bit of a change therefore also takes an inverter, and
an AND2 or AO22 for its synchronous reset or write select.

14.2 Groups
-----------

Every spare is LVT: a threshold cannot be changed once the masks exist, the
SLVT share can only fall, and a group leaks about 15 nW at TT. Each group
has one TIELOx1, whose net ties every input of the group, the clock, data,
scan-in and scan-enable pins of the flops included. Outputs are open. No
spare is on a scan chain or on the clock tree.

==============  =====  ===================================================  =====
Group           Flops  Gates                                                Cells
==============  =====  ===================================================  =====
Logic           2      2 INVx1, 2 NAND2x1, 2 NOR2x1, 2 AND2x2, 2 AO22x1,    16
                       BUFx2, OAI22x1, XOR2x1, OR2x2
Register        6      6 INVx1, 3 AO22x1, 3 AND2x2, NAND2x1, NOR2x1, OR2x2  21
==============  =====  ===================================================  =====

The mix is the one of the plan, checked against section 14.1: each flop of
a group has the inverter and the AND2 or AO22 that a register bit needs; a
logic group holds a gate change of up to four gates beside one or two
register bits; the sticky flag takes one logic group and two flops of the
register group beside the register file; the configuration bit takes three
flops of that group, one of the loader's and two of the sequencer's.

Logic groups stand on a grid over the logic regions: three rows over the
core height, and in each region as many columns as keep its corners within
30 um of a group, the group's own half-size taken off. The points are
computed from the core and the macro boxes grown by their 2.16 um
keep-out; a point on a macro or its keep-out moves to the nearest free
rows. The script then measures every register, as global placement left it,
against the grid, with a legalization margin of 1.5 um, and adds a column
where one lies too far.

Register groups stand at the centre of the registers of their bank:

======  ==================================================================
Group   Registers
======  ==================================================================
regs    register file: ``u_regs.regs_q``, ``copy_q``, ``cfg_live``
copya   loader's configuration copy ``u_loader.copy_a_q``
copyb   sequencer's copy ``u_seq.copy_b_q``
copyc   pass-2 copy ``u_seq.weight2_c_q``, ``scale2_c_q``, ``shift2_c_q``
sat     saturation counts ``u_sat``, ``u_regs.sat1_q``, ``sat2_q``
rst     reset synchronizers ``u_rst_sync*``
======  ==================================================================

The grid and the counts of the two levels follow (run 50).

=================================  =================  =================
Figure                             ``cvf``            ``cvf_split``
=================================  =================  =================
Logic regions                      3 (77.8, 95.7 and  1, the staggered
                                   98.8 um wide)      macros close none
Columns                            3, 4 and 4         12
Logic groups                       33                 36
Register groups                    6                  6
Spare cells, ties included         693                744
Share of the placed cells          1.2%               1.3%
Cell area                          90.7 um2           97.1 um2
Worst register to a group          28.1 um            26.6 um
=================================  =================  =================

On ``cvf_split`` the points on its staggered macros move to the free rows
above or below them, and the register check added two columns to the ten
that the grid rule gives.

14.3 Insertion in the flow
--------------------------

The detailed placement stage inserts the groups first, after the scan
chains are stitched and before its first legalization, all under the
instance prefix ``spare_``: logic groups ``spare_gNN``, register groups
``spare_rNAME``, each cell named by its group and kind
(``spare_g07_nand2_1``), and the tie net ``<group>_lo``. The cells of a
group are laid out in rows around the group's point and legalized with the
rest. The stage then fixes them and writes their places to ``spares.txt``
in the build folder, the reference of the spare report, which the
hand-off carries.

The gates and ties, and the tie nets, are dont_touch. The flops are not,
since the tree builder stops on a dont_touch flop; with their inputs tied
and their outputs open they are on no timing path, and repair, resizing,
threshold swaps, hold fixing and fill leave them alone. The scan stitch runs
before the spares exist. The floorplan and placement checks, and every
project check that counts flops, scan cells or unclocked pins, skip exactly
the prefix ``spare_``; the spare report judges those cells instead.

14.4 Rules for a change that uses the spares
--------------------------------------------

* A change is made on the routed database of the released layout, by
  rewiring alone: spare inputs are taken off their tie net and connected,
  outputs are connected, nets are cut and made. No cell is added, removed,
  moved or resized, fill stays in place, and no antenna diode is added.
  ``flow/metal_eco.tcl`` makes such a change from a change description.
* An ECO flop is clocked from a leaf net of the same gated branch as the
  register that it extends, never from the nearest leaf of another branch:
  a ``copy_b`` bit on a leaf of ``u_state_gate`` would load on every
  advancing cycle. A flop of a free register takes a leaf of the free tree.
* Datapath ranks cannot take a spare: they end at 89.0% to 95.4% of the
  period in run 50. A path can take a two-gate insertion from a group only where its
  setup slack at SS exceeds the cost of that insertion from its nearest
  group (section 14.5). The spare report counts these endpoints by unit.
* The reset synchronizers, the qualified crossings and the synchronizers of
  the register file keep their schemes: a new crossing takes two flops of
  the register group beside the register file and a listed scheme.

14.5 Cost of a spare on a path
------------------------------

A change that uses a logic group taps a control net at distance d from the
group, runs it through two gates of the group and back to a register's data
pin. Its cost is the rise in that register's data arrival at SS, with the
late derate of 1.05, over the same path without the gates. The spare
report times it in its own session on every run: the tapped net's driver is
the slowest of five common x1 RVT gates (INVx1, NAND2x1, NOR2x1, AO32x1,
AO332x1), it drives d um of wire to the group's NAND2x1, which drives the
XOR2x1 across the widest group (4.16 um), whose output runs d um back to an
SDFHx1 data pin. The wires take the platform's signal RC (32.3 ohm/um,
0.173 fF/um) as pi models, and every input pin pair of the two gates is
tried. On ``cvf`` in run 50 the cost is 56.9, 72.0, 86.2, 99.3, 112.4,
125.4 and 138.5 ps at d = 0, 5, ..., 30 um. At 30 um that is 39.1 ps for the
driver and the wire out, 41.5 ps for the NAND2 at its slow input
transition, 0.2 ps between the gates, 54.5 ps for the XOR2 and 3.1 ps for
the wire back. The report takes the least-squares line, raised until no
timed point lies above it:

    cost(d) = 59.2 ps + 2.70 ps/um x d,   140.1 ps at 30 um

(``cvf_split``: 59.7 ps + 2.70 ps/um x d, 140.7 ps at 30 um). The figure is
above the plan's estimate of about 125 ps, which left out the first gate's own
delay and took a stronger driver. A path can take a spare only where its
setup slack exceeds cost(d) for the distance to its nearest complete logic
group; the datapath ranks, with 38 to 93 ps of slack in run 50, cannot.

14.6 Checks
-----------

* The spare report (``make -f scripts/checks.mk check-spares``, run by
  ``make signoff`` on both levels) gives groups and cells by kind, and
  fails on a group missing or incomplete, a spare input off its tie net, a
  connected output, a spare flop on a scan chain or a clock net, a spare
  moved from ``spares.txt`` or of another master, and a register more than
  30 um from its nearest complete logic group, measured from the register's
  centre to the group's farthest cell. It also gives, by unit, the register
  endpoints whose setup slack exceeds the cost of section 14.5 from their
  nearest group. Three planted faults of sign-off (a spare output
  connected, a group removed, a spare flop stitched into a chain) must make
  it fail.
* Sign-off needs no entry for the spares. They are not in the synthesized
  netlist, and its equivalence, structure, electrical and LVS checks pass
  over them.
* A metal-only rehearsal on a scratch copy of each routed layout rewires
  one change through spare gates and a spare flop with ``flow/metal_eco.tcl``
  and runs sign-off's frozen (``base_layers``), routing, DRC, LVS, slack,
  clocks and electrical checks on it with the project's ``check_clock`` and
  ``check_clock_slew`` (``make rehearsal``). It is not part of a release.

15. CORE_RESET on the metal layers
==================================

STATUS bit 3, CORE_RESET, is added to both levels of the released layouts
by rewiring spare cells on the metal layers alone (interface
specification, sections 4.2 and 5). Every cell, fill cell and pin stays
where it was in the layout of section 14. The RTL, testbench and model of
the layout's own stages are kept as they are, so that the stages rebuild
that layout byte for byte. The change is a description per level,
``eco/cvf.txt`` and ``eco/cvf_split.txt``, which ``flow/metal_eco.tcl``
applies to the routed database, and the RTL, testbench and model changes
are patches in ``eco/`` that ``make patched`` applies to copies in
``build/patched``.

15.1 Logic
----------

The flag and its crossing are written in the patched register file as the
netlist builds them, with flops that have no reset and an inverted output:

::

    core_configured_q <= rst_n & (cfg_valid | capture);                 // clk
    core_reset_q      <= ~rst_n | (core_reset_q & ~(capture & copy_clear_q
                                                    & core_configured_q)); // clk
    core_reset_meta_n <= ~core_reset_q;                                 // pclk
    core_reset_sync   <= ~core_reset_meta_n;                            // pclk
    STATUS[3]          = core_reset_sync

``rst_n`` is the core's synchronized reset. The flag's reset is part of its
next state, which works because its clock leaf runs during reset.
``core_configured_q`` is a copy of ``cfg_valid`` with the same next state.
It stands in for ``cfg_valid`` because ``cfg_valid``'s output feeds a bank
clock enable path with 152 ps of setup slack at SS on ``cvf`` (189 ps on
``cvf_split``), less than the 200 ps that a tap needs (section 15.3). The
first synchronizer stage takes the flag flop's QN straight, and the second
the first's QN, so no gate lies on the crossing or between the stages.

15.2 Cells
----------

Every cell comes from the register group ``regs`` beside the register file,
so no logic group loses a cell and the 30 um reach of section 14.2 holds.
Both levels use the same cells of their own group.

======================  =======  ==================================================================
Cell                    Kind     Use
======================  =======  ==================================================================
``spare_rregs_sdf2``    SDFHx1   ``core_configured_q``, on the ``clk`` leaf of ``u_regs.cfg_valid``
``spare_rregs_sdf4``    SDFHx1   ``core_reset_q``, on the ``clk`` leaf of ``u_regs.errors_q``
``spare_rregs_sdf5``    SDFHx1   first stage, on a ``pclk`` leaf of ``u_regs.u_sync_status``
``spare_rregs_sdf3``    SDFHx1   second stage, on the same leaf
``spare_rregs_nor20``   NOR2x1   clear term
``spare_rregs_or20``    OR2x2    hold term, ``~core_reset_q | clear``
``spare_rregs_nand20``  NAND2x1  next state, with the reset
``spare_rregs_ao220``   AO22x1   read term into ``prdata[3]``
======================  =======  ==================================================================

That is four flops and four gates a level. A sticky flag takes three flops
(section 14.1), and the copy of ``cfg_valid`` takes the fourth. The clear
and read terms fit in one NOR2 and one AO22, because the netlists hold the
framing flags' clear term and the STATUS address decode as nets of their
own.

15.3 Taps
---------

A tap is a control net with at least 200 ps of setup slack at SS in the
released layout, or an APB path. No datapath rank and no stream port path is
tapped. The nets below were read from each level's own netlist, which are
synthesized separately, and the description names them with the reason for
each. The slacks are those of the released layout.

============================================================  ======================  ======================  =================
Net                                                           ``cvf``                 ``cvf_split``           Setup slack at SS
============================================================  ======================  ======================  =================
``~(capture & copy_clear_q)``, the framing flags' clear term  ``_058452_/Y``          ``_052341_/Y``          555 / 515 ps
``cfg_valid``'s next state                                    ``u_regs.cfg_valid/D``  ``u_regs.cfg_valid/D``  424 / 342 ps
Core reset leaf, ``rst_n`` sense                              ``net1989``             ``net1959``             373 / 359 ps
``~(paddr == STATUS)``                                        ``_058322_/Y``          ``_063901_/Y``          4,311 / 4,236 ps
Complement of bit 3 of the other read values                  ``_058341_/Y``          ``_070297_/Y``          4,143 / 4,171 ps
============================================================  ======================  ======================  =================

The read term cuts the AND4 that gives the complement of bit 3 of the other
registers' read values from the NOR2 that gates it with the read enable
into ``prdata[3]``, and puts the AO22 between them, which clears the
complement for a STATUS read of a set flag.

15.4 Clocks and scan
--------------------

The flag flop and the copy of ``cfg_valid`` take the leaf of the registers
that they extend (``clknet_leaf_25_clk`` on ``cvf``, ``clknet_leaf_27_clk``
on ``cvf_split``), and both synchronizer stages one leaf of the branch of
``u_regs.u_sync_status`` (``clknet_leaf_9_pclk``, ``clknet_leaf_10_pclk``).
The stage's clock command checks that each leaf drives register clock pins
alone and is headed by the same clock port or gate as the named register.
The change adds two sinks to a ``clk`` leaf and two to a ``pclk`` leaf.

The two synchronizer stages are of a kind that the scan plan leaves off
the chains. The flag flop and the copy of ``cfg_valid`` are functional flops
on no chain. A metal-only change cannot re-order the chains without new
shift tests, so they are listed as exceptions (section 10). Their D logic
and the read term's flag input cannot be set or observed through the
chains: about 50 stuck-at faults, two per pin of the four flops, three gates
and the AO22's flag inputs, out of about 444,000 on either level (two per
pin of every cell), or 0.01%. No ATPG has been run on either level, so this
is a count of pins, not a measured coverage. The chains, and the chain list
of the hand-off, are those of section 14.

15.5 Flow and checks
--------------------

``make signoff`` builds each level as section 14 does and records the
hash of its final DEF, copies the routed database to ``build/LEVEL-eco``,
applies the level's description there, and writes the final database, GDS
and hand-off views from the changed database. The stage refuses any
instance change, connects only the named pins, reroutes only the touched
nets with the fill left in place, and fails on router violations. The
sign-off configuration of each level keeps ``[frozen]`` with
``base_layers``, ``ports``, ``pins`` and ``outline`` against the release
1.6 DEF, names the new crossing, and points its RTL, testbench and model at
the patched copies. ``files.synth`` is the synthesis of the patched RTL, so
sign-off's equivalence check compares the changed netlist with it. The
project also proves the changed netlist equal to the patched RTL
(``make eco-equiv``), and the same proof of release 1.6's netlist must fail
(``make eco-equiv-fails``).

The spare report reads the level's description, judges the used spares as
connected as described and every other spare as before, and leaves used
cells of a register group out of the reach figure, which counts complete
logic groups only. ``spares.txt`` of the changed layout marks the used
cells.

