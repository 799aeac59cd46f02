# cotopaxi_unbd

cotopaxi_unbd is an ultra-narrowband burst detector and tracker for the
receive SoC of a satellite IoT payload. It takes a 51.2 kS/s complex band from
the SoC's digital front end, finds drifting 100 bps DBPSK bursts under 100 Hz
wide with a windowed 1,024-point transform and a 32-row drift search, and
demodulates up to eight of them at once. It is hardened flat on IHP SG13G2 at
115 MHz (slow corner, 1.08 V, 125 C) with seven SRAM macros.

![Final layout, run release-09](runs/img/release-09.png)

**Status: not signed off.** Run release-09 is one uninterrupted
`make signoff` of commit 8241549 from a clean checkout with an empty
`build/`, in a folder where the lock item is judged. The sign-off command
said SIGNOFF FAIL on one group, clocks, with 28 groups passing: the core_clk
port skew was 0.618 ns against 0.5 and one clock pin's slew 152.72 ps
against 150 at typical. Every own check passed on its final database (7 of 7), the idle power share at 8.9% of full load and the measured utilization at 52.24%. Both clock misses stand in
`signoff/pending` since commit 921cf6e; in commit 8241549 the
file was empty, so the run counted them as failures. Commit 5c1dc22 addresses them at the tree stage: the
sign-off clocks group passed 16 of 16 items on its routed database (run
exp10), but no full run of it has been made.

RTL freeze is declared at commit 2014e86 (LANES = 2): 47,300 cells without
buffers and 750,476 um2 of standard cells at synthesis. The die of
2,551.68 x 1,701.00 um comes from the 52% rule with the repair allowance
measured in run release-07 (`doc/floorplan.rst`). Later RTL changes need a
reason from a report, a review finding or a failing test. No RTL has
changed since.

## Release 1.0

Release 1.0 is commit 8241549 (tag `v1.0`), the commit of run release-09.
It is not signed off: the sign-off command failed its clocks group, with
the two misses above, whose best figures and causes stand in
`signoff/pending`. Its views come from that run's `make signoff` (`make
views` on its final database, `doc/integration.rst`, section 8). Every
other sign-off group and every own check passed in that run. The release bars (`signoff run --release`)
were not run, since items are open.

## Targets

Each figure names the run that made it. Records of the runs are in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, func setup at the slow corner | 8.695 ns (115 MHz) | WNS +0.032 ns, sign-off | release-09, 8241549 |
| Fabric clock | 20 ns (50 MHz) | met, included in the func figure above | release-09, 8241549 |
| Hold, every mode and corner | slack >= 0 | worst +0.019 ns, sign-off | release-09, 8241549 |
| Slew, capacitance, fanout | Liberty limits | electrical 19 of 19 items | release-09, 8241549 |
| Clock-pin slew at typical | 150 ps | **152.72 ps** on 1 of 7,889 pins (91.67 ps on the routed database of 5c1dc22, exp10) | release-09, 8241549 |
| Port skew, core_clk, slow corner | 0.5 ns | **0.618 ns** (0.269 ns on the routed database of 5c1dc22, exp10) | release-09, 8241549 |
| Hop interval, samples back to back | 49,152 cycles | 33,993 cycles | release-09 goals, 8241549 |
| Last sample to first burst report | 57,500 cycles (0.5 ms) | 45,241 cycles | release-09 goals, 8241549 |
| Die area | 4,345,000 um2 | 4,340,410 um2 (2,551.68 x 1,701.00 um, 1.5:1) | release-09 goals, 8241549 |
| Cells | about 33,000, ceiling 66,000 | 47,300 without buffers at synthesis (LANES = 2) | release-03, 2014e86 RTL |
| Standard-cell area | | 750,476 um2 at synthesis, 1,088,250 um2 final | release-03; release-09, 8241549 |
| Utilization, measured on the final database | 52% +- 1 point | 52.24% (1,088,254 um2 of cells and 980,334 um2 of macros over 3,959,496 um2) | release-09 own check, 8241549 |
| Global-route overflow, routing DRC | none | 0 overflow, 0 router violations, routing 6 of 6 items | release-09, 8241549 |
| Layout DRC, LVS, antenna | clean | drc 3 of 3 items (2,418 s), lvs 11 of 11, antenna 1 of 1 | release-09, 8241549 |
| Static IR drop per rail | 3% | 0.066% on VDD and 0.063% on VSS, ir 2 of 2 | release-09, 8241549 |
| Gate-level simulation, equivalence, RTL match | pass | gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6 | release-09, 8241549 |
| Scan | eight chains | eight chains of 985 to 986 flops, two lockup latches, each shifts exactly its length | release-09 own check, 8241549 |
| Flops behind clock gates | at least 90% | 99.5% of 7,887 flops | release-09 own check, 8241549 |
| Idle power / full load | at most 12% | 8.9% of 26.43 mW (extracted, typical) | release-09 own check, 8241549 |
| Partial-load power / full load | at most 25% | 18.7% | release-09 own check, 8241549 |
| Multiplier inputs toggling without valid data | none | none in 6 multipliers | release-09 own check, 8241549 |
| Grid electromigration | DC limits | worst 21.7% of the limit | release-09 own check, 8241549 |
| Unknown control outputs after reset | none | 0 of 5,842 samples | release-09 own check, 8241549 |
| Coverage, lines and branches | at least 90% | 99.43%, 98.09% | release-09, 8241549 |
| Mutants caught, all and control | 85%, 70% | 100% (30 of 30), 80% (16 of 20); the four survivors are compared output by output in `doc/mutants.rst` | release-09, 8241549 |

## Required tools

The project needs the machine's installed tools and builds from its own
checkout:

- `signoff`, the project's sign-off command. Only its verdict SIGNOFF PASS
  signs the design off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ihp-sg13g2
  platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout.
- The IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2` (cells and SRAMs).
- Python 3 with NumPy.

## Use

The test command is

    bash .ci/run

which installs missing distribution packages and runs `make ci`: the lock,
design, testbench, coverage and mutant checks of `signoff`, the check that
the committed test cases equal a fresh generation, and the flow through
global placement with `signoff run --early` on the placed database and the
floorplan check.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | every flow stage from a clean checkout to GDS, then the whole sign-off run, the hand-off views and the own checks |
| `make bench` | `signoff run --only lock,design,bench` |
| `make unit` | every unit testbench in `tests/unit/`, each with a planted fault that must fail, and the listed miss of the tracker model's burst matrix (411 of 432) |
| `make mutants`, `make coverage` | the mutant and coverage checks of `signoff` |
| `make mutant-signatures` | outside CI: the surviving mutants against the original, output by output (`doc/mutants.rst`) |
| `make cases`, `make cases-check` | regenerates `tests/cases/` from the reference model, or compares it |
| `make synth floorplan pdn scan place cts grt route eco post finish gds` | the flow stages, each from the previous database in `build/flow/` |
| `make views` | hand-off views in `build/views/`: Liberty and SPEF of each corner, netlist, LEF abstract, SDC of each mode and the GDS, in four OpenROAD sessions (`doc/flow.rst`, section 7) |
| `make handoff-tables RUN=NAME` | regenerates the tables of the integration notes from the final database |
| `make own-checks`, `make own-checks-test` | the project's own checks on the final database, and each check on a planted fault |
| `make power-classes` | idle, partial and full-load power by class of cell, after `make check-power` |
| `make ci-flow` | the flow through placement with the early sign-off and floorplan check |
| `make final-image RUN=NAME` | picture of the final database for a run record, in `runs/img/` |

A stage reruns when the content of its inputs changes. `build/` holds every
generated file and is never committed.

## Closed and open

Closed in release-09: the lock, setup and hold at every corner, the
electrical limits, routing, layout DRC, LVS, static drop, gate-level
simulation, equivalence, the goals (die area among them), and the own
checks listed above as passing. Open, and listed in `signoff/pending` with
their figures: the two clock items above. Their fix (commit 5c1dc22) passed
the sign-off clocks group on its routed database (run exp10) and still
needs a full clean run. The own checks run by `make signoff` are described
in `doc/checks.rst`.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, unit interfaces, floorplan, flow, FIFO, own checks, integration, design review, mutant survivors |
| `rtl/` | SystemVerilog, one module per file, top `cotopaxi_unbd` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the test-case generator |
| `tests/cases/` | generated test cases, and inputs of the project's own checks |
| `tests/unit/` | unit testbenches of the RTL units |
| `flow/` | synthesis settings, Tcl stages, constraints by mode |
| `signoff/` | sign-off configuration, locked limits, feed points, open items |
| `runs/` | run table and run records |
| `scripts/` | the project's own checks and CI steps |
