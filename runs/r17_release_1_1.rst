.. -----------------------------------------------------------------------------
.. r17_release_1_1.rst    timing views by one derate convention, release 1.1
.. -----------------------------------------------------------------------------

=============================================
r17: Timing views and release 1.1
=============================================

Release 1.1 keeps the layout of release 1.0 and changes the hand-off timing
views, so that a top can use them as written. The views of release 1.0 held
the block's 5% derate in their setup and hold arcs but not in their
clock-to-output arcs, modelled the resets as data inputs with a setup arc
only, and covered mode func alone.

1. Cause
========

The view writer times each check with the constraints' derates, but gives
every clock-to-output arc and both clock tree arcs at nominal delay. A
session written from the layout of run 23 with all derates at 1.0 gave
setup and hold arcs up to 58 ps apart from the derated one, and
clock-to-output and clock tree arcs equal to it to the last digit. The
maximum clock tree arc of clk at SS, 263.87 ps, is the latest register
arrival of ``clock_latency.txt`` (277.1 ps) divided by 1.05.

A top that set no derate on the instance therefore read the outputs 14 to
24 ps optimistic at SS, and a top that derated the instance counted the
check arcs' derate twice. The read-back of release 1.0 hid this, because its
top kept the global derate, which OpenSTA applies to the instance's delay
arcs and not to its check arcs.

The resets' arcs came from the recovery checks at the reset synchronizers,
written as ``setup_rising``. The block's constraints put a hold exception on
the resets, so no removal arc was written, and the read-back compared
recovery alone.

2. Change
=========

``flow/views.tcl`` now writes each view as follows, one mode and corner a
session:

* The writer's constraints are the mode's hand-off file without its driving
  cells and without the resets' maximum delay and hold exception, so that
  the writer sees recovery and removal with the clock latency inside.
* After writing, the session times every output's latest and earliest
  arrival and both clocks' latest and earliest register arrival with the
  derates, and again with every derate set to 1.0. Each clock-to-output and
  clock tree table is scaled by its own ratio, late for the plain groups and
  the maximum tree, early for the groups with an ``sdf_cond`` and the
  minimum tree.
* The reset arcs are renamed ``recovery_rising`` and ``removal_rising``.
* Mode shift gets ``cvf_shift_SS.lib`` and ``cvf_shift_FF.lib`` from
  ``cvf_shift.sdc``, committed under ``views/`` and named by
  ``[[rebuilt]]`` through its pattern.

The log of each session gives the ratios. They were the same in all four:

::

   views: clock clk   tree scaled late 1.0500 early 0.9500
   views: clock pclk  tree scaled late 1.0500 early 0.9500
   views: 82 outputs, max ratio 1.0500 to 1.0500
   views: 82 outputs, min ratio 0.9500 to 0.9500

No output path crosses an SRAM macro, so every ratio equals the global
derate. The shift views hold the same arcs as the func views within
0.001 ps, since the scan flops' functional inputs stay timed with
``scan_en`` at 1 and a view carries no clock period.

``scripts/read_views.tcl`` changed with the views:

* The top drops every ``set_timing_derate`` line and times the instance as
  written.
* Both modes are read at both corners, and the resets are compared by
  recovery and removal.
* The clock tree arcs at an input transition of 0 are compared with the
  layout's latest and earliest register arrival, within 0.5 ps.
* A second timing of the top with a 5% global derate, reset to 1.0 on
  ``u_cvf``, must give every port the same slack. This is the step that the
  integration notes ask of a top that derates its own cells.
* Mode func is compared a second time at both corners with 20 fF on every
  output and 40 ps at every input, the clocks among them. Both sides set
  these before reading the parasitics. A first probe that changed the loads
  in a session that had already timed the extracted layout read the outputs
  1 to 24 ps off the views (res_valid's setup slack 268.19 ps at 20 fF,
  against 264.40 ps in a fresh session and 264.48 ps from the view writer's
  timer). The views were not at fault, and a trial that re-timed the output
  tables in the writer's session at each table point was dropped.
* OpenSTA passes no clock edge through a clock gate whose SE pin is held at
  1, which left the gated registers of mode shift untimed on the layout
  side (46 ports without a path at SS, among them ``scan_in[0]`` to
  ``scan_in[3]`` and ``res_data``). The layout side now holds ``scan_en``'s
  value on the 7,782 scan flop SE pins and leaves the 61 clock gates' SE
  pins free, so that the gates pass the clock. ``scan_en`` drives nothing
  else.

``check_clock`` now decides a missing tree by structure: it fails when a
sink is reached from the clk port with no tree level behind it, a tree
level being a repeater whose input net feeds another repeater too. Before,
it failed when a net had more than 64 loads, which the widest leaf net of
run 23 reaches exactly.

3. Port slacks before and after
===============================

The table gives, for each mode, corner and check type, the port with the
least slack in the layout, its slack in the layout, in the views of release
1.0 and in those of release 1.1, and the range of the gaps (view minus
layout) over all ports of that check type. Setup and hold count 269 ports
each, recovery and removal the two resets. The layout is that of run 23 in
``build/cvf``, which run 24 rebuilt byte for byte, with a delay of 0 at the
ports and the SPEF of the flow. Release 1.0's views were read as committed
in ``9a5fcdc``, by the read-back of release 1.1. Figures are in ps.

=====  ======  ========  ============  =========  =========  =========  ================  ===============
Mode   Corner  Check     Port          Layout     View 1.0   View 1.1   Gaps 1.0          Gaps 1.1
=====  ======  ========  ============  =========  =========  =========  ================  ===============
func   SS      setup     scan_out[3]   307.61     331.63     307.37     -0.69 to +24.02   -0.69 to +0.08
func   SS      hold      scan_in[1]    -172.35    -172.28    -172.28    -1.18 to +22.52   -1.18 to +0.13
func   SS      recovery  rst_n         956.58     956.54     956.54     -0.04 to -0.02    -0.04 to -0.02
func   SS      removal   rst_n         -214.02    no arc     -214.04    .                 -0.02 to +0.04
func   FF      setup     scan_out[6]   527.81     541.41     527.64     -0.32 to +13.60   -0.47 to +0.06
func   FF      hold      scan_in[5]    -139.05    -139.05    -139.05    -0.18 to +13.07   -0.18 to +0.13
func   FF      recovery  rst_n         933.83     933.84     933.84     -0.03 to +0.01    -0.03 to +0.01
func   FF      removal   rst_n         -163.38    no arc     -163.34    .                 +0.04 to +0.06
shift  SS      setup     paddr[11]     8950.43    no view    8949.87    .                 -0.69 to +0.08
shift  SS      hold      scan_in[1]    -172.35    no view    -172.28    .                 -1.18 to +0.13
shift  SS      recovery  presetn       10009.86   no view    10009.84   .                 -0.04 to -0.02
shift  SS      removal   rst_n         -214.02    no view    -214.04    .                 -0.02 to +0.04
shift  FF      setup     paddr[5]      9497.33    no view    9497.04    .                 -0.47 to +0.06
shift  FF      hold      scan_in[5]    -139.05    no view    -139.05    .                 -0.18 to +0.13
shift  FF      recovery  presetn       10005.88   no view    10005.85   .                 -0.03 to +0.01
shift  FF      removal   rst_n         -163.38    no view    -163.34    .                 +0.04 to +0.06
=====  ======  ========  ============  =========  =========  =========  ================  ===============

At the second operating point (mode func, 20 fF, 40 ps) the gaps of the
views of release 1.1 were -1.18 to +0.12 ps at SS and -0.43 to +0.11 ps at
FF over all four check types. The views of release 1.0 were not read there.

In release 1.0 the worst setup port at SS read 24.02 ps better in the view
than in the layout, which is the missing 5% on a 480 ps clock-to-output
arc. In release 1.1 no view figure lies more than 0.13 ps above the
layout's, and the largest gap is 1.18 ps on the safe side (hold of
``paddr[2]`` at SS, as in release 1.0). The negative hold and removal
slacks count from a delay of 0 at the port and say how long an input must
stay after the clock edge at the port, since the clock reaches the
registers 214 to 277 ps later at SS.

4. Failing inputs
=================

Each check below was seen to fail on the input named, with the line shown.

* The views of release 1.0, read with ``make read-views
  VIEWS_FROM=build/views_work/release10`` (the files of ``9a5fcdc``):
  ``FAIL read_views top func SS: 176 misses`` and the same at FF, among
  them ``res_valid max: 340.07 ps in the view, 316.16 ps in the layout`` and
  ``rst_n has no arc 'clk removal_rising'``. Both shift views were missing.
* The SS view with the clock-to-output derate taken out, in ``make
  read-views-fails``: ``res_valid max: 340.07 ps in the view, 316.16 ps in
  the layout``, which is release 1.0's figure.
* A top with a global derate and no reset on the instance
  (``VIEWS_INSTANCE_DERATE=keep``, in ``make read-views-fails``):
  ``prdata[0] reads {prdata[0]} 9651.87 231.22, not {prdata[0]} 9667.26
  243.81``.
* The placed layout, which has no tree, in ``check-clock-fails``:
  ``7375 of 7375 sinks behind no tree level``.
* Run 23 with one register moved onto the clk port's net, in
  ``check-clock-fails``: ``1 of 7375 sinks behind no tree level, such as
  u_advance.branch_q$_DFF_P_/CLK``.

5. Release runs
===============

Each release run is a fresh clone with its build folder linked to an empty
folder, on eight threads, with the commands run one after another in the
order of the table. Run 25 cloned commit ``cf11f4f``. The read-back then
gained the second operating point and the instance failing input
(``f8abb58``), and run 26 repeated every command from a clone of
``f8abb58``, which is release 1.1.

=============================================  =============  =================  =================
Command                                        Result         Run 25             Run 26
=============================================  =============  =================  =================
``make signoff SIGNOFF_FLAGS=--record``        SIGNOFF OPEN   28 passed,         29 passed,
                                                              19 min 21 s        22 min 3 s
``make handoff``                               passed         139 s              203 s
``make read-views``                            passed         281 s, 7 steps     500 s, 9 steps
``make read-views-fails``                      passed         50 s               61 s
``signoff run signoff/cvf.toml --release``     SIGNOFF FAIL   29 passed, 752 s   30 passed, 943 s
=============================================  =============  =================  =================

In both runs every project check passed, the final DEF has the sha256
``3df5a2bca214...`` of runs 23 and 24, and every figure that ``--record``
writes equals run 24's, so ``runs/signoff.csv`` did not change. The four
timing views equal the committed ones byte for byte. Run 25's clone stood
outside the working folder, where the lock check found no locked reference
and was not applicable. Run 26's clone stood beside the working checkout
and passed it, as release 1.0's did. The record is written rather than
compared under ``--record``. The last lines of run 26's sign-off:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 269 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cvf (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

The project's checks of run 26:

::

   PASS   check_stages: 5 ranks within 75.0% to 100.0% of 841.75 ps
   PASS   check_fanout: no flop drives more than 24 sinks (worst 23)
   PASS   check_slvt: SLVT 33.2% of 53104 cells, limit 35%
   PASS   check_clock: skew 25.9 ps, insertion 293.0 ps
   PASS   check_clock_slew: func SS, clk 71.9 of 84 ps, pclk 33.1 of 84 ps
   PASS   check_clock_slew: func FF, clk 59.8 of 84 ps, pclk 23.2 of 84 ps
   PASS   check_scan: 8 chains traced and shifted
   PASS   check_xprop: control outputs known after both resets
   check_floorplan: PASS

At the release, nothing may stay open, so the pending die-area goal fails
the run, as it did for release 1.0. The record was compared there and
passed. The last lines of run 26's release run:

::

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  goals        1 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 318 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL cvf (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

The comparison files of the read-back in run 26 equal those of section 3
byte for byte, at both operating points.
6. Not checked
==============

* The scaling rests on the writer giving nominal clock-to-output and clock
  tree arcs. The read-back checks the result at two operating points; the
  other table points rest on the same ratio. The clock tree arcs are
  compared at a clock transition of 0 only.
* The reset arcs and the removal check were compared with the layout as
  OpenSTA times them. The block's own constraints still bound the reset
  paths by a maximum delay and check no removal.
* Pin capacitances, transitions, limits, leakage and area of the views were
  not compared with the layout.
