# Bremen-CVF

Bremen-CVF is the separable 4-D cost-volume filter of an optical-flow NPU,
built as one flat ASAP7 block (level `cvf`) at 1.188 GHz with six SRAM
macros. It filters a volume of up to 960 x 540 positions, each a 9 x 9
window of INT8 matching costs, with a learned 3 x 3 convolution over the
displacement axes and a 3 x 3 convolution over the spatial axes, and returns
requantized INT8 results on a 32-bit valid/ready stream. Four lanes per pass
retire four entries a cycle. The specification is `doc/plan.rst`, the ports,
registers and resets are in `doc/interface.rst`, and `doc/integration.rst`
holds the notes for the NPU top.

![cvf by unit, 354 x 89 um](runs/cvf_layout.png)

The picture shows the final layout of release 1.2 (runs 28 to 30), with the routing
hidden (`make picture`). Cells are coloured by unit, the saturation counts
of release 1.2 in dark purple, clock-tree and repair buffers are grey, and the two
displacement banks and four line SRAMs are outlined. West of bank A lie the
register file, the sequencer and part of the displacement lanes and slice
window. Between the banks lie the rest of pass 1, the loader, part of the
spatial lanes and the packer, and east of line SRAMs 0 and 1 the spatial
lanes and the crossbar. The routed view is `runs/cvf_routed.png`.

## Status

Release 1.2 adds the per-frame saturation counts SAT1 and SAT2
(`doc/interface.rst`, section 4.4) as a functional ECO on the routed layout
of release 1.1, whose every cell keeps its place. The block is not signed
off. The whole sign-off of release 1.2 ends **SIGNOFF OPEN**: every check
passed but the specification's die-area goal, which no outline that holds
the upright displacement bank can meet. That cause also rules out the 53%
starting utilization. The project's own checks all pass. The figures below
are those of run 30 unless the last column says otherwise: `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit `fb56ca4` with an empty
build folder (`runs/r18_release_1_2.rst`). Figures that depend on the
fakeram views, which are typical only, are estimates: timing through the
SRAMs, power and IR drop.

| Target | Required | Measured | From |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 841.75 ps | setup slack +7.3 ps | sign-off |
| Hold at FF (and SS) | met | +8.3 ps (FF), +29.1 ps (SS) | sign-off |
| Mode shift, 100 MHz | met | setup +904 ps, hold +8.3 ps | sign-off |
| Port budgets (337, 379 ps, APB 5 ns) | met | met, port skew 13.9 ps at SS | sign-off |
| Result rate | at least 1,768 per 1,000 cycles | 3,409 | testbench workload |
| Placed cells | about 50,000 | 58,500 | flow (release 1.1: 53,104) |
| Outline | 4:1, north/south/west pins | 354.24 x 88.56 um, pins by side, kept by the ECO | sign-off frozen check |
| Die area (goal at 53% starting utilization) | at most 24,600 um2 | 31,371.5 um2 (open) | sign-off |
| Starting utilization | 53% | 41.2% of the core, 43.5% of sign-off's core (missed) | synthesis of release 1.0 |
| Signal layers | M1 to M7 | none above M7 | sign-off routing |
| Static IR drop | 3% per rail | 2.50% VDD, 1.62% VSS (estimate) | sign-off |
| SLVT share | at most 35% | 30.6% | `check_slvt` |
| Worst path of each rank | 75% to 100% of the period | 91.3% to 93.8% | `check_stages` |
| Sinks per flop of either pass | at most 24 | at most 23 | `check_fanout` |
| Bank read to line write | at most 9 cycles | 6 at four lanes | RTL assertion, every run |
| Line read to output register | at most 10 cycles | 6 at four lanes | RTL assertion, every run |
| Clock skew / insertion (plan) | 30 ps / 300 ps | 25.3 ps / 293.4 ps | `check_clock` |
| Clock-path transition | 84 ps | 73.1 ps clk, 40.3 ps pclk (SS) | `check_clock_slew` |
| DRC, LVS | clean | clean (stock rule classes only) | sign-off |
| Coverage, mutants | 90%; 85% and 70% | 99.8% lines, 99.4% branches; 90.0% and 100% | sign-off |
| Power | none set | 62.9 mW on the workload (estimate) | sign-off |

The die-area goal stands in `signoff/pending` with its figure and cause.
The bank (16.72 x 84.0 um) stands upright, so every 4:1 die that holds it
has a core at least 84.24 um tall, and the frozen RTL's 12,141 um2 of cells
and macros then start at 41.2% at best. Turning the bank is ruled out by
the fixed gate direction of the FinFET process and by its M4 pins, and the
design is not padded (specification, section 11.1).

The block is flat, so there is no flat timing across a hierarchy to run.
ASAP7 has no antenna rules, so the antenna check has nothing to judge.
Other open points:

* The proof of the arithmetic (specification, section 1.4) leaves only
  ring algebra: the sum of the proved row equalities and, for the
  requantizer, the distributive law. The rows, counter levels, registers
  and final adders are proved or enumerated, and the netlist is proved
  equal to the RTL. The saturation counter and the saturation test are
  proved against the arithmetic in CI.
* Mutants that survive the sign-off's bench: bit 12 of the frame count's
  synchronizer, whose catching run `frames` takes 72 s against the bench's
  budget of 40 s for all runs (`runs/r16_frame_count.rst`), and the upper
  bits of the saturation counts, which the bench's frames cannot reach in
  that budget. The formal proof covers the counts' width and carry, and run
  `fullsize` (`make -f tests/tests.mk bench-long`) takes both counts past
  2^26. At the sign-off's default mutant seed the bench passes the bars;
  at seed 3 it catches 25 of 30, one under the bar
  (`runs/r18_release_1_2.rst`, section 6).
* Hold at FF has 8.3 ps of margin, and the design relies on the fakeram
  holding its read data while not enabled (`doc/integration.rst`).
* The crossing of the saturation counts assumes a pclk period below about
  360 clk periods, and `rst_n` now lasts two pclk cycles at least
  (`doc/interface.rst`, section 6.1).

## Release 1.2

Release 1.2 is the functional ECO of `runs/r18_release_1_2.rst`. Its
inputs are kept as follows: `make` rebuilds the layout of release 1.1 from
that release's commit `f8abb58`, read from git (`git archive`), whose RTL
and scripts stay as they were, and checks that its final DEF comes back
byte for byte. The RTL of this checkout is synthesized, `eco/derive.py`
takes the patch from that netlist, and the stages of `eco/` place, clock,
chain, repair and route it on the rebuilt layout. `LAYOUT=scratch` lays the
same RTL out from scratch instead, as CI does through placement.

* SAT1 and SAT2 count, per frame, the pass-1 and pass-2 entries whose
  rounded value lies outside -128..127 before the clamp. They are checked
  against the model in the testbench's twelve runs, and their counter and
  test are proved formally in CI.
* The patch adds 5,396 cells and 324 flops, routes 6,733 nets again,
  swaps the threshold flavour of 90 start cells and moves none.
* The sign-off's `[frozen]` check keeps ports, placement, pins, pin order
  and outline, and its equivalence check proves the patched netlist equal
  to the resynthesized RTL.
* Every target that release 1.1 meets is met again, and the hand-off views
  were rewritten and read back.
* A review of the changed specification gave six findings, among them the
  longer `rst_n`, in `doc/design_review.rst`.

From a fresh clone of `fb56ca4` with an empty build folder (run 30):

* `make signoff SIGNOFF_FLAGS=--record` rebuilt the layout of release 1.1
  with its final DEF unchanged, laid the patch on it with the final DEF of
  runs 28 and 29, gave SIGNOFF OPEN (30 passed, the die-area goal open) and
  renewed `runs/signoff.csv`, and every project check passed.
* `make handoff` wrote every view, equal to the committed ones, `make
  read-views` passed every step (largest gap to the layout 1.02 ps at SS
  and 0.48 ps at FF), and `make read-views-fails` failed on each damaged
  input.
* `signoff run signoff/cvf.toml --release` gave SIGNOFF FAIL: 31 checks
  passed, the lock and the record among them, and the die-area goal
  failed, since nothing may stay open at a release.

Commit `cd8099d`, after run 30, adds test frames that catch one of the
mutants that survived run 30; the later commits change documents and run
records.

## Release 1.1

Release 1.1 is commit `f8abb58`, and it stays buildable from that commit,
from which release 1.2 rebuilds it as the start of its ECO. It keeps the
layout of release 1.0 and changes its timing views and records. The commits
after it up to `2b500e4` change the README and the run records, and share
repeated code of the read-back, its damaged views and `check_clock`, which
give the same results. From a fresh clone of that commit with an empty
build folder (run 26, `runs/r17_release_1_1.rst`):

* `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF OPEN (29 passed, the
  die-area goal open, the record not compared) with the figures of run 24,
  and every project check passed. The final DEF equals that of run 24 byte
  for byte.
* `make handoff` wrote every view, and `make read-views` and `make
  read-views-fails` passed.
* `signoff run signoff/cvf.toml --release` gave SIGNOFF FAIL: 30 checks
  passed, the lock and the record among them, and the die-area goal
  failed, since nothing may stay open at a release.

Changed since release 1.0:

* Every arc of the timing views holds the block's own derate, and the top
  sets none on the instance (integration notes, section 1). The
  clock-to-output and clock tree arcs, which the writer gives without
  derate, are scaled by the derated over underated arrival measured on the
  layout (1.05 late, 0.95 early).
* The resets have recovery and removal arcs with the clock latency inside.
* Mode shift has timing views of its own (`cvf_shift_SS.lib`,
  `cvf_shift_FF.lib`), committed and compared by the sign-off.
* `make read-views` times the top with no derate, in both modes at both
  corners, resets included, and again in mode func with 20 fF on every
  output and 40 ps at every input. Every port lies within -1.18 and
  +0.13 ps of the layout's slack, where the views of release 1.0 read up to
  24.02 ps optimistic and fail with 176 misses a corner.
* `check_clock` decides a missing tree by structure instead of a load count.
* The run table names the RTL and flow commits of every run.
* The frame-count mutant had a second attempt (`runs/r16_frame_count.rst`).

Open: the die-area goal (31,371.5 um2 against 24,600 um2, set by the bank
height), and the frame-count mutant, whose catching run takes 72 s against
the bench's 40 s.

## Release 1.0

Release 1.0 is commit `9a5fcdc`. The commits after it change only run
records, documents, one comment, the recorded sign-off figures, the
arithmetic checks, which gained the sum of the Booth rows and run in CI,
and the way the project's checks open a layout, which gives the same
figures. From a
fresh clone of that commit with an empty build folder:

* `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF OPEN (29 passed, the
  die-area goal open) and renewed `runs/signoff.csv`, and every project
  check passed.
* `make handoff` wrote every view below.
* `signoff run signoff/cvf.toml --release` gave SIGNOFF FAIL: 30 checks
  passed, the record among them, and the die-area goal failed, since
  nothing may stay open at a release.

Closed in this release: the plan's clock budgets, the clock-path
transition limit, the shared prefix adder, the tree and adder proofs, a
planted fault for each of the project's own checks, and the committed
abstract and timing views. Open: the die-area goal (31,371.5 um2 against
24,600 um2, set by the bank height), and the surviving frame-count mutant.

`make handoff` rebuilds the views for the NPU top from the layout in
`build/cvf`: GDS, LEF abstract, Liberty at SS and FF, the routed netlist
with its chain list, SPEF at both corners, the constraints of both modes,
the stage and fanout reports and the clock arrival at the registers.
`make views` copies the abstract and the timing views into `views/`, where
they are committed and compared by the sign-off, and `make read-views`
reads them back as the top would.

## RTL freeze

The RTL was frozen at commit `ecd938c`. Its synthesis gives 45,003 cells and
7,839 registers, with 6,523 um2 of standard cells and 5,618 um2 of macros.
One change came after the freeze, from a review finding: the prefix adder
that `cvf_dot9` and `cvf_requant` each wrote out is one module
(`cvf_prefix_adder`), which gives the same netlist but for instance names.
A later RTL change needs a reason from a report, a review or a failing
test, named in its commit.

Release 1.2 changed the RTL for the saturation counts it adds (commits
`f4b8ea8`, `0964f03` and `c0a576b`): the new modules `cvf_sat_count`,
`cvf_sat_acc` and `cvf_saturation`, the saturation test's own copies of the
shift in both passes, the carried lanes beside the spatial pass's token,
and SAT1 and SAT2 in the register file. Its synthesis gives 47,744 cells
and 8,163 registers.

## Building and testing

The test command is `make ci`. It runs the sign-off's function checks
(lock, design, bench, coverage, mutants), the flow from scratch through
detailed placement with its gate and floorplan checks, the early sign-off run on the
placed layout, the equivalence proof of the placed netlist, and the
arithmetic and unit checks. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds everything from a clean checkout to GDS and the
hand-off views, the layout of release 1.1 from its commit and the ECO on
it included, runs `signoff run signoff/cvf.toml` and then the project's
own checks (`scripts/checks.mk` and the floorplan check). It needs the git
history of the checkout. Build results go
to `build/`, which may be a link to a cache folder. The layout runs at
eight threads (`THREADS`), the count at which its runs repeat exactly.
`make -f tests/arith/arith.mk arith-check arith-formal-tree` runs every
check of the arithmetic, the requantizer's Booth proof (three minutes)
among them.

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also needs the synthesis, layout, simulation
and equivalence tools listed with their versions in `tools/README.rst`,
OpenROAD and KLayout for pictures and the GDS merge, Verilator, Icarus,
Yosys with SBY and Z3, and Python 3 with NumPy. The ASAP7 platform is read
from `$FLOW_HOME`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` simulation models of the SRAMs and clock gate |
| `tb/`, `tests/` | top-level testbench, generated cases, unit benches, arithmetic proofs, scan and X checks |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | constraints by mode (func, shift) |
| `flow/` | layout scripts, one per stage |
| `eco/` | the functional ECO of release 1.2: patch derivation and its stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `views/` | committed LEF abstract and SS and FF timing views of both modes (generated) |
| `tools/` | everything that names the tools, with versions |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout picture, recorded sign-off figures |
