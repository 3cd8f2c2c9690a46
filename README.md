# Bragg-disk locator

`bragg_locator` is the circular Hough transform block of a 4D-STEM detector
processor. It takes 128 x 128 diffraction frames from the readout front end,
finds the rims of the Bragg disks with a Sobel operator, lets every strong
edge pixel vote for disk centers at four programmable radii, and sends each
vote peak as a 64-bit disk record with its center to 1/16 pixel. It is one
flat block on IHP SG13G2 with ten two-port 256 x 32 SRAM macros, signed off
at 133 MHz, with a 138 MHz revision to follow by timing ECO on the routed
database.

![Placed design](doc/images/place.png)

The placed design of run 03 (`runs/03-pipelined-placement.rst`, RTL of
commit `16f983d`). Macros are grey, and registers are colored by unit:
ingest red, Sobel orange, vote generator yellow, crossbar green, banks blue,
peak stage purple, register slave cyan.

**Status: not signed off.** The design is placed at full size and meets
the placement setup bound. The clock tree and routing stages have run once,
on the earlier placement of run 02, and detailed routing did not finish
(`runs/04-first-back-end.rst`). No GDS and no full sign-off run exist yet.
The open items are listed below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, acceptance workload | at most 4,500 cycles a frame | 4,096 | bench `workload`, commit `16f983d` |
| Throughput, disk-ring frames | at most 4,500 cycles a frame | 4,178 | bench `disk_ring`, commit `16f983d` |
| Vote lanes | 8 to 16, nearest 32,000 cells | 8 | `runs/01-lane-width.rst` |
| Logic cells | about 32,000 planned, ceiling 96,000 | 69,835 (70,969 cells with macros after pipelining) | `runs/01-lane-width.rst`, run 03 |
| Starting utilization | 48% (47% to 49%) | 47.9% | `runs/03-pipelined-placement.rst` |
| Outline | 1.6:1, long edges north and south | 2,718.24 x 1,701.00 um core (1.598:1) | `runs/03-pipelined-placement.rst` |
| Setup at placement, slow corner | WNS no worse than -0.376 ns | -0.017 ns | `runs/03-pipelined-placement.rst` |
| Setup after routing, 133 MHz and 138 MHz | met | not run | |
| Hold, fast corner | met | +0.031 ns after the tree, -0.270 ns at global route (run 02 placement) | `runs/04-first-back-end.rst` |
| Static IR drop | at most 2% a rail | not run | |
| DRC and LVS | clean | not run | |
| ECO, 138 MHz | at most 5% of instances, 2% added area | not started | |

## What is closed and what is open

Closed:

- The interface specification (`doc/interface.rst`) and the plan
  (`doc/plan.rst`), with the review table (`doc/design_review.rst`).
- The Murphi models of ring ownership and of a bank pipeline
  (`doc/models.rst`), run by `make model`.
- The bit-exact reference model and the generated test cases (`model/`,
  `tests/cases/`).
- The full-size RTL and the testbench. All ten runs pass on the RTL, the
  mutation check passes, and coverage is 99.4% of lines and 98.8% of
  branches.
- The flow through placement, with the floorplan check and the early
  sign-off run in CI.
- The four-state reset check (`make xcheck`), which passes on the RTL.

Open:

- The logic is 2.2 times the planned 32,000 cells (`runs/01-lane-width.rst`),
  and the 13,795 tie cells on the flops' reset pins are not shared yet.
- The crossbar and the peak stage have less than the 0.3 ns setup margin
  that the 138 MHz ECO wants (`runs/03-pipelined-placement.rst`).
- Clock tree and routing on the pipelined design: the first pass left
  26,818 router violations after one iteration, 0.53 ns of clock skew, and
  bank macros clocked up to 210 ps after their read data flops
  (`runs/04-first-back-end.rst`).
- GDS, the full sign-off run, the scan shift simulation and RTL freeze.
- RTL freeze and the outline freeze.
- The 138 MHz ECO revision.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, generated cases up to date, lock, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through global placement with the floorplan check and `signoff run --early` |
| `make xcheck` | Four-state reset check of the RTL in Icarus (no control output unknown after reset) |
| `make model` | Both Murphi models (needs the Debian package `rumur`), outside CI |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make place` | Synthesis, floorplan, grid, scan and placement |
| `make signoff` | Every stage to GDS and the full sign-off run (the stages after placement have not completed a run yet) |

CI runs `.ci/run`, which installs the Python packages and calls `make ci`.

The tools that the project needs are the machine's `signoff` command (the
project's sign-off, configured in `signoff/bragg_locator.toml`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest,
and the IHP SG13G2 PDK with its SRAM macros under `$PDK_ROOT`. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

## Documents

- `doc/interface.rst`: ports, registers, records, resets and throughput.
- `doc/plan.rst`: units, pipeline, memories, clocks, floorplan and budgets.
- `doc/models.rst`: the protocol models and what they found.
- `doc/verification.rst`: the testbench runs and their results.
- `doc/design_review.rst`: the review findings and what covers them.
- `runs/`: the run table and a record of each run that decided something.
