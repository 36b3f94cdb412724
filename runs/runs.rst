.. -----------------------------------------------------------------------------
.. runs.rst    table of the layout runs of the cvf block
.. -----------------------------------------------------------------------------

=============================
Layout runs
=============================

1. Runs
=======

Each run that decided a setting is listed below, with a record of its own
where one exists. Setup is the worst slack at SS and hold the worst at FF, in
ps, on placement estimates at the tree stage, on global routes at the route
stage and on extracted wires from the ECO on. TNS is the setup total at SS.
Overflow counts gcell edges over the capacity left by the 25% layer
adjustment (none was over the real track count). DRC is the router's count at
the end. Utilization is cells and macros over the core.

===  ==============================  ======  ========  ========  =======  ========  ====  =====  =====================
Run  Change                          Stage   Setup     TNS       Hold FF  Overflow  DRC   Util.  Record
===  ==============================  ======  ========  ========  =======  ========  ====  =====  =====================
1    memory clocks on nearest leaf   cts     -181.7    -71,551   +2.0     .         .     41.8   r01_memory_clocks
2    memory buffer by estimate       cts     -89.8     -32,728   +2.9     .         .     41.4   r01_memory_clocks
3    SLVT tree buffers               cts     -53.7     -20,930   +5.1     .         .     .      r02_slvt_tree
4    first route, late fillers       route   -44.8     -16,480   +7.9     2         0     42.0   r03_route_fill
5    decaps and fillers before DR    route   -44.8     -16,480   +7.9     2         0     42.0   r03_route_fill
6    ECO on extracted wires          final   -22.3     -3,429    +13.2    2         0     41.8   r04_eco_ports
7    RTL update, chain, port bufs    final   -19.3     -1,630    +10.0    .         0     .      r05_signoff_first
8    memory lead 10 ps               final   -0.02     0         +13.4    5         0     .      r06_memory_lead
9    lead 10, ECO margin 5           eco     +0.9      0         +13.4    5         1     41.4   r06_memory_lead
10   memory lead 15 ps               final   -13.6     -507      +9.6     .         0     41.5   r06_memory_lead
11   pipelined RTL, zero-wait APB    final   +17.2     0         +5.7     11        0     42.3   r07_rtl_update
12   RTL update                      final   +16.1     0         +8.5     8         0     42.3   r07_rtl_update
13   RTL update, routing from M2     final   +20.5     0         +5.1     8         0     42.2   r08_signoff_second
14   RTL update                      final   +9.6      0         +3.9     .         0     42.3   r09_clock_check
15   ICGx2 SLVT clock gates          final   +7.5      0         +8.6     82        0     42.6   r09_clock_check
16   short memory chains             final   +1.1      0         +6.7     45        0     42.6   r09_clock_check
17   four lanes, ICGx1, chains       final   +13.8     0         +5.6     1         0     46.5   r10_signoff_last
18   ICGx4 clock gates               cts     +2.4      0         +7.3     .         .     .      r11_clock_budget
19   BUFx16f tree, gates moved       final   +7.2      0         +4.3     .         0     .      r11_clock_budget
20   gate moves timed                final   +6.2      0         +4.5     .         0     .      r11_clock_budget
21   gate moves hold the flops       final   +13.5     0         +4.4     .         0     46.5   r11_clock_budget
22   tree kept SLVT, clock balance   eco     +0.5      0         +5.9     5         0     .      r14_clock_balance
23   SLVT share 33%, clock slew      final   +4.3      0         +9.7     7         0     46.4   r14_clock_balance
24   clean checkout of 9a5fcdc       final   +4.3      0         +9.7     7         0     46.4   r15_release
25   clean checkout of cf11f4f       final   +4.3      0         +9.7     7         0     46.4   r17_release_1_1
26   clean checkout of f8abb58       final   +4.3      0         +9.7     7         0     46.4   r17_release_1_1
27   release 1.2 RTL from scratch    route   -5.4      -33       +11.3    45        0     47.6   r18_release_1_2
28   release 1.2 as ECO on run 26    final   +1.6      0         +9.8     .         0     48.6   r18_release_1_2
29   clean checkout of b825798       final   +1.6      0         +9.8     .         0     48.6   r18_release_1_2
30   clean checkout of fb56ca4       final   +1.6      0         +9.8     .         0     48.6   r18_release_1_2
31   cvf_split, first layout         route   +9.1      0         +10.0    18        1     62.6   r19_release_1_3
32   cvf_split, macros abut          final   +0.8      0         +8.7     7         0     62.2   r19_release_1_3
33   cvf_split, fenced registers     final   +24.1     0         +3.5     2         0     62.7   r19_release_1_3
34   cvf_split, run 32 rebuilt       final   +0.8      0         +8.7     7         0     62.2   r19_release_1_3
35   clean checkout of 3a009da       final   +0.8      0         +8.7     7         0     62.2   r19_release_1_3
36   clean checkout of bbe2db4       final   +0.8      0         +8.7     7         0     62.2   r20_release_1_4
37   clean checkout of ef57448       final   +0.8      0         +8.7     7         0     62.2   r20_release_1_4
38   cvf, gates head the chains      route   +1.5      0         +10.6    3         .     .      r21_release_1_5
38   cvf_split, the same             route   +17.7     0         +10.2    1         .     .      r21_release_1_5
39   cvf, gates moved within 4 ps    final   +0.5      0         +8.4     2         0     .      r21_release_1_5
39   cvf_split, the same             final   +8.0      0         +8.8     25        0     .      r21_release_1_5
40   cvf, superset read terms        final   +1.4      0         +4.9     11        0     .      r21_release_1_5
40   cvf_split, the same             final   +2.0      0         +8.3     16        0     .      r21_release_1_5
41   cvf, one own advance copy       final   +0.2      0         +8.7     64        0     .      r21_release_1_5
41   cvf_split, the same             final   +12.5     0         +9.1     4         0     .      r21_release_1_5
42   cvf, two copies, 3 of shift     final   +5.4      0         +8.4     20        0     .      r21_release_1_5
42   cvf_split, the same             final   +4.5      0         +6.4     3         0     .      r21_release_1_5
43   cvf, memories held to lead      final   +5.0      0         +8.4     20        0     .      r21_release_1_5
43   cvf_split, the same             final   +4.5      0         +6.4     3         0     .      r21_release_1_5
44   clean checkout of 83aaeb1       final   +5.2      0         +6.5     20        0     .      r21_release_1_5
44   cvf_split, the same             final   +13.3     0         +7.5     3         0     .      r21_release_1_5
45   cvf, 1.5 RTL with spares        final   +3.8      0         +9.1     10        0     .      r22_release_1_6
45   cvf_split, the same             eco     +16.9     0         +8.9     1         0     .      r22_release_1_6
46   cvf, RTL of 22dea78             final   +5.6      0         +5.3     47        0     .      r22_release_1_6
46   cvf_split, the same             final   +18.6     0         +8.2     3         0     .      r22_release_1_6
47   four scale copies, late pull    eco     .         .         .        .         0     .      r22_release_1_6
48   late gates earlier, no trunk    eco     +5.1      .         +5.3     .         0     .      r22_release_1_6
48   cvf_split, the same             eco     +12.4     .         +6.5     .         0     .      r22_release_1_6
49   gate moves within 84 ps         final   +2.9      0         +5.1     .         0     .      r22_release_1_6
49   cvf_split, the same             eco     +12.4     .         +6.5     .         0     .      r22_release_1_6
51   cvf, CORE_RESET on metal        final   +2.9      0         +5.1     .         0     .      r23_release_1_7
51   cvf_split, the same             final   +15.7     0         +6.5     .         0     .      r23_release_1_7
===  ==============================  ======  ========  ========  =======  ========  ====  =====  =====================

Runs 1 to 6 used the RTL of commit 24e10f3 with arithmetic units that were
not yet committed, and runs 7 to 10 the RTL of commit e702fce with later
edits (section 2). Run 7 was signed off in full (r05), and run 12 in the
second whole run (r08), whose DRC marker led to run 13. Runs 14, 15 and 17
were signed off in full (r09, r10), and run 17 passed. Sign-off read setup
1.1 to 2.3 ps better than the flow on runs 12, 13, 14 and 17, and 4.3 ps
worse on run 15 (+3.2 against +7.5); hold stayed within 2.1 ps of the
flow's.

Runs 18 to 21 started from the placement of run 17 and were judged by
check_clock (r11). Run 19 passed the slack, electrical and clocks parts of
sign-off with setup at +8.0 ps and hold at +3.6 ps, and run 21, which is
kept, with +7.5 and +4.1 ps.

Run 21 was then rebuilt in ``build/cvf`` and signed off in full (r12), with
SIGNOFF PASS, setup +7.5 ps and hold +4.1 ps. Before that, ``make signoff``
in a fresh clone rebuilt run 17 from synthesis and passed every check,
record included.

Runs 22 and 23 start from the RTL with the shared prefix adder, whose
netlist equals that of commit ecd938c but for instance names; run 21 rebuilt
from it gave the same clock arrivals. They keep the clock tree in SLVT and
balance it on extracted wires in the ECO stage (r14). Run 23 met the plan's
clock budgets (skew 25.9 ps, insertion 293.0 ps). A whole sign-off of run
23 from a clone of commit f7431dc, before the faults and the committed views
were listed, passed 28 checks and failed only the die-area goal, with setup
at +6.7 ps and hold at +8.0 ps. The faults (8 of 8) and the committed views
(3 of 3) then passed in a run of their own, and the hand-off views were
read back (r13).

Run 24 is ``make signoff`` in a fresh clone of commit 9a5fcdc with an empty
build folder. It rebuilt run 23's final DEF byte for byte and ended SIGNOFF
OPEN with only the die-area goal open (r15). It is release 1.0.

Runs 25 and 26 are the same in fresh clones of commits cf11f4f and
f8abb58, which change the hand-off views and the project's checks but no
stage of the layout. Both rebuilt the same final DEF byte for byte and gave
the sign-off figures of run 24 (r17). Run 26 is release 1.1.

Runs 31 to 35 lay out the derivative ``cvf_split`` from scratch on its own
outline (r19). Their utilization is that of the flow, placed cells and
macros over the core of 22,525.5 um2. Run 33 fenced the register file and
was dropped. Runs 35 to 37 also rebuilt ``cvf`` with the final DEF of runs
28 to 30, whose row stands above, and runs 36 and 37 rebuilt the final DEF
of ``cvf_split`` of runs 32, 34 and 35.

Runs 38 to 44 lay out both levels from the RTL with the macro clock gates
of release 1.5 (r21). ``cvf`` is laid out from scratch again, on the
outline and floorplan of release 1.1. Each pair of rows is one run of both
levels, and run 44 is the release run, whose setup and hold are
sign-off's. Runs 43 and 44 gave the same final DEFs (cvf 49c75d4fdd4a,
cvf_split 77646558ae10).

2. Commits
==========

Every run is listed below with the commit of its RTL, which is the last
commit that changed ``rtl/`` before the run, and the commit of the flow that
built it. Where a run was built from work that was never committed, the
nearest commit is given instead. The RTL state then carries the time of day
by which the records name it, on the clock of the commit dates (UTC), and the
last column names the settings in which the run differed from the flow
commit.

===  =======  ==============  =======  ==========================================================
Run  RTL      RTL state       Flow     Flow as built, against the flow commit
===  =======  ==============  =======  ==========================================================
1    24e10f3  14:15           a076e4c  cts_buffer BUFx12_ASAP7_75t_L, memory pins on nearest leaf
2    24e10f3  14:15           a076e4c  cts_buffer BUFx12_ASAP7_75t_L, own memory buffer, no chain
3    24e10f3  14:15           a076e4c  own memory buffer, no chain
4    24e10f3  14:15           a076e4c  as run 3, route_bottom M1, fillers after detailed routing
5    24e10f3  14:15           a076e4c  as run 3, route_bottom M1
6    24e10f3  14:15           a076e4c  as run 3, route_bottom M1
7    e702fce  14:44           a076e4c  memory_clock_lead 0, route_bottom M1
8    e702fce  14:44           a076e4c  route_bottom M1
9    e702fce  14:44           a076e4c  eco_margin 5, route_bottom M1
10   e702fce  14:44           a076e4c  memory_clock_lead 15, route_bottom M1
11   36c7958  15:08           a076e4c  route_bottom M1
12   36c7958  15:14           a076e4c  route_bottom M1
13   36c7958  15:32           a076e4c  memory chains not measured after placement
14   36c7958  15:33           a076e4c  memory chains not measured after placement
15   36c7958  15:33           a076e4c  clock gates set to ICGx2_ASAP7_75t_SL before the tree
16   36c7958  15:33           a076e4c  ICGx2_ASAP7_75t_SL clock gates, short memory chains preferred
17   ecd938c  as committed    a076e4c  as committed
18   ecd938c  as committed    a076e4c  clock gates set to ICGx4_ASAP7_75t_R before the tree
19   ecd938c  as committed    f0ab96c  gate moves chosen by wire estimate, not timed
20   ecd938c  as committed    f0ab96c  gate moves timed against their own branch alone
21   ecd938c  as committed    f0ab96c  as committed
22   bf0d78c  as committed    cf12a41  slvt_share 0.32, no clock-path transition limit
23   bf0d78c  as committed    f7431dc  as committed (the flow of 1df1298 at eight threads)
24   bf0d78c  as committed    9a5fcdc  as committed
25   bf0d78c  as committed    cf11f4f  as committed
26   bf0d78c  as committed    f8abb58  as committed
27   c0a576b  as committed    fb199b2  LAYOUT=scratch, six threads, to detailed routing
28   c0a576b  as committed    8b7338a  as committed
29   c0a576b  as committed    b825798  as committed
30   c0a576b  as committed    fb56ca4  as committed
31   53dac11  as committed    e14c088  macros snapped to sites also after a macro
32   53dac11  as committed    e14c088  as committed
33   53dac11  as committed    e14c088  register file's flops fenced into the west region
34   53dac11  as committed    3a009da  as committed
35   53dac11  as committed    3a009da  as committed
36   bbe2db4  as committed    bbe2db4  as committed
37   bbe2db4  as committed    ef57448  as committed
38   0ba2a75  as committed    ff0e891  no move of gates to other nets, memory_gate_delay 25, ECO floor 0
39   0ba2a75  as committed    ff0e891  as committed
40   8ae8a73  as committed    7c07028  as committed
41   8ae8a73  19:10           7c07028  as committed
42   20e1274  as committed    2a64749  ECO trims late memories alone, in one round
43   20e1274  as committed    2a64749  as committed (cvf_split in one round, which moved no memory)
44   20e1274  as committed    83aaeb1  as committed
45   83aaeb1  as committed    d702ae5  spares of d702ae5 before its commit, release 1.5's stitched layouts
46   22dea78  as committed    d702ae5  as committed
47   b855092  as committed    dde08bc  without the slew rule, the trunk rule and gates in the late pull
48   b855092  as committed    dde08bc  without the slew rule of gate moves
49   b855092  as committed    dde08bc  as committed
51   b855092  as committed    40cb9a8  as committed; the change of eco/ of 40cb9a8 on release 1.6's routed layouts
===  =======  ==============  =======  ==========================================================

Runs 17, 21 and 23 to 26 are rebuilt by checking out the flow commit and
running ``make gds``. Runs 28 to 30 start from the final layout of run 26,
which ``make`` rebuilds from f8abb58, and lay the functional ECO of release
1.2 on it (r18). Run 27 lays the RTL of release 1.2 out from scratch with
``LAYOUT=scratch``; its figures are those of the route stage, before the
flow's own repair on extracted wires. The checkout holds exactly the RTL of the RTL commit,
because no change to ``rtl/`` lies between the two. Every run was made at
eight threads, and the layout repeats exactly only at a fixed thread count,
so a flow commit older than f7431dc needs ``make gds THREADS=8``. Runs 18 to
20 and 22 differ from their flow commit as the table gives, in code or
settings that no commit holds, and runs 1 to 16 cannot be rebuilt from the
repository.

The clock tree, routing and ECO stages were first committed in a076e4c,
which is the flow of run 17. It is the nearest flow commit for runs 1 to 16,
but its checkout carries the four-lane RTL of ecd938c, not the RTL of those
runs. Runs 1 to 6 had no port buffers (r04), and runs 1 to 14 did not
measure the memory chains after placement (r09), which changed no chain on
the RTL of 15:33.

Commit 24e10f3 (14:13) is the last RTL commit before 14:15, but it lacks
``cvf_dot9``, ``cvf_requant`` and ``cvf_shift_round``, which were first
committed in e702fce (14:33). It does not synthesize alone, and whether the
units of e702fce equal those that runs 1 to 6 used is not recorded. The RTL
change of 14:44 (r01) came after e702fce and was never committed as built.
The next RTL commit, 36c7958 (14:48), changes only the APB register file,
which r07 counts among the changes of the RTL of 15:08. The RTL of 36c7958
synthesizes to 6,168 registers at three lanes (run record on the lane
count), against the 6,419 flops that run 7 placed.

The RTL states of 15:08 to 15:33 lie between 36c7958 and fdf97a7 (16:22),
and none of them was committed. Commit fdf97a7 holds the pipelining of r07
in its final form, together with the packer fix of 16:22. The record of run
17 names the RTL of 16:22, which is fdf97a7, but run 17 was built at four
lanes (53,035 cells), which commit ecd938c (16:24) sets on top of fdf97a7
and nothing more. The whole sign-off of r12 rebuilt run 17 from a clone of
f9a8a56, whose layout flow equals that of a076e4c.

Runs 18 to 21 use the RTL of ecd938c and start from the placement of run 17,
which the flow of f0ab96c repeats. Runs 19 and 20 are attempts 2 and 3a of
r11, which already had the BUFx16f tree and chains of up to six. Commit
f0ab96c holds attempt 3b, which is run 21, and r12 rebuilt run 21 from it
before its whole sign-off.

Runs 22 to 24 come from release commit 9a5fcdc or its ancestors. Commit
cf12a41 raises slvt_share to 0.33 in the same change as the clock-cell rule
of the SLVT cap and the balance in the ECO stage, so run 22, built with 0.32
and without the clock-path transition limit of 1df1298, matches no commit.
Run 23 has the flow of cf12a41 and the constraints of 1df1298. Commit
f7431dc only makes eight threads the default, and run 23 was signed off from
a clone of it. Between f7431dc and 9a5fcdc only the hand-off views, the
pictures and the project's checks changed, and run 24 rebuilt the final DEF
of run 23 byte for byte.
