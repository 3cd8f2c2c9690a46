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

The routed design of run 08 (`runs/08-closure.rst`, flow of commit
`f72bb3f`), drawn from the GDS by `flow/layout_picture.py`: Metal2 blue,
Metal3 green, Metal4 orange, Metal5 red, TopMetal1 grey. The north and
south macro rows hold the line buffers (west ends) and banks 0 to 3, and the
center pair in the east holds banks 4 to 7.

**Status: not signed off.** Run 08 is a complete sign-off run of the whole
flow at commit `f72bb3f`, and ended SIGNOFF FAIL on slack, electrical and
faults. Every function, logic, layout, power, IR, antenna, DRC and LVS check
passes. Setup misses by 0.301 ns on 23 endpoints, hold by 0.056 ns, 7 slew
and 7 capacitance pins are over, and the clock report fails on one bank
macro, which also fails its planted fault. All are listed in
`signoff/pending`, and `runs/signoff.csv` holds the run's figures. Run 09 is
a repair round on run 08's routed database (`runs/09-repair-round.rst`):
hold in `func` and all but one capacitance pin are repaired, but setup falls
to -0.611 ns on 76 endpoints, because the round judges the buffers that it
adds with no wire load. Its DRC has not run, and the round is not yet a
stage of `make signoff`. The figures below come from run 08 unless a row
names another run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, acceptance workload | at most 4,500 cycles a frame | 4,096 | bench `workload`, run 08 |
| Throughput, disk-ring frames | at most 4,500 cycles a frame | 4,178 | bench `disk_ring`, run 08 |
| Vote lanes | 8 to 16 | 8 | run 01 |
| Logic cells | about 70,000 (the planned 32,000 as corrected by run 01), ceiling 96,000 | 72,116 cells after synthesis with the macros | run 08 |
| Starting utilization | 48% (47% to 49%) | 48.3% | run 08 |
| Outline | 1.6:1, long edges north and south, frozen | die 2,738.40 x 1,723.68 um, core 2,718.24 x 1,701.00 um | run 08 |
| Setup at 133 MHz, slow corner, extracted | met | -0.301 ns, 23 endpoints, -1.30 ns in all | run 08 |
| Setup at 133 MHz after the repair round | met | -0.611 ns, 76 endpoints (worse: new buffers judged with no wire load) | run 09 |
| Setup margin for the 138 MHz ECO | about 0.3 ns | not reached. At 7.246 ns: -0.574 ns, 561 endpoints, -57.6 ns in all | run 08 |
| Hold, all modes and corners | met | -0.052 ns in `func`, -0.056 ns in `shift` and `capture` (fast corner) | run 08 |
| Hold after the repair round | met | met in `func`. -0.055 ns in `shift` and `capture` on the two reset synchronizers | run 09 |
| Slew, capacitance, fanout | Liberty limits | 7 slew and 7 capacitance pins over (slow corner) | run 08 |
| Slew and capacitance after the repair round | Liberty limits | 1 capacitance pin over (319.5 fF against 300 fF) | run 09 |
| Port budgets and port register skew | the specification's | met (`clocks` 24 of 24) | run 08 |
| Antenna | no violation | none | run 08 |
| Static IR drop | at most 2% a rail, 1.5% for the block | 0.64% on VDD, 0.33% on VSS, fed at the assumed TopMetal2 crossings | run 08 |
| DRC | clean | sign-off passes (density not checked). The deck's report lists 2,071 M2.b and 8 NW.b1 faults at the seam of the center pair's abutting macros, which sign-off leaves out as inside the macros | run 08 |
| LVS | clean | clean (macros as the kit's black boxes) | run 08 |
| Coverage | 90% of lines and branches | 99.4% and 98.8% | run 08 |
| Scan shift, 8 chains | every chain shifts | pass, 8 chains and 11,755 flops | run 08 |
| Macro clock not after its read data flops | the plan's budget | fails on `u_bank[5]` by 53 ps (slow corner) | run 08, `make clock-report` |
| TopMetal2 | nothing drawn | pass | run 08 |
| Liberty views against sign-off's timing | within 5 ps | pass, largest difference 0.9 ps | run 08, `make check-views` |
| ECO, 138 MHz | at most 5% of instances, 2% added area | not signed off. Trial rounds only | |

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

- The interface specification (`doc/interface.rst`), the plan with its
  clock trees and size (`doc/plan.rst`), and the review table
  (`doc/design_review.rst`).
- The Murphi models of ring ownership and of a bank pipeline
  (`doc/models.rst`), run by `make model`.
- The bit-exact reference model and the generated test cases.
- The full-size RTL, frozen, and the testbench: all ten runs pass on the
  RTL and on both netlists, the mutation check passes, and coverage is
  checked in CI.
- Every flow stage to GDS, with repair of slew, setup and hold on the global
  routes and antenna repair after the detailed route (run 08: no antenna
  violation, 0 router violations).
- Sign-off's function, logic, layout, power, IR drop and LVS checks on run
  08, and the port budgets and port register skew of both clocks.
- The hand-off views of the base (`make views`), written from sign-off's
  extraction one corner and one mode a session, and compared with
  sign-off's timing (`make check-views`).
- A `[[fault]]` entry for each own check in the sign-off configuration.

Open:

- Setup (-0.301 ns, 23 endpoints), hold (-0.056 ns) and 7 slew and 7
  capacitance pins on run 08. Their causes are in `runs/08-closure.rst`:
  drivers left weak on nets that the global route underestimated, and hold
  on the reset synchronizers' first stages in the test modes, which the
  flow's functional constraints leave untimed.
- The repair round of run 09 as a stage of `make signoff`, with a full run
  and DRC on its layout.
- Commit `0364a17` parts the center pair's macro rows by 3.78 um (the seam
  that the deck reports in run 08) and times the reset pins for hold in the
  flow's constraints. Neither change has been through a run.
- `cfg_clk` arrives 0.34 ns after `core_clk` on the mean at the slow corner
  (clock report, late derate),
  and the macro clock of `u_bank[5]` is 53 ps after its first read data
  flop. Both come from tree estimates that miss the extraction by about
  0.16 ns.
- The 0.3 ns setup margin for the 138 MHz ECO.
- The 138 MHz revision `bragg_locator-eco138`: its configuration, ECO round
  script and frozen check exist and a trial round ran on run 07, but no
  round has run on a signed-off base.
- `make signoff` has not run end to end from a clean checkout at one commit.
  Run 08 ran its stages with `make`, the sign-off command by hand and the
  views beside it.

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
| `make signoff` | Every stage to GDS, the hand-off views, the full sign-off run and the project's own checks (about four hours on 8 threads) |
| `make views` | GDS, LEF, netlist, the SDC of each mode, and Liberty and SPEF at the slow, typical and fast corners, in `build/bragg_locator/views` |
| `make check-views` | Compares the Liberty views with sign-off's timing of the same database |
| `make place`, `cts`, `route`, `final` | The flow up to one stage. A stage reruns when the content of its inputs changes |
| `make clock-report` | Insertion delay and skew of both trees, port registers against the mean, and each macro clock against its read data flops, at the slow and fast corners |
| `make register-report` | Register bits of each unit, bank and lane in the netlist against the RTL, and merged registers |
| `make long-nets` | Nets over 1 mm and nets across the center pair in the placed design |
| `make scan-shift` | Shifts a random sequence through all eight scan chains of the final netlist in Verilator |
| `make check-topmetal2` | Fails on any TopMetal2 shape in the GDS |
| `make xcheck` | Four-state reset check of the RTL in Icarus |
| `make power-sources` | Writes the drop analysis feed points from the power grid |
| `make layout-picture` | Draws `doc/images/layout.png` from the final GDS |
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
