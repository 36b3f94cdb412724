# Bremen-CVF

Bremen-CVF is the separable 4-D cost-volume filter of an optical-flow NPU,
built as one flat ASAP7 block (level `cvf`) at 1.188 GHz with six SRAM
macros. It filters a volume of up to 960 x 540 positions, each a 9 x 9
window of INT8 matching costs, with a learned 3 x 3 convolution over the
displacement axes and a 3 x 3 convolution over the spatial axes, and returns
requantized INT8 results on a 32-bit valid/ready stream. Four lanes per pass
retire four entries a cycle. The derivative `cvf_split` is the same design
with each displacement bank built from two 256 x 64 SRAMs, on a smaller 4:1
outline, and integration uses one of the two levels. The block specification
describes the design (the derivative in its section 13), the interface
specification gives the ports, registers and resets, and the integration
notes hold what the NPU top needs. All three are in `doc/`.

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

## 1. Status

Release 1.4 signs off the derivative `cvf_split` and leaves the layouts of
both levels as released in 1.3.

* `cvf_split` is signed off. It gave **SIGNOFF PASS** and `--release` PASS
  at commit `ef57448` in run 37 (run record r20). Sign-off's own power and
  IR checks run under the derivative's limits, which give the macro power
  of fakeram_256x64 alone.
* `cvf` is not signed off. It ends **SIGNOFF OPEN** with every check
  passed but the specification's die-area goal, which stands in
  `signoff/pending` with its figure and cause. No outline that holds the
  upright 256 x 128 bank can meet it. That cause also rules out the 53%
  starting utilization. Its `--release` fails on that row alone.

What releases 1.0 to 1.4 changed, and the runs that released them, are
described in the Release history.

### 1.1 Targets

The project's own checks all pass on both levels. The figures below come
from the run that the last column names. Run 37 is `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit `ef57448` with an empty
build folder, which rebuilt the layouts of runs 30 and 35 byte for byte.
Timing through the SRAMs, power and IR drop depend on the fakeram views,
which are typical only, so their figures are estimates.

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

### 1.2 Open items

The blocks are flat, so there is no flat timing across a hierarchy to run.
ASAP7 has no antenna rules, so the antenna check has nothing to judge.
The other open points are listed below.

* The derivative's setup margin at SS is thin, at 1.0 ps. The worst rank
  is pass 2 rank A, from `u_line1.u_macro/rd_out`, at 95.4% of the period.
* Hold at FF has 8.3 ps (`cvf`) and 8.5 ps (`cvf_split`) of margin, and the
  design relies on the fakeram holding its read data while not enabled
  (integration notes, section 8).
* The proof of the arithmetic (specification, section 1.4) leaves only
  ring algebra, which is the sum of the proved row equalities and, for the
  requantizer, the distributive law. The rows, counter levels, registers
  and final adders are proved or enumerated, and the netlist is proved
  equal to the RTL. The saturation counter and the saturation test are
  proved against the arithmetic in CI.
* Two mutants survive the sign-off's bench on both levels. One is bit 12
  of the frame count's synchronizer, whose catching run `frames` takes
  72 s against the bench's budget of 40 s for all runs (run record r16).
  The other is bit 26 of the pass-2 saturation count, which the bench's
  frames cannot reach in that budget. The formal proof covers the counts'
  width and carry, and run `fullsize` (`make -f tests/tests.mk bench-long`)
  takes both counts past 2^26. At the sign-off's default mutant seed the
  bench passes the bars, and at seed 3 it catches 25 of 30, one under the
  bar (run record r18, section 6).
* From some random start states in sign-off's simulator, the checks of the
  saturation count fire before any reset, since their gate starts at a
  random value, and one step of test `resets` sees `res_valid` high while
  both resets are low (run record r20, section 6). The sign-off's runs
  pass.
* The project's simulator exceeds the bench's CPU budget of 40 s on a
  loaded machine, while sign-off's simulator takes about 17 s.
* The crossing of the saturation counts assumes a pclk period below about
  360 clk periods, and `rst_n` lasts two pclk cycles at least (interface
  specification, section 6.1).

The RTL is frozen, and a later change needs a reason from a report, a
review or a failing test, named in its commit. The changes made since the
freeze are listed in the Release history, section 2.

## 2. Building and testing

### 2.1 Tests

The test command is `make ci`. It runs, for `cvf` and then for
`cvf_split`, the sign-off's function checks (lock, design, bench,
coverage, mutants), the flow from scratch through detailed placement with
its placed-layout and floorplan checks and their failing inputs, the early
sign-off run on the placed layout and the equivalence proof of the placed
netlist, and once the arithmetic and unit checks. `.ci/run` installs what
it needs and calls it. With an empty HOME it passed on `e8e9eb4` (14 of 14
steps, 1,960 s), the commit before the one that records this.

`make -f tests/arith/arith.mk arith-check arith-formal-tree` runs every
check of the arithmetic, the requantizer's Booth proof (three minutes)
among them.

### 2.2 Build and sign-off

`make signoff` lays both levels out from the RTL of a clean checkout to GDS
and the hand-off views, one after the other. CI runs the same stages
through placement. For each level
`make signoff` runs `signoff run signoff/LEVEL.toml` and then the project's
own checks (`scripts/checks.mk` and the floorplan check). `make handoff`,
`make views`, `make read-views` and `make read-views-fails` also act on
both levels, and `LEVEL=cvf` or `LEVEL=cvf_split` on the command line
takes one. Build
results go to `build/`, which may be a link to a cache folder. The layout
runs at eight threads (`THREADS`), the count at which its runs repeat
exactly.

`make handoff` rebuilds the views for the NPU top from the layout in
`build/cvf`: GDS, LEF abstract, Liberty at SS and FF, the routed netlist
with its chain list, SPEF at both corners, the constraints of both modes,
the stage and fanout reports and the clock arrival at the registers.
`make views` copies the abstract and the timing views into `views/`, where
they are committed and compared by the sign-off, and `make read-views`
reads them back as the top would.

### 2.3 Earlier releases

Release 1.4 can be rebuilt from its commit `ef57448` in a worktree of its
own, which shares the git history that `make signoff` needs and starts
with an empty build folder.

```
git worktree add ../cvf-1.4 ef57448 && cd ../cvf-1.4 && make signoff
```

Releases 1.1 to 1.3 stay buildable. `make` rebuilds release 1.1 from its
commit, and the layouts of releases 1.2 and 1.3 come back byte for byte
from this checkout.

### 2.4 Tools

The project needs the `signoff` command, which is its sign-off, and only
SIGNOFF PASS is signed off. It also needs the synthesis, layout, simulation
and equivalence tools listed with their versions in `tools/` (Tools,
section 1), OpenROAD and KLayout for pictures and the GDS merge, Verilator,
Icarus, Yosys with SBY and Z3, and Python 3 with NumPy. The ASAP7 platform
is read from `$FLOW_HOME`.

## 3. Layout of the repository

The repository holds the folders below.

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/split/` the bank wrapper of `cvf_split`; `rtl/models/` simulation models of the SRAMs and clock gate |
| `tb/`, `tests/` | top-level testbench, generated cases, unit benches, arithmetic proofs, scan and X checks |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | constraints by mode (func, shift) |
| `flow/` | layout scripts, one per stage; `flow/split/` the floorplan and settings of `cvf_split` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both levels, locked limits, open items |
| `views/` | committed LEF abstract and SS and FF timing views of both modes (generated); `views/cvf_split/` those of the derivative |
| `tools/` | everything that names the tools, with versions |
| `doc/` | specification, interface, design review, integration notes, release history (`doc/releases.rst`) |
| `runs/` | run table, run records, layout picture, recorded sign-off figures |
