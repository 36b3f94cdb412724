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

![Routed layout of cvf, 354 x 89 um](runs/cvf_layout.png)

The picture shows the routed block (run 21 of `runs/runs.rst`): from west to
east the register file and sequencer, bank A, the displacement lanes, bank B,
line SRAMs 0 and 1, the spatial lanes and packer, and line SRAMs 2 and 3.

## Status

The block passes the whole sign-off: `signoff run signoff/cvf.toml` gave
**SIGNOFF PASS** (28 checks passed, none open) on the layout of run 21,
built from the RTL of commit `ecd938c` and the flow of commit `f0ab96c`
(`runs/r12_signoff_final.rst`). `make signoff` in a fresh clone also
rebuilt the previous layout from synthesis and passed every check, the
record check included. Two of the project's own targets are missed and
stand in `signoff/pending`: the plan's clock skew and insertion budgets, and
the 53% starting utilization, which the height of an upright displacement
bank rules out. The RTL is frozen at commit `ecd938c`.

The table gives each target against the measured figure; the figures are
those of run 21 unless the last column says otherwise. Figures that depend
on the fakeram views, which are typical-only, are estimates: timing through
the SRAMs, power and IR drop.

| Target | Required | Measured | From |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 841.75 ps | setup slack +7.5 ps | sign-off |
| Hold at FF (and SS) | met | +4.1 ps (FF), +18.1 ps (SS) | sign-off |
| Mode shift, 100 MHz | met | setup +927 ps, hold +4.1 ps | sign-off |
| Port budgets (337, 379 ps, APB 5 ns) | met | met, port skew 14.5 ps | sign-off |
| Result rate | at least 1,768 per 1,000 cycles | 3,409 | testbench workload |
| Placed cells | about 50,000 | 53,057 | sign-off |
| Outline | 4:1, north/south/west pins | 354.24 x 88.56 um die, pins by side | floorplan check |
| Starting utilization | 53% | 43.5% (missed) | synthesis of `ecd938c` |
| Signal layers | M1 to M7 | M2 to M7 used, none above M7 | sign-off routing |
| Static IR drop | 3% per rail | 2.38% (estimate) | sign-off |
| SLVT share | at most 35% | 31.6% | `check_slvt` |
| Worst path of each rank | 75% to 100% of the period | 89% to 95% | `check_stages` |
| Sinks per flop of either pass | at most 24 | at most 23 | `check_fanout` |
| Bank read to line write | at most 9 cycles | 6 at four lanes | RTL assertion, every run |
| Line read to output register | at most 10 cycles | 6 at four lanes | RTL assertion, every run |
| Clock skew / insertion (plan) | 30 ps / 300 ps | 41.6 ps / 300.1 ps (missed) | `check_clock` |
| DRC, LVS | clean | clean (stock rule classes only) | sign-off |
| Coverage, mutants | 90%; 85% and 70% | 99.8% lines, 99.4% branches; 96.7% and 100% | sign-off |
| Power | none set | 61.7 mW on the workload (estimate) | sign-off |

The block is flat, so there is no flat timing across a hierarchy to run.
ASAP7 has no antenna rules, so the antenna check has nothing to judge. The
constraints set no clock-path slew limit, so the project's clock-slew
measurement has nothing to measure and says so. Other open points: the
counter trees and final adders of the Booth units have no finished proof
against the arithmetic (the netlist is proved equal to the RTL, and
simulation covers the arithmetic); one mutant survives, bit 12 of the frame
counter's synchronizer, which no run of the 40 s budget reaches; hold at FF
has only 4.1 ps of margin; and the design relies on the fakeram holding its
read data while not enabled (`doc/integration.rst`).

## RTL freeze

The RTL is frozen at commit `ecd938c`. Its synthesis gives 45,003 cells and
7,839 registers, with 6,523 um2 of standard cells and 5,618 um2 of macros.
53% starting utilization would need a core of 22,908 um2, which at 4:1 is
302.7 x 75.7 um and cannot hold the 84.0 um bank standing upright. The
smallest 4:1 outline that holds it, the one built, is a die of 354.24 x
88.56 um around a core of 331.02 x 84.24 um (312 rows, 27,885 um2), which
gives 43.5% starting utilization. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## Building and testing

The test command is `make ci`. It runs the sign-off's function checks
(lock, design, bench, coverage, mutants), the flow through detailed
placement with its gate and floorplan checks, the early sign-off run on the
placed layout, the equivalence proof of the placed netlist, and the
arithmetic and unit checks. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds everything from a clean checkout to GDS, runs
`signoff run signoff/cvf.toml` and then the project's own checks
(`scripts/checks.mk`). `make handoff` writes the views for the NPU top
(GDS, LEF, Liberty per corner, netlist, SPEF, SDC) into
`build/cvf/handoff/`. Build results go to `build/`, which may be a link to a
cache folder.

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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `tools/` | everything that names the tools, with versions |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout picture, recorded sign-off figures |
