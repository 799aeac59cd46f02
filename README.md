# cotopaxi_unbd

cotopaxi_unbd is an ultra-narrowband burst detector and tracker for the
receive SoC of a satellite IoT payload. It takes a 51.2 kS/s complex band from
the SoC's digital front end, finds drifting 100 bps DBPSK bursts under 100 Hz
wide with a windowed 1,024-point transform and a 32-row drift search, and
demodulates up to eight of them at once. It is hardened flat on IHP SG13G2 at
115 MHz (slow corner, 1.08 V, 125 C) with seven SRAM macros.

![Final layout, run release-12](runs/img/release-12.png)

**Status: release 1.2 signed off by the sign-off command.** Run release-12
is one uninterrupted `make signoff` of commit b5e9af5 from a clean checkout
with an empty `build/`, beside the locked limits. The sign-off command said
SIGNOFF PASS (29 groups, goals 9 of 9) and its release bars said SIGNOFF
PASS (30 passed). The views were built in the same run, the integration
shell passed 11 of 11 groups, every own check passed (utilization 51.97%)
and `make signoff` exited 0. `tb/pending` is empty (record release-12).

**The RTL at this commit has not been laid out.** Since release 1.2 it
has the band power registers at 0x14 and 0x15 (interface specification,
section 3), a `TRACK_LOSS` count of 0 that never releases (tracker
arithmetic, section 7.1.8), and a tracker assigned after `enable` is
cleared that reports start 0 and takes no sample (specification, section 6,
rule 6). The next release, 1.4, will be one run from this RTL once the
tracker's timing search is mended as well; none of its figures exist yet.
Release 1.3, release 1.2's database with the band power registers as ECO 1,
was set aside before its routing closed (records eco1-01 and eco1-02). Its
patches and stage scripts stay in `eco/eco1/`, outside the build and CI,
and run at commit d337519.

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 321f40c (flow inputs of b229d6e) | release-10 | SIGNOFF PASS, release bars PASS |
| 1.1 | 395e431 | release-11, repeated by release-11b | SIGNOFF PASS, release bars PASS; own utilization check 50.43% (listed) |
| 1.2 | b5e9af5 | release-12 | SIGNOFF PASS, release bars PASS, every own check passed |
| 1.3 | not released (ECO 1 on 1.2, scripts at d337519) | none | development runs eco1-01, eco1-02 |

A release is rebuilt from its commit: `git checkout COMMIT`, then
`make signoff` with an empty `build/`. The repository carries no tags.
Release 1.1 stays buildable from 395e431. The commits after b5e9af5 change
documents, records, generators, tests and the input checks of the plan
readers, the path-class report and comments of the tree stage and the clock
walk; the floorplan, tree and global-route stages of commit 22186a0 gave
databases equal to release-12's (records release-12, section 5, and
tree-02), and the later commits change no flow stage but for a comment.

Release 1.1 rebuilt the clock trees without latency balancing (records
diag-01, tree-01 and release-11, and `doc/flow.rst`, section 2). Release
1.2 sizes the die again by the floorplan rule for the cells that release
1.1 has, and keeps a clock gate from driving anything but its own root
buffer (record tree-02). The RTL of releases 1.1 and 1.2 and the locked
limits are those of release 1.0.

RTL freeze is declared at commit 2014e86 (LANES = 2): 47,300 cells without
buffers and 750,476 um2 of standard cells at synthesis (record release-02).
The die follows from the 52% rule and the repair allowance g, the growth
from the scan netlist to the final database, which `flow/floorplan.plan`
holds once for the flow and the checks. Release 1.2 uses g = 0.1753,
measured in run release-11, and gets 2,517.60 x 1,678.32 um; the locked
die-area figure (4,345,000 um2) is a ceiling, not an outline
(`doc/floorplan.rst`, section 1). The outline moved: the SoC must take
release 1.2's outline, keep-out and pins (`doc/integration.rst`, section
1). Later RTL changes need a reason from a report, a review finding or a
failing test. The RTL changes since release 1.2 are those named in the
status above, each with a failing test of its own in the testbench.

## Targets

Each figure names the run that made it. Records of the runs are in `runs/`.
Release 1.1's column is run release-11 of commit 395e431 (figures marked
(11b) were read in release-11b, which repeated it), and release 1.2's is
run release-12 of commit b5e9af5. Release 1.0's figures are in record
release-10.

| Target | Limit | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Core clock, func setup at the slow corner | 8.695 ns (115 MHz) | WNS +0.180 ns | WNS +0.162 ns |
| Fabric clock | 20 ns (50 MHz) | met, within the func figure above | met, within the func figure above |
| Setup slack (release 1.1 target) | at least +0.10 ns | +0.180 ns | +0.162 ns |
| Hold, every mode and corner | slack >= 0 | worst +0.056 ns | worst +0.035 ns |
| Clock power of the sign-off power group (release 1.1 target) | 9.0 mW | 5.70 mW | 5.81 mW |
| Total power of the sign-off power group (release 1.1 target) | 20.0 mW | 16.27 mW | 16.51 mW |
| core_clk mean register arrival, func, slow (release 1.1 target) | 2.6 ns | 2.198 ns | 2.251 ns |
| core_clk mean register arrival, typical and fast | recorded | 1.376 ns, 0.910 ns | 1.421 ns, 0.947 ns |
| clock_skew_ns | recorded | 2.194 | 2.019 |
| Global-route setup before and after repair | recorded | -0.964 ns, -0.353 ns | -0.820 ns, -0.103 ns |
| ECO hold buffers | recorded | 608 | 315 |
| Slew, capacitance, fanout | Liberty limits | electrical 19 of 19 items (11b) | electrical 19 of 19 items |
| Clock-pin slew at typical | 150 ps | 61.90 ps, clocks 16 of 16 items | 115.19 ps, clocks 16 of 16 items |
| Port skew, core_clk, func, slow corner | 0.5 ns | 0.283 ns | 0.275 ns |
| Hop interval, samples back to back | 49,152 cycles | 33,993 cycles | 33,993 cycles |
| Last sample to first burst report | 57,500 cycles (0.5 ms) | 45,241 cycles | 45,241 cycles |
| Die area | 4,345,000 um2 (release 1.2 goal: the rule's die, 4,225,400 um2) | 4,340,408 um2 (2,551.68 x 1,701.00 um) | 4,225,338 um2 (2,517.60 x 1,678.32 um, 1.5:1) |
| Cells | about 33,000, ceiling 66,000 | 58,555 placed (11b) | 58,745 placed; 47,300 without buffers at synthesis (release-02) |
| Standard-cell area, final | | 1,016,603 um2 | 1,022,186 um2 |
| Utilization, measured on the final database | 52% +- 1 point | **50.43%, failed** (own check) | 51.97% (own check) |
| Global-route overflow, routing DRC | none | 0 overflow, routing 6 of 6 items | 0 overflow, routing 6 of 6 items |
| Layout DRC, LVS, antenna | clean | drc 3 of 3 items, lvs 11 of 11, antenna 1 of 1 (11b) | drc 3 of 3 items, lvs 11 of 11, antenna 1 of 1 |
| Static IR drop per rail | 3% | 0.071% on VDD, 0.069% on VSS | 0.052% on VDD, 0.052% on VSS |
| Gate-level simulation, equivalence, RTL match | pass | gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6 (11b) | gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6 |
| Scan | eight chains | eight chains of 985 to 986 flops, each shifts exactly its length (own check, 11b) | the same (own check) |
| Flops behind clock gates | at least 90% | 99.5% of 7,887 flops (own check) | 99.5% of 7,887 flops (own check) |
| Idle power / full load | at most 12% | 4.8% of 20.04 mW (own check) | 4.6% of 20.42 mW (own check) |
| Partial-load power / full load | at most 25% | 12.6% | 12.6% |
| Multiplier inputs toggling without valid data | none | none in 6 multipliers (own check, 11b) | none in 6 multipliers (own check) |
| Grid electromigration | DC limits | worst 14.4% of the limit (own check, 11b) | worst 15.3% of the limit (own check) |
| Unknown control outputs after reset | none | 0 of 5,842 samples (own check, 11b) | 0 of 5,842 samples (own check) |
| Coverage, lines and branches | at least 90% | 99.43%, 98.09% (11b) | 99.43%, 98.09% |
| Mutants caught, all and control | 85%, 70% | 100%, 80% (11b) | 100%, 80%; the four survivors are compared output by output in `doc/mutants.rst` |
| Hand-off views as a hardened block | integration shell | 11 of 11 groups | 11 of 11 groups (views built in the same run) |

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

which installs missing distribution packages and runs `make ci`: the
testbench copy (below), the lock, design, testbench, coverage and mutant
checks of `signoff`, the check that
the committed test cases equal a fresh generation, the unit testbenches
and the unit tests of the floorplan plan readers and the planned-die
generator (`make unit`), and the flow through
global placement with `signoff run --early` on the placed database and the
floorplan check.

The testbench that judges the design is the locked testbench in `tb/` with
the patches in `bench/` (the band power reads, a `TRACK_LOSS` count of 0
and `enable` cleared while a tracker is armed), applied by
`make bench-sources` to a copy in `build/bench/` that `design.json` names.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | every flow stage from a clean checkout to GDS, the sign-off run, the hand-off views, the integration shell, the flat timing comparison and the own checks; `THREADS=N` sets the thread count of every stage (8 by default) |
| `make bench-sources` | the patched testbench copy in `build/bench/` |
| `make lock` | `signoff lock`: the locked limits against the copies in `signoff/`; it is judged only where the locked limits stand beside the checkout, and says N/A elsewhere |
| `make bench` | `signoff run --only lock,design,bench` |
| `make unit` | every unit testbench in `tests/unit/`; the frame, history and tracker tests also run with a planted fault that must fail; the tracker model's burst matrix is a listed miss (411 of 432) |
| `make mutants`, `make coverage` | the mutant and coverage checks of `signoff` |
| `make mutant-signatures` | outside CI: the surviving mutants against the original, output by output (`doc/mutants.rst`) |
| `make cases`, `make cases-check` | regenerates `tests/cases/` from the reference model, or compares it |
| `make synth floorplan pdn scan place cts grt route eco post finish gds` | the flow stages, each from the previous database in `build/flow/` |
| `make views` | hand-off views in `build/views/`: Liberty and SPEF of each corner, netlist, LEF abstract, SDC of each mode and the GDS, in five OpenROAD sessions (`doc/flow.rst`, section 7) |
| `make shell-check` | the block from `build/views/` placed, powered and routed in a minimal top (`integration/`), judged by the sign-off command as a hardened block |
| `make handoff-tables RUN=NAME` | regenerates the tables of the integration notes from the final database; `RUN_FLOW=DIR` names a finished run's `build/flow` kept elsewhere, `COMPARE_FLOW=DIR COMPARE_RUN=NAME` adds the comparison with an earlier release, and no stage is started |
| `make planned-die RUN=NAME` | regenerates the planned-die table of `doc/floorplan.rst` from the floorplan rule and a run's floorplan report (`RUN_FLOW=DIR` as above) |
| `make own-checks`, `make own-checks-test` | the project's own checks on the final database, and each check on a planted fault |
| `make flat-check`, `make flat-check-test` | the integration shell timed flat and with the timing models, port by port (`doc/checks.rst`, section 10) |
| `make power-classes` | idle, partial and full-load power by class of cell, after `make check-power` |
| `make ci-flow` | the flow through placement with the early sign-off and floorplan check |
| `make final-image RUN=NAME` | picture of the final database for a run record, in `runs/img/` (`RUN_FLOW=DIR` as above) |
| `make clock-image RUN=NAME` | picture of the clock trees of the final database (trunk, gated trees, gates, alignment and skew delays), in `runs/img/` (`RUN_FLOW=DIR` as above) |
| `make clock-diagnosis RUN_FLOW=DIR RUN_SIGNOFF=DIR` | clock-network power by class from the sign-off power group, and the core_clk insertion delay by segment and branch, of a finished run (record diag-01); it starts no stage |

A stage reruns when the content of its inputs changes. `build/` holds every
generated file and is never committed.

## Closed and open

Closed in release-12: every sign-off group (SIGNOFF PASS, and the release
bars), the views judged as a hardened block, and every own check listed
above, utilization included. `tb/pending`, the one list of open items, is
empty. The own checks run by `make signoff` are described in
`doc/checks.rst`.

Open, and not items of the sign-off command:

- After detailed routing, 35 drift-search nets that cross the middle SRAM
  row are routed at two to four times their half-perimeter, and the ECO
  stage starts from -0.818 ns (release-12, section 4.2). The ECO repairs
  them; placing that logic on one side of the row, or a wider gap between
  the two middle macros, was not tried.
- The deepest clock branch is the peak allocator's (976 registers,
  3.218 ns latest at the slow corner, release-12); cloning its gate by
  region was not tried.
- The clock-pin slew at typical rose from 61.90 to 115.19 ps
  (`u_core_reset.sync`, release-12); it is within the 150 ps limit and was
  not looked into.
- The views' Liberty models take the raw resets' test-mode arcs, which are
  pessimistic in the func mode (record views-01). The abstract gives gate
  and diffusion antenna areas only. No SoC-level router other than
  OpenROAD's has read the abstract. The models were compared with the flat
  netlist at the slow and fast corners, without derates (flat-check on the
  views of release-12, 91 of 91 ports within their allowance).
- The integration shell leaves out drc and lvs, and slack: on release-12's
  views its slack group failed every hold item (for example -1.282 ns on
  `s_axis_tdata[0]`), because the shell's budgets count from its clock
  ports while the models' arcs hold the block's insertion delay
  (`integration/shell.mk`).
- The RTL of this commit has not been laid out or signed off, and the
  tracker's timing search still follows the noise at 10 to 15 dB Es/N0
  (9.0e-2 bit error rate at 12 dB, record tracker-model-01). A reworked
  timing and frequency loop reached 3.2e-5 at 12 dB in the model but lost
  a clean burst of the `sustained` case whose seed drift is 1,408 units
  off, so it is not in this RTL (same record).
- Run bandpower-01 laid out release 1.2's flow on release 1.2's RTL with
  the band power registers alone: sign-off read setup +0.096 ns, below the
  +0.10 ns goal of release 1.2, and one SRAM data pin 3.4 ps over its slew
  limit. The run from this RTL must meet both.
- The tracker model's burst matrix fails 21 of its 432 bursts, as its
  specification describes (a listed miss of `make unit`).
- A tracker assigned after `enable` is cleared holds the input from its
  arming until the flush ends, about 34,000 core cycles at `LANES = 2`, so
  the front end must buffer about 15 samples when `enable` is set again at
  once (specification, section 6, rule 6).
- The output FIFO's reset handshake did not complete, in RTL simulation, at
  some release phases with fabric_clk periods from 97.5 ns to 120 ns and at
  15 of 90 periods from 130 ns to 1 us (run fabric-reset-01). The
  integration notes limit the period to 75 ns; the RTL is unchanged.
- clock_skew_ns is 2.019 ns, since the branches are not balanced; setup
  and hold are met with it (release-12), and the SoC sees only the port
  registers' arrivals, which the port-skew items hold within 0.5 ns of the
  mean.
- `scripts/clock_image.py` stops on a clock net with neither a driver pin
  nor a port shape; no database with such a net was built, so that stop
  has not been seen on a bad input. `scripts/gate_report.tcl` walks the
  tree below a gate with a loop of the same shape as `branch_clock_pins` of
  `flow/clock.tcl` (listed by `duplicates`).

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, unit interfaces, floorplan, flow, FIFO, own checks, integration, design review, mutant survivors |
| `eco/` | ECO 1 on release 1.2: patches and ECO stage scripts, outside the build and CI (they run at d337519) |
| `rtl/` | SystemVerilog, one module per file, top `cotopaxi_unbd` |
| `tb/` | self-checking top-level testbench, locked |
| `bench/` | patches of the testbench for the RTL changes since release 1.2 |
| `model/` | bit-exact reference model and the test-case generator |
| `tests/cases/` | generated test cases, and inputs of the project's own checks |
| `tests/unit/` | unit testbenches of the RTL units, run by `tests/unit/run.sh` |
| `integration/` | the integration shell that judges the hand-off views |
| `flow/` | synthesis settings, Tcl stages, constraints by mode |
| `signoff/` | sign-off configuration, locked limits, feed points, open items |
| `runs/` | run table and run records |
| `scripts/` | the project's own checks and CI steps |
