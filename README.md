# Bremen-CVF

Bremen-CVF is the separable 4-D cost-volume filter of an optical-flow NPU,
built as one flat ASAP7 block (level `cvf`) at 1.188 GHz with six SRAM
macros. It filters a volume of up to 960 x 540 positions, each a 9 x 9
window of INT8 matching costs, with a learned 3 x 3 convolution over the
displacement axes and a 3 x 3 convolution over the spatial axes, and returns
requantized INT8 results on a 32-bit valid/ready stream. Four lanes per pass
retire four entries a cycle. The derivative `cvf_split` is the same design
with each displacement bank built from two 256 x 64 SRAMs, on a smaller 4:1
outline, and integration uses one of the two levels. The specification is
`doc/plan.rst` (the derivative in section 13), the ports, registers and
resets are in `doc/interface.rst`, and `doc/integration.rst` holds the
notes for the NPU top.

![cvf by unit, 354 x 89 um](runs/cvf_layout.png)

The picture shows the final layout of `cvf` in release 1.2 (runs 28 to
30, rebuilt unchanged in run 35), with the routing hidden (`make picture`).
Cells are coloured by unit, the saturation counts of release 1.2 in dark
purple, clock-tree and repair buffers are grey, and the two displacement
banks and four line SRAMs are outlined. West of bank A lie the register
file, the sequencer and part of the displacement lanes and slice window.
Between the banks lie the rest of pass 1, the loader, part of the spatial
lanes and the packer, and east of line SRAMs 0 and 1 the spatial lanes and
the crossbar. The routed view is `runs/cvf_routed.png`, and the
derivative's layout is `runs/cvf_split_layout.png` (routed:
`runs/cvf_split_routed.png`).

## Status

Release 1.3 adds the derivative `cvf_split` and leaves `cvf` as released
in 1.2. Neither level is signed off.

* `cvf` ends **SIGNOFF OPEN**: every check passed but the specification's
  die-area goal, which no outline that holds the upright 256 x 128 bank can
  meet. That cause also rules out the 53% starting utilization.
* `cvf_split` meets the die-area goal and the starting utilization and
  ends **SIGNOFF OPEN**: every check passed but sign-off's power and IR
  checks, which stop before they run, because the specification's limits
  also name the power of a fakeram_256x128, which the derivative does not
  hold. Both stand in `signoff/pending` as `tool:` rows. `make power-standin
  LEVEL=cvf_split` runs the same two checks with the limits less that
  entry, and they pass there; those figures stand in the table.

The project's own checks all pass on both levels. The figures below are
those of run 35 unless the last column says otherwise: `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit `3a009da` with an empty
build folder (`runs/r19_release_1_3.rst`). Figures that depend on the
fakeram views, which are typical only, are estimates: timing through the
SRAMs, power and IR drop.

| Target | Required | cvf | cvf_split | From |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 841.75 ps | setup slack +7.3 ps | setup slack +1.0 ps | sign-off |
| Hold at FF (and SS) | met | +8.3 ps (FF), +29.1 ps (SS) | +8.5 ps (FF), +32.0 ps (SS) | sign-off |
| Mode shift, 100 MHz | met | setup +904 ps, hold +8.3 ps | setup +774 ps, hold +8.5 ps | sign-off |
| Port budgets (337, 379 ps, APB 5 ns) | met | met, port skew 13.9 ps at SS | met, port skew 8.3 ps at SS | sign-off |
| Result rate | at least 1,768 per 1,000 cycles | 3,409 | 3,409 | testbench workload |
| Placed cells | about 50,000 | 58,500 | 54,590 | sign-off |
| Outline | 4:1, north/south/west pins | 354.24 x 88.56 um, kept by the ECO | 311.04 x 77.76 um | sign-off, `check_floorplan` |
| Die area (goal) | at most 24,600 um2 | 31,371.5 um2 (open) | 24,186.5 um2 | sign-off |
| Starting utilization | 53% | 42.4% of the core (missed) | 55.4% | synthesis, `check_floorplan` |
| Signal layers | M1 to M7 | none above M7 | none above M7 | sign-off routing |
| Static IR drop | 3% per rail | 2.50% VDD, 1.62% VSS (estimate) | 2.17% VDD, 1.63% VSS (estimate) | sign-off; stand-in for cvf_split |
| SLVT share | at most 35% | 30.6% | 33.0% | `check_slvt` |
| Worst path of each rank | 75% to 100% of the period | 91.1% to 94.3% | 89.1% to 95.4% | `check_stages` |
| Sinks per flop of either pass | at most 24 | at most 23 | at most 23 | `check_fanout` |
| Bank read to line write | at most 9 cycles | 6 at four lanes | 6 at four lanes | RTL assertion, every run |
| Line read to output register | at most 10 cycles | 6 at four lanes | 6 at four lanes | RTL assertion, every run |
| Clock skew / insertion (plan) | 30 ps / 300 ps | 25.3 ps / 293.4 ps | 25.8 ps / 274.4 ps | `check_clock` |
| Clock-path transition | 84 ps | 73.1 ps clk, 40.3 ps pclk (SS) | 65.3 ps clk, 40.3 ps pclk (SS) | `check_clock_slew` |
| DRC, LVS | clean | clean (stock rule classes only) | clean (stock rule classes only) | sign-off |
| Coverage, mutants | 90%; 85% and 70% | 99.8% lines, 99.4% branches; 93.3% and 100% | 99.8% lines, 99.4% branches; 93.3% and 100% | sign-off |
| Power | none set | 62.9 mW on the workload (estimate) | 69.1 mW on the workload (estimate) | sign-off; stand-in for cvf_split |

The split costs power: the limits add 2.0 mW for each fakeram_256x64 and
3.5 mW for each fakeram_256x128, 16.0 mW for the derivative's eight macros
against 15.0 mW for the six of `cvf`, and with the macros' own Liberty
power sign-off reads 42.9 against 35.3 mW of macro power, 6.2 mW more on
the whole block. Its IR drop on VDD is lower (2.17% against 2.50%), because
its assumed M8 straps lie inside the core (integration notes, section 10.4).
The derivative's setup margin at SS is thin, 1.0 ps.

The die-area goal of `cvf` stands in `signoff/pending` with its figure and
cause. The bank (16.72 x 84.0 um) stands upright, so every 4:1 die that
holds it has a core at least 84.24 um tall, and the RTL's cells and macros
then start at about 42% at best. Turning the bank is ruled out by the fixed
gate direction of the FinFET process and by its M4 pins, and the design is
not padded (specification, section 11.1). Up to release 1.2 this README
gave 91.3% to 93.8% for the ranks of `cvf`, which were release 1.1's
figures; `check_stages` reads 91.1% to 94.3% on its final layout.

The blocks are flat, so there is no flat timing across a hierarchy to run.
ASAP7 has no antenna rules, so the antenna check has nothing to judge.
Other open points:

* The proof of the arithmetic (specification, section 1.4) leaves only
  ring algebra: the sum of the proved row equalities and, for the
  requantizer, the distributive law. The rows, counter levels, registers
  and final adders are proved or enumerated, and the netlist is proved
  equal to the RTL. The saturation counter and the saturation test are
  proved against the arithmetic in CI.
* Mutants that survive the sign-off's bench on both levels: bit 12 of the
  frame count's synchronizer, whose catching run `frames` takes 72 s
  against the bench's budget of 40 s for all runs
  (`runs/r16_frame_count.rst`), and bit 26 of the pass-2 saturation count,
  which the bench's frames cannot reach in that budget. The formal proof
  covers the counts' width and carry, and run `fullsize` (`make -f
  tests/tests.mk bench-long`) takes both counts past 2^26. At the sign-off's
  default mutant seed the bench passes the bars; at seed 3 it catches 25 of
  30, one under the bar (`runs/r18_release_1_2.rst`, section 6).
* The four-state run of test `regs` reads STATUS as unknown after power-on,
  because the testbench's power-on `rst_n` (five clk edges) is shorter than
  the interface specification's minimum of 4 clk and 2 pclk cycles
  (`runs/r19_release_1_3.rst`, section 4). The testbench is locked for
  this release. The line SRAM wrapper's assertion `a_no_meet` is not gated
  by reset and fired at 0 ns in 2 of 8 runs from a random start state.
* Hold at FF has 8.3 ps (`cvf`) and 8.5 ps (`cvf_split`) of margin, and the
  design relies on the fakeram holding its read data while not enabled
  (`doc/integration.rst`).
* The crossing of the saturation counts assumes a pclk period below about
  360 clk periods, and `rst_n` lasts two pclk cycles at least
  (`doc/interface.rst`, section 6.1).

## Release 1.3

Release 1.3 is the derivative of `runs/r19_release_1_3.rst`. Only the bank
wrapper differs (`rtl/split/cvf_bank_sram.sv`, chosen by
`rtl/files_split.f`), and `make LEVEL=cvf_split` lays it out from scratch
in `build/cvf_split` with its own floorplan (`flow/split/`) and the stage
scripts of `cvf`. `signoff/cvf_split.toml` signs it off with the
specification's limits, the testbench and cases of `cvf`, and IR sources at
its own assumed M8 straps (`signoff/cvf_split.power.toml`, generated by
`make power-sources LEVEL=cvf_split`).

* The die of 311.04 x 77.76 um (272 rows) is the largest 4:1 die of a
  multiple of eight rows within the die-area goal. Its eight macros stand
  flush with the core's top or bottom edge on the 0.048 um grid of the M4
  pins, the halves of each bank in staggered columns, and no macro stands
  within 8.64 um in front of another's pins (`check_floorplan`).
* A review of the derivative's specification gave four findings besides
  the three cases that it had to answer, in `doc/design_review.rst`,
  section 6.
* The timing views of both levels are now written with gate inputs timed
  one by one, as sign-off times them (`tools/README.rst`); those of `cvf`
  changed and were read back with the same result as before.
* CI adds the derivative's function checks, flow through placement,
  floorplan and placed checks, early sign-off and equivalence.

From a fresh clone of `3a009da` with an empty build folder (run 35):

* `make signoff SIGNOFF_FLAGS=--record` took 46 minutes for both levels.
  It rebuilt the layout of release 1.1 with its final DEF unchanged, the
  ECO of release 1.2 with its final DEF unchanged (sha256 41713bdaa436),
  and the derivative with the final DEF of the working checkout (sha256
  4df05447ba6c). `cvf` gave SIGNOFF OPEN (30 passed, the die-area goal
  open) and `cvf_split` SIGNOFF OPEN (28 passed, power and IR open as tool
  rows), both renewed `runs/signoff.csv`, and every project check passed
  on both levels.
* `make LEVEL=cvf_split power-standin` passed power and IR (69.07 mW,
  2.17% VDD, 1.63% VSS), and `power-standin-fails` failed at an IR limit
  of 1%.
* `make handoff` wrote every view of both levels, equal to the committed
  ones. `make read-views` passed every step: the largest gap to the layout
  was 1.02 ps at SS and 0.48 ps at FF on `cvf`, and 0.52 ps and 0.42 ps on
  `cvf_split`. `make read-views-fails` failed on each damaged input on both
  levels.
* `signoff run signoff/cvf.toml --release` gave SIGNOFF FAIL: 31 checks
  passed, the lock and the record among them, and the die-area goal
  failed. `signoff run signoff/cvf_split.toml --release` gave SIGNOFF FAIL:
  29 checks passed, the record among them, and power and IR failed. Nothing
  may stay open at a release, so both fail.

The commits after `3a009da` change documents, run records, the reasons in
`signoff/pending` and the recorded figures. Three refactors follow: the die,
tap and pin set-up that both floorplans share moved into `flow/outline.tcl`,
each column of the derivative's floorplan became one list entry, and the
levels' build folders and file lists moved into `levels.mk`. Both
floorplans still write the same DEF, and `make -n` gives the same
commands.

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

Release 1.3 adds one RTL file, the derivative's bank wrapper
`rtl/split/cvf_bank_sram.sv` (commit `53dac11`), and changes none. The
derivative's synthesis gives 47,833 cells and 8,163 registers, with
6,871.4 um2 of standard cells and 5,617.9 um2 of macros.

## Building and testing

The test command is `make ci`. It runs, for `cvf` and then for
`cvf_split`, the sign-off's function checks (lock, design, bench,
coverage, mutants), the flow from scratch through detailed placement with
its placed-layout and floorplan checks and their failing inputs, the early
sign-off run on the placed layout and the equivalence proof of the placed
netlist, and once the arithmetic and unit checks. `.ci/run` installs what
it needs and calls it; with an empty HOME it passed on `3a009da` (14 of 14
steps, 1,516 s).

`make signoff` rebuilds both levels from a clean checkout to GDS and the
hand-off views, one after the other: for `cvf` the layout of release 1.1
from its commit and the ECO on it, for `cvf_split` its layout from scratch.
For each it runs `signoff run signoff/LEVEL.toml` and then the project's
own checks (`scripts/checks.mk` and the floorplan check). `make handoff`,
`make views`, `make read-views` and `make read-views-fails` also act on
both levels, and `LEVEL=cvf` or `LEVEL=cvf_split` on the command line
takes one. `make power-standin LEVEL=cvf_split` runs the power and IR
checks that sign-off cannot run on the derivative. `make signoff` needs the
git history of the checkout. Build results go to `build/`, which may be a
link to a cache folder. The layout runs at eight threads (`THREADS`), the
count at which its runs repeat exactly.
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
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/split/` the bank wrapper of `cvf_split`; `rtl/models/` simulation models of the SRAMs and clock gate |
| `tb/`, `tests/` | top-level testbench, generated cases, unit benches, arithmetic proofs, scan and X checks |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | constraints by mode (func, shift) |
| `flow/` | layout scripts, one per stage; `flow/split/` the floorplan and settings of `cvf_split` |
| `eco/` | the functional ECO of release 1.2: patch derivation and its stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both levels, the power stand-in, locked limits, open items |
| `views/` | committed LEF abstract and SS and FF timing views of both modes (generated); `views/cvf_split/` those of the derivative |
| `tools/` | everything that names the tools, with versions |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout picture, recorded sign-off figures |
