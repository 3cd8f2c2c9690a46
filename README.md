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

The routed design of run 18 (`runs/18-tree-leaves.rst`, flow of commit
`adcae6a`), drawn from the GDS by `flow/layout_picture.py`: Metal2 blue,
Metal3 green, Metal4 orange, Metal5 red, TopMetal1 grey. The north and
south macro rows hold the line buffers (west ends) and banks 0 to 3, and the
center pair in the east holds banks 4 to 7, its two rows one cell row
apart.

**Status: the 133 MHz base passes sign-off; the 138 MHz revision does not
yet; not released.** Run 18 is the whole flow of commit `adcae6a` (`make
final`, the stages from the clock tree on run again) with a full sign-off
run at commit `e05af2f`, whose figures `runs/signoff.csv` holds. It ended
**SIGNOFF PASS** (30 checks pass, 4 not applicable): setup +0.189 ns at
133 MHz at the slow corner, hold +0.047 ns at the fast corner, in every
mode, no slew, capacitance or clock slew pin over, DRC and LVS clean. One
of the project's own checks fails on it: `make clock-report` finds bank 7's
macro clock 40 ps after its first read data flop at the fast corner (the
plan's clock budget; sign-off's timing is met on those paths), so the base
is not closed. The 138 MHz revision has two ECO rounds on run 18 (run 20):
setup misses at 7.246 ns by 0.059 ns on 7 endpoints after them, where run
18 starts at -0.084 ns, with 13 cells changed and 103 um2 added. Release
1.0 waits for both. The figures below come from run 18 unless a row names
another run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, acceptance workload | at most 4,500 cycles a frame | 4,096 | bench `workload`, run 18 |
| Throughput, disk-ring frames | at most 4,500 cycles a frame | 4,178 | bench `disk_ring`, run 18 |
| Vote lanes | 8 to 16 | 8 | run 01 |
| Logic cells | about 70,000 (the planned 32,000 as corrected by run 01), ceiling 96,000 | 72,116 cells after synthesis with the macros | run 18 |
| Starting utilization | 48% (47% to 49%) | 48.31% | run 18, `make check-floorplan` |
| Outline | 1.6:1, long edges north and south, frozen | die 2,738.40 x 1,723.68 um, core 2,718.24 x 1,701.00 um | run 18 |
| Setup at 133 MHz, slow corner, extracted | met | +0.189 ns | run 18 |
| Setup margin for the 138 MHz ECO | about 0.3 ns | +0.189 ns; at 7.246 ns the base starts at -0.084 ns (TNS -0.273 ns) | run 18 |
| Hold, all modes and corners | met | +0.047 ns (fast corner) | run 18 |
| Slew, capacitance, fanout | Liberty limits | none over | run 18 |
| Clock slew | 150 ps | 60 ps at the typical corner, the worst register clock pin | run 18 |
| Port budgets and port register skew | the specification's | met | run 18 |
| Antenna | no violation | none | run 18 |
| Static IR drop | at most 2% a rail, 1.5% for the block | 0.35% on VDD, 0.29% on VSS, fed at the assumed TopMetal2 crossings | run 18 |
| DRC | clean | pass, 862 KLayout rules in 8,064 s (density not checked, the macros as the kit's black boxes) | run 18 |
| LVS | clean | clean (305,893 instances, 107,109 nets; the macros as the kit's black boxes) | run 18 |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | run 18 |
| Scan shift, 8 chains | every chain shifts | pass, 8 chains and 11,755 flops | run 18, `make scan-shift` |
| Macro clock not after its read data flops | the plan's budget | **fails**: bank 7's macro clock 40 ps after its first read data flop at the fast corner (62 ps ahead at the slow corner); the other nine pass at both | run 18, `make clock-report` |
| TopMetal2 | nothing drawn | pass | run 18 |
| Liberty views against sign-off's timing | within 5 ps | pass, largest difference 0.9 ps | run 18, `make check-views` |
| ECO, 138 MHz | met at 7.246 ns, at most 5% of instances, 2% added area | not met: -0.059 ns on 7 endpoints (TNS -0.142 ns) after two rounds on run 18, where run 18 starts at -0.084 ns; 13 cells changed (0.012%), 103 um2 added (0.006%); hold +0.051 ns | run 20 |

## Release 1.0

Not released. Release 1.0 needs both revisions to pass sign-off from one
`make signoff` on a clean checkout, the project's checks of both, and
`make release` (`signoff run --release` on both configurations). `make
signoff` now goes on from the base's checks to the 138 MHz revision: its ECO
rounds, views, sign-off run and view check. It has not yet run end to end:
run 18's stages ran with `make final`, its sign-off run and own checks by
their commands and make targets on the same database, and run 20's rounds
with `make eco`.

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
declared yet: the ECO rounds of run 20 start from run 18's database, whose
clock budget still fails.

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
  each detailed route. Run 18: no antenna violation, 0 router violations.
- Setup at 133 MHz and hold in every mode and corner, once extracted (run
  18: +0.189 ns and +0.047 ns; run 14: +0.137 ns and +0.045 ns).
- Slew, capacitance and fanout in every mode and corner (run 18). Run 14's
  three macro slew pins went with the round's second slew repair (commit
  `27d1f34`, runs 15 and 18).
- Clock slew: the tree step moves register clock pins off the tree's inner
  nets and gives the far ones leaf buffers (commit `aa43ae8`); run 18's
  worst register clock pin reads 60 ps at the typical corner, where run 14
  had one at 170 ps.
- The balance of the two trees and the port register skew (run 18:
  `cfg_clk` 0.06 ns ahead of `core_clk` on the mean at the slow corner).
- Sign-off's checks of run 18, SIGNOFF PASS: bench, coverage, mutants, gate-level simulation, equivalence, crossings, structure, macros, grid, routing, antenna, power 140.12 mW, drop, DRC, LVS, constraints, clocks, electrical, slack, faults and goals.
- A `[[fault]]` entry for each own check in the sign-off configuration; the full sign-off run on run 18 caught all five planted faults.
- The hand-off views of the base (`make views`), written from the final
  database one corner and one mode a session, and compared with sign-off's
  timing (`make check-views`; run 18, every figure within 0.9 ps).
- The ECO round script: run 17's RSZ-0074 is gone (commit `adcae6a`), and
  two rounds met setup at 7.246 ns on run 14's routing (run 19, a trial).
- The 138 MHz revision's own design file (`design-eco138.json`, generated by
  `flow/eco_design.py`).

Open:

- The macro clock budget (`make clock-report`, run 18): bank 7's macro clock
  arrives 40 ps after its first read data flop at the fast corner. The tree
  step hung its buffer on `clknet_5_28_0_core_clk_regs`, a net of 432 fF
  (slow corner) that also feeds bank 5's macro buffer, 0.264 ns ahead on the
  estimates rather than the 0.30 ns asked for; the extraction put it 0.20 ns
  later, and the wire weighs more at the fast corner. The fix belongs in the
  tree step (the macro's tap chosen by its wire too, and the estimate checked
  after the buffer is placed), which means a new run from the tree on. The
  tree is frozen for the ECO revision.
- The 0.3 ns setup margin planned for the 138 MHz ECO: run 18 has 0.189 ns.
  The rounds of run 20 show what it costs at 7.246 ns.
- The 138 MHz revision `bragg_locator-eco138`: two rounds on run 18 (run 20,
  `runs/20-eco138-run18.rst`) leave setup at -0.059 ns on 7 endpoints at
  7.246 ns, in the peak stage. The rounds read +0.052 ns in the resizer only
  because their pin swaps left the swapped nets without their extracted
  wire; with swaps left out, sizing on sign-off's parasitics did not mend
  the worst path (a trial read -0.049 ns). The next round needs a move that
  sign-off's parasitics can judge, such as a buffer on the path's long nets
  checked by a new extraction, or swaps judged on one. Frozen (10 of 10),
  equivalence, the gate-level bench, LVS, drop and `make eco-check-frozen`
  and `make eco-scan-shift` pass on run 20; its DRC, bench, coverage,
  mutants, faults and record did not run, and no views of the revision are
  written. Run 19 met setup at 7.246 ns on run 14 with two rounds of
  resizing (+0.014 ns).
- `make signoff` has not run end to end from a clean checkout at one commit,
  and release 1.0 has not been made.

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
