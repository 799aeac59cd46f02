# cotopaxi_unbd

cotopaxi_unbd is an ultra-narrowband burst detector and tracker for the
receive SoC of a satellite IoT payload. It takes a 51.2 kS/s complex band from
the SoC's digital front end, finds drifting 100 bps DBPSK bursts under 100 Hz
wide with a windowed 1,024-point transform and a 32-row drift search, and
demodulates up to eight of them at once. It is hardened flat on IHP SG13G2 at
115 MHz (slow corner, 1.08 V, 125 C) with seven SRAM macros.

![Final layout, run release-17](runs/img/release-17.png)

**Status: release 1.7 signed off, with every own check run and passed
(run release-17).** Run release-17 is one uninterrupted `make signoff
THREADS=8 SIGNOFF_ARGS=--record` on a clean clone of commit afd25fc with an
empty `build/`, which exited with 0. The sign-off command said SIGNOFF PASS
(29 groups, goals 9 of 9, drc 3 of 3, lvs 11 of 11, antenna 1 of 1). In the
same `make signoff` the views were written, the integration shell passed 11
of 11 groups, the flat timing check passed 91 of 91 ports, and the eight own
checks passed, among them the stricter antenna check of the GDS (no gate at
a ratio of 200 or more). The release bars (`signoff run --release`) were
not run. `tb/pending` is empty.

Release 1.7 is release 1.6 with one change to the RTL. In track, when the
decided quotient is at its limit and the pair within the window turns the
other way, the pair's turn error at the scale of the decided error replaces
it (tracker arithmetic, section 7.1.7; run acquisition-04). Its flow,
floorplan rule and die are release 1.6's, and it adds a floorplan check
item that holds the die to the `die_area_um2` goal and the testbench cases
`tied_drift_far` and `noisy_drift` (listed misses). Setup closed at
+0.165 ns and hold at +0.048 ns (record release-17). The hand-off tables,
the integration datasheet and the flat timing tables were not generated
again from release-17.

Release 1.6 is release 1.5 with three changes. The flow puts an antenna
diode beside each SRAM input and beside each gate that an SRAM output
drives, since the flow's `check_antennas` reads an SRAM as its LEF abstract
(`flow/diodes.tcl`, `doc/flow.rst`, section 3), and the own check
check-antenna runs the kit's antenna deck on the GDS with a diode or driver
counted only from the metal that joins it (`doc/checks.rst`, section 13). The tracker takes the halved drift
step of rule 4 only when the drift estimate and the first correction have
the same sign (tracker arithmetic, section 7.1.7; run acquisition-03); at
12 dB Es/N0 with the seed on the carrier the model then makes 1 error in
102,873 bits (seed 21) and 37 errors with one burst lost (seed 41) on 1,000
bursts each (tracker arithmetic, section 7.1.10). The floorplan rule skips
a core of 2 or 3 rows more than a multiple of 14, whose top edge would cut
a Metal5 mesh strap (`doc/floorplan.rst`, sections 1 and 6); for this RTL
it gives release 1.5's die of 2,551.68 x 1,701.00 um (4,340,408 um2, under
the locked ceiling of 4,345,000 um2). The hand-off tables of release-16
equal release-15's (outline, keep-out, macros, pins, straps and feed
points; record release-16, section 2), so a SoC floorplan made for release
1.5 stands. The integration datasheet's timing and power figures are still
release-15's.

Release 1.5 is release 1.4's RTL with new tracker timing and frequency
loops that settle on the symbol boundaries in noise, with the evident drift
and the drift learned in the coarse search (tracker arithmetic, section
7.1.7). A tracker releases for length or loss once its count is at or above
a limit other than 0, so a limit written below a running count releases it
(section 7.1.8). No tracker takes a sample from the clearing of `enable`
until its release (specification, section 6, rule 6), and the input waits
while a symbol engine result is due (tracker arithmetic, section 7.1.6).
The 1e-4 bit error rate asked of a tracker seeded from a detection is not
met on every draw, and the tracker still loses bursts that release 1.4's
tracker decoded when the seed drift is 2,048 units off (open items below).

The commits after afd25fc are not laid out, and release 1.7 (afd25fc, run
release-17) is the last finished layout. They build carry chains with
Yosys's own Brent-Kung tree instead of the platform's Kogge-Stone map,
which takes 11,616 um2 off the synthesized cells of afd25fc (record
synth-area-01), and they change the tracker: the coarse search learns the
drift from runs of full-turn products, with four new flops a tracker and
35 in the engine, and a tracker enters track only at the end event after
the one that ends the coarse search (tracker arithmetic, sections 7.1.2, 7.1.6 and 7.1.7; run
acquisition-05). The testbench case `tied_drift_far` is then a full test
and the tracker model's burst matrix a passing unit test. The synthesized
cells come to 791,283 um2, which keeps the die at 438 rows with little to
spare, and the design placed at +0.038 ns (run acquisition-05). With the
Brent-Kung map, release 1.7's RTL reached -0.712 ns at global route after
repair, against release-17's -0.194 ns, on the quantizer's division steps
and the multipliers' final adders (record synth-area-01), so the next
layout needs closure work on those paths that has not been done.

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
| 1.4 | 6c968b3 (stages up to the ECO run from d8656d1) | release-14 | SIGNOFF PASS; own checks 7 of 7; flat-check could not run (listed); release bars not run |
| 1.5 | 45168ef (run release-15: 24143f5) | release-15b (release-15) | SIGNOFF PASS; shell 11 of 11 groups; flat-check 91 of 91 ports; own checks 7 of 7 (release-15: 6 of 7, xprop could not elaborate 24143f5); release bars not run |
| 1.6 | ecec71c | release-16 | SIGNOFF PASS; shell 11 of 11 groups; flat-check 91 of 91 ports; own checks 8 of 8, the stricter antenna check included; release bars not run |
| 1.7 | afd25fc | release-17 | SIGNOFF PASS; shell 11 of 11 groups; flat-check 91 of 91 ports; own checks 8 of 8, the stricter antenna check included; release bars not run |

A release is rebuilt from its commit: `git checkout COMMIT`, then
`make signoff` with an empty `build/`. The repository carries no tags.
Releases 1.1 and 1.2 stay buildable from 395e431 and b5e9af5. Release 1.4's
commit 6c968b3 differs from d8656d1, where its run began, in the post stage,
the feed points and the GDS rule of `flow/flow.mk` only, so every stage
before the post stage builds the same databases from either (record
release-14, section 1). The commits after 6c968b3 change the RTL, the
model, the cases, the testbench patches and the place stage (status above),
so release 1.4 is rebuilt only from 6c968b3. Release 1.5 is rebuilt from
45168ef (run release-15b). Commit 24143f5, where run release-15 built the
same layout, differs from it in the position of one assignment in
`rtl/tracker_symbol.sv`, which leaves the synthesized netlist the same
apart from source attributes (record release-15, section 2), and the own
X-propagation check cannot elaborate it.
Release 1.6 is rebuilt from ecec71c (run release-16); the commits after it
up to its record change documents, records and the comments of
`flow/diodes.tcl`. Release 1.7 is rebuilt from afd25fc (run release-17).

Release 1.1 rebuilt the clock trees without latency balancing (records
diag-01, tree-01 and release-11, and `doc/flow.rst`, section 2). Release
1.2 sizes the die again by the floorplan rule for the cells that release
1.1 has, and keeps a clock gate from driving anything but its own root
buffer (record tree-02). The RTL of releases 1.1 and 1.2 and the locked
limits are those of release 1.0. Release 1.4 changes the RTL (record
release-14), and its post stage takes out rebuffer chains and buffers nets
near their slew limit (record release-14, section 4). Release 1.5 changes
the RTL as the status above says, and its tree stage delays a lone port
register at its own clock pin (record trial-15, section 3).

RTL freeze is declared at commit 2014e86 (LANES = 2): 47,300 cells without
buffers and 750,476 um2 of standard cells at synthesis (record release-02).
The die follows from the 52% rule and the repair allowance g, the growth
from the scan netlist to the final database, which `flow/floorplan.plan`
holds once for the flow and the checks. Releases 1.2, 1.4, 1.5 and 1.6 use
g = 0.1753, measured in run release-11, and get 2,517.60 x 1,678.32 um,
2,511.84 x 1,674.54 um and, for 1.5 and 1.6, 2,551.68 x 1,701.00 um; the locked
die-area figure (4,345,000 um2) is a ceiling, not an outline
(`doc/floorplan.rst`, section 1). Release 1.5 moved the outline, keep-out
and pins (`doc/integration.rst`, section 1), and release 1.6 keeps them.
Later RTL changes need a reason from a report, a review finding or a
failing test. The RTL changes of release 1.5 are those named in the status
above, each with a failing test of its own in the testbench; release 1.6's
sign test has the tracker bank test `tracker_noisy_sign`, which failed on
the RTL before it (run acquisition-03).

## Targets

Each figure names the run that made it. Records of the runs are in `runs/`.
Release 1.6's column is run release-16 of ecec71c (record release-16,
section 2), and release 1.7's is run release-17 of afd25fc (record
release-17, section 2). Earlier releases' figures are in their records.

| Target | Limit | Release 1.6 | Release 1.7 |
|---|---|---|---|
| Core clock, func setup at the slow corner | 8.695 ns (115 MHz) | WNS +0.209 ns | WNS +0.165 ns |
| Fabric clock | 20 ns (50 MHz) | met, within the func figure above | met, within the func figure above |
| Setup slack (release 1.1 target) | at least +0.10 ns | +0.209 ns | +0.165 ns |
| Hold, every mode and corner | slack >= 0 | worst +0.070 ns | worst +0.048 ns |
| Clock power of the sign-off power group (release 1.1 target) | 9.0 mW | 6.51 mW | 6.44 mW |
| Total power of the sign-off power group (release 1.1 target) | 20.0 mW | 17.26 mW | 17.06 mW |
| core_clk mean register arrival, func, slow (release 1.1 target) | 2.6 ns | 2.199 ns | 2.263 ns |
| core_clk mean register arrival, typical and fast | recorded | 1.376 ns, 0.908 ns | 1.426 ns, 0.948 ns |
| clock_skew_ns | recorded | 1.472 | 1.433 |
| Global-route setup before and after repair | recorded | -0.849 ns, -0.021 ns | -0.623 ns, -0.194 ns |
| ECO hold buffers | recorded | 96 | 683 |
| Slew, capacitance, fanout | Liberty limits | electrical 19 of 19 items | electrical 19 of 19 items |
| Clock-pin slew at typical | 150 ps | 59.84 ps, clocks 16 of 16 items | 78.37 ps, clocks 16 of 16 items |
| Port skew, core_clk, func, slow corner | 0.5 ns | 0.290 ns (clocks group, core_clk func slow; fabric_clk 0.280 ns) | 0.240 ns (clocks group, core_clk func slow; fabric_clk 0.287 ns) |
| Hop interval, samples back to back | 49,152 cycles | 33,992 cycles | 33,992 cycles |
| Last sample to first burst report | 57,500 cycles (0.5 ms) | 45,239 cycles | 45,239 cycles |
| Die area | 4,345,000 um2 (release 1.5 goal: the rule's die, 4,341,000 um2) | 4,340,408 um2 (2,551.68 x 1,701.00 um, 1.5:1) | 4,340,408 um2 (2,551.68 x 1,701.00 um, 1.5:1) |
| Cells | about 33,000, ceiling 66,000 | 63,549 counted (own check) | 63,585 counted (own check) |
| Standard-cell area, final |  | 1,091,558 um2 | 1,094,845 um2 |
| Utilization, measured on the final database | 52% +- 1 point | 52.33% (own check) | 52.41% (own check) |
| Global-route overflow, routing DRC | none | 0 overflow (global-route log), routing 6 of 6 items | 0 overflow (global-route log), routing 6 of 6 items |
| Layout DRC, LVS, antenna | clean | drc 3 of 3 items, lvs 11 of 11, antenna 1 of 1 | drc 3 of 3 items, lvs 11 of 11, antenna 1 of 1 |
| Antenna ratio in the GDS, a diode or driver counted from the metal that joins it, SRAM contents included | 200 (up to 220 may stand) | no gate at 200 or more (own check) | no gate at 200 or more (own check) |
| Static IR drop per rail | 3% | 0.047% on VDD, 0.051% on VSS | 0.069% on VDD, 0.070% on VSS |
| Gate-level simulation, equivalence, RTL match | pass | gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6 | gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6 |
| Scan | eight chains | eight chains of 1,047 to 1,048 flops, each shifts exactly its length (own check) | eight chains of 1,047 to 1,048 flops, each shifts exactly its length (own check) |
| Flops behind clock gates | at least 90% | 99.5% of 8,377 flops (own check) | 99.5% of 8,378 flops (own check) |
| Idle power / full load | at most 12% | 4.5% of 21.92 mW (own check) | 4.8% of 21.33 mW (own check) |
| Partial-load power / full load | at most 25% | 14.0% | 14.6% |
| Multiplier inputs toggling without valid data | none | none in 6 multipliers (own check) | none in 6 multipliers (own check) |
| Grid electromigration | DC limits | worst 19.6% of the limit (own check) | worst 19.7% of the limit (own check) |
| Unknown control outputs after reset | none | 0 of 5,842 samples (own check) | 0 of 5,842 samples (own check) |
| Coverage, lines and branches | at least 90% | 99.48%, 98.13% | 99.58%, 98.32% |
| Mutants caught, all and control | 85%, 70% | 96.7%, 75%; survivors 24, 90, 91, 92, 99 and 101 in `doc/mutants.rst` | 100%, 75%; survivors 90, 91, 92, 99 and 101 |
| Hand-off views as a hardened block | integration shell | 11 of 11 groups; flat-check 91 of 91 ports (views, shell and flat check in the same `make signoff`) | 11 of 11 groups; flat-check 91 of 91 ports (views, shell and flat check in the same `make signoff`) |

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
testbench copy (below), the own X-propagation check on the RTL (`make
check-xprop`), the lock, design, testbench, coverage and mutant checks of
`signoff`, the check that
the committed test cases equal a fresh generation, the unit testbenches
the unit tests of the floorplan plan readers and the planned-die generator,
and the planted faults of the stricter antenna check (`make unit`), and the
flow through
global placement with `signoff run --early` on the placed database and the
floorplan check.

The testbench that judges the design is the locked testbench in `tb/` with
the patches in `bench/` (the band power reads, a `TRACK_LOSS` count of 0,
`enable` cleared while a tracker is armed or before an armed tracker's
first sample, the symbol timing of clean and noisy bursts, bursts seeded
with a drift 2,048 units off, strong bursts on a plateau of best sums and
weak drifting bursts with every hop computed (these two cases are listed
misses), bursts seeded 1,024 to 2,048 units off their own drift, and
`TRACK_MAX_SYMBOLS` written below the running counts),
applied by
`make bench-sources` to a copy in `build/bench/` that `design.json` names.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | every flow stage from a clean checkout to GDS, the sign-off run, the hand-off views, the integration shell, the flat timing comparison and the own checks; `THREADS=N` sets the thread count of every stage (8 by default) |
| `make bench-sources` | the patched testbench copy in `build/bench/` |
| `make lock` | `signoff lock`: the locked limits against the copies in `signoff/`; it is judged only where the locked limits stand beside the checkout, and says N/A elsewhere |
| `make bench` | `signoff run --only lock,design,bench` |
| `make unit` | every unit testbench in `tests/unit/`; the frame, history and tracker tests, and the tracker model's burst matrix, also run with a planted fault that must fail |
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

Closed in release-17: every sign-off group (SIGNOFF PASS), the views judged
as a hardened block and against the flat netlist, and the eight own checks
listed above, utilization, X-propagation and the stricter antenna check
included. `tb/pending`, the one list of
open items, is empty. The own checks run by `make signoff` are described in
`doc/checks.rst`.

Open, and not items of the sign-off command:

- The stricter antenna check lists gates, not nets, and it was run on the
  GDS of three layouts only (records antenna-01, release-16 and
  release-17). The SRAM
  inputs that a tie cell drives within 45 um of the pin get no diode of
  their own: the tie cell's output diffusion joins the net beside the pin,
  and the GDS of release-16 and release-17 has no gate at 200 or more, but
  this rests on those two measurements. The ECO and post stages add a diode wherever one is
  missing within reach, after their own buffering or a legalization that
  moved one; in release-16 the post stage's three diodes cost a full
  detailed route.
- The integration datasheet gives release-15's timing, power and flat
  timing figures; release-16's hand-off tables equal release-15's, and the
  flat timing checks of release-16 and release-17 passed (91 of 91 ports),
  but neither the datasheet nor release-17's hand-off tables were
  generated again.
- After detailed routing, drift-search nets that cross the middle SRAM
  row are routed at two to four times their half-perimeter (release-12,
  section 4.2), and one of them, driven by a sg13g2_o21ai_1, ended at
  2.735 ns of slew in release-14 before the post stage buffered it
  (release-14, section 4.2). Placing that logic on one side of the row, or
  a wider gap between the two middle macros, was not tried.
- The global-route repair can string rebuffer cells in series on a path
  (32 on an FFT product bit in release-14); the post stage takes them out,
  but the repair that makes them was not changed (release-14, section
  4.1).
- The deepest clock branch is the peak allocator's (976 registers,
  3.218 ns latest at the slow corner, release-12); cloning its gate by
  region was not tried.
- The clock-pin slew at typical was 115.19 ps in release-12
  (`u_core_reset.sync`), 60.20 ps in release-15, 59.84 ps in release-16
  and 78.37 ps in release-17 (`u_quantizer.quotient_b[3]`); the limit is
  150 ps.
- The views' Liberty models take the raw resets' test-mode arcs, which are
  pessimistic in the func mode (record views-01). The abstract gives gate
  and diffusion antenna areas only. No SoC-level router other than
  OpenROAD's has read the abstract. The models were compared with the flat
  netlist at the slow and fast corners, without derates, on release-17's
  views (91 of 91 ports within their allowance, worst -0.123 ns at
  `scan_en` setup at the slow corner; release-16: -0.108 ns early at
  `scan_out[0]`).
- The integration shell leaves out drc and lvs, and slack: on release-12's
  views (not run on later views) its slack group failed every hold item (for example -1.282 ns on
  `s_axis_tdata[0]`), because the shell's budgets count from its clock
  ports while the models' arcs hold the block's insertion delay
  (`integration/shell.mk`).
- With the new tracker the generator's DR-6 check lists a report of an
  ended burst in the `ended` case (hop 14, bin 610), once that burst's
  tracker has released for loss.
- The input's wait for a late symbol engine has been made to act only by
  the bank test's held engine (run tracker-rtl-01).
- The mutant checks of release-15 and release-16 left six survivors, 24,
  90, 91, 92, 99 and 101, and that of release-17 left the same five
  without 24, which its testbench now catches. The unit test
  `tracker_falling` kills 24, and `doc/mutants.rst` argues that the other
  five cannot change an output; the argument for 92 rests on the engine's
  measured service time, not on a proof. On the tracker RTL after afd25fc
  the testbench also catches 90 and 92, three survivors are left (91, 99
  and 101), and `make mutant-signatures`, which expects five, was not run
  on it (`doc/mutants.rst`, section 1).
- At 12 dB Es/N0 the tracker model of this checkout makes 9.7e-6 and
  9.7e-6 bit errors with the seed on the carrier (draws of seeds 21 and
  41), but 8.3e-4 with the seed half a bin and one row off, on 1,000 bursts
  each, with 0, 0 and 2 bursts lost (tracker arithmetic, section 7.1.10),
  so the 1e-4 asked of it is not met from every seed (design review T-7).
  Release 1.6's model made 3.6e-4 and 2.8e-3 on the last two draws. The
  pair error that mends the folded decided error in track loses bursts at
  10.7 dB that release 1.6 decodes (2 of 200 lost on the carrier, where
  release 1.6 lost 1; run acquisition-04), and the testbench case
  `noisy_drift` stays a listed miss (1 error in 19 bits). Pull-in and
  hand-over changes measured on a copy of the model take the
  half-a-bin-and-one-row draw to 2 errors in 102,876 bits, but they add
  about 5,600 um2 of cells, more than the die has left, and are not in
  this checkout (run acquisition-05).
- A review of the new tracker loops found four open cases in the model
  (design review, section 6): a restart of the coarse search drops an
  agreeing drift estimate (T-1), the first correction shrinks past about a
  bin (T-2), `TRACK_ACQUIRE` below 9 leaves no pull-in (T-5), and the
  loss floor is an absolute level (T-6).
- The coarse search learns the drift from runs of full-turn products
  (tracker arithmetic, section 7.1.7; run acquisition-05). In the model all
  400 clean bursts seeded 2,048 units off (`seed_drift_far.py`) and all 720
  bursts of the burst matrix decode, and 719 of the second matrix (seed
  5000), whose one failure is seeded 1.25 bins behind the carrier and
  2,048 units off. In 37 random runs of clean bursts found on tied lines
  at hop 1 (drift 0, and drift 0 to 1,024 units), 6 runs of each form left
  a burst undecoded, against 8 and 7 for release 1.7's model on the same
  stimulus, and no burst that release 1.7's model decodes was lost; in the
  one such run traced, the undecoded burst's tracker was seeded from a
  second report 1.3 bins from it (run acquisition-05). At the top level at 20 and 30 dB, on 1,728 bursts of
  random drift, the model loses 121 against release 1.7's 133, and 5 that
  release 1.7's decodes. The commits after afd25fc that hold this change
  are not laid out. The input now waits up to 36 cycles in the bank test
  with all eight trackers searching together (tracker arithmetic, section
  7.1.6).
- A burst strong enough to saturate the codes over several bins is peaked
  at the lowest bin of the plateau of best sums, which can seed its
  tracker up to three bins below the carrier (design review A-1). Peaking
  the middle of the plateau lost more bursts of random drift in the model
  (run acquisition-01). With tied drift lines taken from line 16 it lost
  fewer of those but most of the bursts that drift 2,048 units (runs
  acquisition-02 and acquisition-04, where both rules together decoded
  more bursts of random drift but still lost those that drift 2,048 units,
  and took about 9,700 um2 of cells), so the peak rule is unchanged. The testbench case
  `plateau_seed` is a listed miss: it reports the design's decoding faults
  on such a burst as notes and fails once there are none.
- A tracker assigned after `enable` is cleared holds the input from its
  arming until the flush ends, about 34,000 core cycles at `LANES = 2`, so
  the front end must buffer about 15 samples when `enable` is set again at
  once (specification, section 6, rule 6).
- The output FIFO's reset handshake did not complete, in RTL simulation, at
  some release phases with fabric_clk periods from 97.5 ns to 120 ns and at
  15 of 90 periods from 130 ns to 1 us (run fabric-reset-01). The
  integration notes limit the period to 75 ns; the RTL is unchanged.
- clock_skew_ns is 1.433 ns (release-17), since the branches are not
  balanced; setup and hold are met with it, and the SoC sees only the port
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
