.. -----------------------------------------------------------------------------
.. r13_views.rst    hand-off views of run 23 read back as the top
.. -----------------------------------------------------------------------------

=============================
r13: Hand-off views
=============================

The NPU top takes cvf as a hard block through the views that ``make
handoff`` writes into ``build/cvf/handoff/``. They were written from run 23,
the layout in ``build/cvf/final`` (DEF sha256 3df5a2bca214), and read back
as the top would read them. Every figure below is from run 23 unless it is
marked as run 21's.

1. Views
========

``make handoff`` writes the files below from the final layout. The timing
views and constraints are written by ``flow/views.tcl``, one session each.

==========================  ====================================================
File                        Content
==========================  ====================================================
``cvf.gds``                 merged stream of the final layout
``cvf.lef``                 abstract with obstructions on M1 to M7 only
``cvf_SS.lib``              timing view of mode func at SS
``cvf_FF.lib``              timing view of mode func at FF
``cvf.v``                   routed netlist with the eight scan chains
``scan_chains.txt``         order of the chains
``cvf.SS.spef``             parasitics at SS
``cvf.FF.spef``             parasitics at FF
``cvf_func.sdc``            constraints of mode func, standing alone
``cvf_shift.sdc``           constraints of mode shift, standing alone
``clock_latency.txt``       clock arrival at the registers, both clocks and corners
``checks/``                 logs of check_stages and check_fanout on the layout
``read_back/``              logs and figures of ``make read-views``
``work/``                   the writers' own output, before the changes below
==========================  ====================================================

The first line of the abstract, of each timing view and of each constraint
file names the make target, the script and the DEF path of the layout. It
carries no checksum, so a layout rebuilt the same gives the same views, and
the read-back checks instead that the named DEF is the one it reads. The
abstract as written blocks every layer in use, the six implant layers LVTN
to SLVTP among them, so only its M1 to M7 obstructions are kept.

The hand-off constraints used to be a copy of ``build/cvf/final/cvf.sdc``.
That file holds mode func alone and is written in the ECO session before
extraction, so its port budgets count from registers chosen on unextracted
clock arrivals (``u_spatial.bypass_select_q[10]`` for clk and
``u_regs.copy_q[134]`` for pclk). Each mode is now written in a session of
its own with the extracted SS and FF parasitics, where sign-off's
at_mean_arrival picks ``u_spatial.g_lane[1].u_dot9.held_q[9]`` and
``u_regs.copy_q[100]`` in both modes. That procedure and the shared file
are resolved, so the file sources nothing. Its driving cell loses the
library name, which is the SS library's, so that it reads at FF too. Apart
from the two registers and that library name, ``cvf_func.sdc`` equals
``final/cvf.sdc`` line for line.

The timing views are written with one corner loaded, from ``cvf_func.sdc``
without its set_driving_cell lines. The writer warns that it leaves out the
clk to pclk bounds, which are clock-to-clock exceptions with -to and do not
touch a port.

``scripts/report_latency.tcl`` writes ``clock_latency.txt`` in one session a
corner, from the same constraints as that corner's timing view and the
flow's SPEF. The arrivals therefore count from the block's clock pins
without a driving cell, as the views' arcs do.

2. Committed copies
===================

``make views`` copies ``cvf.lef``, ``cvf_SS.lib`` and ``cvf_FF.lib`` into
``views/``. The [[rebuilt]] section of ``signoff/cvf.toml`` names them, and
``make signoff`` builds the hand-off views before ``signoff run``. The check
compares a LEF word by word, first line included, and a Liberty file by its
groups and figures, within 1% or 0.5 ps, without its comments. The copies
now in ``views/`` are those of run 23 and equal the hand-off files byte for
byte.

``signoff run signoff/cvf.toml --only rebuilt --out
build/views_work/signoff_rebuilt23`` passed 3 of 3 items in 1 s. The check
was seen to fail on run 21, against views written from a scratch folder
(``-D build=build/views_work/layout``) whose first line named another DEF
path. That failing run was not repeated on run 23.

3. Read-back
============

``scripts/read_views.tcl`` reads the views in OpenROAD, one step a session.
``make read-views`` runs the steps below, and ``make read-views-fails`` runs
them on damaged copies. The layout steps are kept as files and serve both.
The times were measured at two threads.

===========  ===========================================================  =======
Step         What is read                                                 Time
===========  ===========================================================  =======
layout SS    final DEF, SS cells and SPEF, ``cvf_func.sdc`` as below      100 s
layout FF    the same at FF                                               105 s
abstract     technology and cell LEFs, ``cvf.lef``, the DEF's die area    0.2 s
sdc func     final DEF, both corners' cells and SPEF, ``cvf_func.sdc``    67 s
sdc shift    the same with ``cvf_shift.sdc``                              66 s
top SS       technology and cell LEFs, ``cvf.lef``, ``cvf_SS.lib``, top   1 s
top FF       the same with ``cvf_FF.lib``                                 1 s
===========  ===========================================================  =======

The top is a netlist of one cvf instance whose ports carry the block's
names. The layout and the top read the same constraints, which are
``cvf_func.sdc`` without port delays and drivers. Every port gets a delay of
0 from its clock's port, and each input is timed by its worst setup and hold
slack from the port, each output by its worst slack at the port. The resets
lose their maximum delay and are timed against their clock like the other
inputs (section 5). The top keeps the global 5% derates, which its own
constraints would set, and drops those on the block's cells.

The read-back fails on any of these rules:

* The abstract is of class BLOCK and its size equals the die.
* Each of the 274 ports of the interface specification (section 1) has a
  pin with its direction, every shape on its edge, west on M4 and north and
  south on M5.
* VDD and VSS have shapes on M7 alone, and obstructions lie on M1 to M7
  alone, as read and as written.
* A timing view has 1 ps units and the nominal voltage and temperature of
  its corner's cells, clock attributes on clk and pclk alone, and every port
  with its direction and the arcs of its kind.
* No port's slack in a view is more than 0.5 ps above the layout's or 5 ps
  below it.
* A constraint file sources nothing, sets the mode's clock periods and
  scan_en value, and reads without a warning.
* The first line of the abstract, each timing view and each constraint file
  names the DEF that is read.

4. Results
==========

``make read-views`` passed on run 23 and ended with ``done 0``. The
abstract measures 354.24 x 88.56 um, the die of run 23, with 102 pins on M4
at the west edge, 132 on M5 at the north edge and 40 on M5 at the south
edge. VDD and VSS have 33 straps each on M7.

Both constraint files read alone. The table gives their worst slacks on the
flow's SPEF and the endpoint of the smaller one. Sign-off extracts its own
parasitics and gave +6.7 ps setup at SS and +8.0 ps hold at FF for run 23.

======  ======  =============  ============  ====================================================
Mode    Corner  Setup (ps)     Hold (ps)     Worst endpoint
======  ======  =============  ============  ====================================================
func    SS      +4.34          +29.73        setup at ``u_spatial.g_lane[3].u_dot9.held_q[8]``
func    FF      +228.17        +9.72         hold at ``u_window.g_slot[8].low_q[68]`` scan input
shift   SS      +902.97        +39.97        hold at ``u_regs.pready``
shift   FF      +955.92        +10.67        hold at ``u_regs.pready``
======  ======  =============  ============  ====================================================

Both timing views passed, with 274 pins, 2 clocks and 548 arcs each. Of 540
port slacks a corner, the largest gap was 1.18 ps at SS (hold of
``paddr[2]``, 70.33 ps in the view against 71.51 ps) and 0.47 ps at FF
(setup of ``res_data[1]`` and ``res_data[26]``). Every other gap was under
0.7 ps, and no view figure lay more than 0.13 ps above the layout's. The
table gives the least slack of each port group, layout against view, with a
delay of 0 at the ports.

=================  ==================  ==================  ==================  ==================
Ports              Setup SS (ps)       Hold SS (ps)        Setup FF (ps)       Hold FF (ps)
=================  ==================  ==================  ==================  ==================
vol inputs         829.71 / 829.73     -154.73 / -154.69   875.90 / 875.93     -132.44 / -132.51
``res_ready``      756.32 / 756.27     -151.47 / -151.44   816.84 / 816.80     -126.83 / -126.86
APB inputs         8950.43 / 8949.87   -29.41 / -29.38     9497.33 / 9497.04   -37.01 / -36.96
scan inputs        871.37 / 871.36     -172.35 / -172.28   884.40 / 884.45     -139.05 / -139.05
resets             956.58 / 956.54     .                   933.83 / 933.84     .
``vol_ready``      312.61 / 312.57     409.93 / 409.84     529.83 / 529.68     239.91 / 239.92
res outputs        316.16 / 316.24     345.50 / 345.40     528.95 / 528.75     203.47 / 203.46
APB outputs        9633.93 / 9633.91   243.86 / 243.81     9802.34 / 9802.29   127.14 / 127.10
scan outputs       307.61 / 307.37     278.15 / 278.06     527.81 / 527.65     144.54 / 144.40
=================  ==================  ==================  ==================  ==================

The negative hold slacks say that an input must stay for up to 172 ps after
the clock edge at the port, because the clock reaches the registers 214 to
277 ps after the port at SS. Budgets that count from the mean arrival, as
the interface specification's do, already take that into account. The
arrivals are those of ``clock_latency.txt``, given in the table in ps.

======  ======  =====  ========  ========  =======  =======
Corner  Clock   Edge   Earliest  Latest    Mean     Sinks
======  ======  =====  ========  ========  =======  =======
SS      clk     late   251.2     277.1     262.4    7,375
SS      clk     early  213.6     238.0     223.1    7,375
SS      pclk    late   79.4      82.3      81.1     470
SS      pclk    early  66.6      68.7      67.9     470
FF      clk     late   163.9     190.4     173.3    7,375
FF      clk     early  140.9     165.5     148.8    7,375
FF      pclk    late   53.5      56.8      55.4     470
FF      pclk    early  45.5      48.1      47.0     470
======  ======  =====  ========  ========  =======  =======

5. Findings for the top
=======================

The view's clock-to-output arcs carry no derate, while its setup and hold
arcs carry the block's. A top that applies no 5% cell derate to the cvf
instance reads output slacks 14 to 24 ps too good in setup and 13 to 23 ps
in hold at SS (``res_valid`` setup slack 340.07 ps against 316.16,
``pready`` 9650.15 against 9633.93), and 8 to 14 ps at FF. With the derate,
the view agrees with the layout as in section 4.

The reset arcs count the clock latency to their registers. Bounded as in the
block's constraints, by set_max_delay -ignore_clock_latency, the resets read
223.90 ps too much slack on ``rst_n`` (1139.79 against 915.89 ps) and 68.56
ps on ``presetn`` at SS. The top must time their release against the clock.

Both findings were measured with a scratch copy of
``scripts/read_views.tcl`` with one line changed, which dropped the global
derates on the top side or kept the reset bounds on both sides. The copies
are not part of the project.

The views are of mode func. ``scan_en`` is held there and has no arc, and
mode shift has its constraints but no timing view.

6. Failing inputs
=================

``make read-views-fails`` damages a copy of each view below, and each must
fail with the line shown. It passed on run 23 in 68 s, every damaged copy
failing with its line. The read-back of run 23 also failed on the abstract
as the router writes it (``work/cvf.lef``), on its first line and on the
implant obstructions.

==================================  ================================================================
Damage                              Read-back
==================================  ================================================================
``vol_data[0]`` at the west edge    ``vol_data[0] at (0.0 44.28) ... is on the wrong side: west``
M8 obstruction over the die         ``obstructions on M8, outside M1 to M7``
``res_valid`` arcs 30 ps shorter    ``res_valid max: 347.74 ps in the view, 316.16 ps in the layout``
missing pin and a sourced file      ``pin 'u_gone.q_reg/CLK' not found`` and ``source``
==================================  ================================================================

7. Runs
=======

The read-back targets were given ``-o build/cvf/final/cvf.def -o
build/cvf/final/cvf.gds``, which keeps the layout as it is. ``make
read-views`` on run 23 ran at eight threads, reran the layout step at SS
and kept ``layout_FF.txt`` from an earlier run of the step on the same
layout and constraints. The step rerun at FF at two threads gave the same
figures. Both checks of ``make handoff`` passed (5 ranks within 75% to 100%
of the clk period, at most 23 sinks a flop). The committed copies passed
the abstract and both top steps when read from ``views/``.

==========================================  =======  ================
Target                                      Threads  Time
==========================================  =======  ================
``make handoff``, views and checks          8 / 1    about 1.5 min
``make handoff``, ``clock_latency.txt``     1        about 1 min
``make read-views``, layout FF kept         8        about 2 min 20 s
``make read-views-fails``                   2        68 s
``signoff run ... --only rebuilt``          .        1 s
==========================================  =======  ================

8. Not read
===========

* The GDS, the netlist, the SPEF and the scan chain list are copied, not
  read back.
* ``clock_latency.txt`` is written, not compared with sign-off's clock
  figures.
* The timing views' clock latency arcs, pin capacitances, transition and
  capacitance limits, leakage and area were not compared with the layout.
* Port slacks were compared at an input transition of 0 and the
  specification's loads only. Other slews and loads rest on the tables.
* The abstract carries no antenna data.
* The layout side reads the flow's SPEF, not sign-off's extraction.
* The derate and reset findings of section 5 were measured at SS (the
  derate at FF too) with scratch copies of the read-back, and no target
  repeats them.
