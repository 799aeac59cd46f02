# cotopaxi_unbd

cotopaxi_unbd is an ultra-narrowband burst detector and tracker for the
receive SoC of a satellite IoT payload. It takes a 51.2 kS/s complex band from
the SoC's digital front end, finds drifting 100 bps DBPSK bursts under 100 Hz
wide with a windowed 1,024-point transform and a 32-row drift search, and
demodulates up to eight of them at once. It is hardened flat on IHP SG13G2 at
115 MHz (slow corner, 1.08 V, 125 C) with seven SRAM macros.

![Final layout, run release-11](runs/img/release-11.png)

**Status: release 1.1 signed off by the sign-off command.** Run release-11
is one uninterrupted `make signoff` of commit 395e431 from a clean checkout
with an empty `build/`, beside the locked limits. The sign-off command said
SIGNOFF PASS (29 groups, goals 8 of 8) and its release bars said SIGNOFF
PASS. The views were built in the same run and the integration shell
passed 11 of 11 groups. One own check fails: final utilization is 50.43%
against 52% +- 1 point, since the new clock trees are 62,000 um2 smaller
and the outline is kept (listed in `tb/pending`, record release-11). Run
release-11b repeated the clean run on a new machine from commit 25c317e,
whose flow inputs are those of 395e431, and gave the same sign-off figures;
its release bars said SIGNOFF PASS (30 passed) with the utilization row in
`tb/pending` (record release-11b).

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 321f40c (flow inputs of b229d6e) | release-10 | SIGNOFF PASS, release bars PASS |
| 1.1 | 395e431 | release-11, repeated by release-11b | SIGNOFF PASS, release bars PASS; own utilization check 50.43% (listed) |

A release is rebuilt from its commit: `git checkout COMMIT`, then
`make signoff` with an empty `build/`. The repository carries no tags.

Release 1.1 rebuilt the clock trees without latency balancing (records
diag-01, tree-01 and release-11, and `doc/flow.rst`, section 2). The RTL,
the outline and the locked limits are those of release 1.0.

RTL freeze is declared at commit 2014e86 (LANES = 2): 47,300 cells without
buffers and 750,476 um2 of standard cells at synthesis (record release-02).
The die of 2,551.68 x 1,701.00 um comes from the 52% rule with the repair
allowance measured in run release-07 (`doc/floorplan.rst`). Later RTL
changes need a reason from a report, a review finding or a failing test.
No RTL has changed since.

## Targets

Each figure names the run that made it. Records of the runs are in `runs/`.
Release 1.0's column is run release-10 of commit b229d6e, and release
1.1's is run release-11 of commit 395e431, unless a row names another run.
Figures marked (11b) were read in run release-11b (commit 25c317e, the
same flow inputs), whose sign-off figures equal release-11's.

| Target | Limit | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Core clock, func setup at the slow corner | 8.695 ns (115 MHz) | WNS +0.179 ns | WNS +0.180 ns |
| Fabric clock | 20 ns (50 MHz) | met, within the func figure above | met, within the func figure above |
| Hold, every mode and corner | slack >= 0 | worst +0.027 ns | worst +0.056 ns |
| Clock power of the sign-off power group (release 1.1 target) | 9.0 mW | 11.20 mW | 5.70 mW |
| Total power of the sign-off power group (release 1.1 target) | 20.0 mW | 21.95 mW | 16.27 mW |
| core_clk mean register arrival, func, slow (release 1.1 target) | 2.6 ns | 3.305 ns | 2.198 ns |
| core_clk mean register arrival, typical and fast | recorded | 2.081 ns, 1.395 ns | 1.376 ns, 0.910 ns |
| clock_skew_ns | recorded | 1.411 | 2.194 |
| ECO hold buffers | recorded | 865 | 608 |
| Slew, capacitance, fanout | Liberty limits | electrical 19 of 19 items | electrical 19 of 19 items (11b) |
| Clock-pin slew at typical | 150 ps | 92.73 ps, clocks 16 of 16 items | 61.90 ps, clocks 16 of 16 items |
| Port skew, core_clk, func, slow corner | 0.5 ns | 0.270 ns | 0.283 ns |
| Hop interval, samples back to back | 49,152 cycles | 33,993 cycles | 33,993 cycles |
| Last sample to first burst report | 57,500 cycles (0.5 ms) | 45,241 cycles | 45,241 cycles |
| Die area | 4,345,000 um2 | 4,340,408 um2 (2,551.68 x 1,701.00 um, 1.5:1) | the same outline |
| Cells | about 33,000, ceiling 66,000 | 47,300 without buffers at synthesis (LANES = 2, release-02, RTL of 2014e86), 60,847 placed | 58,555 placed (11b) |
| Standard-cell area | | 750,476 um2 at synthesis (release-02), 1,094,789 um2 final | 1,016,603 um2 final |
| Utilization, measured on the final database | 52% +- 1 point | 52.41% (own check) | **50.43%, fails** (own check, listed in `tb/pending`) |
| Global-route overflow, routing DRC | none | 0 overflow, routing 6 of 6 items | 0 overflow, routing 6 of 6 items |
| Layout DRC, LVS, antenna | clean | drc 3 of 3 items, lvs 11 of 11, antenna 1 of 1 | drc 3 of 3 items, lvs 11 of 11, antenna 1 of 1 (11b) |
| Static IR drop per rail | 3% | 0.064% on VDD, 0.067% on VSS | 0.071% on VDD, 0.069% on VSS |
| Gate-level simulation, equivalence, RTL match | pass | gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6 | gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6 (11b) |
| Scan | eight chains | eight chains of 985 to 986 flops, each shifts exactly its length (own check) | eight chains of 985 to 986 flops, each shifts exactly its length (own check, 11b) |
| Flops behind clock gates | at least 90% | 99.5% of 7,887 flops (own check) | 99.5% of 7,887 flops (own check) |
| Idle power / full load | at most 12% | 9.1% of 27.21 mW (own check, extracted, typical) | 4.8% of 20.04 mW (own check) |
| Partial-load power / full load | at most 25% | 19.5% | 12.6% |
| Multiplier inputs toggling without valid data | none | none in 6 multipliers (own check) | none in 6 multipliers (own check, 11b) |
| Grid electromigration | DC limits | worst 27.5% of the limit (own check) | worst 14.4% of the limit (own check, 11b) |
| Unknown control outputs after reset | none | 0 of 5,842 samples (own check) | 0 of 5,842 samples (own check, 11b) |
| Coverage, lines and branches | at least 90% | 99.43%, 98.09% | 99.43%, 98.09% (11b) |
| Mutants caught, all and control | 85%, 70% | 100%, 80%; the four survivors are compared output by output in `doc/mutants.rst` | 100%, 80% (11b) |
| Hand-off views as a hardened block | integration shell | 11 of 11 groups (views of commit 4770347) | 11 of 11 groups (views built in the same run) |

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
the committed test cases equal a fresh generation, the unit testbenches
(`make unit`), and the flow through
global placement with `signoff run --early` on the placed database and the
floorplan check.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | every flow stage from a clean checkout to GDS, then the whole sign-off run, the hand-off views, the integration shell on those views and the own checks; `THREADS=N` sets the thread count of every stage (8 by default) |
| `make lock` | `signoff lock`: the locked limits against the copies in `signoff/`; it is judged only where the locked limits stand beside the checkout, and says N/A elsewhere |
| `make bench` | `signoff run --only lock,design,bench` |
| `make unit` | every unit testbench in `tests/unit/`; the frame, history and tracker tests also run with a planted fault that must fail; the tracker model's burst matrix is a listed miss (411 of 432) |
| `make mutants`, `make coverage` | the mutant and coverage checks of `signoff` |
| `make mutant-signatures` | outside CI: the surviving mutants against the original, output by output (`doc/mutants.rst`) |
| `make cases`, `make cases-check` | regenerates `tests/cases/` from the reference model, or compares it |
| `make synth floorplan pdn scan place cts grt route eco post finish gds` | the flow stages, each from the previous database in `build/flow/` |
| `make views` | hand-off views in `build/views/`: Liberty and SPEF of each corner, netlist, LEF abstract, SDC of each mode and the GDS, in five OpenROAD sessions (`doc/flow.rst`, section 7) |
| `make shell-check` | the block from `build/views/` placed, powered and routed in a minimal top (`integration/`), judged by the sign-off command as a hardened block |
| `make handoff-tables RUN=NAME` | regenerates the tables of the integration notes from the final database; `RUN_FLOW=DIR` names a finished run's `build/flow` kept elsewhere, and no stage is started |
| `make own-checks`, `make own-checks-test` | the project's own checks on the final database, and each check on a planted fault |
| `make power-classes` | idle, partial and full-load power by class of cell, after `make check-power` |
| `make ci-flow` | the flow through placement with the early sign-off and floorplan check |
| `make final-image RUN=NAME` | picture of the final database for a run record, in `runs/img/` (`RUN_FLOW=DIR` as above) |
| `make clock-image RUN=NAME` | picture of the clock trees of the final database (trunk, gated trees, gates, alignment and skew delays), in `runs/img/` (`RUN_FLOW=DIR` as above) |
| `make clock-diagnosis RUN_FLOW=DIR RUN_SIGNOFF=DIR` | clock-network power by class from the sign-off power group, and the core_clk insertion delay by segment and branch, of a finished run (record diag-01); it starts no stage |

A stage reruns when the content of its inputs changes. `build/` holds every
generated file and is never committed.

## Closed and open

Closed in release-11: every sign-off group (SIGNOFF PASS, and the release
bars), the views judged as a hardened block, and the own checks listed
above but one. `tb/pending` is the one list of open items (it was
`signoff/pending` up to release 1.0); it holds one row, the project's own:

- `utilization`: the own check reads 50.43% against 52% +- 1 point
  (release-11). The requirements fix the outline at the area of RTL freeze
  and ask for 52% at the end; the clock trees of release 1.1 are 62,000 um2
  smaller than release 1.0's, so both cannot hold. No cell was added to
  reach a size.

The own checks run by `make signoff` are described in `doc/checks.rst`.

Open, and not items of the sign-off command:

- The worst setup paths at global route (quantizer, tracker ring, multiplier
  product) are repaired by the ECO stage, not by placement.
- The views' Liberty models take the raw resets' test-mode arcs, which are
  pessimistic in the func mode (record views-01). The abstract gives gate
  and diffusion antenna areas only. No SoC-level router other than
  OpenROAD's has read the abstract.
- The integration shell leaves out slack, drc and lvs (`integration/shell.mk`).
- The tracker model's burst matrix fails 21 of its 432 bursts, as its
  specification describes (a listed miss of `make unit`).
- clock_skew_ns rose from 1.411 to 2.194 ns, since the branches are no
  longer balanced; setup and hold are met with it (release-11), and the
  SoC sees only the port registers' arrivals, which the port-skew items
  hold within 0.5 ns of the mean.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, unit interfaces, floorplan, flow, FIFO, own checks, integration, design review, mutant survivors |
| `rtl/` | SystemVerilog, one module per file, top `cotopaxi_unbd` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the test-case generator |
| `tests/cases/` | generated test cases, and inputs of the project's own checks |
| `tests/unit/` | unit testbenches of the RTL units, run by `tests/unit/run.sh` |
| `integration/` | the integration shell that judges the hand-off views |
| `flow/` | synthesis settings, Tcl stages, constraints by mode |
| `signoff/` | sign-off configuration, locked limits, feed points, open items |
| `runs/` | run table and run records |
| `scripts/` | the project's own checks and CI steps |
