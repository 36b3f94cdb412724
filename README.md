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

The picture shows the final layout of `cvf` in release 1.7 (run 52), with
the routing hidden (`make picture`). Cells are coloured by unit,
clock-tree, repair and port buffers are grey, the two displacement banks
and four line SRAMs are outlined, the spare groups are marked in white
(squares for logic groups, diamonds for register groups), and the spare
cells that release 1.7 uses are marked in yellow beside the register file.
The register file, the sequencer and the loader lie between the banks, the
displacement lanes and slice window west of bank A, and the spatial lanes,
the packer and the crossbar east of bank B. The routed view is
`runs/cvf_routed.png`, and the derivative's layout is
`runs/cvf_split_layout.png` (routed: `runs/cvf_split_routed.png`).

## 1. Status

Release 1.8 is commit `9ef08f4`. Its layouts, views and hand-off files are
those of release 1.7, which `make signoff` rebuilds byte for byte. It
times the fall of each reset through to the port flops that it clears
(`check-reset-path`), which no timing session had followed, and finds that
the stream paths miss the interface specification's bound on both levels
(section 1.2). It also corrects and completes the interface specification
(sections 2.1 to 6.2) and the integration notes (sections 4, 7 and 9).

Release 1.7 (commit `f123a60`) defined STATUS bit 3, CORE_RESET, which
tells software that the core has been reset and has dropped the frame in
progress (interface specification, section 4.2). The change is made on the
metal layers alone, on the routed layouts of release 1.6, from four spare
flops and four spare gates of the register group beside the register file
on each level (specification, section 15). Every cell, fill cell and pin
is where release 1.6 put it, which sign-off's frozen check (`base_layers`,
`ports`, `pins`, `outline`) confirms on both levels against the release
1.6 DEFs, which `make signoff` rebuilds byte for byte first (cvf
5e51750f693c, cvf_split c2bf873f536a).

Neither level is signed off.

* `cvf_split` gives SIGNOFF PASS: in run 54, `signoff run --release` at
  commit `9ef08f4` gave **SIGNOFF PASS** (32 checks, lock, record, rebuilt,
  frozen and faults among them), after its record run on the same commit
  gave SIGNOFF PASS (31 checks). It is not signed off, since its `make
  signoff` fails on the project's reset-path check, on the two stream
  paths listed in section 1.2.
* `cvf` gives SIGNOFF OPEN: at commit `9ef08f4`, its record run ends
  **SIGNOFF OPEN** (30 checks passed) with only the specification's
  die-area goal open, which stands in `signoff/pending` with its figure and
  cause. No outline that holds the upright 256 x 128 bank can meet it. That
  cause also rules out the 53% starting utilization. Its `make signoff`
  also fails on the reset-path check's two stream paths.

Run 54 is a fresh clone of `3abc4f0` with an empty build folder. Its
`make signoff SIGNOFF_FLAGS=--record` of each level rebuilt every layout
with the DEFs above (release 1.7's change: a2c85b2362c5, 8da151c7c471) and
ran every project check, and all passed but the reset-path check, as
listed. Sign-off itself stopped at once, since it took the new open rows,
then keyed by level, for checks of its own; commit `95bcf8b` keys them
apart, and the record runs were made again in the same build on
`9ef08f4`, followed by the release run of `cvf_split` (run record r24,
section 7).

The RTL, testbench and model of release 1.6 stay as they are in `rtl/`,
`tb/` and `model/`, so that the stages rebuild release 1.6's layouts. The
change of release 1.7 is a description per level (`eco/cvf.txt`,
`eco/cvf_split.txt`), and the RTL, testbench and model changes are patches
in `eco/` that `make patched` applies to copies in `build/patched`, which
the design descriptions and sign-off read. What each release changed, and
the runs that released them, are described in the Release history.

### 1.1 Targets

The project's own checks pass on both levels, but for the reset-path
check's stream paths. The figures below come from run 54, `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit `3abc4f0` with an empty
build folder, made again on `9ef08f4` in the same build, and equal those
of run 52 (release 1.7), unless the last column says otherwise. Timing
through the SRAMs, power and IR drop depend on the fakeram views, which are
typical only, so their figures are estimates.

| Target | Required | cvf | cvf_split | From |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 841.75 ps | setup slack +2.9 ps | setup slack +15.7 ps | sign-off |
| Hold at FF (and SS) | met | +5.1 ps (FF), +27.3 ps (SS) | +6.5 ps (FF), +19.4 ps (SS) | sign-off |
| Mode shift, 100 MHz | met | setup +787 ps, hold +5.1 ps | setup +849 ps, hold +6.5 ps | sign-off |
| Port budgets (337, 379 ps, APB 5 ns) | met | met, port skew at most 18.5 ps (FF) | met, port skew at most 10.0 ps (FF) | sign-off |
| Reset fall to `vol_ready`, `res_valid` at SS (bound 400 ps less the port budget) | 63 ps, 21 ps | 729.1 ps, 741.1 ps (missed) | 638.3 ps, 783.7 ps (missed) | `check_reset_path` |
| Reset fall to `pready` at SS (bound 6 ns less the port budget) | 1 ns | 500.7 ps | 739.1 ps | `check_reset_path` |
| Result rate | at least 1,768 per 1,000 cycles | 3,409 | 3,409 | testbench workload |
| Workload power (release target) | 56.57 / 62.16 mW at most | 51.62 mW (estimate) | 56.38 mW (estimate) | sign-off |
| STATUS[3] CORE_RESET | as specified, on the metal layers alone | 8 spares of `regs`, 0 cells added, removed, resized or moved | 8 spares of `regs`, 0 cells added, removed, resized or moved | sign-off frozen, `check_spares` |
| Spare groups, cells | logic grid and register groups, about 1.2% | 33 + 6, 693 cells (1.2%) | 36 + 6, 744 cells (1.3%) | `check_spares` |
| Register to a complete logic group | at most 30 um | 28.1 um | 26.6 um | `check_spares` |
| Placed cells | about 50,000 | 56,430 | 56,484 | `check_slvt` |
| Outline | 4:1, north/south/west pins | 354.24 x 88.56 um | 311.04 x 77.76 um | sign-off and `check_floorplan` |
| Die area (goal) | at most 24,600 um2 | 31,371.5 um2 (open) | 24,186.5 um2 | sign-off |
| Starting utilization | 53% | 42.6% of the core (missed) | 55.6% | synthesis and `check_floorplan` |
| Signal layers | M1 to M7 | none above M7 | none above M7 | sign-off routing |
| Static IR drop | 3% per rail | 1.70% VDD, 1.42% VSS (estimate) | 1.29% VDD, 1.31% VSS (estimate) | sign-off |
| SLVT share | at most 35% | 33.1% | 32.9% | `check_slvt` |
| Worst path of each rank | 75% to 100% of the period | 90.2% to 95.4% | 89.0% to 94.5% | `check_stages` |
| Sinks per flop of either pass | at most 24 | at most 22 | at most 22 | `check_fanout` |
| Bank read to line write | at most 9 cycles | 6 at four lanes | 6 at four lanes | RTL assertion, every run |
| Line read to output register | at most 10 cycles | 6 at four lanes | 6 at four lanes | RTL assertion, every run |
| Clock skew / insertion (plan), macro pins behind their gates | 30 ps / 300 ps | 29.2 ps / 295.2 ps | 25.7 ps / 279.1 ps | `check_clock` |
| Clock-path transition | 84 ps | 65.0 ps clk, 47.0 ps pclk (SS) | 62.2 ps clk, 42.2 ps pclk (SS) | `check_clock_slew` |
| DRC, LVS | clean | clean (stock rule classes only) | clean (stock rule classes only) | sign-off |
| Coverage, mutants | 90%; 85% and 70% | 99.8% lines, 99.4% branches; 90.0% and 95.0% | 99.8% lines, 99.4% branches; 90.0% and 95.0% | sign-off |

The change of release 1.7 left the power of release 1.6 (51.62 and
56.38 mW) and its timing as they were, to the picosecond, and moved the
worst pclk clock-path transition by 0.2 ps on each level. The bank of
`cvf` (16.72 x 84.0 um) stands upright, so every 4:1
die that holds it has a core at least 84.24 um tall, and the RTL's cells
and macros then start at about 42% at best. Turning the bank is ruled out
by the fixed gate direction of the FinFET process and by its M4 pins, and
the design is not padded (specification, section 11.1).

### 1.2 Open items

The blocks are flat, so there is no flat timing across a hierarchy to run.
ASAP7 has no antenna rules, so the antenna check has nothing to judge.
The other open points are listed below.

* The fall of `rst_n` reaches `vol_ready` in 729.1 ps (`cvf`) and
  638.3 ps (`cvf_split`), and `res_valid` in 741.1 and 783.7 ps, at SS,
  against the 63 ps and 21 ps that the interface specification's bound of
  400 ps leaves beside the ports' budgets (section 6.1). `make signoff`
  fails on these four paths (`check-reset-path`), and they stand in
  `signoff/pending` as rows `reset_path_LEVEL_PORT`. No layout of the
  present structure can meet them: the synchronizer's clear arc alone takes
  about 60 ps and the port's output buffer about 50 ps, so no ECO or new
  layout was made. A beat may be transferred up to 1,066 ps (volume) and
  1,163 ps (result) after the fall, which can be the second edge after it
  (run record r24, sections 2 and 3). `pready` keeps its bound of 1 ns,
  which release 1.8 set, a tenth of the pclk period, after the delay had
  been measured (interface specification, section 6.2).
* The timing views carry no arc from a reset to an output: with the clear
  arcs enabled, the model writer also takes a false clocked path through
  the port flops' clear, which lengthened the clock-to-output arc of
  `vol_ready` from 463 to 699 ps in a trial view. The integration notes,
  section 4, give the delays instead (run record r24, section 4).
* The clock skew of `cvf` at the macro pins is 29.2 ps of the 30 ps
  allowed, and its insertion 295.2 ps of 300 ps (`check_clock`). Its hold
  at FF has 5.1 ps of margin (release 1.5: 6.5 ps).
* Release 1.7's change uses four spare flops and four spare gates a level,
  not the three flops and about seven gates foreseen: `cfg_valid`'s output
  has 152 ps (`cvf`) and 189 ps (`cvf_split`) of setup slack, below the
  200 ps of a tap, so a spare flop holds a copy of it (run record r23,
  section 1). The flag and the copy are functional flops on no scan chain;
  about 50 stuck-at faults (0.01%) are lost, a count of pins, since no ATPG
  has been run (specification, section 15.4).
* No `make signoff` ran uninterrupted from an empty build folder on the
  release commit `9ef08f4`: run 54 laid the layouts out in a fresh clone
  of `3abc4f0`, whose sign-off stopped at once on the keys of the open
  list, and made the sign-off runs and project checks again in that build
  on `9ef08f4`. The later commits change the documents, the keys of the
  open list and, in `847b6d1`, the reset-path check's script, which gives
  the same paths and figures (run record r24, section 7).
* The project's proof of a changed netlist against the patched RTL in one
  job is inconclusive. `make eco-equiv` proves it in two steps, through the
  synthesis of the patched RTL (run record r23, section 2).
* The kit's flop models race in Verilator, so the netlist runs of the
  locked and patched benches use plain flop models there; the patched bench
  ran on the changed netlists in the four-state simulator only (run record
  r23, section 6).
* The RTL of release 1.6 holds SCALE2 four times in each spatial lane, to
  keep every flop within 24 sinks on `cvf_split`. The form-only clean-up
  before it was proved equal to release 1.5 (`make equiv-rtl`), and the
  added copy by the requantizer's copies proof; the whole-design proof
  against release 1.5 ends undecided, since the added copy has no reset and
  no partner (run record r22, section 2).
* Seven paired-seed random runs of test `resets` fail in Verilator and
  pass in the project's simulator (run record r22, section 5). All seven
  are the simulator's lost reset fall; seed 20, which names `vol_ready`, is
  reduced to `tests/sim/seed20_vol_ready.sv` and run by
  `make -f tests/tests.mk lost-edge` (run record r23, section 4).
* The spare report's insertion cost rests on its own model of the driver,
  the wires and the distance (specification, section 14.5), and it judges
  data pins in mode func only. The change descriptions of release 1.7
  and of the rehearsal hold numbered cell and net names of one layout.
* The macro clock gates rest on the fakeram doing nothing and holding its
  read data in a cycle with no clock edge, as well as in a cycle with
  `ce_in` low (integration notes, section 8). The power figures rest on its
  view charging every clock edge.
* Bank A of each level is clocked more often than it is accessed, since
  the bank write term is a superset while `vol_ready` is high and no beat
  comes (release 1.5). No logic power change was made.
* The proof of the arithmetic (specification, section 1.4) leaves only
  ring algebra, which is the sum of the proved row equalities and, for the
  requantizer, the distributive law. The rows, counter levels, registers
  and final adders are proved or enumerated, and the netlist is proved
  equal to the RTL. The saturation counter and the saturation test are
  proved against the arithmetic in CI.
* Four mutants survive sign-off's bench on each level, as in release 1.5.
  Bit 12 of the frame count's synchronizer needs run `frames`, 72 s against
  the bench's budget of 40 s for all runs (run record r16). Bit 26 of the
  pass-2 saturation count is reached only by run `fullsize` (`make -f
  tests/tests.mk bench-long`). The reset term of the macro clock enable of
  bank A and of line SRAM 3, stuck at 0, cannot be seen by the top-level
  bench, since no access comes in reset; the SRAM unit bench of CI fails on
  it.
* In sign-off's simulator, test `resets` at bench seeds 6 and 7 sees
  `res_valid` high while both resets are low, where the simulator loses the
  fall of `rst_n` (run record r21, section 6). The sign-off's own runs
  pass.
* The project's simulator exceeds the bench's CPU budget of 40 s on a
  loaded machine (53.1 s in release 1.6 runs), while sign-off's simulator
  takes about 17 s.
* The crossing of the saturation counts assumes a pclk period below about
  360 clk periods, and `rst_n` lasts two pclk cycles at least (interface
  specification, section 6.1).

The RTL is frozen, and a later change needs a reason from a report, a
review or a failing test, named in its commit. The changes made since the
freeze are listed in the Release history, section 2, and those of release
1.6 in run record r22.

## 2. Building and testing

### 2.1 Tests

The test command is `make ci`. It runs, for `cvf` and then for
`cvf_split`, `make patched` and the sign-off's function checks on the
patched copies (lock, design, bench, coverage, mutants), the flow of
release 1.6 from scratch through detailed placement with its placed-layout
and floorplan checks and their failing inputs, the early sign-off run on
the placed layout and the equivalence proof of the placed netlist, and once
the arithmetic and unit checks. `.ci/run` installs what it needs and calls
it. With an empty HOME it passed on `9ef08f4` (14 of 14 steps, 2,482 s,
beside the release run of run 54); the later commits change the
documents, the run records, the keys of the open list and the reset-path
check's script, which CI does not run.

`make -f tests/arith/arith.mk arith-check arith-formal-tree` runs every
check of the arithmetic, the requantizer's Booth proof (three minutes)
among them.

### 2.2 Build and sign-off

`make signoff` lays both levels out from the RTL of release 1.6 in a clean
checkout to the routed layout in `build/LEVEL`, one after the other, and
prints the hash of its final DEF. It then copies the routed database to
`build/LEVEL-eco`, applies the level's change description there
(`flow/metal_eco.tcl`), and writes the final database, GDS and hand-off
views from the changed database. CI runs the same stages through
placement. For each level `make signoff` runs `signoff run
signoff/LEVEL.toml` on the changed layout, with `[frozen]` against release
1.6's DEF, then the project's own checks (`scripts/checks.mk`, with the
reset-path check, which fails on the listed stream paths, and the
floorplan check) and its two-step proof of the changed netlist
(`make eco-equiv`, `make eco-equiv-fails`). `make handoff`,
`make views`, `make read-views` and `make read-views-fails` also act on
both levels, and `LEVEL=cvf` or `LEVEL=cvf_split` on the command line
takes one. Build
results go to `build/`, which may be a link to a cache folder. The layout
runs at eight threads (`THREADS`), the count at which its runs repeat
exactly.

`make handoff` rebuilds the views for the NPU top from the changed layout
in `build/cvf-eco`: GDS, LEF abstract, Liberty at SS and FF, the routed netlist
with its chain list, SPEF at both corners, the constraints of both modes,
the stage and fanout reports and the clock arrival at the registers.
`make views` copies the abstract and the timing views into `views/`, where
they are committed and compared by the sign-off, and `make read-views`
reads them back as the top would. The hand-off also carries `spares.txt`,
the spare cells with their places, those that release 1.7 uses marked.

`make patched` writes the patched copies of `rtl/`, `tb/` and `model/`.
`make -f eco/bench.mk eco-bench-project eco-bench-old` runs the patched
bench on the patched RTL and on release 1.6's RTL, where every CORE_RESET
check must fail. `make -f eco/formal.mk eco-formal-check` proves the flag's
properties and fails them on four mutants. `make -f eco/netlist_bench.mk
netlist-runs netlist-differences LEVEL=...` runs the locked bench on a
changed netlist and accounts for every difference (a Verilator build takes
about 40 minutes).

`make rehearsal LEVEL=...` makes the metal-only change of
`flow/metal/rehearsal_LEVEL.txt` on a copy of the level's routed layout in
`build/LEVEL-rehearsal` and runs sign-off's frozen, routing, DRC, LVS,
slack, clocks and electrical checks on it, with `check_clock` and
`check_clock_slew`. It is not part of `make signoff` or of a release.
`make equiv-rtl` proves the RTL equal to that of a reference commit
(`EQUIV_REF`, release 1.5 by default).

### 2.3 Earlier releases

Release 1.6 can be rebuilt from its commit `03ad15f` in a worktree of its
own, which shares the git history that `make signoff` needs and starts
with an empty build folder. Its layouts are also the ones that `make
signoff` of release 1.7 builds first in `build/LEVEL`.

```
git worktree add ../cvf-1.6 03ad15f && cd ../cvf-1.6 && make signoff
```

Earlier releases are rebuilt the same way from the commits that the
Release history names.

### 2.4 Tools

The project needs the `signoff` command, which is its sign-off. A level is
signed off when its `make signoff` gives SIGNOFF PASS and every project
check passes. It also needs the synthesis, layout, simulation and
equivalence tools listed with their versions in `tools/` (Tools, section
1), OpenROAD and KLayout for pictures and the GDS merge, Verilator, Icarus,
Yosys with SBY and Z3, and Python 3 with NumPy. The ASAP7 platform is read
from `$FLOW_HOME`.

## 3. Layout of the repository

The repository holds the folders below.

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/split/` the bank wrapper of `cvf_split`; `rtl/models/` simulation models of the SRAMs and clock gate |
| `tb/`, `tests/` | top-level testbench, generated cases, unit benches, arithmetic proofs, scan and X checks |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | constraints by mode (func, shift) |
| `flow/` | layout scripts, one per stage, the spare insertion and the metal-only change stage; `flow/split/` the floorplan and settings of `cvf_split`; `flow/metal/` the rehearsal's change descriptions |
| `eco/` | release 1.7: change descriptions of both levels, RTL, testbench and model patches, their make includes, the formal check of the flag and the netlist runs |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both levels, locked limits, open items |
| `views/` | committed LEF abstract and SS and FF timing views of both modes (generated); `views/cvf_split/` those of the derivative |
| `tools/` | everything that names the tools, with versions |
| `doc/` | specification, interface, design review, integration notes, release history (`doc/releases.rst`) |
| `runs/` | run table, run records, layout picture, recorded sign-off figures |
