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

The routed design of run 14 (`runs/14-slew-limit.rst`, flow of commit
`0e6eed1`), drawn from the GDS by `flow/layout_picture.py`: Metal2 blue,
Metal3 green, Metal4 orange, Metal5 red, TopMetal1 grey. The north and
south macro rows hold the line buffers (west ends) and banks 0 to 3, and the
center pair in the east holds banks 4 to 7, its two rows one cell row
apart.

**Status: not signed off.** Run 14 is the whole flow at commit `0e6eed1`
(`make final`) with a full sign-off run at commit `38c289a`, whose figures
`runs/signoff.csv` holds. It ended SIGNOFF FAIL: 28 checks pass,
`electrical` is open on its pending row, and `clocks` fails. For the first
time setup and hold are met once extracted: setup +0.137 ns at 133 MHz at
the slow corner, hold +0.045 ns at the fast corner, in every mode. What
fails: three macro input pins over the macro's own slew limit (the
`electrical` check, listed in `signoff/pending`) and one register clock pin
over the 150 ps clock slew limit at the typical corner (the `clocks` check,
which `signoff/pending` did not list when the run started). The setup margin
of 0.137 ns is short of the 0.3 ns that the 138 MHz ECO asks for. The
round's fix for the slew pins (commit `27d1f34`) ran on run 14's routing as
run 15 (setup +0.124 ns, hold +0.043 ns, no slew or capacitance pin; a
sign-off run of slack, electrical and clocks only,
`runs/15-slew-again.rst`). The figures below come from run 14 unless a row
names another run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, acceptance workload | at most 4,500 cycles a frame | 4,096 | bench `workload`, run 14 |
| Throughput, disk-ring frames | at most 4,500 cycles a frame | 4,178 | bench `disk_ring`, run 14 |
| Vote lanes | 8 to 16 | 8 | run 01 |
| Logic cells | about 70,000 (the planned 32,000 as corrected by run 01), ceiling 96,000 | 72,116 cells after synthesis with the macros | run 14 |
| Starting utilization | 48% (47% to 49%) | 48.31% | run 14, `make check-floorplan` |
| Outline | 1.6:1, long edges north and south, frozen | die 2,738.40 x 1,723.68 um, core 2,718.24 x 1,701.00 um | run 14 |
| Setup at 133 MHz, slow corner, extracted | met | +0.137 ns | run 14 |
| Setup margin for the 138 MHz ECO | about 0.3 ns | not reached: +0.137 ns | run 14 |
| Hold, all modes and corners | met | +0.045 ns (fast corner) | run 14 |
| Slew, capacitance, fanout | Liberty limits | 3 slew pins over, on `u_bank[6]`'s macro (`A_REN`, `A_MEN`: 0.998 ns against 0.595 ns); no capacitance or fanout pin | run 14 |
| Clock slew | 150 ps | 1 register clock pin at 170 ps at the typical corner | run 14 |
| Port budgets and port register skew | the specification's | met | run 14 |
| Antenna | no violation | none | run 14 |
| Static IR drop | at most 2% a rail, 1.5% for the block | 0.35% on VDD, 0.29% on VSS, fed at the assumed TopMetal2 crossings | run 14 |
| DRC | clean | pass, in 8,855 s (density not checked, the macros as the kit's black boxes) | run 14 |
| LVS | clean | clean (306,349 instances, 106,885 nets; the macros as the kit's black boxes) | run 14 |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | run 14 |
| Scan shift, 8 chains | every chain shifts | pass, 8 chains and 11,755 flops | run 14, `make scan-shift` |
| Macro clock not after its read data flops | the plan's budget | pass, 0.158 ns ahead or more (slow corner) | run 14, `make clock-report` |
| TopMetal2 | nothing drawn | pass | run 14 |
| Liberty views against sign-off's timing | within 5 ps | pass, largest difference 0.9 ps | run 14, `make check-views` |
| ECO, 138 MHz | at most 5% of instances, 2% added area | not signed off; a first round on run 14 (run 16) left setup at -0.156 ns on 5 endpoints at 7.246 ns, with 67 cells changed (0.06%) and 379 um2 added (0.02%) | |

## RTL and netlist

The RTL is frozen at commit `16f983d` (the files under `rtl/` have not
changed since). Later RTL changes need a reason from a report, a review or a
failing test, and then go through the design review again.

The outline was fixed at RTL freeze (core 2,718.24 x 1,701.00 um at (10.08,
11.34) um, die 2,738.40 x 1,723.68 um, 4,720,147 um2). `flow/settings.tcl`
holds the core, and the locked limits hold the die area as a goal.

Synthesis keeps each accumulator bank hierarchical until its logic is
mapped, so that no bank register serves other banks (run 08). The netlist
has 72,126 cells with 11,755 flops. The planned size of 32,000 logic cells
was corrected by the first synthesis (run 01) to about 70,000, with the
breakdown by unit in `doc/plan.rst`. No netlist freeze for the ECO is
declared yet, since the base is not signed off.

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
  each detailed route. Run 14: no antenna violation, 0 router violations.
- Setup at 133 MHz and hold in every mode and corner, once extracted (run
  14: +0.137 ns and +0.045 ns). Run 10 missed setup by 0.956 ns; the flow's
  slew limit of 1.2 ns up to routing took the extracted figure of the routed
  database to -0.179 ns (`make extract`), and the post-route round's sizing
  on the extracted loads met it.
- The macro clocks: every one arrives at least 0.158 ns before its first
  read data flop (run 14, `make clock-report`; run 10 had `u_bank[7]` 25 ps
  late). The planted `unbuffered_clock_pin` fault is caught again.
- The balance of the two trees: `cfg_clk` arrives 0.05 ns ahead of
  `core_clk` on the mean at the slow corner (run 14).
- Sign-off's function, logic, layout, power, IR drop and LVS checks, and the
  port budgets and port register skew of both clocks (run 14:
  bench, coverage, mutants, gate-level simulation, equivalence, crossings, structure, macros, grid, routing, antenna, power 139.93 mW, drop, DRC, LVS, constraints and slack all pass).
- The seam of the center pair: its macro rows stand one cell row apart.
- A `[[fault]]` entry for each own check in the sign-off configuration; a
  full sign-off run on run 14 caught all five planted faults.
- The hand-off views of the base (`make views`), written from the final
  database one corner and one mode a session, and compared with sign-off's
  timing (`make check-views`; run 14, every figure within 0.9 ps; not hand-off views until the base passes).
- The 138 MHz revision's own design file (`design-eco138.json`, generated by
  `flow/eco_design.py`).

Open:

- Three slew pins (run 14): `u_bank[6]`'s macro inputs `A_REN` and `A_MEN`
  at 0.998 ns against the macro's 0.595 ns, and one more pin of that net.
  The driver is a buffer that the round's first slew repair inserted 600 um
  from the macro and judged without its wire. Commit `27d1f34` repairs slew
  again once the round's new nets are loaded; run 15 ran it on run 14's
  routing (all three mended, setup +0.124 ns, hold +0.043 ns, in a sign-off
  run of slack, electrical and clocks only).
- One register clock pin over the 150 ps clock slew limit at the typical
  corner (run 14): the tree builder hangs 2,125 register clock pins on
  upper-level tree nets, up to 560 um from their buffer, and one of them,
  `u_bank[7].u_acc.stored_word[27]`, reads 170 ps. Commit `aa43ae8` moves
  such pins to a leaf after the tree, or gives those over 200 um away a
  leaf buffer of their own (107 buffers for 143 pins in a trial on run 14's
  placement); it has not yet been through a run. `signoff/pending` did not
  list the pin when run 14's sign-off started, so that run ended SIGNOFF
  FAIL; the row stands now.
- The 0.3 ns setup margin for the 138 MHz ECO: run 14 has 0.137 ns.
- The 138 MHz revision `bragg_locator-eco138`: its configuration, design
  file, round script and frozen check exist, and a first round ran on run
  14, which is not signed off (run 16, `runs/16-eco138-round1.rst`): setup
  -0.156 ns on 5 endpoints at 7.246 ns where run 14 started at -0.136 ns on
  the round's own timing, hold +0.045 ns, no slew or capacitance pin,
  `frozen` 10 of 10, 67 cells changed and 379 um2 added. A second round
  stopped in its first setup pass with RSZ-0074, a route tree that the
  resizer could not build (run 17), cause not yet found. Round 1's DRC, LVS
  and the rest of its sign-off did not run, and no netlist freeze is
  declared. Release 1.0 waits for a signed-off base.
- `make signoff` has not run end to end from a clean checkout at one commit.
  Run 14 ran its stages with `make final` at commit `0e6eed1` and the
  sign-off command beside it at `38c289a`; the views and own checks were run
  by their make targets on the same database.
- The stage databases of run 14 from the tree on are not what the current
  flow makes: `flow/cts.tcl` (commit `aa43ae8`) and `eco/round.tcl`
  (commit `27d1f34`) changed after it, so the next `make` redoes the stages
  from the tree.

## What sign-off does not measure

The `signoff` command is the project's sign-off. These targets lie outside
it and have scripts of their own, each run by `make signoff` and each shown
failing once on a bad input by a `[[fault]]` entry or a make target:

| Target | Script |
|---|---|
| Every scan chain shifts | `make scan-shift` (`flow/scan_shift.py`) |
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
| `make signoff` | Every stage to GDS, the hand-off views, the full sign-off run and the project's own checks of the base, then the 138 MHz revision: its ECO rounds, views, sign-off run and own checks (the base alone takes about six and a half hours on 8 threads: two for the stages to routing, one for the post-route repair, one for the views, two and a half for sign-off, whose DRC alone takes over two; each ECO round about 50 minutes on 4 threads) |
| `make release` | `signoff run --release` on both configurations, after `make signoff` |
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
| `make eco`, `eco-signoff` | The ECO rounds of the 138 MHz revision and its sign-off run |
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
