.. -----------------------------------------------------------------------------
.. integration.rst    notes for the NPU top-level owner
.. -----------------------------------------------------------------------------

=============================
Bremen-CVF integration notes
=============================

Bremen-CVF is handed to the NPU top as a hard block, level ``cvf``, with the
views below. The NPU carries two copies, one per camera, each placed between
the correlation-volume builder to the north and the flow-update unit to the
south.

1. Views
========

``make handoff`` writes the views into ``build/cvf-eco/handoff/`` from the
final layout, which release 1.7 made on the metal layers of release
1.6's layout in ``build/cvf`` (section 12). The abstract and the four timing views are also committed
under ``views/`` (``make views``), and the sign-off compares them with the
ones just built.

=============================  ===================================================
File                           Content
=============================  ===================================================
``cvf.gds``                    layout, merged with the standard cells
``cvf.lef``                    abstract: outline, pins, obstructions on M1 to M7
``cvf_SS.lib``                 timing view of mode func at SS, 0.63 V, 100 C (ps, fF)
``cvf_FF.lib``                 timing view of mode func at FF
``cvf_shift_SS.lib``           timing view of mode shift at SS
``cvf_shift_FF.lib``           timing view of mode shift at FF
``cvf.v``                      routed netlist with scan chains
``scan_chains.txt``            chain order, scan input to scan output
``cvf.SS.spef``                parasitics at SS (maximum RC)
``cvf.FF.spef``                parasitics at FF (minimum RC)
``cvf_func.sdc``               constraints of mode func, budgets resolved
``cvf_shift.sdc``              constraints of mode shift, budgets resolved
``checks/check_stages.log``    worst path of every register rank
``checks/check_fanout.log``    sinks per flop of both passes
``clock_latency.txt``          clock arrival at the registers, both clocks and corners
``spares.txt``                 spare cells with their places, those in use marked
=============================  ===================================================

Each timing view is written in a session with only its own corner loaded and
from constraints without a driving cell, so that the fast view carries the
fast clock-to-output and no port driver is counted twice. ``scan_en`` is
held in each mode and has no arc.

Every arc of the four views holds the block's own on-chip variation: the
5% cell and net derate of the block's constraints (late 1.05, early 0.95)
and the 10% on the SRAM macros. The top must therefore apply no derate to
the ``cvf`` instance. Where its constraints set a global cell derate,
they reset it to 1.0 on the instance, for example with
``set_timing_derate -cell_delay -early 1.0 [get_cells u_cvf]`` and the same
with ``-late``. Transitions, capacitances and limits carry no derate. In
each view the timing groups with an ``sdf_cond`` hold the early times and
the plain groups the late times.

The writer derates the setup, hold, recovery, removal, pulse width and
period checks itself. It gives the clock-to-output and clock tree arcs
without derate, so ``make handoff`` scales each of them by the ratio of
the derated to the underated arrival, measured on the layout at that port
or clock in the same session. The ratio came out 1.0500 late and 0.9500
early for all 82 outputs and both clocks, at both corners and in both
modes, since no output path crosses an SRAM macro. ``make read-views``
reads the views back as a top with no derate at all (run record r17).

2. Outline and pins
===================

The die is four times as long as tall, with the core 312 rows (84.24 um)
high, which an upright displacement bank sets. Pins sit on the edges as
follows, on M5 (north and south) and M4 (west).

=======  ====================================================================
Edge     Pins
=======  ====================================================================
north    ``vol_valid``, ``vol_data[127:0]``, ``vol_start``, ``vol_last``,
         ``vol_ready``, over the stream loader
south    ``res_valid``, ``res_data[31:0]``, ``res_keep[3:0]``, ``res_start``,
         ``res_last``, ``res_ready``, over the output packer
west     ``clk``, ``rst_n``, ``pclk``, ``presetn``, APB, ``scan_en``,
         ``scan_in[7:0]``, ``scan_out[7:0]``
=======  ====================================================================

The neighbours abut the block, so the top adds no wire between them beyond
what the port budgets leave.

3. Clock insertion delay
========================

The top's clock tree must allow for the block's own insertion delay. The
table gives the arrival of each clock at the block's register and SRAM
clock pins, counted from the block's clock pin without a driving cell, on
extracted wires with the 5% derate (late and early), as ``make handoff``
writes it into ``clock_latency.txt``. The figures are those of release 1.6
(run 50), in ps.

======  ======  =====  ========  ========  =======  =======
Corner  Clock   Edge   Earliest  Latest    Mean     Sinks
======  ======  =====  ========  ========  =======  =======
SS      clk     late   249.3     278.5     264.5    7,745
SS      clk     early  214.5     242.5     225.2    7,745
SS      pclk    late   101.6     108.6     105.8    525
FF      clk     late   160.0     189.1     171.7    7,745
FF      clk     early  138.5     165.2     147.6    7,745
FF      pclk    late   68.5      75.8      73.0     525
======  ======  =====  ========  ========  =======  =======

The block's skew is 29.2 ps and its insertion delay 295.2 ps at SS when the
clock port is driven by a BUFx2, as in sign-off, measured at the register
pins and at the SRAM pins behind their gates (check_clock, run 50). The
spare flops are tied and are no sinks of either clock.

Each SRAM clock pin lies behind a clock gate of the block's own
(specification, section 2.3). The gate stands beside its macro, heads the
macro's buffer chain and is fed from the block's register tree, so that
the macro pin is clocked about 10 ps ahead of the registers' mean arrival.
The clock checks measure the skew, insertion and transition budgets at the
macro pins behind their gates. The gates take ``scan_en`` on their test
pin and are open in mode shift. The top therefore drives the block's clock
pin alone and needs no knowledge of the gates. The table above is that of
the gated layout.

4. Port timing
==============

The stream budgets of the interface specification (337 ps on the volume
stream, 379 ps on the result stream, 5 ns on APB) are counted from the mean
arrival of the port's clock at the block's registers, which is 264.5 ps
after the clk pin at SS in release 1.6. The block's constraints and the hand-off
constraints of both modes tie each budget to a register whose arrival is
that mean. A top whose tree clocks the neighbours' registers at the same
time as the block's meets the budgets when the neighbours keep their own
share of the period.

The timing views give the same ports against the block's clock pins, with
the insertion delay inside each arc. ``make read-views`` reads every view
back as a top with no derate and compares each port's setup and hold slack,
and the resets' recovery and removal slack, with the layout's at the same
corner and in the same mode (run record r17). It does so at the
specification's loads with ideal inputs, and again in mode func with 20 fF
on every output and 40 ps at every input. A top that uses the views must
note two points:

* ``rst_n`` and ``presetn`` have recovery and removal arcs against ``clk``
  and ``pclk``, with the block's clock latency inside. The top times reset
  release against its clock from these arcs and needs no bound of its own
  on the reset paths inside the block. The block's own constraints bound
  the reset paths by a maximum delay that ignores clock latency instead,
  which the views do not model.
* The shift views hold the same arcs as the func views, within 0.001 ps.
  The scan flops' functional inputs stay timed with ``scan_en`` at 1, and a
  view carries no clock period. The periods of mode shift (10 ns on both
  clocks) come from ``cvf_shift.sdc``.

The fall of a reset reaches the port flops through the clear arcs of its
synchronizer and of the port flop (interface specification, sections 6.1
and 6.2). ``make signoff`` times these paths at SS with 5% OCV on the final
layouts (``check-reset-path``); the figures below are those of release 1.8
(run 54), whose layouts are those of release 1.7 (final DEFs a2c85b2362c5
of ``cvf`` and 8da151c7c471 of ``cvf_split``). The limit is the specified bound less the neighbour's share of
the port's budget, and the window is the delay plus that share: no transfer
is taken at an edge that comes later than the window after the fall.

======================  ========  =========  ========  ===================
Path                    cvf       cvf_split  Limit     Window, worse level
======================  ========  =========  ========  ===================
``rst_n`` to            729.1 ps  638.3 ps   63 ps     1,066 ps against
``vol_ready``                                          400 ps, missed
``rst_n`` to            741.1 ps  783.7 ps   21 ps     1,163 ps against
``res_valid``                                          400 ps, missed
``presetn`` to          500.7 ps  739.1 ps   1,000 ps  5.74 ns against
``pready``                                             6 ns, kept
======================  ========  =========  ========  ===================

The timing views carry no arc from a reset to these outputs, so a top that
needs the delays takes them from this table. With the timer's clear arcs
enabled, the timing model also takes the synchronizer's clocked output
through the port flop's clear arc as a clock-to-output path, which is
false, since the synchronizer's output falls only by its clear, and the
model writer leaves out the exceptions with ``-through`` that a false path
through the clear pins would need. A trial view of ``cvf`` at SS (run 53)
gave ``vol_ready`` a clock-to-output arc of 699 ps for its 463 ps, and each
reset pin a check of its falling edge against the clock.

Hold inside the block is met with 5.1 ps to spare at FF (sign-off, run 50).
Flat timing at a top can read hold inside a block a few ps worse than the
block alone, so the top should keep that margin in mind.

5. Power
========

The block's supply pins are its M7 straps (VDD and VSS), every 10.8 um. M8
and M9 belong to the top. Sign-off of the block's static IR drop assumed
horizontal M8 straps of the top at a pitch of 21.6 um, alternating VDD
(y = 12.96 and 56.16 um) and VSS (y = 34.56 and 77.76 um), with a via stack
at every crossing of straps of one net: 66 feed points a net, listed in
``signoff/cvf.toml`` under [power]. The macro powers are those of the
specification (2.0 mW per fakeram_256x64, 3.5 mW per fakeram_256x128).

The limit of 3% per rail is shared with the top, since the drops add. The
block takes the share below from ideal supplies at the feed points, and the
rest is left to the top's mesh and bumps between its pads and those points.
The figures are those of release 1.6 (run 50) on the workload (51.6 mW),
and are estimates, since the fakeram views are typical only.

======  ================  ======  ===========
Rail    Block drop        Limit   Left to top
======  ================  ======  ===========
VDD     1.70% (11.9 mV)   3%      1.30%
VSS     1.42% (9.9 mV)    3%      1.58%
======  ================  ======  ===========

The fakeram Liberty view charges every rise and fall of a macro's clock
pin (3.196 mW per macro at 1.188 GHz) with no condition on ``ce_in``, and
the limits add a fixed 3.5 mW per fakeram_256x128 and 2.0 mW per
fakeram_256x64 (15.0 mW for the six macros), which no change of the block
recovers. The macro clocks are gated inside the block and run only in a
cycle that the enable of the cycle before did not rule out (specification,
section 2.3). On the workload a bank is idle in 46% and a line SRAM in 56%
of cycles (run 37). In release 1.4 (run 37), in which every macro was
clocked in every cycle, sign-off gave 62.86 mW on the workload, of which
35.29 mW were the macros. With the gates, release 1.5 gave 51.66 mW, of
which 25.33 mW were the macros (run 44), and release 1.6, with its tied
spare cells, gives 51.62 mW, of which 25.34 mW are the macros (run 50).

The top must not route signals on M1 to M7 over the block.

6. Resets and modes
===================

``clk`` (1.188 GHz) and ``pclk`` (100 MHz) are asynchronous. The block
synchronizes both resets itself. ``rst_n`` and ``presetn`` may be asserted
at any time. ``presetn`` must last at least four cycles of ``pclk`` with
``pclk`` running. ``rst_n`` must last at least four cycles of ``clk`` and
two of ``pclk`` (20 ns), with both clocks running, because the APB side
must see the core reset to clear SAT1 and SAT2 (interface specification,
section 6.1). Mode shift runs both clocks at 10 ns with ``scan_en`` = 1.
Eight chains run from ``scan_in[c]`` to ``scan_out[c]``, the pclk chain on
``scan_in[7]`` to ``scan_out[7]``, in the order of ``scan_chains.txt``.

7. Software
===========

Release 1.7 defines STATUS bit 3, CORE_RESET, which reads 0 in earlier
releases. It is 1 after power-on and after every ``rst_n``, and is cleared
by a commit with CLEAR_ERRORS = 1 that the core captures once it is
configured (interface specification, section 4.2). A core reset alone drops
the frame in progress and the block re-commits by itself, so software that
polls STATUS learns of the lost frames from CORE_RESET. After seeing it,
software waits for CORE_CONFIGURED = 1 and then clears it with a commit
with CLEAR_ERRORS = 1, which also clears the four framing flags. After
power-on STATUS reads 0x08, then 0x09 and 0x0D while the automatic commit
runs, and 0x0C once it has ended, where release 1.6 read 0x00, 0x01, 0x05
and 0x04.

Release 1.2 adds two read-only registers, SAT1 (0x040) and SAT2 (0x044).
They hold the number of entries of the last completed frame that saturated
in pass 1 and in pass 2 (interface specification, section 4.4). In earlier
releases both addresses are unmapped and answer PSLVERR = 1 with data 0.

Software sets SHIFT1, SHIFT2 and SCALE2 for each layer of the network and
commits them with the layer's weights. After the layer's frames it reads
SAT1 and SAT2 to see whether a setting clips too often, and can then choose
a larger shift or a smaller scale. SAT2 is measured against the 81 W H
entries of a frame. SAT1 counts the two columns that neighbouring strips
share in both strips, so it is measured against the 81 (W + 2(S-1)) H pass-1
entries inside the volume, where S = ceil(W / 22).

For one pclk cycle after FRAMES changes, SAT1 and SAT2 still show the frame
before. To read counts that belong to one frame, software reads FRAMES,
SAT1, SAT2 and FRAMES again in that order, and accepts the counts when both
FRAMES reads agree. Otherwise it repeats the four reads. The rule does not
hold in the window after ``rst_n`` falls (interface specification, section
4.4), in which FRAMES may read any value and SAT1 and SAT2 the counts from
before the reset.

8. Assumptions about the SRAM macros
====================================

The fakeram views are typical only. Their timing carries a 10% derate in
the constraints, and figures that rest on them are estimates. The design
lets a stalled pipeline read the SRAM output again in later cycles. Each
macro's clock pin is also gated inside the block, so the macro sees no
clock edge in a cycle that its enable has ruled out (specification,
section 2.3). The design relies on the macro behaving as the project's
simulation models do in two cases:

* in a cycle with no clock edge, for any number of cycles, it does nothing
  and holds ``rd_out``,
* in a cycle with a clock edge and ``ce_in`` low, it does nothing and holds
  ``rd_out``.

A replacement macro must do the same, and its clock pin must accept the
gated clock. Otherwise the stall path and the clock gating must be
changed. The power figures of section 5 rest on the view charging every
clock edge whatever ``ce_in`` is, so the view of another macro would change
them.

9. Open items
=============

The items below are open at hand-off, with their figures from release 1.7
(run 52), which are those of release 1.6.

=============================  ==================================================
Item                           State
=============================  ==================================================
Die area                       31,371.5 um2 against the goal of 24,600 um2; the
                               upright bank bounds the outline (specification,
                               section 11.1)
Arithmetic proof               ring algebra joins the proved and enumerated
                               parts (specification, section 1.4)
Mutant of the frame count      bit 12 of its synchronizer survives the sign-off's
                               bench; the run that catches it takes 72 s (r16)
Upper bits of SAT1 and SAT2    bits 16 to 26 are reached only by the long run
                               and the formal proof, not by the bench (r18)
Hold margin                    5.1 ps at FF
Reset to the stream ports      the fall of ``rst_n`` reaches ``vol_ready`` and
                               ``res_valid`` in 638 to 784 ps against limits of
                               63 and 21 ps; no layout of the synchronized clear
                               meets them (section 4)
Clock skew                     29.2 ps of 30 ps at the register and macro pins
SRAM views                     typical only; timing, power and IR are estimates
=============================  ==================================================

10. Derivative cvf_split
========================

10.1 Views
----------

The derivative ``cvf_split`` builds each displacement bank from two
fakeram_256x64 (specification, section 13) and is handed over with the same
set of views as ``cvf``. Its layout and views name the cell ``cvf``, as the
base level does, so a top instantiates one of the two levels and takes all
its views from that level. ``make handoff`` writes the derivative's views
into ``build/cvf_split/handoff/`` from its final layout, with the file
names of section 1 (``make handoff LEVEL=cvf_split`` builds this level
alone). The
abstract and the four timing views are also committed under
``views/cvf_split/``, and the derivative's sign-off compares them with the
ones just built.

=============================================  =========================================
File                                           Content
=============================================  =========================================
``cvf.gds``                                    layout, merged with the standard cells
``cvf.lef``                                    abstract: outline, pins, obstructions
``cvf_SS.lib``, ``cvf_FF.lib``                 timing views of mode func at SS and FF
``cvf_shift_SS.lib``, ``cvf_shift_FF.lib``     timing views of mode shift at SS and FF
``cvf.v``, ``scan_chains.txt``                 routed netlist with scan chains, and the
                                               chain order
``cvf.SS.spef``, ``cvf.FF.spef``               parasitics at SS and FF
``cvf_func.sdc``, ``cvf_shift.sdc``            constraints of both modes, budgets resolved
``checks/check_stages.log``,                   worst path of every register rank, and
``checks/check_fanout.log``                    sinks per flop of both passes
``clock_latency.txt``                          clock arrival at the registers and SRAM
                                               clock pins, both clocks and corners
=============================================  =========================================

The timing views are written and derated as in section 1, so the top applies
no derate to the instance of either level.

10.2 Outline and pins
---------------------

The die is 311.04 x 77.76 um (24,186.5 um2), four times as long as tall,
with a core of 272 rows (73.44 um), and meets the die-area goal of
24,600 um2. The pins lie on the same edges and layers as those of ``cvf``
(section 2), but at other positions along them. The volume stream spans the
north edge over the bank columns, the result stream lies on the south edge
over the pass-2 region, and each clk chain's scan pins sit on the west edge
at the height of its band. The abstract gives the exact positions. A top
that changes from one level to the other must allow for the new outline and
pin positions.

10.3 Clock and port timing
--------------------------

The clock tree keeps the budgets of ``cvf`` (specification, section 12.1).
Each of the eight macros has a clock gate of its own beside it as in
section 3, and both gates of a bank take the bank's one enable flop, so
the halves of a bank are never clocked apart (specification, section
13.6). The arrival of each clock at the block's register and SRAM clock
pins, per corner and edge, is in ``clock_latency.txt``, which ``make
handoff`` writes for the derivative. The port budgets count from the mean
arrival given there, and the notes of section 4 on reading the views and
the reset delays (in their ``cvf_split`` column) apply as they stand.

10.4 Power
----------

The block's supply pins are its M7 straps (VDD and VSS), every 10.8 um, 29
of each net. The derivative's IR figures hold only for horizontal M8
straps of the top at a pitch of 21.6 um, placed as below, with a via stack
at every crossing of straps of one net (58 feed points a net). The cvf
offsets of section 5 do not apply, since its VSS strap at 77.76 um would lie
on the die edge of the derivative.

=======  ===============
Net      M8 strap y (um)
=======  ===============
VDD      8.10, 51.30
VSS      29.70, 72.90
=======  ===============

The derivative is judged against limits of its own, which equal those of
``cvf`` except that the macro power names fakeram_256x64 alone. The analysis
assumes 2.0 mW for each of the eight, 16.0 mW of macros against 15.0 mW in
``cvf``. The limit of 3% per rail is shared with the top as in section 5.
The macro clocks are gated as in section 5. In release 1.4 (run 37), in
which every macro was clocked in every cycle, sign-off gave 69.07 mW on the
workload, of which 42.92 mW were the macros. Release 1.5 gives 56.65 mW, of
which 30.26 mW are the macros (run 44).
The top must not route signals on M1 to M7 over the block.

10.5 Resets, modes and software
-------------------------------

Sections 6 to 8 apply to the derivative unchanged. The scan ports and
chains are the same eight, the pclk chain on ``scan_in[7]`` to
``scan_out[7]``. Both macros of a bank must meet the assumptions of
section 8, as every macro must. The die-area item of section 9 does not
apply to the derivative.

11. Spare cells
===============

Both levels carry spare cells for later metal-only changes (specification,
section 14). Nothing changes at the ports: the pins, the outline, the
abstract's obstructions and the timing views are those of a block whose
spare cells are tied and unloaded. The views carry the spares as follows.

=============================  ==================================================
File                           Spares
=============================  ==================================================
``cvf.gds``                    every spare cell and its tie cell, placed and
                               fixed, wired to its tie net
``cvf.v``                      the spares under the instance prefix ``spare_``,
                               every input on the group's tie net
                               (``<group>_lo``), outputs open
``cvf.SS.spef``,               the tie nets
``cvf.FF.spef``
``spares.txt``                 every spare with its group, cell and place (DBU,
                               lower-left) and orientation, after legalization
timing views, abstract         unchanged by the spares: no spare is on a timed
                               path, a chain or the clock tree
=============================  ==================================================

A later release that uses the spares changes only metal and via layers of
the block (sign-off's frozen ``base_layers``), so a top that has placed the
block keeps its placement and the block's GDS base layers. Its pins and
timing views are then renewed with that release.

12. Release 1.7: CORE_RESET on the metal layers
===============================================

Release 1.7 adds CORE_RESET (section 7) to both levels by rewiring spare
cells of the register group beside the register file, on the metal and via
layers alone (specification, section 15). Every cell, fill cell and pin is
where release 1.6 put it, which sign-off's frozen check
(``base_layers``, ``ports``, ``pins``, ``outline``) compares with release
1.6's final DEF. A top that has placed release 1.6 keeps its placement and
the block's base layers. The views change as follows.

=============================  ==================================================
File                           Change from release 1.6
=============================  ==================================================
``cvf.gds``                    metal and via layers of the changed nets
``cvf.v``                      four spare flops and four spare gates of
                               ``spare_rregs`` connected, and the nets
                               ``eco_core_reset_*``, ``eco_core_configured_n``
                               and ``eco_status_bit3_n``
``cvf.SS.spef``,               the changed nets
``cvf.FF.spef``
``spares.txt``                 the eight cells in use marked ``used``
``cvf.lef``                    unchanged pins and outline
timing views                   renewed from the changed layout; ``prdata[3]``
                               now has the read term in its path
``scan_chains.txt``            unchanged: no flop of the change is on a chain
=============================  ==================================================

The figures of sections 3 to 5 come from release 1.6 (run 50). Release 1.7
(run 52) gave the same setup and hold slack, port skew, clock skew and
insertion, and workload power (run record r23, section 3).

The flag flop and its copy of CORE_CONFIGURED are functional flops on no
scan chain, and the two synchronizer stages are not on a chain either, as
for the block's other synchronizers. About 50 stuck-at faults of the change
cannot be reached through the chains, 0.01% of either level
(specification, section 15.4).

