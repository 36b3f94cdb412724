.. -----------------------------------------------------------------------------
.. r22_release_1_6.rst    spare cells on both levels, release 1.6
.. -----------------------------------------------------------------------------

====================================================
r22: Release 1.6
====================================================

Release 1.6 puts spare cells into the base layers of both levels, so that a
later functional fix of a few gates and registers can be made on the metal
layers alone, and shows them usable by a metal-only rehearsal. Every target
of the requirements and of release 1.5 (power at most 56.57 and 62.16 mW)
still holds. The specification describes the spares in its section 14.

1. Spare groups
===============

The detailed placement stage inserts the groups before its first
legalization (``flow/spares.tcl``), fixes them after it and writes their
places to ``spares.txt``. The figures are those of the spare report
(``check-spares``) in run 50.

=================================  =================  =================
Figure                             cvf                cvf_split
=================================  =================  =================
Logic groups (columns)             33 (3, 4, 4)       36 (12)
Register groups                    6                  6
Spare cells, ties included         693                744
Worst register to a complete       28.1 um            26.6 um
logic group (limit 30 um)
Insertion cost at 30 um            140.1 ps           140.7 ps
Register endpoints over the cost   7,089 of 8,056     7,107 of 8,056
                                   timed (88.0%)      timed (88.2%)
=================================  =================  =================

By unit on ``cvf``, the endpoints whose setup slack exceeds the cost of a
two-gate insertion from their nearest group::

    unit           registers   timed over cost  share%
    u_disp               916     852       693    81.3
    u_loader             693     693       693   100.0
    u_pack               395     395        70    17.7
    u_regs               756     756       756   100.0
    u_sat                197     197       176    89.3
    u_seq                450     450       428    95.1
    u_spatial           2627    2541      2166    85.2
    u_window            2036    2036      2036   100.0
    u_xbar               175     119        56    47.1
    all                 8264    8056      7089    88.0

The units with a handful of registers (the advance tree, the SRAM
wrappers' enable flops, the reset synchronizers) are left out above.
The register and datapath flops that end a rank at 89% to 95% of the
period have less slack than the cost and are not counted. Many pass
registers are counted because they start paths, or hold copies of the
configuration, with a whole period to spare.

2. Changes
==========

* RTL of form only (22dea78): the sequencer's token registers and their
  look-ahead take one bank read term and one line read term, the crossbar
  names each stage's line write term once, and the checks of ``cvf.sv``
  use ``check_en``. ``make equiv-rtl`` proved the RTL of both levels equal
  to release 1.5's (four proofs a level, all exit 0).
* SCALE2 held four times in each spatial lane (b855092). Synthesis of the
  clean-up RTL gave ``cvf_split`` one flop with 24 readers, 25 sinks with
  its scan successor (section 3, run 46). The added copy is proved by the
  requantizer's copies proof at four copies. The whole-design proof
  against release 1.5 ended undecided (exit 2, "no relation between the
  registers"): the fourth copy has no reset and differs from the others at
  power-up until the first pass-2 load, so it has no partner.
* The spares (d702ae5) and the spare report with three planted faults
  (2fb2a47).
* Clock tree and ECO (dde08bc): memory chains are no longer fed from the
  trunk, gate moves keep the estimated transition within 84 ps, and late
  branches are made earlier before early ones are made later.
* The metal-only change stage and ``make rehearsal`` (9dd534a).
* One verdict for every bench run (1963533).

3. Attempts
===========

Each layout was judged at global route, on extracted wires and by the
project's checks. Setup and hold are sign-off's where it ran, else the ECO
stage's on extracted wires (marked e).

=====  =========================================  ==========  ==========  ==========  ==========
Run    Change                                     cvf setup   cvf hold    split       split hold
=====  =========================================  ==========  ==========  ==========  ==========
45     release 1.5 RTL, spares inserted           +3.8        +9.1        +16.9 e     +8.9 e
46     RTL of 22dea78                             +5.6        +5.3        +18.6       +8.2
47     SCALE2 four times, late buffers earlier    .           .           .           .
48     late branch gates earlier, no trunk feed   +5.1 e      +5.3 e      +12.4 e     +6.5 e
49     gate moves within 84 ps                    +2.9        +5.1        +12.4 e     +6.5 e
=====  =========================================  ==========  ==========  ==========  ==========

* Run 45 laid out release 1.5's stitched layouts with the first insertion
  script, for the report and the rehearsal to be written against. Sign-off
  of ``cvf`` passed 20 checks with the spares (equivalence, structure,
  electrical, LVS, DRC, gatesim, power 51.59 mW among them). On
  ``cvf_split`` ``check_clock`` failed: the gate of ``u_bank_a.u_macro_lo``
  hung on the trunk above the tree's first branch, so its macro pin had no
  tree level. ``check_placed`` failed on both: the spares' supply pins were
  open until the route stage connected them.
* Run 46: ``check_clock`` of ``cvf`` read 33.0 ps of skew and 301.3 ps of
  insertion, a branch behind the crossbar's collect gate at 301.3 ps;
  ``check_fanout`` of ``cvf_split`` failed on
  ``u_spatial.g_lane[2].scale_q[33]`` with 25 sinks (24 readers and its
  scan successor), already in the stitched layout. Synthesis would not copy
  it, since it has no reset (``set_register_copies`` refused every register
  without one), so the RTL holds a fourth copy.
* Run 47: all flops at most 22 sinks. ``check_clock`` of ``cvf`` passed at
  26.9 / 298.0 ps; on ``cvf_split`` it failed on the trunk again, at
  ``u_bank_b.u_macro_hi``. The late groups could not be pulled: their leaf
  buffers were SLVT already.
* Run 48: thirteen branch gates of ``cvf`` moved to LVT pulled the latest
  sink from 297.9 to 294.0 ps, and no memory gate is fed from the trunk.
  ``check_clock_slew`` of ``cvf`` then failed: two lane gates that the tree
  stage had moved onto ``clknet_leaf_5_clk`` took its transition to 93.0 ps
  at SS on extracted wires (110 ps by the stage's estimate).
* Run 49: gate moves are kept only within 84 ps of estimated transition.
  Every project check passed on both levels, with ``check_clock`` at 29.2 /
  295.2 ps on ``cvf`` and ``check_clock_slew`` at 65.0 ps. Sign-off's slack,
  electrical, clocks, power and IR passed on both levels.

The overflow after global route stayed small: 10 and 1 gcell edges in run
45, 47 and 3 in run 46, and no router violation in any run.

4. Timing and power
===================

Sign-off's figures of release 1.5 (run 44) and release 1.6 (run 50).

==============================  =============  =============  =============  =============
Figure                          cvf 1.5        cvf 1.6        split 1.5      split 1.6
==============================  =============  =============  =============  =============
Setup at SS (func)              +5.2 ps        +2.9 ps        +13.3 ps       +15.7 ps
Hold at FF (func)               +6.5 ps        +5.1 ps        +7.5 ps        +6.5 ps
Setup at SS (shift)             +975 ps        +787 ps        +838 ps        +849 ps
Port skew (FF)                  9.9 ps         18.5 ps        8.6 ps         10.0 ps
Workload power                  51.66 mW       51.62 mW       56.65 mW       56.38 mW
Leakage                         .              0.99 mW        .              1.25 mW
IR drop, worst rail             1.71%          1.70%          1.83%          1.31%
Ranks (check_stages)            88.9 to 95.8%  90.2 to 95.4%  89.2 to 93.4%  89.0 to 94.5%
Sinks per flop (check_fanout)   22             22             22             22
Clock skew / insertion          27.2 / 284.0   29.2 / 295.2   24.2 / 274.6   25.7 / 279.1
Clock-path transition, clk      58.9 ps        65.0 ps        55.2 ps        62.2 ps
SLVT share                      32.5%          33.1%          33.1%          32.9%
Placed cells (check_slvt)       56,356         56,430         55,471         56,484
==============================  =============  =============  =============  =============

The tied spares draw leakage only. The skew of ``cvf`` at the macro pins
is 29.2 ps of the 30 ps allowed, from ``u_line3.u_macro/clk`` at 266.0 ps to
``u_pack.frame_done`` at 295.2 ps.

5. Checks of the change
=======================

* Spare report, both levels: PASS. Its three planted faults fail it on
  both levels' layouts with spares: ``spare_output`` ("1 connected
  output"), ``spare_group`` ("1 missing group", and a register 36.9 um from
  a complete group on ``cvf``), ``spare_scan`` ("1 flop on a scan chain").
  Sign-off's faults check runs them in the release run.
* ``check_floorplan`` counted 114 scan flops on no chain and
  ``check_placed`` the spares' tied clock pins before they skipped the
  prefix.
* Bench scripts: ``bench_verdict`` failed each of 55 bad logs; the old
  copies passed up to 12 of them, among them a four-state run of
  ``configs`` with the fault ``a_sat_p2_order`` whose assertion fired
  3,404 times before BENCH PASS. Old and new verdicts agree on the 200
  logs of the final RTL. ``tests/faults/checks.mk`` fires 7 of 7 checks.
* Reruns on the final RTL (03ad15f), with the new verdict:

  - paired-seed random runs (``make -f tests/tests.mk bench-random
    RANDOM_STIMULUS=paired``: ``reset_min``, ``resets``, ``regs``, start
    seeds 1 to 20): the project's simulator passed 60 of 60; Verilator
    failed 7 of 60, all test ``resets`` with the bench's seed equal to the
    start seed: seeds 6, 7 and 14 to 17 with "sink: res_valid is 1 at an
    edge while rst_n is asserted", seed 20 with "source: vol_ready is 1 at
    an edge while rst_n is asserted". The first six match the lost reset
    fall of run record r21, section 6; seed 20 names another signal and was
    not traced. The same seven failed on the clean-up RTL (22dea78). They
    stay listed.
  - four-state runs of all 13 tests (``bench-xstate``): 13 of 13 passed.
  - ``bench-lanes``: 36 of 36 passed (2, 3 and 4 lanes).
  - ``make -f tests/tests.mk bench`` on the clean-up RTL: 12 of 12 runs
    passed, and the target failed on its 40 s CPU budget (53.1 s on a loaded
    machine), as it did on the release 1.5 RTL (56.6 and 59.7 s).
* Sign-off's bench, coverage and mutants on the clean-up RTL, both levels:
  16 of 16 runs, 99.8% lines and 99.4% branches, mutants 90% and 95% with
  the four survivors of release 1.5. On the final RTL they ran in the
  release run (section 7).

6. Metal-only rehearsal
=======================

The metal-only change stage (``flow/metal_eco.tcl``) was rehearsed twice.
Run 45's layouts served to write it; the record below is that on copies of
the final layouts of run 49, which run 50 rebuilt (its ``rebuilt`` check
found the views equal). ``make rehearsal`` is not part of the release.

The change is the same on both levels: ``vol_ready`` is held low two cycles
after a cycle with both banks busy (``full_q <= &bank_busy_q``,
``ready_next = cfg_valid & ~full_q & ...``), through a spare NOR2 of the
buffered complements of the bank flags, a spare flop holding ``~full_q`` on
QN, and a spare AND2 that puts ``cfg_valid & ~full_q`` on the OA331 input
that carries ``cfg_valid`` into ``vol_ready``'s data pin.

=========================  ==============================  ==============================
Figure                     cvf                             cvf_split
=========================  ==============================  ==============================
Spares used                ``spare_rcopyb_nor20``,         ``spare_rsat_nor20``,
                           ``_sdf3``, ``_and20``           ``_sdf3``, ``_and21``
Flop clock                 ``clknet_leaf_25_clk``, the     ``clknet_leaf_30_clk``, the
                           ungated leaf of ``vol_ready``   ungated leaf of the bank flags
Nets rerouted              8                               8
Router violations          4 in the first pass, then 0     2, then 0
New paths, SS setup        146.3 ps and more               525.0 ps and more
New paths, FF hold         38.8 ps and more                42.3 ps and more
=========================  ==============================  ==============================

Sign-off on the rehearsal configuration (the level's, with ``[frozen]``
keeping ``base_layers``, ``ports``, ``pins`` and ``outline`` against the
unchanged final DEF), ``--only`` with its own output folder::

    cvf:       frozen 4/4 (cells added, removed, resized, moved: 0; 8 nets rerouted),
               routing 5/5, drc 3/3, lvs 7/7, slack 48/48 (+2.9 ps SS, +5.1 ps FF),
               clocks 16/16, electrical 13/13
    cvf_split: frozen 4/4 (0 cells changed, 8 nets rerouted), routing 5/5, drc 3/3,
               lvs 7/7, slack 48/48 (+15.7 ps SS, +6.5 ps FF), clocks 16/16,
               electrical 13/13

``check_clock`` passed at 29.2 / 295.2 ps (``cvf``, 7,746 sinks with the
spare flop) and 25.7 / 279.1 ps (``cvf_split``), and ``check_clock_slew``
in all four sessions (65.0 and 62.2 ps at SS). Each rehearsal took 27 to
32 minutes at four threads, of which the change, the final stage and the
stream took about 1.5 minutes.

The stage refused each bad description tried on run 45's layouts: a clock
leaf under the sequencer's state gate, a trunk net, an output onto a driven
net, a net with no load, a wrong level, a tie input cut, a pin still on a
net, and a cell moved by one site. On run 45's ``cvf_split`` the rehearsal
passed the seven sign-off checks and ``check_clock`` failed, as on the
unchanged layout, on the trunk-fed memory gate of section 3.

Not run on the rehearsal: equivalence (the change alters function), a
simulation of the changed netlist, and ``check-spares``, which fails on it
by design (5 inputs off their tie, 3 connected outputs, 1 flop on a clock
net on run 45's ``cvf``).

7. Release run
==============

Run 50 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
``03ad15f`` with an empty build folder and 92 GB free on the disk at its
start, uninterrupted, at eight threads. It took 87 minutes for both
levels, synthesis to GDS, hand-off views, sign-off and the project's checks,
on a machine that also ran CI and the rehearsals, and rebuilt the final
DEFs of run 49 byte for byte (``cvf`` 5e51750f693c, ``cvf_split``
c2bf873f536a).

::

    SIGNOFF OPEN cvf (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS cvf_split: 30 passed; not applicable: frozen, antenna, levels, record

Every project check passed on both levels: stages, fanout, SLVT, clock,
clock slew in both modes at both corners, the spare report, scan trace and
flush, X propagation and floorplan. Sign-off's faults check passed 13 of 13
on each level, the three spare faults among them. ``signoff run
signoff/LEVEL.toml --release`` in the same clone then gave the verdicts
below, with lock, record and rebuilt among those passed.

::

    SIGNOFF FAIL cvf (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels
    SIGNOFF PASS cvf_split: 31 passed; not applicable: frozen, antenna, levels

``make handoff`` wrote all views of both levels, ``spares.txt`` among them,
and the abstracts and timing views equal the committed ones. ``make
read-views`` passed every step, with the largest gap between a view and its
layout at 0.51 ps (SS) and 0.44 ps (FF) on ``cvf`` and 0.40 ps (SS) and 0.55 ps (FF) on
``cvf_split``. ``make read-views-fails`` failed on every damaged input, as
it must. ``runs/signoff.csv`` holds the figures that run 50 recorded.

CI with an empty HOME passed on ``9dd534a``: 14 of 14 steps in 3,013 s, on
a machine loaded by the release run. The commits after it change only the
committed views and pictures, the rehearsal's change descriptions, the
documents and the run records.

8. Not run, weaknesses
======================

* ``make equiv-rtl`` cannot prove the final RTL against release 1.5, as
  section 2 says; the form-only clean-up was proved, the fourth copy by
  the requantizer's copies proof.
* The clock skew of ``cvf`` is 29.2 ps of 30 ps and its insertion 295.2 ps
  of 300 ps (``check_clock``); the hold at FF is 5.1 ps.
* Seven paired-seed Verilator runs of test ``resets`` fail (section 5).
* The spare report judges registers' D pins in mode func only, and its
  insertion cost rests on its model: the slowest of five x1 RVT drivers, pi
  models of the platform's estimate RC, centre-to-centre distances.
* A group dropped from both the layout and ``spares.txt`` shows only
  through the reach figure; the report has no fixed group count.
* The rehearsal descriptions name numbered cells and nets of one layout's
  netlist; a new layout needs new descriptions. ``check-spares`` fails on a
  rehearsal layout, since it does not know which spares a change used.
* The sequencer's and crossbar's look-ahead terms still select on their own
  advance copies; only the duplicated next-state terms were merged.
* The four mutant survivors of release 1.5 stay.
* Density and congestion near the groups were judged from the global
  route's overflow totals and the layout pictures only, not group by group
  from the congestion map.
