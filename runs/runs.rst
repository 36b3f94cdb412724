.. -----------------------------------------------------------------------------
.. runs.rst    table of the layout runs of the cvf block
.. -----------------------------------------------------------------------------

=============================
Layout runs
=============================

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
7    RTL 14:44, chain, port bufs     final   -19.3     -1,630    +10.0    .         0     .      r05_signoff_first
8    memory lead 10 ps               final   -0.02     0         +13.4    5         0     .      r06_memory_lead
9    lead 10, ECO margin 5           eco     +0.9      0         +13.4    5         1     41.4   r06_memory_lead
10   memory lead 15 ps               final   -13.6     -507      +9.6     .         0     41.5   r06_memory_lead
11   RTL 15:08                       final   +17.2     0         +5.7     11        0     42.3   r07_rtl_update
12   RTL 15:14                       final   +16.1     0         +8.5     8         0     42.3   r07_rtl_update
13   RTL 15:32, routing from M2      final   +20.5     0         +5.1     8         0     42.2   r08_signoff_second
14   RTL 15:33                       final   +9.6      0         +3.9     .         0     42.3   r09_clock_check
15   ICGx2 SLVT clock gates          final   +7.5      0         +8.6     82        0     42.6   r09_clock_check
16   short memory chains             final   +1.1      0         +6.7     45        0     42.6   r09_clock_check
17   RTL 16:22, ICGx1, chains        final   +13.8     0         +5.6     1         0     46.5   r10_signoff_last
18   ICGx4 clock gates               cts     +2.4      0         +7.3     .         .     .      r11_clock_budget
19   BUFx16f tree, gates moved       final   +7.2      0         +4.3     .         0     .      r11_clock_budget
20   gate moves timed                final   +6.2      0         +4.5     .         0     .      r11_clock_budget
21   gate moves hold the flops       final   +13.5     0         +4.4     .         0     46.5   r11_clock_budget
22   tree kept SLVT, clock balance   eco     +0.5      0         +5.9     5         0     .      r14_clock_balance
23   SLVT share 33%, clock slew      final   +4.3      0         +9.7     7         0     46.4   r14_clock_balance
24   clean checkout of 9a5fcdc       final   +4.3      0         +9.7     7         0     46.4   r15_release
===  ==============================  ======  ========  ========  =======  ========  ====  =====  =====================

Runs 1 to 6 used the RTL of 14:15 and runs 7 to 10 that of 14:44. Run 7 was
signed off in full (r05), and run 12 in the second whole run (r08), whose
DRC marker led to run 13. Runs 14, 15 and 17 were signed off in full (r09,
r10), and run 17 passed. Sign-off read setup 1.1 to 2.3 ps better than the
flow on runs 12, 13, 14 and 17, and 4.3 ps worse on run 15 (+3.2 against
+7.5); hold stayed within 2.1 ps of the flow's.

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
