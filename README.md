# cotopaxi_unbd

cotopaxi_unbd is an ultra-narrowband burst detector and tracker for the
receive SoC of a satellite IoT payload. It takes a 51.2 kS/s complex band from
the SoC's digital front end, finds drifting 100 bps DBPSK bursts under 100 Hz
wide with a windowed 1,024-point transform and a 32-row drift search, and
demodulates up to eight of them at once. It is hardened flat on IHP SG13G2 at
115 MHz (slow corner, 1.08 V, 125 C) with seven SRAM macros.

![Final layout, run release-07](runs/img/release-07.png)

**Status: not signed off.** The sign-off command said SIGNOFF PASS once, in
run release-07 (commit dce18b8), but that run was assembled from the routed
databases of releases 03 and 06 with restarts, its lock item was not judged,
the own power check missed its idle bar (12.6% against 12%), and its
measured final utilization was 53.4% against 52% +- 1 point. The outline has
since been sized from release-07's measured growth and the tree's delay
chains rebuilt with smaller buffers (run cts-03). The design is signed off
only by one uninterrupted `make signoff` from a clean checkout that passes
the sign-off command and every own check.

RTL freeze is declared at commit 2014e86 (LANES = 2): 47,300 cells without
buffers, 750,476 um2 of standard cells at synthesis, and a die of
2,517.60 x 1,678.32 um from the 52% rule (run release-02). Later RTL changes
need a reason from a report, a review finding or a failing test. No RTL has
changed since.

## Targets

Each figure names the run that made it. Records of the runs are in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, func setup at the slow corner | 8.695 ns (115 MHz) | WNS +0.101 ns, sign-off | release-07, dce18b8 |
| Fabric clock | 20 ns (50 MHz) | met, included in the func figure above | release-07, dce18b8 |
| Hold, every mode and corner | slack >= 0 | worst +0.034 ns, sign-off | release-07, dce18b8 |
| Slew, capacitance, fanout | Liberty limits | electrical 19 of 19 items | release-07, dce18b8 |
| Clock-pin slew at typical | 150 ps | clocks 16 of 16 items | release-07, dce18b8 |
| Hop interval, samples back to back | 49,152 cycles | 33,993 cycles | release-07 goals, dce18b8 |
| Last sample to first burst report | 57,500 cycles (0.5 ms) | 45,241 cycles | release-07 goals, dce18b8 |
| Cells | about 33,000, ceiling 66,000 | 47,300 without buffers at synthesis (LANES = 2) | release-03, 2014e86 RTL |
| Standard-cell area at synthesis | | 750,476 um2 | release-03, 2014e86 RTL |
| Utilization | 52% | 51.8% planned final | release-03, 2014e86 RTL |
| Outline | 1.5:1 | 2,517.60 x 1,678.32 um | release-03, 2014e86 RTL |
| Global-route overflow, routing DRC | none | 0 overflow (routing stage, release-03), 0 router violations, routing 6 of 6 items | release-07, dce18b8 |
| Layout DRC, LVS, antenna | clean | drc 3 of 3 items (2,288 s), lvs 11 of 11, antenna 1 of 1 | release-07, dce18b8 |
| Static IR drop per rail | 3% | worst 0.10% on VDD and 0.07% on VSS, ir 2 of 2 | release-07, dce18b8 |
| Gate-level simulation, equivalence, RTL match | pass | gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6 | release-07, dce18b8 |
| Scan | eight chains | eight chains of 985 to 986 flops, two lockup latches, each shifts exactly its length | release-07 own check, dce18b8 |
| Flops behind clock gates | at least 90% | 99.5% of 7,887 flops | release-07 own check, dce18b8 |
| Idle power / full load | at most 12% | **12.6%** of 29.24 mW (extracted, typical) | release-07 own check, dce18b8 |
| Partial-load power / full load | at most 25% | 23.6% | release-07 own check, dce18b8 |
| Multiplier inputs toggling without valid data | none | none in 6 multipliers | release-07 own check, dce18b8 |
| Grid electromigration | DC limits | worst 25.7% of the limit | release-07 own check, dce18b8 |
| Unknown control outputs after reset | none | 0 of 5,842 samples | release-07 own check, dce18b8 |
| Coverage, lines and branches | at least 90% | 99.43%, 98.09% | CI, 2cfeaae |
| Mutants caught, all and control | 85%, 70% | 100% (30 of 30), 80% (16 of 20); release-07's mutants item passed with the same four survivors, reasoned unobservable in `doc/mutants.rst` | CI, 2cfeaae; release-07, dce18b8 |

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
| `make mutants`, `make coverage` | the mutant and coverage checks of `signoff` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth floorplan pdn scan place cts grt route eco post finish gds` | the flow stages, each from the previous database in `build/flow/` |
| `make views` | LEF, Liberty at each corner, SDC, netlist and SPEF in `build/views/` |
| `make own-checks`, `make own-checks-test` | the project's own checks, and each check on a planted fault |
| `make ci-flow` | the flow through placement with the early sign-off and floorplan check |
| `make final-image RUN=NAME` | picture of the final database for a run record, in `runs/img/` |

A stage reruns when the content of its inputs changes. `build/` holds every
generated file and is never committed.

## Open items

Every miss is listed in `signoff/pending` with its figure. The open item is
the idle power share: 2.44 mW of release-03's 3.64 mW at idle is drawn by
526 delay buffers that the tree builder inserts above the clock gates to
balance latency (record release-03). A tree built without them cost 1.4 ns
of setup and 524 more hold buffers at the tree stage, so it was not taken.
The own checks run by `make signoff` are described in `doc/checks.rst`.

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
