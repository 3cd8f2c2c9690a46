# Bragg-disk locator

`bragg_locator` is the circular Hough transform block of a 4D-STEM detector
processor. It takes 128 x 128 diffraction frames from the readout front end,
finds the rims of the Bragg disks with a Sobel operator, lets every strong
edge pixel vote for disk centers at four programmable radii, and sends each
vote peak as a 64-bit disk record with its center to 1/16 pixel. It is one
flat block on IHP SG13G2 with ten two-port 256 x 32 SRAM macros, signed off
at 133 MHz, with a 138 MHz revision to follow by timing ECO on the routed
database.

![Routed design](doc/images/layout.png)

The routed design of run 07 (`runs/07-first-signoff.rst`, flow of commit
`805c489`), drawn from the GDS by `flow/layout_picture.py`: Metal2 blue,
Metal3 green, Metal4 orange, Metal5 red, TopMetal1 grey. The north and
south macro rows hold the line buffers (west ends) and banks 0 to 3, and the
center pair in the east holds banks 4 to 7.

**Status: not signed off.** The RTL is frozen and the design has been taken
through every stage to GDS and the full sign-off command. Run 06 is a
complete sign-off run of an earlier routing (DRC included), and run 07, of
the current flow, has a result for every check but DRC, whose deck was
stopped unfinished after 86 minutes. Setup, hold, slew, capacitance and antenna misses
remain, all listed in `signoff/pending` with their figures, and their common
cause is known (no timing repair after the global route). The figures below
come from run 07 unless a row names another run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, acceptance workload | at most 4,500 cycles a frame | 4,096 | bench `workload`, run 07 |
| Throughput, disk-ring frames | at most 4,500 cycles a frame | 4,178 | bench `disk_ring`, run 07 |
| Vote lanes | 8 to 16, nearest 32,000 cells | 8 | run 01 |
| Logic cells | about 32,000 planned, ceiling 96,000 | 69,835 (70,969 cells with macros) | run 01, run 03 |
| Starting utilization | 48% (47% to 49%) | 47.9% | run 03 |
| Outline | 1.6:1, long edges north and south | 2,718.24 x 1,701.00 um core (1.598:1) | run 03 |
| Setup at 133 MHz, slow corner, extracted | met | -3.590 ns, 450 endpoints | run 07 |
| Setup margin for the 138 MHz ECO | about 0.3 ns | +0.158 ns after the tree, estimated | run 07 |
| Hold, all corners | met | -0.356 ns at the fast corner, 134 endpoints | run 07 |
| Port budgets and port register skew | the specification's | met (`clocks` 24 of 24) | run 07 |
| Slew, capacitance, fanout | Liberty limits | 86 slew and 20 capacitance pins over (slow) | run 07 |
| Antenna | no violation | 28 nets over | run 07 |
| Static IR drop | at most 2% a rail, 1.5% for the block | 0.35% on VDD, 0.30% on VSS, fed at the assumed TopMetal2 crossings | run 07 |
| DRC and LVS | clean | LVS clean (run 07). DRC clean on run 06, density not checked. The DRC of run 07 was stopped unfinished | runs 06 and 07 |
| Coverage | 90% of lines and branches | 99.4% and 98.8% | CI |
| Scan shift, 8 chains | every chain shifts | pass, 11,646 flops | run 07 |
| TopMetal2 | nothing drawn | pass | run 07 |
| ECO, 138 MHz | at most 5% of instances, 2% added area | not started | |

## RTL freeze

The RTL is frozen at commit `16f983d` (the files under `rtl/` have not
changed since). Later RTL changes need a reason from a report, a review or a
failing test, and then go through the design review again.

| Figure | Value | Source |
|---|---|---|
| Synthesized cells | 70,969, of which 69,835 logic cells | `build/bragg_locator/synth/stat.txt`, run 03 |
| Synthesized area | 2,046,781 um2, of which 962,700 um2 are the ten macros | same |
| Starting utilization | 47.9% of the core, scan flops counted | `flow/floorplan.tcl`, run 03 |
| Core | 2,718.24 x 1,701.00 um (1.598:1), origin at (10.08, 11.34) um | same |
| Die | 2,738.40 x 1,723.68 um, 4,720,147 um2 | same |

The floorplan derives this outline from the frozen netlist at 48%
starting utilization, so it stays fixed for both revisions. The sign-off
configuration holds the die area to 4,720,147 um2 as a goal, added after
run 07.

## What is closed and what is open

Closed:

- The interface specification (`doc/interface.rst`), the plan with its
  clock trees (`doc/plan.rst`) and the review table
  (`doc/design_review.rst`).
- The Murphi models of ring ownership and of a bank pipeline
  (`doc/models.rst`), run by `make model`.
- The bit-exact reference model and the generated test cases.
- The full-size RTL, frozen, and the testbench: all ten runs pass on the
  RTL and on both netlists, the mutation check passes, and coverage is
  99.4% of lines and 98.8% of branches, checked in CI.
- Every flow stage to GDS, with the hand-off views (`make views`).
- Clock trees that meet sign-off's clock items: bank macros clocked ahead of
  their read data flops, gated branches and the two clocks balanced (runs 05
  and 07).
- The full sign-off run in every mode and corner, with each miss listed
  (`runs/07-first-signoff.rst`, `signoff/pending`).
- The project's own checks: scan shift through all chains, the clock tree
  report, the absence of TopMetal2, the four-state reset check and the
  floorplan check.

Open:

- Timing after routing: setup (-3.590 ns), hold (-0.356 ns), slew and
  capacitance. Nets between the two sides of the center pair are routed
  round it, and no repair runs after the global route. A repair stage on the
  routed database was tried three ways and failed in the tools
  (`runs/06-trial-signoff.rst`), so the repair must move ahead of the
  detailed route.
- 28 antenna nets after the detailed route.
- The ``cfg_clk`` root chain is sized from placement estimates and leaves
  that clock 0.75 ns behind ``core_clk`` after extraction.
- The 0.3 ns setup margin for the 138 MHz ECO is not reached.
- The logic is 2.2 times the planned 32,000 cells (run 01), and the 13,795
  tie cells on the flops' reset pins are not shared.
- The timing models of `make views` have not been compared with sign-off's
  timing.
- The 138 MHz ECO revision.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, generated cases up to date, lock, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through global placement with the floorplan check and `signoff run --early` |
| `make signoff` | Every stage to GDS, the hand-off views, the full sign-off run and the project's own checks (about three hours on 8 threads) |
| `make views` | GDS, LEF, netlist, SDC, and Liberty and SPEF at the slow, typical and fast corners, in `build/bragg_locator/views` |
| `make place`, `cts`, `route`, `final` | The flow up to one stage. A stage reruns when the content of its inputs changes |
| `make clock-report` | Insertion delay and skew of both trees, port registers against the mean, and each macro clock against its read data flops, at the slow and fast corners |
| `make scan-shift` | Shifts a random sequence through all eight scan chains of the final netlist in Verilator |
| `make check-topmetal2` | Fails on any TopMetal2 shape in the GDS |
| `make xcheck` | Four-state reset check of the RTL in Icarus (no control output unknown after reset) |
| `make power-sources` | Writes the drop analysis feed points from the power grid |
| `make layout-picture` | Draws `doc/images/layout.png` from the final GDS |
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
- `doc/plan.rst`: units, pipeline, memories, clocks and clock trees,
  floorplan and budgets.
- `doc/integration.rst`: pins, clocks, resets and power for the chip.
- `doc/models.rst`: the protocol models and what they found.
- `doc/verification.rst`: the testbench runs and their results.
- `doc/design_review.rst`: the review findings and what covers them.
- `runs/`: the run table and a record of each run that decided something.
- `signoff/pending`: every sign-off miss with its figure.
