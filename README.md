# Bragg-disk locator

`bragg_locator` is the circular Hough transform block of a 4D-STEM detector
processor. It takes 128 x 128 diffraction frames from the readout front end,
finds the rims of the Bragg disks with a Sobel operator, lets every strong
edge pixel vote for disk centers at four programmable radii, and sends each
vote peak as a 64-bit disk record with its center to 1/16 pixel. It is one
flat block on IHP SG13G2 with ten two-port 256 x 32 SRAM macros, to be
signed off at 133 MHz, with a 138 MHz revision made by timing ECO on the
routed database.

![Routed design](doc/images/layout.png)

The routed design of run 21 (`runs/21-macro-taps.rst`; run 25 rebuilt the
same GDS), drawn from the GDS
by `flow/layout_picture.py`: Metal2 blue, Metal3 green, Metal4 orange,
Metal5 red, TopMetal1 grey. The north and south macro rows hold the line
buffers (west ends) and banks 0 to 3, and the center pair in the east holds
banks 4 to 7, its two rows one cell row apart.

**Status: release 1.0. Both revisions pass sign-off and the release runs,
from an empty build folder.** Run 25 (`runs/25-clean-build.rst`) is `make
final` and then `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of
commit `1d57bbb` with an empty build folder: it rebuilt every stage of the
base and the 138 MHz revision's ECO round, ran `signoff run --release` on
both configurations and every project check of both, and all passed. Its
databases are byte for byte those of run 21 (`make signoff
SIGNOFF_FLAGS=--record` at commit `400a19e`, which wrote
`runs/signoff.csv`) and run 23 (the revision's part of it), and its
figures equal theirs. The 133 MHz base: **SIGNOFF PASS**, setup +0.292 ns
at the slow corner, hold +0.037 ns at the fast corner, in every mode, DRC
and LVS clean. The 138 MHz revision `bragg_locator-eco138`, one ECO round
on that database (38 cells changed, 145 um2 added): **SIGNOFF PASS** at
7.246 ns, setup +0.094 ns, hold +0.050 ns, DRC and LVS clean, every frozen
item unchanged. Run 24 (`runs/24-release-1.0.rst`) is `make release` at
the same commit on the databases of runs 21 and 23: SIGNOFF PASS on both.
The table below comes from run 25 at commit `1d57bbb`; the DRC rule count
and times of the full runs come from runs 21 and 23.

## Targets and results

| Target | Specification | 133 MHz base (`bragg_locator`) | 138 MHz revision (`bragg_locator-eco138`) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars (run 25: 30 checks, 4 not applicable) | SIGNOFF PASS with the release bars (run 25: 31 checks, 3 not applicable) |
| Setup, slow corner, extracted | met | +0.292 ns at 7.519 ns | +0.094 ns at 7.246 ns |
| Setup margin for the 138 MHz ECO | about 0.3 ns | +0.292 ns; at 7.246 ns the base itself starts at +0.019 ns | |
| Hold, all modes and corners | met | +0.037 ns (fast corner) | +0.050 ns (fast corner) |
| Slew, capacitance, fanout | Liberty limits | none over | none over |
| Clock slew | 150 ps | 60 ps at the typical corner, the worst register clock pin | 60 ps |
| Port budgets and port register skew | the specification's | met | met |
| Antenna | no violation | none | none |
| Static IR drop | at most 2% a rail, 1.5% for the block | 0.35% on VDD, 0.29% on VSS, fed at the assumed TopMetal2 crossings | 0.36% on VDD, 0.30% on VSS, the same feed points |
| DRC | clean | pass, 590 KLayout rules (run 25, release); 862 rules in 9,356 s on the same GDS (run 21); density not checked, the macros as the kit's black boxes | pass, 590 rules (run 25); 862 rules in 9,172 s (run 23) |
| LVS | clean | clean (306,180 instances, 106,921 nets; the macros as the kit's black boxes) | clean (306,181 instances, 106,923 nets) |
| Power, workload test, typical corner | | 140.06 mW | 145.36 mW |
| ECO budget | at most 5% of instances changed, 2% added area | | one round: 24 resized, 2 added, 12 moved, 38 cells (0.035% of 107,234); 145 um2 added (0.009% of 1,698,520 um2) |
| Frozen from the base | ports, logic, clock tree, pins, outline, TopMetal1 and up; macros and grid by own check | | frozen 10 of 10 unchanged; `make eco-check-frozen` pass (10 macros, 82,645 supply shapes) |
| Throughput, acceptance workload | at most 4,500 cycles a frame | 4,096 (bench `workload`) | the same RTL |
| Throughput, disk-ring frames | at most 4,500 cycles a frame | 4,178 (bench `disk_ring`) | the same RTL |
| Vote lanes | 8 to 16 | 8 (run 01) | the same |
| Logic cells | about 70,000 (the planned 32,000 as corrected by run 01), ceiling 96,000 | 72,116 cells after synthesis, sign-off's count (72,126 in Yosys's with the 10 macros) | the same netlist, resized |
| Starting utilization | 48% (47% to 49%) | 48.31% (`make check-floorplan`) | the same |
| Outline | 1.6:1, long edges north and south, frozen | die 2,738.40 x 1,723.68 um, core 2,718.24 x 1,701.00 um | the same (frozen) |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | 99.8% of lines, 99.3% of branches |
| Scan shift, 8 chains | every chain shifts | pass, 8 chains and 11,755 flops (`make scan-shift`) | pass, 8 chains and 11,755 flops (`make eco-scan-shift`) |
| Macro clock not after its read data flops | the plan's budget | pass at both corners; thinnest lead bank 7, 0.161 ns slow and 0.037 ns fast (`make clock-report`) | the base's tree, frozen |
| TopMetal2 | nothing drawn | pass (`make check-topmetal2`) | frozen (TopVia2 and TopMetal2 unchanged) |
| Liberty views against sign-off's timing | within 5 ps | pass, largest difference 1.1 ps (`make check-views`) | pass, largest difference 1.1 ps (`make check-views-eco138`) |

## Release 1.0

Release 1.0 is the commit tagged `release-1.0`. Its RTL, flow,
constraints and configurations are those of commit `1d57bbb`, where runs
24 and 25 ran; the commits after it add run records and documents only.

- Run 25, `make final` and `make signoff SIGNOFF_FLAGS=--release` from an
  empty build folder in a fresh clone: **SIGNOFF PASS** for
  `bragg_locator` (30 checks, 4 not applicable) and for
  `bragg_locator-eco138` (31 checks, 3 not applicable), and every project
  check of both passing. The clone lay outside the project's folder, so the
  `lock` check had nothing to compare there, as in CI; it passed in run 24.
- Run 24, `make release` in the project's checkout: **SIGNOFF PASS** for
  `bragg_locator` (31 checks, 3 not applicable) and `bragg_locator-eco138`
  (32 checks, 2 not applicable), nothing pending, every main figure within
  2% of `runs/signoff.csv`.
- Every stage's output of run 25 equals that of runs 21 and 23, byte for
  byte (the GDS files layer by layer, since their headers carry a date): the
  flow repeats exactly at its pinned thread counts.
- A release run's DRC leaves the kit's extra rules out at this size (590
  rules); the full runs 21 and 23 ran all 862 on the same GDS files and
  passed. Density is not checked, and the SRAM macros are the kit's black
  boxes in DRC and LVS.

## RTL and netlist

The RTL is frozen at commit `16f983d` (the files under `rtl/` have not
changed since). Later RTL changes need a reason from a report, a review or a
failing test, and then go through the design review again.

The outline was fixed at RTL freeze (core 2,718.24 x 1,701.00 um at (10.08,
11.34) um, die 2,738.40 x 1,723.68 um, 4,720,147 um2). `flow/settings.tcl`
holds the core, and the locked limits hold the die area as a goal.

Synthesis keeps each accumulator bank hierarchical until its logic is
mapped, so that no bank register serves other banks (run 08). The netlist
has 72,126 cells (the 10 macros among them) with 11,755 flops. The planned size of 32,000 logic cells
was corrected by the first synthesis (run 01) to about 70,000, with the
breakdown by unit in `doc/plan.rst`.

Netlist freeze for the ECO: the base's routed database of run 21, made by
`make signoff` at commit `400a19e` (the flow stages' inputs of commit
`ac45100`). The 138 MHz revision's round starts from it, and `rtl/`, the
base flow scripts and the base constraints stay as they are, so that `make`
rebuilds it exactly.

## What is closed and what is open

Closed:

- The interface specification (`doc/interface.rst`), the plan with its clock
  trees and size (`doc/plan.rst`), and the review table
  (`doc/design_review.rst`).
- The Murphi models of ring ownership and of a bank pipeline
  (`doc/models.rst`), run by `make model`.
- The bit-exact reference model and the generated test cases.
- The full-size RTL, frozen, and the testbench: all ten runs pass on the RTL
  and on both netlists, the mutation check passes, and coverage is checked
  in CI.
- Every flow stage to GDS, with the post-route stages (`make extract`, `make
  repair`): repair of slew, setup and hold at placement, after the tree, on
  the global routes and on sign-off's extraction, and antenna repair after
  each detailed route. Run 21: no antenna violation, 0 router violations.
- The 133 MHz base, run 21: SIGNOFF PASS (30 checks, 4 not applicable), with setup +0.292 ns and
  hold +0.037 ns in every mode and corner, no slew, capacitance or clock
  slew pin over, DRC and LVS clean, and every project check passing:
  `make check-floorplan`, `make clock-report`, `make check-topmetal2`,
  `make scan-shift`, `make xcheck`, `make check-views` and `make
  power-sources-current`.
- The macro clock budget: the tree step now hangs each macro on a tap
  whose box clears the macros and reads the leads again (commit
  `2906b07`); bank 7, 40 ps late at the fast corner in run 18, is 37 ps
  ahead in run 21, and the other banks 102 ps or more.
- The setup margin for the 138 MHz ECO: +0.292 ns at 133 MHz, and the base
  meets 7.246 ns by +0.019 ns before any round.
- Clock slew, the balance of the two trees and the port register skew.
- A `[[fault]]` entry for each own check in the sign-off configuration.
- The hand-off views of both revisions (`make views`, `make
  views-eco138`), written one corner and one mode a session, and compared
  with sign-off's timing (`make check-views`, `make check-views-eco138`).
- The 138 MHz revision's ECO round: it sizes on sign-off's parasitics,
  leaves pin swaps out, and buffers slow drivers on failing paths (run 22,
  a trial on run 18, met 7.246 ns by +0.103 ns where two earlier rounds
  missed by 0.059 ns).
- Release 1.0: the release runs of both revisions (run 24), and both
  revisions rebuilt from an empty build folder, signed off with the
  release bars and every project check (run 25).
- The 138 MHz revision, run 23 (`runs/23-eco138-run21.rst`): SIGNOFF PASS
  with setup +0.094 ns and hold +0.050 ns at 7.246 ns after one round on
  run 21 (38 cells changed, 145 um2 added), DRC and LVS clean, frozen 10 of
  10, and `make eco-check-frozen`, `make eco-scan-shift` and `make
  check-views-eco138` passing.

Open (none of these fails a check):

- Bank 7's macro clock lead is thin at the fast corner (37 ps; the other
  banks 102 ps or more). The tree step judges the leads on placement
  estimates at the slow corner only, and the extraction reads that branch
  0.15 ns later than the estimates.
- The base's setup margin is 8 ps short of the plan's 0.3 ns (+0.292 ns);
  the 138 MHz revision needed only sizing from it.
- Hold at the base is +0.037 ns at the fast corner, under the flow's 0.05 ns
  margin, on a bank macro input from its own read data register.
- The repair stage's input stamp hashes the extracted SPEF, whose `*DATE`
  line changes at each extraction, so a rerun extraction reruns the repair
  round (about 45 minutes) even when the parasitics are the same (run 25).
- The release runs' DRC leaves the kit's extra rules out (590 of 862
  rules); all 862 passed in the full runs 21 and 23 on the same GDS files.

## What sign-off does not measure

The `signoff` command is the project's sign-off. These targets lie outside
it and have scripts of their own, each run by `make signoff` and each shown
failing once on a bad input by a `[[fault]]` entry or a make target:

| Target | Script |
|---|---|
| Every scan chain shifts | `make scan-shift` (`flow/scan_shift.py`), and `make eco-scan-shift` on the ECO revision |
| No control output unknown after reset, four-state | `make xcheck` |
| Nothing drawn on TopMetal2 | `make check-topmetal2` |
| Port registers near the mean arrival, macro clocks ahead of their read data flops | `make clock-report` |
| Floorplan and scan targets of the placed design | `make check-floorplan`, also in CI |
| Liberty views against sign-off's timing | `make check-views` (fault: `make check-views-fault`) |
| Macro placement and power grid frozen by the ECO | `make eco-check-frozen` |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, generated cases up to date, lock, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through global placement with the floorplan check and `signoff run --early` |
| `make signoff` | Every stage to GDS, then side by side: the base's full sign-off run, its views and own checks, and the 138 MHz revision's ECO round, its full sign-off run, own checks and views. From an empty build folder the stages take about 3 hours on 8 threads (run 25: 2 h 58 min, sharing the machine); the sign-off part took 3 h 41 min in run 21, most of it the two full DRC runs, and 1 h 42 min with `SIGNOFF_FLAGS=--release` in run 25, whose DRC leaves the kit's extra rules out. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make release` | `signoff run --release` on both configurations side by side, after `make signoff` with `--record` and its record committed (the command refuses `--record` and `--release` in one run); about an hour on 15 cores (run 24) |
| `make views` | GDS, LEF, netlist, the SDC of each mode, and Liberty and SPEF at the slow, typical and fast corners, in `build/bragg_locator/views` |
| `make check-views` | Compares the Liberty views with sign-off's timing of the same database |
| `make place`, `cts`, `route`, `final` | The flow up to one stage. A stage reruns when the content of its inputs changes |
| `make extract`, `repair` | The post-route stages: the routed database extracted as sign-off extracts it, and a repair round (`eco/round.tcl`) at the base's constraints with the 0.3 ns margin, whose output `final` fills and streams |
| `make clock-report` | Insertion delay and skew of both trees, port registers against the mean, and each macro clock against its read data flops, at the slow and fast corners |
| `make register-report` | Register bits of each unit, bank and lane in the netlist against the RTL, and merged registers |
| `make long-nets` | Nets over 1 mm and nets across the center pair in the placed design |
| `make scan-shift` | Shifts a random sequence through all eight scan chains of the final netlist in Verilator |
| `make check-topmetal2` | Fails on any TopMetal2 shape in the GDS |
| `make xcheck` | Four-state reset check of the RTL in Icarus |
| `make power-sources` | Writes the drop analysis feed points from the power grid |
| `make layout-picture` | Draws `doc/images/layout.png` from the final GDS |
| `flow/parasitics_compare.py` | Compares estimated and extracted wire capacitance net by net (used in run 10's record) |
| `make eco`, `eco-signoff` | The ECO round of the 138 MHz revision (`ECO_ROUNDS`, one while it passes) and its sign-off run, whose ECO goals count from the base's placement figures |
| `make model` | Both Murphi models (needs the Debian package `rumur`), outside CI |
| `make cases` | Regenerates `tests/cases/` from the reference model |

CI runs `.ci/run`, which installs the Python packages and calls `make ci`.

The tools that the project needs are the machine's `signoff` command (the
project's sign-off, configured in `signoff/bragg_locator.toml`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`), Python 3 with numpy and pytest, and the IHP SG13G2
PDK with its SRAM macros under `$PDK_ROOT`. Only `SIGNOFF PASS` from
`signoff` counts as signed off.

## Documents

- `doc/interface.rst`: ports, registers, records, resets and throughput.
- `doc/plan.rst`: units, size, pipeline, memories, clocks and clock trees,
  floorplan and budgets.
- `doc/integration.rst`: pins, clocks, resets, power and timing views for
  the chip, for both revisions.
- `doc/models.rst`: the protocol models and what they found.
- `doc/verification.rst`: the testbench runs and their results.
- `doc/design_review.rst`: the review findings and what covers them.
- `runs/`: the run table and a record of each run that decided something.
- `signoff/pending`: every sign-off miss with its figure.
