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

The routed design of run 10 (`runs/10-margins.rst`, flow of commit
`38f18e6`), drawn from the GDS by `flow/layout_picture.py`: Metal2 blue,
Metal3 green, Metal4 orange, Metal5 red, TopMetal1 grey. The north and
south macro rows hold the line buffers (west ends) and banks 0 to 3, and the
center pair in the east holds banks 4 to 7, its two rows now one cell row
apart.

**Status: not signed off.** Run 10 is the whole flow at commit `38f18e6`
with a full sign-off run (`runs/signoff.csv` holds its figures), and ended
SIGNOFF OPEN: every check passes but slack, electrical and faults, which
fail only on the items that `signoff/pending` lists. Once extracted, setup
misses by 0.956 ns on 210 endpoints of the crossbar's credit logic, where the global routes had
read +0.047 ns, hold by 0.054 ns on six bank 5 macro inputs, and one pin is
over 300 fF. Run 12 is the flow's new post-route stages on run 10's routing
(`make final` from commit `8f6f007`: sign-off's extraction, then a repair
round at the base's constraints): setup -0.486 ns on one endpoint, hold met,
no capacitance pin, but one macro address pin over its slew limit
(`runs/12-post-route-repair.rst`). Its DRC, power, drop analysis, bench
and faults did not run. A second round by hand on run 12 mended that pin but
left setup at -0.550 ns on two endpoints (run 13). The fixes for the rest are committed but have
not been through a run: a flow-only slew limit of 1.2 ns before routing, a
macro clock lead of 0.30 ns and a repeating setup repair in the round. The
figures below come from run 10 unless a row names another run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, acceptance workload | at most 4,500 cycles a frame | 4,096 | bench `workload`, run 10 |
| Throughput, disk-ring frames | at most 4,500 cycles a frame | 4,178 | bench `disk_ring`, run 10 |
| Vote lanes | 8 to 16 | 8 | run 01 |
| Logic cells | about 70,000 (the planned 32,000 as corrected by run 01), ceiling 96,000 | 72,116 cells after synthesis with the macros | run 08 (same netlist in run 10) |
| Starting utilization | 48% (47% to 49%) | 48.3% | run 08 |
| Outline | 1.6:1, long edges north and south, frozen | die 2,738.40 x 1,723.68 um, core 2,718.24 x 1,701.00 um | run 10 |
| Setup at 133 MHz, slow corner, extracted | met | -0.956 ns, 210 endpoints, -23.91 ns in all | run 10 |
| Setup at 133 MHz after the post-route repair | met | -0.486 ns, 1 endpoint | run 12 (no DRC) |
| Setup margin for the 138 MHz ECO | about 0.3 ns | not reached. At 7.246 ns: -1.229 ns, 747 endpoints, -157.6 ns in all | run 10 |
| Hold, all modes and corners | met | -0.054 ns on 6 bank 5 macro data inputs, every mode (fast corner) | run 10 |
| Hold after the post-route repair | met | met | run 12 |
| Slew, capacitance, fanout | Liberty limits | 1 capacitance pin over (389 fF against 300 fF), no slew pin | run 10 |
| Slew and capacitance after the post-route repair | Liberty limits | 1 slew pin over (`u_bank[7]` address, 0.735 ns against 0.595 ns) | run 12 |
| Port budgets and port register skew | the specification's | met (`clocks` 24 of 24) | run 10, run 12 |
| Antenna | no violation | none | run 10, run 12 |
| Static IR drop | at most 2% a rail, 1.5% for the block | 0.35% on VDD, 0.28% on VSS, fed at the assumed TopMetal2 crossings | run 10 |
| DRC | clean | sign-off passes (density not checked); the deck's back-end and well reports list no fault, where run 08's listed 2,079 at the macro seam | run 10 |
| LVS | clean | clean (macros as the kit's black boxes) | run 10 |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | run 10 |
| Scan shift, 8 chains | every chain shifts | pass, 8 chains and 11,755 flops | run 10 |
| Macro clock not after its read data flops | the plan's budget | fails on `u_bank[7]` by 25 ps (slow corner) | run 10, `clock_report.tcl` |
| TopMetal2 | nothing drawn | pass | run 10 |
| Liberty views against sign-off's timing | within 5 ps | pass, largest difference 0.9 ps (not run on run 10) | run 08, `make check-views` |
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
- Every flow stage to GDS: repair of slew, setup and hold at placement,
  after the tree and on the global routes, antenna repair after the detailed
  route, and now a post-route repair on sign-off's extraction (`make
  extract`, `make repair`). Runs 10 and 12: no antenna violation, 0 router
  violations.
- Sign-off's function, logic, layout, power, IR drop and LVS checks on run
  10, and the port budgets and port register skew of both clocks.
- Hold on the reset synchronizers' first stages in the test modes (met in
  run 10: the flow now times the reset pins for hold as the test modes do).
- The balance of the two trees: `cfg_clk` arrives 0.10 ns ahead of
  `core_clk` on the mean at the slow corner in run 10 (run 08: 0.34 ns
  behind).
- The hand-off views of the base (`make views`), written from sign-off's
  extraction one corner and one mode a session, and compared with
  sign-off's timing (`make check-views`), last on run 08.
- The seam of the center pair: its macro rows stand one cell row apart, and
  the deck's back-end and well reports of run 10 list no fault (run 08: 2,071
  M2.b and 8 NW.b1 along the seam).
- A `[[fault]]` entry for each own check in the sign-off configuration.
- The 138 MHz revision's own design file (`design-eco138.json`, generated by
  `flow/eco_design.py`), so that sign-off holds its constraints to 7.246 ns.

Open:

- Setup on the base: -0.956 ns on 210 endpoints in run 10, -0.486 ns on one
  endpoint after the post-route repair (run 12). The paths run through the
  crossbar's credit logic, where gates of the smallest size drive long nets
  at 0.5 to 1.2 ns of slew, and 30% to 60% more wire than estimated costs
  0.1 to 0.2 ns a stage. Committed, not yet run: a flow-only slew limit of
  1.2 ns up to routing (commit `5739dd4`) and a repeating setup repair in
  the post-route round (commit `d1c4e8c`). The round cannot insert buffers
  (RSZ-0075) and judges the nets that it changes without their wires; a
  second round on run 12 mended the slew pin but left setup at -0.550 ns on
  two endpoints (run 13, sign-off's slack and electrical checks only). Commit
  `e48fc93` lets an unchanged net keep its extracted wire in the round.
- Hold on bank 5's macro data inputs (-0.054 ns, run 10), met after the
  post-route repair (run 12).
- One capacitance pin in run 10 (389 fF); in run 12 one macro address pin
  over the macro's own slew limit (0.735 ns against 0.595 ns).
- The macro clock of `u_bank[7]` comes 25 ps after its first read data flop
  (run 10, `clock_report.tcl`), so the planted `unbuffered_clock_pin` fault
  cannot be told from the clean database. The estimates of the macro
  branches missed the extraction by -0.12 to +0.22 ns; the lead is now
  0.30 ns (commit `5739dd4`, not yet run).
- The 0.3 ns setup margin for the 138 MHz ECO: at 7.246 ns run 10 misses by
  1.229 ns on 747 endpoints.
- The 138 MHz revision `bragg_locator-eco138`: its configuration, design
  file, ECO round script and frozen check exist, but no round has run on a
  signed-off base.
- `make signoff` has not run end to end from a clean checkout at one commit.
  Run 10 ran its stages with `make` at commit `38f18e6` and the sign-off
  command beside it; run 12 ran the post-route stages with `make` at commit
  `8f6f007` on run 10's routing.
- The views and `check_views.py` have not run on run 10 or 12.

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
| `make signoff` | Every stage to GDS, the hand-off views, the full sign-off run and the project's own checks (about six and a half hours on 8 threads: two for the stages to routing, one for the post-route repair, one for the views, two and a half for sign-off, whose DRC alone takes over two) |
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
