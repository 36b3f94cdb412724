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

Release 1.4 signs off the derivative `cvf_split` and leaves the layouts of
both levels as released in 1.3.

* `cvf_split` is signed off: **SIGNOFF PASS** and `--release` PASS, at
  commit `ef57448` in run 37 (`runs/r20_release_1_4.rst`). Sign-off's own
  power and IR checks run under the derivative's limits, which give the
  macro power of fakeram_256x64 alone.
* `cvf` is not signed off. It ends **SIGNOFF OPEN** with every check
  passed but the specification's die-area goal, which stands in
  `signoff/pending` with its figure and cause: no outline that holds the
  upright 256 x 128 bank can meet it. That cause also rules out the 53%
  starting utilization. Its `--release` fails on that row alone.

The project's own checks all pass on both levels. The figures below come
from the run that the last column names. Run 37 is `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit `ef57448` with an empty
build folder, which rebuilt the layouts of runs 30 and 35 byte for byte.
Figures that depend on the fakeram views, which are typical only, are
estimates: timing through the SRAMs, power and IR drop.

| Target | Required | cvf | cvf_split | From |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 841.75 ps | setup slack +7.3 ps | setup slack +1.0 ps | sign-off, run 37 |
| Hold at FF (and SS) | met | +8.3 ps (FF), +29.1 ps (SS) | +8.5 ps (FF), +32.0 ps (SS) | sign-off, run 37 |
| Mode shift, 100 MHz | met | setup +904 ps, hold +8.3 ps | setup +774 ps, hold +8.5 ps | sign-off, run 37 |
| Port budgets (337, 379 ps, APB 5 ns) | met | met, port skew at most 13.9 ps (FF) | met, port skew at most 8.3 ps (FF) | sign-off, run 37 |
| Result rate | at least 1,768 per 1,000 cycles | 3,409 | 3,409 | testbench workload, run 37 |
| Placed cells | about 50,000 | 58,500 | 54,590 | sign-off, run 37 |
| Outline | 4:1, north/south/west pins | 354.24 x 88.56 um, kept by the ECO | 311.04 x 77.76 um | sign-off and `check_floorplan`, run 37 |
| Die area (goal) | at most 24,600 um2 | 31,371.5 um2 (open) | 24,186.5 um2 | sign-off, run 37 |
| Starting utilization | 53% | 42.4% of the core (missed) | 55.4% | synthesis and `check_floorplan`, run 37 |
| Signal layers | M1 to M7 | none above M7 | none above M7 | sign-off routing, run 37 |
| Static IR drop | 3% per rail | 2.50% VDD, 1.62% VSS (estimate) | 2.17% VDD, 1.63% VSS (estimate) | sign-off, run 37 |
| SLVT share | at most 35% | 30.6% | 33.0% | `check_slvt`, run 37 |
| Worst path of each rank | 75% to 100% of the period | 91.1% to 94.3% | 89.1% to 95.4% | `check_stages`, run 37 |
| Sinks per flop of either pass | at most 24 | at most 23 | at most 23 | `check_fanout`, run 37 |
| Bank read to line write | at most 9 cycles | 6 at four lanes | 6 at four lanes | RTL assertion, every run |
| Line read to output register | at most 10 cycles | 6 at four lanes | 6 at four lanes | RTL assertion, every run |
| Clock skew / insertion (plan) | 30 ps / 300 ps | 25.3 ps / 293.4 ps | 25.8 ps / 274.4 ps | `check_clock`, run 37 |
| Clock-path transition | 84 ps | 73.1 ps clk, 40.3 ps pclk (SS) | 65.3 ps clk, 40.3 ps pclk (SS) | `check_clock_slew`, run 37 |
| DRC, LVS | clean | clean (stock rule classes only) | clean (stock rule classes only) | sign-off, run 37 |
| Coverage, mutants | 90%; 85% and 70% | 99.8% lines, 99.4% branches; 93.3% and 100% | 99.8% lines, 99.4% branches; 93.3% and 100% | sign-off, run 37 |
| Power | none set | 62.9 mW on the workload (estimate) | 69.1 mW on the workload (estimate) | sign-off, run 37 |

The split costs power. The limits give 2.0 mW for each fakeram_256x64 and,
for `cvf`, 3.5 mW for each fakeram_256x128, so 16.0 mW for the
derivative's eight macros against 15.0 mW for the six of `cvf`. With the
macros' own Liberty power, sign-off reads 42.9 against 35.3 mW of macro
power, 6.2 mW more on the whole block. The derivative's IR drop on VDD is
lower (2.17% against 2.50%), because its assumed M8 straps lie inside the
core (integration notes, section 10.4).

The bank of `cvf` (16.72 x 84.0 um) stands upright, so every 4:1 die that
holds it has a core at least 84.24 um tall, and the RTL's cells and macros
then start at about 42% at best. Turning the bank is ruled out by the fixed
gate direction of the FinFET process and by its M4 pins, and the design is
not padded (specification, section 11.1).

The blocks are flat, so there is no flat timing across a hierarchy to run.
ASAP7 has no antenna rules, so the antenna check has nothing to judge.
Other open points:

* The derivative's setup margin at SS is thin: 1.0 ps. The worst rank is
  pass 2 rank A, from `u_line1.u_macro/rd_out`, at 95.4% of the period.
* Hold at FF has 8.3 ps (`cvf`) and 8.5 ps (`cvf_split`) of margin, and the
  design relies on the fakeram holding its read data while not enabled
  (`doc/integration.rst`).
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
* From some random start states in sign-off's simulator, the checks of the
  saturation count fire before any reset, since their gate starts at a
  random value, and one step of test `resets` sees `res_valid` high while
  both resets are low (`runs/r20_release_1_4.rst`, section 6). The
  sign-off's runs pass.
* The project's simulator exceeds the bench's CPU budget of 40 s on a
  loaded machine; sign-off's simulator takes about 17 s.
* The crossing of the saturation counts assumes a pclk period below about
  360 clk periods, and `rst_n` lasts two pclk cycles at least
  (`doc/interface.rst`, section 6.1).

## Release 1.4

Release 1.4 is commit `ef57448` (`runs/r20_release_1_4.rst`). It changes no
layout, and the commits after it change only the README, the run records
and the recorded sign-off figures.

* `signoff/cvf_split.toml` includes the derivative's own limits,
  `signoff/cvf_split.limits.toml`, which equal those of `cvf` but give the
  macro power of fakeram_256x64 alone (2.0 mW each, 16.0 mW for the
  eight). Sign-off's power and IR checks now run on the derivative.
* Every power-on and reset pulse of the testbench lasts at least the
  interface minimum of its reset, and the tests at the minimum pulse at
  it. All twelve tests now pass in four states, where eleven failed.
* The collision check of the SRAM wrappers judges only edges after the
  core's reset has been applied and released. The netlists are unchanged,
  and two planted faults show the check still firing.
* `doc/design_review.rst`, section 7, lists the three cases.

From a fresh clone of `ef57448` with an empty build folder (run 37):

* `make signoff SIGNOFF_FLAGS=--record` rebuilt the final DEFs of
  release 1.1 (sha256 3df5a2bca214), release 1.2 (41713bdaa436) and
  `cvf_split` (4df05447ba6c) byte for byte. `cvf_split` gave SIGNOFF PASS
  (30 passed) and renewed `runs/signoff.csv`. The sign-off of `cvf` first
  failed its faults check on a full disk; run again in the same clone
  after space was freed, it gave SIGNOFF OPEN (30 passed, the die-area
  goal open). Every project check passed on both levels.
* `make handoff` wrote every view of both levels, equal to the committed
  ones. `make read-views` passed every step, with the largest gap to the
  layout 1.02 ps at SS and 0.48 ps at FF on `cvf` and 0.52 ps and 0.42 ps
  on `cvf_split`, and `make read-views-fails` failed on each damaged input
  on both levels.
* `signoff run signoff/cvf_split.toml --release` gave SIGNOFF PASS (31
  passed, the lock and the record among them). `signoff run
  signoff/cvf.toml --release` gave SIGNOFF FAIL (31 passed) with only the
  die-area goal failed.

Releases 1.1 to 1.3 stay buildable: `make` rebuilds release 1.1 from its
commit, and the layouts of releases 1.2 and 1.3 come back byte for byte
from this checkout.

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

Release 1.4 changes the three SRAM wrappers, which take the core's
synchronized reset for their collision check, and their instances in
`rtl/cvf.sv` (commit `bbe2db4`). Synthesis removes the check's flag, and
both levels' netlists are byte for byte those of release 1.3.

## Building and testing

The test command is `make ci`. It runs, for `cvf` and then for
`cvf_split`, the sign-off's function checks (lock, design, bench,
coverage, mutants), the flow from scratch through detailed placement with
its placed-layout and floorplan checks and their failing inputs, the early
sign-off run on the placed layout and the equivalence proof of the placed
netlist, and once the arithmetic and unit checks. `.ci/run` installs what
it needs and calls it; with an empty HOME it passed on `e8e9eb4` (14 of 14
steps, 1,960 s), the commit before the one that records this.

`make signoff` rebuilds both levels from a clean checkout to GDS and the
hand-off views, one after the other: for `cvf` the layout of release 1.1
from its commit and the ECO on it, for `cvf_split` its layout from scratch.
For each it runs `signoff run signoff/LEVEL.toml` and then the project's
own checks (`scripts/checks.mk` and the floorplan check). `make handoff`,
`make views`, `make read-views` and `make read-views-fails` also act on
both levels, and `LEVEL=cvf` or `LEVEL=cvf_split` on the command line
takes one. `make signoff` needs the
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
| `signoff/` | sign-off configurations of both levels, locked limits, open items |
| `views/` | committed LEF abstract and SS and FF timing views of both modes (generated); `views/cvf_split/` those of the derivative |
| `tools/` | everything that names the tools, with versions |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout picture, recorded sign-off figures |
