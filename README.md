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

The routed base of release 1.3, drawn by `flow/layout_picture.py` from the
GDS that run 39 built: Metal2 blue, Metal3 green, Metal4 orange, Metal5 red,
TopMetal1 grey. The north and south macro rows hold the line buffers (west
ends) and banks 0 to 3, and the center pair in the east holds banks 4 to 7,
its two rows one cell row apart.

**Status: release 1.3, which repairs the ingest's register reset note
for a waiting `px_sof` beat, is signed off and released on both revisions
at commit `474aeda`.** Run 39, one `make signoff SIGNOFF_FLAGS=--record`
from an empty build folder at commit `3775b11`, gave SIGNOFF PASS for the
133 MHz base and SIGNOFF PASS for the 138 MHz revision, with every project
check of both passing, and wrote `runs/signoff.csv`, which commit `474aeda`
holds. Run 40, `make release` at `474aeda` on run 39's build folder, gave
SIGNOFF PASS with the release bars on both revisions (see *Release 1.3*). Release 1.3 keeps release 1.1's outline,
pins, macro places and grid, and a frame whose `px_sof` beat waits inside
the block across a register reset now reports `SETTINGS_RESET`.
No sign-off miss is pending, so there is no `signoff/pending` file.

**Release 1.2 is signed off and released on both revisions at commit
`81dba13`** (runs 35 and 36), **release 1.1 at commit `a5a7964`** (runs 31
and 32), and **release 1.0 at commit `de66f3e`**. Their figures are in
their sections below.

## Targets and results

Release 1.3 from run 39 (`make signoff SIGNOFF_FLAGS=--record` in a fresh
clone of commit `3775b11` with an empty build folder; `runs/signoff.csv` is
that run's record, and `runs/39-release-1.3.rst` its record of the run),
with the release runs of run 40. Earlier releases' figures are in their
sections below.

| Target | Specification | 133 MHz base (`bragg_locator`) | 138 MHz revision (`bragg_locator-eco138`) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks; not applicable: lock in a clone, frozen, rebuilt, levels, and record, which wrote the record) | SIGNOFF PASS (30 checks; not applicable: lock in a clone, rebuilt, levels, and record, which wrote the record) |
| Release runs (`make release`, run 40 at `474aeda` on run 39's build folder) | SIGNOFF PASS with `--release` | SIGNOFF PASS (30 checks; not applicable: lock in a clone, frozen, rebuilt, levels), record 19 of 19 figures within 2% | SIGNOFF PASS (31 checks; not applicable: lock in a clone, rebuilt, levels), record 21 of 21 figures within 2% |
| Setup, slow corner, extracted | met | +0.361 ns at 7.519 ns | +0.111 ns at 7.246 ns |
| Setup margin for the 138 MHz ECO | about 0.3 ns | +0.361 ns; the round met 7.246 ns with 20 cells | |
| Hold, all modes and corners | met | +0.048 ns (fast corner) | +0.050 ns (fast corner) |
| Slew, capacitance, fanout | Liberty limits | none over (antenna diodes count as capacitance, not fanout); no clock buffer over 8 loads | none over |
| Clock slew | 150 ps | 81 ps at the typical corner, the worst register clock pin | 81 ps |
| Port budgets and port register skew | the specification's | met; 0.140 ns of skew at the `core_clk` port registers in the functional mode (limit 0.5 ns), 0.179 ns in the scan modes (limit 1.2 ns) | met; 0.140 ns and 0.178 ns |
| Antenna | no violation | none | none |
| Static IR drop | at most 2% a rail, 1.5% for the block | 0.20% on VDD, 0.25% on VSS, fed at the assumed TopMetal2 crossings | 0.21% on VDD, 0.26% on VSS, the same feed points |
| DRC | clean | pass, 590 KLayout rules, the kit's extra rules left out as at a release (not run on this GDS) | pass, 590 rules, the extra rules left out (not run on this GDS) |
| LVS | clean | clean (302,557 instances, 107,268 nets, 232 ports; the macros as the kit's black boxes) | clean (302,546 instances, 107,276 nets, 232 ports) |
| Power, workload test, typical corner | at most 105 mW at 133 MHz, 109 mW at 138 MHz (own goals) | 89.50 mW | 92.89 mW |
| ECO budget | at most 5% of instances changed, 2% added area | | one round: 20 cells by sign-off's count (0.019% of 107,628; 10 resized, 8 added, 2 moved); 200 um2 added (0.011% of 1,740,251 um2) |
| Frozen from the base | ports, logic, clock tree, pins, outline, TopMetal1 and up; macros and grid by own check | | frozen pass; `make eco-check-frozen` pass (10 macros and the supply wiring) |
| Throughput, acceptance workload | at most 4,500 cycles a frame | 4,168 over its four cases (bench `workload`; edge_band; the lattice of 241 records a frame 4,096) | the same RTL |
| Throughput, disk-ring frames | at most 4,500 cycles a frame | 4,192 (bench `disk_ring`) | the same RTL |
| Register reset on a frame in flight | `SETTINGS_RESET` or the frame's own records | pass, 61 frames judged exactly (bench `reset_span`); `reset_sof_wait` passes on the RTL at 8 and 16 lanes and on the synthesis and final netlists | `reset_sof_wait` passes on the final netlist |
| Vote lanes | 8 to 16 | 8 | the same |
| Logic cells | about 70,000, ceiling 96,000 | 69,099 cells after synthesis, sign-off's count | the same netlist, resized |
| Flops behind a clock gate | 90% or more (own target) | 95.8% of 12,228 (11,716 behind a gate, `make gated-flops` on run 39's netlist); the skid buffer's two reset flags are free-running and listed | the same |
| Cell area | reported against release 1.0's 1,698,520 um2 | 1,740,251 um2 | 1,740,450 um2 |
| Starting utilization | 48% (47% to 49%), release 1.0's outline kept | 48.38% (`make check-floorplan`) | the same |
| Outline | 1.6:1, long edges north and south, frozen | die 2,738.40 x 1,723.68 um, core 2,718.24 x 1,701.00 um, release 1.0's | the same (frozen) |
| Coverage | 90% of lines and branches | 99.86% of lines, 99.33% of branches | the same bench and RTL |
| Mutants | 85% of all, 70% of control | 93.3% (28 of 30; survivors 27 and 31 caught by unit tests outside sign-off's count), control 100% | the same |
| Scan shift, 8 chains | every chain shifts | pass, 8 chains and 12,228 flops (`make scan-shift`) | pass, 8 chains and 12,228 flops (`make eco-scan-shift`) |
| Macro clock not after its read data flops | the plan's budget; bank 7's 37 ps of release 1.0 to beat | pass at both corners; thinnest lead bank 4, 105 ps fast and 285 ps slow (`make clock-report`) | the base's tree, frozen; pass at both corners at 7.246 ns, the same leads within 1 ps (`make eco-clock-report`) |
| Port registers near the mean arrival (own check) | within 0.3 ns | worst +0.125 ns (`px_*`, slow corner; `make clock-report`) | the same (`make eco-clock-report`) |
| TopMetal2 | nothing drawn | pass (`make check-topmetal2`) | frozen (TopVia2 and TopMetal2 unchanged) |
| Liberty views against sign-off's timing | within 5 ps | pass, largest difference 0.8 ps (`make check-views`) | pass, largest difference 0.8 ps (`make check-views-eco138`) |

## Release 1.3

Release 1.3 repairs one fault of release 1.2's ingest and keeps the outline,
pins, macro places and grid. The RTL change is commit `aafbd7d`; the bench
run and its case follow in `e7bf808`, `4f8a34a`, `fc04fef` and `d0b7ace`,
and the tree step's split of clock buffers over the kit's fanout limit in
`c2e3164`.

- A frame whose `px_sof` beat the port has taken reports `SETTINGS_RESET`
  when a register reset meets it from the cycle after that edge, wherever
  the beat waits. Each skid buffer entry of the ingest keeps a flag of the
  reset in the cycles of its wait, and the frame takes that flag with its
  `px_sof` beat (*Bragg-disk locator plan*, section Ring ownership and the
  peak stage; *Bragg-disk locator interface*, section Resets). Release 1.2
  ran a frame whose `px_sof` beat waited behind a full edge FIFO across a
  whole reset with the reset settings, and without the flag.
- The tree step splits every clock buffer over 8 loads into two copies on
  the same input net, each with the loads on one side of the median of its
  box (*Bragg-disk locator plan*, section Clock trees). Release 1.3's tree
  builder gave two H-tree roots 16 branches each (run 37), and the split
  leaves none over 8.

The bench run `reset_sof_wait` (*Bragg-disk locator verification*, section
Register reset while a px_sof beat waits) fails on release 1.2's ingest and
passes on release 1.3's RTL at 8 and 16 vote lanes and on both netlists. It
sweeps a `px_sof` beat that waits in the skid buffer across a whole reset,
taken 16 to 270 cycles after the last beat of three frames whose edge pixels
fill the edge FIFO, and resets whose span ends 0 to 10 cycles after the edge
that takes such a beat. Every second step holds the plain frame's other
beats until the `px_sof` beat has left, so that the beat waits in each of
the skid buffer's two entries at both widths. Where the domain is in reset
in the cycle in which the beat is on the port, `RUN` reads its reset value
and the frame must be dropped; where the reset starts in the cycle after
that edge or later, the frame must report `SETTINGS_RESET`.

The run is a second bench of the same testbench (`[[extra_bench]]`),
because `design.json` already holds the twelve runs that sign-off takes in
one bench. Sign-off counts it for coverage and mutants but not at a
release, and its bench and gate-level checks leave it out, so the project
runs it itself: `make bench-sof-wait` at 8 and 16 lanes and on three faulty
copies, one of which forgets the reset of the wait at the pop and two of
which forget it in one skid buffer entry each (in CI), and `make
gatesim-sof-wait` and `gatesim-sof-wait-eco138` on the gate-level benches
that sign-off builds (own checks of `make signoff`).

Release 1.3 is commit `474aeda`. Run 39 built and signed it off from an
empty build folder at commit `3775b11` (`runs/39-release-1.3.rst`), commit
`474aeda` adds run 39's record in `runs/signoff.csv`, which `make release`
compares with, and run 40 ran `make release` at `474aeda` on run 39's
build folder (`runs/40-release-runs.rst`). You rebuild and sign off
release 1.3 from an empty build folder with:

```
git checkout 474aeda
make signoff
make release
```

`make signoff` without `--record` has not been run at `474aeda`; its flow
and bench inputs are those of `3775b11`.

Netlist freeze for release 1.3's ECO: the base's routed database that run
39 built at commit `3775b11`. The 138 MHz round starts from it, and the
same rule holds as for release 1.0 (section RTL and netlist).

Run 39 against release 1.2's run 35:

| Figure | Release 1.2, run 35 | Release 1.3, run 39 (`3775b11`), base | Release 1.3, run 39, 138 MHz revision |
|---|---|---|---|
| Sign-off | SIGNOFF PASS; SIGNOFF PASS | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) |
| Release runs | run 36: SIGNOFF PASS on both | run 40: SIGNOFF PASS (30 checks), record 19 of 19 | run 40: SIGNOFF PASS (31 checks), record 21 of 21 |
| Setup, slow corner, extracted | +0.301 ns; +0.102 ns at 7.246 ns | +0.361 ns | +0.111 ns at 7.246 ns |
| Hold, all modes and corners | +0.042 ns; +0.051 ns | +0.048 ns (fast corner) | +0.050 ns |
| Power, workload, typical corner (goals 105 and 109 mW) | 89.42 mW; 92.80 mW | 89.50 mW | 92.89 mW |
| Register reset runs | `reset_span` pass | `reset_span` pass; `reset_sof_wait` pass on the RTL at 8 and 16 lanes and on both netlists | `reset_sof_wait` pass on the final netlist |
| Bench, coverage, mutants, gate-level runs, equivalence | pass; mutants 28 of 30 | pass; 99.86% of lines, 99.33% of branches; mutants 28 of 30, control 20 of 20 | pass |
| Logic cells (sign-off's count), flops | 69,156; 12,226 | 69,099; 12,228 | the same netlist |
| Placed cells, cell area | 107,553, 1,742,319 um2; 1,742,555 um2 | 107,628, 1,740,251 um2 | 107,636, 1,740,450 um2 |
| ECO round at 138 MHz | 25 cells, 236 um2 | | 20 cells (0.019%), 200 um2 (0.011%) |
| `core_clk` insertion delay, slow corner (`make clock-report`) | 3.193 to 4.799 ns, skew 1.606 ns | 3.252 to 3.676 ns, skew 0.424 ns | the same tree |
| Own clock reports | pass; thinnest macro lead 124 ps | pass; `disk_*` +0.074 ns, `px_*` +0.125 ns, thinnest macro lead 105 ps (bank 4, fast) | pass, within 1 ps |
| Port register skew, func mode (limit 0.5 ns) | 0.227 ns | 0.140 ns | 0.140 ns |
| Worst register clock pin slew, typical corner | 76 ps | 81 ps | 81 ps |
| DRC (590 rules), LVS, antenna, IR drop | clean; 0.28% | clean; 0.25% | clean; 0.26% |
| Liberty views against sign-off's timing | 0.8 ps | 0.8 ps | 0.8 ps |

Runs 37 and 38 (`runs/37-release-1.3-fanout.rst`, `runs/38-tree-split.rst`)
found and mended the tree roots over the fanout limit on the way to run
39.

Open in release 1.3:

- The kit's extra DRC rules have not been run on release 1.3's GDS files.
- The run `reset_sof_wait` sweeps a `px_sof` beat that waits at the head
  of the skid buffer, in each of its two entries. A beat that waits behind
  the previous frame's last beat is not swept, since the striped frames'
  last beats leave before the edge FIFO fills.
- The 16-lane run is on the RTL only, since the layout is at 8 lanes.
- The locked case `release_before_write` and mutant survivors 27 and 31
  stand as in release 1.2.
- The thinnest macro clock lead is bank 4's, 105 ps at the fast corner,
  against line buffer 1's 124 ps in release 1.2.

No layout script or patch of release 1.2 became unneeded. The repair
stage's clock balance (`flow/clock_balance.tcl`) stays in the flow and
moved no branch in runs 37 to 39.

## Release 1.2

Release 1.2 repairs faults of the peak stage and the record port of release
1.1 and keeps the outline, pins, macro places and grid. The RTL and the bench
are at commit `80b80c1`:

- A register reset after a frame's last beat, or while its records wait at
  the port, changed the frame's records (peaks tested against the reset
  `MIN_VOTES`, radius values read from the reset `RADII`) and the frame did
  not report `SETTINGS_RESET`. Now every frame that a register reset meets,
  from its `px_sof` beat until its frame-end record is placed on
  `disk_data`, reports `SETTINGS_RESET` and gives the first records of its
  own settings, and every other frame gives its records exactly
  (*Bragg-disk locator interface*, section Resets).
- The peak test used counts of a disabled radius, so records followed a
  reset in mid-frame. The pick now drops the peaks of a disabled radius.
- Frames of many records took over 4,500 cycles (a lattice of 241 records a
  frame took 5,184). The centroid divider is now a pipeline that takes one
  record a cycle, and a column group hands back the credit that its
  candidates cannot use as soon as its counts load. The same frames take
  4,096 cycles. The interface defines the acceptance workload (section
  Throughput): complete frames with strong edges on at most 10% of their
  pixels and 20% of any 32 consecutive rows, and at most 256 records.

The layout flow adds one step for release 1.2 (commit `e1b201a`): the
base's repair stage moves the clock branches that fail the own clock
report on the extracted routing to other nets of the tree
(`flow/clock_balance.tcl`; *Bragg-disk locator plan*, section Clock trees). On
run 33's layout, whose tree was balanced on placement estimates alone, the
`disk_data` port registers arrived +0.342 ns from the mean (limit 0.3 ns)
and the macro clocks of banks 2 and 6 came after their read data flops.
Run 34 tried the step twice on run 33's routing (`runs/34-clock-balance-trial.rst`).

You rebuild and sign off release 1.2 from an empty build folder with:

```
git checkout 81dba13
make signoff
make release
```

`make signoff` there compares its figures with run 35's record (sign-off's
`record` check); it has been run at `e1b201a` with `--record` only (run
35), whose flow inputs `81dba13` keeps (the commits between them add the
crossbar's reset unit test, records and documents). Run 36 ran `make
release` at `81dba13` on run 35's build folder in 1 h 0 min, and both
release runs passed their `record` check against run 35's record.

Netlist freeze for release 1.2's ECO: the base's routed database that run
35 built at commit `e1b201a`. The 138 MHz round starts from it, and the
same rule holds as for release 1.0 (section RTL and netlist).

Runs 33 and 35 against release 1.1's run 31:

| Figure | Release 1.1, run 31 | Release 1.2, run 33 (`80b80c1`) | Release 1.2, run 35 (`e1b201a`) |
|---|---|---|---|
| Sign-off, 133 MHz base | SIGNOFF PASS | SIGNOFF FAIL: 28 passed, `faults` failed | SIGNOFF PASS (29 checks), `faults` 7 of 7 |
| Sign-off, 138 MHz revision | SIGNOFF PASS | SIGNOFF PASS (30 checks) | SIGNOFF PASS (30 checks) |
| Own clock reports (`make clock-report`, `make eco-clock-report`) | pass | fail on both: `disk_*` port registers +0.342 ns from the mean, banks 2 and 6 after their read data flops | pass on both: `disk_*` +0.133 ns, every macro at least 0.124 ns ahead |
| Setup, slow corner, extracted | +0.286 ns; +0.105 ns at 7.246 ns | +0.301 ns; +0.091 ns | +0.301 ns; +0.102 ns |
| Hold, all modes and corners | +0.043 ns; +0.049 ns | +0.041 ns; +0.050 ns | +0.042 ns; +0.051 ns |
| Power, workload, typical corner (goals 105 and 109 mW) | 87.34 mW; 90.65 mW | 89.38 mW; 92.75 mW | 89.42 mW; 92.80 mW |
| Worst frame, acceptance workload (bench `workload`, limit 4,500) | 4,096 on the workload case alone; the lattice case took 5,184 | 4,168 over the four cases (edge_band), lattice 4,096 | the same |
| Worst frame, disk-ring frames (bench `disk_ring`) | 4,178 | 4,192 | 4,192 |
| Register reset runs (`reset_span`, 61 frames judged) | fail | pass | pass |
| Bench, coverage, mutants, gate-level runs, equivalence | pass, 11 runs | pass, 12 runs; mutants 28 of 30, control 20 of 20 | the same |
| Logic cells (sign-off's count), flops | 66,407; 11,849 | 69,156; 12,226 (95.8% gated) | the same netlist |
| Cell area | 1,657,514 um2 | 1,742,450 um2; 1,742,711 um2 at 138 MHz | 1,742,319 um2; 1,742,555 um2 |
| Starting utilization (`make check-floorplan`) | 47.43% | 48.37% | 48.37% |
| ECO round at 138 MHz | 25 cells, 169 um2 | 26 cells, 0.015% added area | 25 cells (0.023%), 236 um2 (0.014%) |
| DRC (590 rules), LVS, antenna, IR drop | clean; 0.24% | clean; 0.28% (0.29% at 138 MHz) | clean; 0.28% (0.29% at 138 MHz) |

Open in release 1.2:

- The kit's extra DRC rules (862 against the 590 that sign-off runs at
  this size) have not been run on release 1.2's GDS files.
- The locked case `release_before_write` no longer makes a vote wait for a
  ring release with the new peak stage, so it no longer tests the rule that
  it was written for; the `stalls` run (seed 1) catches the fault
  `release_early`, which the fault entry now names, and sign-off's
  `faults` check passed with it in run 35.
- The mutant check leaves survivors 27 (the reset value of one lane of the
  crossbar's head address) and 31 (bit 1 of the reset value of bank 4's
  `done_row`); no port shows either. The accumulator bank's unit test
  fails on survivor 31 (the fault `done_row_reset` of `make
  test-acc-bank-fault`, in CI), and the crossbar's reset state unit test
  on the form of survivor 27 (`make test-xbar-reset-fault`, in CI, with
  lane 3 resetting to 4; sign-off's report does not name the lane, and the
  test checks every lane). Neither unit test counts in sign-off's mutant
  check.
- The first cycles of a register reset's span just after a frame's
  `px_sof` beat are swept from release 1.3 on by the run `reset_sof_wait`,
  with the span ending 0 to 10 cycles after the edge that takes the beat
  (see *Release 1.3*).
- The skew over all `core_clk` flops is 1.606 ns at the slow corner
  (release 1.1: 0.534 ns). The latest are 116 flops of the peak stage's
  row registers (`u_peak.incoming`, `u_peak.first_row`), clocked 4.0 to
  4.8 ns against a mean of 3.542 ns; why their branch is that late has not
  been traced. Sign-off's `clocks` and `slack` checks pass with it, and
  the own clock report sets it no limit.

## Release 1.1

Release 1.1 puts every register with a load enable behind a clock gate, in
every unit, and takes out the power that the free-running flops and the
clock tree cost, as a drop-in release of the same block: the outline, the
pins and their order, the macro places and the supply grid of release 1.0
stay, and the function does not change.

Release 1.1 is commit `a5a7964`. Run 31 built and signed it off from
commit `10afa01`, commit `b86113a` added run 31's record in
`runs/signoff.csv`, which `make release` compares with, and the commits up
to `a5a7964` change only records and documents. Run 32 ran `make release`
at `a5a7964` on run 31's build folder and passed on both revisions. Its RTL is frozen at commit `2e26fdf`
(*Bragg-disk locator plan*, section Release 1.1: clock gating), and its
tree step, which splits each clock gate by place, came with commit
`5738ccc`. You rebuild and sign it off from an empty build folder with:

```
git checkout a5a7964
make signoff
make release
```

`make signoff` there compares its figures with the committed record of
run 31 (sign-off's `record` check), and with `SIGNOFF_FLAGS=--record` it
writes that record again. `make signoff` without `--record` has not been
run at `a5a7964`; run 32's release runs passed the same `record` check on
run 31's databases. Run 31 ran `make signoff SIGNOFF_FLAGS=--record` at
`10afa01` in a fresh clone with an empty build folder: every stage on 12
threads, the base's sign-off run beside the 138 MHz round on 8 threads, then the revision's sign-off run,
the views of both and every project check. It took 4 h 14 min. Its base
database equals run 30's and its revision's database equals run 30's round
byte for byte, so run 30's records describe the same layouts.

Figures of run 31 against release 1.0's released runs (21 for the base, 23
for the revision):

| Figure | Release 1.0 | Release 1.1, run 31 |
|---|---|---|
| Sign-off, 133 MHz base | SIGNOFF PASS (run 21) | SIGNOFF PASS, with `--record` |
| Sign-off, 138 MHz revision | SIGNOFF PASS (run 23) | SIGNOFF PASS (31 checks; not applicable: rebuilt, levels, and record, which wrote the record), with `--record` |
| Setup, slow corner, extracted | +0.292 ns at 7.519 ns; +0.094 ns at 7.246 ns | +0.286 ns at 7.519 ns; +0.105 ns at 7.246 ns |
| Hold, all modes and corners | +0.037 ns; +0.050 ns | +0.043 ns; +0.049 ns |
| Power at 133 MHz, workload, typical corner (goal 105 mW) | 140.06 mW: clock 65.39, sequential 49.82, combinational 8.82, macro 16.03, leakage 0.03 | 87.34 mW: clock 40.28, sequential 23.15, combinational 7.92, macro 16.00, leakage 0.02 |
| Power at 138 MHz (goal 109 mW) | 145.36 mW | 90.65 mW: clock 41.80, sequential 24.02, combinational 8.22, macro 16.60, leakage 0.02 |
| Flops behind a clock gate | 4,243 of 11,755 (36.1%), 325 gates | 11,336 of 11,849 (95.7%), 1,191 gates after the split by place |
| Clock tree cells in the final database | 4,210 | 5,374 (164,272 um2) and 1,191 gates (36,736 um2) |
| `core_clk` insertion delay and skew, slow and fast corners (`make clock-report`) | 2.778 to 3.372 ns at the slow corner | 3.269 to 3.803 ns (skew 0.534 ns), 1.437 to 1.708 ns (0.271 ns) |
| Worst register clock pin slew, typical corner | 60 ps | 72 ps; 72 ps at 138 MHz |
| Thinnest macro clock lead, fast corner | bank 7, 37 ps | bank 0, 31 ps (bank 7: 167 ps) |
| Hold cells | 618 | 1,008 (16,460 um2) |
| Cell area (sign-off) | 1,698,520 um2 | 1,657,514 um2; 1,657,683 um2 at 138 MHz |
| Starting utilization, same core | 48.31% | 47.43% |
| Metal2 to Metal5 at global route | 61.3%, 60.6% (Metal2, Metal3) | 57.2%, 55.8%, 21.3%, 16.2% (run 30, the same routing) |
| Static IR drop, worse rail | 0.35%; 0.36% | 0.24%; 0.25% |
| ECO round at 138 MHz | 38 cells, 145 um2 | 25 cells (11 resized, 10 added, 4 moved; 0.022% of instances), 169 um2 (0.010% of the area) |
| DRC, LVS | clean (862 rules in the full runs) | clean; 590 rules in the sign-off runs, and the kit's extra rules separately (below) |

The locked testbench passes on the new RTL and on both netlists in all
eleven runs (sign-off's `bench` and `gatesim` in run 31), as do the
four-state reset check and the unit tests of the accumulator bank and the
peak stage with their faults.

Both sign-off runs leave out the kit's extra DRC rules (`extra_rules =
false` in the `[decks]` table of each configuration, which sign-off notes
in every run), as a release run does in a design of over 10,000 cells.
With them, one single-threaded deck ran for about 2 hours in each full run
(run 30: 8,565 s of DRC in an 8,921 s run), so `make signoff` took about 6
h 45 min and could not finish within a working session. Run 30's full run
of the base, whose database run 31 rebuilt byte for byte, ran all 862 rules
and passed. On the revision's layout (run 30's round, which run 31 wrote
again byte for byte), a sign-off run with `--only drc` of the configuration
of commit `6d658c0`, which differs only in that table, ran on 2 cores at low
priority beside run 31. Its main decks passed, and its extra deck
(`sg13g2_maximal.drc` as one deck on 2 cores) had not finished after
sign-off's time-out of 180 minutes. In run 32 the same run on 4 cores,
with the time-outs doubled (`patience = 2` in a scratch copy of that
configuration), split the extra rules into six decks and passed: `ran 862
KLayout rules`, 0 errors, 7,417 s. All 862 rules have thus passed on both
revisions' layouts.

Open in release 1.1:

- The setup margin of the base is +0.286 ns at 7.519 ns, 14 ps short of the
  plan's 0.3 ns (release 1.0: +0.292 ns), on the crossbar's head registers.
  The 138 MHz round met 7.246 ns from it by +0.105 ns with 25 cells.
- Bank 0's macro clock leads its read data flops by 31 ps at the fast
  corner, so bank 7's 37 ps of release 1.0, the figure to beat, is not
  beaten there (bank 7 now leads by 167 ps). Bank 0's macro clock is the
  latest of the ten macros at the fast corner (1.480 ns, against 1.217 to
  1.452 ns for the others), and its read data flops start at 1.511 ns. The
  tree step judges the leads on placement estimates at the slow corner
  only, where bank 0 leads by 122 ps.
- 1,008 hold cells against release 1.0's 618. By path (`make hold-report`,
  run 32), 760 end at gated flops: 420 on paths from the 513 free-running
  flops, whose gated endpoints are clocked 0.114 ns later on the mean at
  the fast corner, and 340 between flops behind different gates (+0.069 ns).
  In release 1.0, 311 of 618 sat on paths from gated flops to free-running
  ones (+0.072 ns). The tree step's leaf delays, which move the
  free-running flops toward the gated ones on placement estimates, leave
  the gated flops late at the fast corner.
- Three nets read a fanout of 9 against the kit's limit of 8 in OpenROAD's
  timing reports (`fanout51314` and `fanout51316` among them), because the
  antenna diodes that the route stage put on them count as loads there.
  Sign-off counts antenna diodes as capacitance and not as fanout, and its
  `electrical` check passes. Each net drives 6 logic pins.
- Tie cells stay one a pin (*Bragg-disk locator plan*, section Tie cells),
  and no datapath reset has been removed (section Resets and spare cells).
- The mutant check on release 1.1's RTL leaves survivors 28, the reset
  value of one lane of the crossbar's head address (as in release 1.0),
  and 31, the reset value of bank 4's `done_row`; no port shows either
  (*Bragg-disk locator verification*). The accumulator bank's unit test
  fails on survivor 31 (the fault `done_row_reset` of `make
  test-acc-bank-fault`, in CI, run 32), and that test does not count in
  sign-off's check. Survivor 28 has no test that catches it.

## Release 1.0

Release 1.0 is commit `de66f3e`. Its RTL, flow scripts, constraints and
stage inputs are those of commit `1d57bbb`, where runs 24 and 25 ran, and
it adds the bench run `release_before_write` with its fault, which run 27
passed on both revisions. The commits after it up to `d27b655` change only
records and documents. Commit `eafc1d6` has the same RTL, stage scripts,
constraints and configurations, and a Makefile that runs the two revisions'
sign-off runs one after the other. At `de66f3e` `make signoff` runs them side
by side, which needs more than 47 GiB (run 28), so release 1.0 is rebuilt
and signed off from `eafc1d6`, from an empty build folder:

```
git checkout eafc1d6
make signoff SIGNOFF_FLAGS=--record
make release
```

The commits after `eafc1d6` carry the work of release 1.1, and from
`2e26fdf` on the RTL is release 1.1's.

Release 1.0's figures come from run 25 at commit `1d57bbb`. In a fresh clone
with an empty build folder, `make final` built every stage, and `make
signoff SIGNOFF_FLAGS=--release` then built the ECO round, ran `signoff run
--release` on both configurations and ran every project check of both. Its
databases equal those of run 21 (`make signoff SIGNOFF_FLAGS=--record` at
commit `400a19e`) and run 23 byte for byte. The DRC rule counts and times of
the full runs come from runs 21 and 23, and the cell counts and the
revision's clock report from run 26. Release 1.0's record is in the history
of `runs/signoff.csv` up to commit `33bbf71`.

| Target | Specification | 133 MHz base (`bragg_locator`) | 138 MHz revision (`bragg_locator-eco138`) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars (run 25: 30 checks, 4 not applicable) | SIGNOFF PASS with the release bars (run 25: 31 checks, 3 not applicable) |
| Setup, slow corner, extracted | met | +0.292 ns at 7.519 ns | +0.094 ns at 7.246 ns |
| Setup margin for the 138 MHz ECO | about 0.3 ns | +0.292 ns; at 7.246 ns the base itself starts at +0.019 ns | |
| Hold, all modes and corners | met | +0.037 ns (fast corner), with 618 hold cells of 10,083 um2 | +0.050 ns (fast corner), with 619 hold cells of 10,099 um2 |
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
| Cells beside the logic, final database | reported | 14,745 tie, 618 hold and 4,210 clock tree cells (run 26) | 14,745 tie, 619 hold and 4,210 clock tree cells (run 26) |
| Starting utilization | 48% (47% to 49%) | 48.31% (`make check-floorplan`) | the same |
| Outline | 1.6:1, long edges north and south, frozen | die 2,738.40 x 1,723.68 um, core 2,718.24 x 1,701.00 um | the same (frozen) |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | 99.8% of lines, 99.3% of branches |
| Scan shift, 8 chains | every chain shifts | pass, 8 chains and 11,755 flops (`make scan-shift`) | pass, 8 chains and 11,755 flops (`make eco-scan-shift`) |
| Macro clock not after its read data flops | the plan's budget | pass at both corners; thinnest lead bank 7, 0.161 ns slow and 0.037 ns fast (`make clock-report`) | the base's tree, frozen; pass at both corners at 7.246 ns, bank 7 0.162 ns slow and 0.037 ns fast (`make eco-clock-report`, run 26) |
| TopMetal2 | nothing drawn | pass (`make check-topmetal2`) | frozen (TopVia2 and TopMetal2 unchanged) |
| Liberty views against sign-off's timing | within 5 ps | pass, largest difference 1.1 ps (`make check-views`) | pass, largest difference 1.1 ps (`make check-views-eco138`) |

- Run 25, `make final` and `make signoff SIGNOFF_FLAGS=--release` from an
  empty build folder in a fresh clone of `1d57bbb`: **SIGNOFF PASS** for
  `bragg_locator` (30 checks, 4 not applicable) and for
  `bragg_locator-eco138` (31 checks, 3 not applicable), and every project
  check of both passing. The clone lay outside the project's folder, so the
  `lock` check had nothing to compare there, as in CI; it passed in run 24.
- Run 24, `make release` in the project's checkout: **SIGNOFF PASS** for
  `bragg_locator` (31 checks, 3 not applicable) and `bragg_locator-eco138`
  (32 checks, 2 not applicable), nothing pending, every main figure within
  2% of `runs/signoff.csv`.
- Run 27, the release runs at `de66f3e` with the new bench run and fault:
  **SIGNOFF PASS** for `bragg_locator` (31 checks, 3 not applicable, faults
  6 of 6) and `bragg_locator-eco138` (32 checks, 2 not applicable). The
  revision's run was killed once for lack of memory beside another job and
  then passed alone.
- Every stage's output of run 25 equals that of runs 21 and 23, byte for
  byte (the GDS files layer by layer, since their headers carry a date): the
  flow repeats exactly at its pinned thread counts.
- A release run's DRC leaves the kit's extra rules out at this size (590
  rules); the full runs 21 and 23 ran all 862 on the same GDS files and
  passed. Density is not checked: sign-off's DRC notes "density was not
  checked", and the block holds no metal fill, which is left to the chip's
  fill step together with its density check. The SRAM macros are the kit's
  black boxes in DRC and LVS.

Open in release 1.0:

- Clock gating is not applied throughout, as the requirements ask. Release
  1.0 gates the register slave, the ingest, the edge filter and the vote
  generator. The peak stage (3,222 flops), the eight banks (427 to 433
  flops each) and the crossbar (670 flops) are clocked every cycle, so 7,470
  of the 10,119 `core_clk` flops run free and 36.1% of all 11,755 flops sit
  behind one of the 325 gates (`make gated-flops` on run 21's synthesized
  netlist). Release 1.1 closes this.
- One `make signoff SIGNOFF_FLAGS=--record` from an empty build folder,
  followed by `make release`, has not passed on both revisions at one
  commit (run 28 and the paragraph above). At `eafc1d6` it takes about 6 h
  30 min on this machine with nothing beside it: 21 minutes to the route
  (measured in a fresh clone at `eafc1d6` on 2026-12-27, stopped at the
  route), 1 h 42 min of routing and 48 min of repair (run 25), and two
  sign-off runs of about 1 h 45 min one after the other, whose DRC decks
  run up to 2 h 37 min (run 28). Release 1.0's stages stay on 8 threads
  and its Makefile runs the two sign-off runs in turn, so the run needs
  the machine for about 6 h 30 min without a break, and it has not been
  run whole.

## RTL and netlist

Release 1.0's RTL was frozen at commit `16f983d`, and the files under
`rtl/` did not change until release 1.1. The freeze was lifted for release
1.1's clock gating alone (*Bragg-disk locator plan*, section Release 1.1:
clock gating, and the review rows R11 to R13 of *Design review*), and
release 1.1's RTL is frozen at commit `2e26fdf`. Later RTL changes need a
reason from a report, a review or a failing test, and then go through the
design review again. Release 1.2's RTL (commit `d2b0bf1`, unchanged up to
`81dba13`) repairs the peak stage and the record port for such reasons
(review rows R14 to R18 of *Design review*).

The outline was fixed at RTL freeze (core 2,718.24 x 1,701.00 um at (10.08,
11.34) um, die 2,738.40 x 1,723.68 um, 4,720,147 um2). `flow/settings.tcl`
holds the core, and the locked limits hold the die area as a goal.

Synthesis keeps each accumulator bank hierarchical until its logic is
mapped, so that no bank register serves other banks (run 08). Release 1.0's
netlist has 72,126 cells (the 10 macros among them) with 11,755 flops, and
release 1.1's 66,417 cells with 11,849 flops (run 29), release 1.2's
69,172 cells with 12,226 flops (run 35), and release 1.3's 69,115 cells
with 12,228 flops (run 39). The planned size of 32,000 logic cells
was corrected by the first synthesis (run 01) to about 70,000, with the
breakdown by unit in *Bragg-disk locator plan*, section Area and outline.

Release 1.3's RTL (commit `aafbd7d`, unchanged up to `474aeda`) adds a
reset flag to each of the ingest's two skid buffer entries, for the failing
bench run `reset_sof_wait` (*Bragg-disk locator verification*, section
Register reset while a px_sof beat waits). Netlist freeze for release 1.3's
ECO: the base's routed database that run 39 built at commit `3775b11`.

Netlist freeze for release 1.1's ECO: the base's routed database that run 31
built at commit `10afa01` (run 30's, byte for byte). The 138 MHz round
starts from it, and the same rule holds as for release 1.0 below.

Netlist freeze for release 1.0's ECO: the base's routed database of run 21, made by
`make signoff` at commit `400a19e` (the flow stages' inputs of commit
`ac45100`). The 138 MHz revision's round starts from it, and `rtl/`, the
base flow scripts and the base constraints stay as they are, so that `make`
rebuilds it exactly. The base's repair stage runs the ECO round's script
(`eco/round.tcl`) at the base's constraints, so that script is frozen with
the base flow: a change to it reruns the base's repair stage and moves the
freeze.

## What is closed and what is open

Closed:

- Release 1.3's RTL and bench: a frame whose `px_sof` beat waits in the
  skid buffer across a register reset reports `SETTINGS_RESET`. The run
  `reset_sof_wait` fails on release 1.2's RTL and synthesis netlist, and
  passes on release 1.3's RTL at 8 and 16 lanes (`make bench-sof-wait`, in
  CI, with its three faults) and on run 39's three netlists (`make
  gatesim-sof-wait`, `gatesim-sof-wait-eco138`).
- Release 1.3 on both revisions, run 39: one `make signoff
  SIGNOFF_FLAGS=--record` from an empty build folder at commit `3775b11`
  gave SIGNOFF PASS for `bragg_locator` and SIGNOFF PASS for
  `bragg_locator-eco138`, with every project check of both passing, and
  wrote `runs/signoff.csv`; no clock buffer drives more than 8 loads. Run
  40's release runs passed on both revisions.
- Release 1.2's RTL and bench (commit `80b80c1`): the register reset rule
  of the peak stage and the record port, the peak test's enables and the
  peak stage's pace on frames of up to 256 records, with the run
  `reset_span` and the acceptance cases of the `workload` run. All 12 runs
  pass on the RTL and on both netlists (sign-off's `bench` and `gatesim` in
  runs 33 and 35), and the setup margin of the base is +0.301 ns at 133 MHz.
- Release 1.2 on both revisions, run 35: one `make signoff
  SIGNOFF_FLAGS=--record` from an empty build folder at commit `e1b201a`
  gave SIGNOFF PASS for `bragg_locator` and SIGNOFF PASS for
  `bragg_locator-eco138`, with every project check of both passing,
  among them the own clock reports, which the repair stage's clock balance
  now holds on the extracted routing (run 34's trials), and sign-off's
  `faults` check with the fault `unbuffered_clock_pin` and the `stalls`
  run catching `release_early`. It wrote `runs/signoff.csv`. Run 36's
  release runs passed on both revisions. `signoff/pending` is empty.
- Mutant survivor 27: the crossbar's reset state unit test fails on its
  form (`make test-xbar-reset-fault`, in CI).
- The interface specification (*Bragg-disk locator interface*), the plan
  with its clock trees and size (*Bragg-disk locator plan*), and the review
  table (*Design review*).
- The Murphi models of ring ownership and of a bank pipeline
  (*Protocol models*), run by `make model`.
- The bit-exact reference model and the generated test cases.
- The full-size RTL of release 1.0, frozen, and the testbench: all ten runs
  of run 21 pass on the RTL and on both netlists, the mutation check
  passes, and coverage is checked in CI. The eleventh run,
  `release_before_write`, was added with run 27. The testbench and its
  cases are locked from release 1.1 on, and all eleven runs pass on release
  1.1's RTL with release 1.0's figures.
- Release 1.1's RTL: every register with a load enable behind a clock gate
  or listed as free-running with its reason (95.7% gated, `make
  gated-flops`, in CI), the record FIFO's write stage counted in the credit
  until it lands (the peak stage's unit test and its fault, in CI), and no
  spare cells (run 29).
- Release 1.1's clock gates split by place (commit `5738ccc`): the worst
  register clock pin reads 72 ps at the typical corner at sign-off, where
  run 29's tree read 195 ps on estimates, and run 30's base passes
  `clocks`, `slack`, `electrical`, DRC and LVS.
- Release 1.1's power goals, measured by sign-off in run 31: 87.34 mW at
  133 MHz (goal 105 mW) and 90.65 mW at 138 MHz (goal 109 mW), both in
  sign-off's `goals` check.
- Release 1.1 on both revisions, run 31: one `make signoff
  SIGNOFF_FLAGS=--record` from an empty build folder at commit `10afa01`
  gave SIGNOFF PASS for `bragg_locator` and SIGNOFF PASS for
  `bragg_locator-eco138`, with every project check of both passing, and
  wrote `runs/signoff.csv`. `signoff/pending` is empty.
- Every counterexample of the protocol models is a test: four are the
  bench cases frame_two_ahead, release_before_write, many_disks (credit
  with groups in flight) and ring_margin, and *Forward from the third
  update* is the accumulator bank's unit test (`make test-acc-bank`).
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
- Every own check seen failing on a bad input: scan shift, clock report,
  TopMetal2, four-state reset and floorplan by `[[fault]]` entries of the
  base's configuration (5 of 5 in run 21), the frozen macros and grid by two
  planted faults (run 23), the view check and the feed-point check in
  run 26, and the gated-flop count and the unit tests of the peak stage and
  the crossbar's reset state by their fault targets in CI. The floorplan check's new outline test fails on the
  fault `widened_die`, tried by hand (`FAIL release 1.0 outline`); sign-off's
  faults check has not yet run that entry.
- The stage stamps weigh a SPEF file without its `*DATE` line (commit
  `c6816de`), so an extraction run again on the same routing no longer
  reruns the repair round (run 26).
- Long nets after the bank hierarchy: 16 signal nets over 1 mm in run 21's
  final database (run 07: 122), each listed with its driver and loads, and
  the nets across the center pair by unit (run 26).
- The clock report of the 138 MHz revision at its own constraints (`make
  eco-clock-report`, one of its own checks): pass at both corners (run 26).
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
- The 138 MHz revision, run 23: SIGNOFF PASS
  with setup +0.094 ns and hold +0.050 ns at 7.246 ns after one round on
  run 21 (38 cells changed, 145 um2 added), DRC and LVS clean, frozen 10 of
  10, and `make eco-check-frozen`, `make eco-scan-shift` and `make
  check-views-eco138` passing.

Open (none of these fails a check):

- In release 1.0, bank 7's macro clock lead is thin at the fast corner (37 ps; the other
  banks 102 ps or more). The tree step judges the leads on placement
  estimates at the slow corner only, and the extraction reads that branch
  0.15 ns later than the estimates.
- Release 1.0's setup margin is 8 ps short of the plan's 0.3 ns (+0.292 ns);
  the 138 MHz revision needed only sizing from it.
- Release 1.0's hold is +0.037 ns at the fast corner, under the flow's 0.05 ns
  margin, on a bank macro input from its own read data register.
- A single `make signoff SIGNOFF_FLAGS=--record` from an empty build folder
  followed by `make release` has not passed on both revisions of release
  1.0. The run at `d27b655` lost the revision to the out-of-memory killer;
  the sequential schedule of `eafc1d6` (run 28) is expected to take about 6
  hours and 1 h 40 min and has not been run. Run 25 ran `make final` and
  then `make signoff SIGNOFF_FLAGS=--release` in one fresh clone, and
  `runs/signoff.csv` and the layout picture come from run 21, whose
  databases run 25 rebuilt byte for byte.
- Release 1.1's open items are listed in its section above: the setup
  margin, bank 0's macro clock lead and the other figures there.
- Release 1.2's open items are listed in its section above: the kit's
  extra DRC rules, the locked case `release_before_write` and the peak
  stage's late row registers.
- Release 1.3's open items are listed in its section above: the kit's
  extra DRC rules, a `px_sof` beat waiting behind the previous frame's
  last beat, and the 16-lane run on the RTL only.
- Comments in `flow/cts.tcl`, `flow/clock_balance.tcl` and `eco/round.tcl`
  carry the history of the runs that shaped them. All are stage inputs, so
  editing them reruns the flow from the tree step or the repair round, and
  they are left as they are.
- The release runs' DRC leaves the kit's extra rules out (590 of 862
  rules); all 862 passed in the full runs 21 and 23 on the same GDS files.
- The models' own stimulus for *Release before the write* never makes a
  vote wait in this RTL. The bench run's second frame does, by waits that
  were measured once with probes and that the run does not check, and the
  `stalls` runs also catch the fault `release_early`.
- How much of the clock's insertion delay and skew the worst path pays in
  OCV was worked out for run 08's tree only. Run 21's tree reaches the flops
  at 2.778 to 3.372 ns at the slow corner, and its worst path was not broken
  down the same way.
- The accumulator bank's unit test leaves out peak operations during the
  reset sweep, a push on the second lane alone, a queue overflow, a reset
  amid operations and other queue depths.

## What sign-off does not measure

The `signoff` command is the project's sign-off. These targets lie outside
it and have scripts of their own, each run by `make signoff` (the bank's
unit test by CI) and each shown failing once on a bad input, by a
`[[fault]]` entry, a make target or a run record (the feed points, run 26):

| Target | Script |
|---|---|
| Every scan chain shifts | `make scan-shift` (`flow/scan_shift.py`), and `make eco-scan-shift` on the ECO revision |
| No control output unknown after reset, four-state | `make xcheck` |
| Nothing drawn on TopMetal2 | `make check-topmetal2` |
| Port registers near the mean arrival, macro clocks ahead of their read data flops | `make clock-report` |
| Floorplan and scan targets of the placed design | `make check-floorplan`, also in CI |
| Liberty views against sign-off's timing | `make check-views` (fault: `make check-views-fault`) |
| Macro placement and power grid frozen by the ECO | `make eco-check-frozen` |
| The 138 MHz revision's clock tree at its own constraints | `make eco-clock-report` (the clock report's fault covers its script) |
| Feed points of the drop analysis match the power grid | `make power-sources-current` |
| The accumulator bank's forwards, from the protocol models' counterexample | `make test-acc-bank` (fault: `make test-acc-bank-fault`), both in CI |
| The crossbar's skid buffer and decoded head at their reset values, where no port shows them (mutant survivor 27) | `make test-xbar-reset` (fault: `make test-xbar-reset-fault`), both in CI |
| No record lost or overwritten when `disk_ready` holds the gated record FIFO full | `make test-peak` (fault: `make test-peak-fault`), both in CI |
| Every register with a load enable behind a clock gate or listed with its reason | `make gated-flops` (fault: `make gated-flops-fault`), both in CI |
| The run `reset_sof_wait` at 8 and 16 vote lanes | `make bench-sof-wait` (its three faults run in the same target), in CI |
| The run `reset_sof_wait` on the gate-level netlists | `make gatesim-sof-wait`, `make gatesim-sof-wait-eco138` (seen failing on release 1.2's synthesis netlist, run 37's record) |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, the unit tests of the accumulator bank, the peak stage and the crossbar's reset state with their faults, generated cases up to date, lock, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan check and `signoff run --early`, the reset_sof_wait run at 8 and 16 lanes with its three faults, and the gated-flop count with its fault (22 minutes in a trial of `.ci/run` with an empty HOME at `d762660`, 15 of 15 steps) |
| `make signoff` | Every stage to GDS on 12 threads, then the base's sign-off run beside the 138 MHz revision's ECO round (8 threads), the base's views once the round has ended and the base's own checks once its run has ended. The revision's sign-off run, with its views and beside it its own checks, starts once the round has ended and `flow/wait_memory.py` has seen 30 GiB free for five minutes: each sign-off run peaks at 18 to 27 GiB, and two at their peaks ran the 47 GiB machine out of memory (run 28). Each large job's peak memory goes to `build/signoff-memory.log` and a sample a minute to `build/signoff-memory-trace.log`. From an empty build folder it took 4 h 14 min in run 31, 2 h 42 min in run 35 and 2 h 30 min in run 39. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make release` | `signoff run --release` on the base, then on the revision, after `make signoff` with `--record` and its record committed (the command refuses `--record` and `--release` in one run). About 35 minutes each on 8 cores and 23 GiB at the peak for release 1.1 (run 32; release 1.0, run 27: about 50 minutes); 51 minutes for both and 27 GiB at the peak for release 1.3 (run 40) |
| `make views` | GDS, LEF, netlist, the SDC of each mode, and Liberty and SPEF at the slow, typical and fast corners, for both revisions (`make views-base` and `make views-eco138` for one), in `build/bragg_locator/views` and `build/bragg_locator-eco138/views` |
| `make check-views`, `check-views-eco138` | Compares the Liberty views with sign-off's timing of the same database; `make check-views-fault` shows it failing on a moved arc |
| `make place`, `cts`, `route`, `final` | The flow up to one stage. A stage reruns when the content of its inputs changes |
| `make extract`, `repair` | The post-route stages: the routed database extracted as sign-off extracts it, then the clock branches that fail the clock report's port register and macro checks on those parasitics moved to other tree nets (`flow/clock_balance.tcl`), and a repair round (`eco/round.tcl`) at the base's constraints with the 0.3 ns margin, whose output `final` fills and streams |
| `make clock-report`, `eco-clock-report` | Insertion delay and skew of both trees, port registers against the mean, and each macro clock against its read data flops, at the slow and fast corners, for the base or the 138 MHz revision |
| `make register-report` | Register bits of each unit, bank and lane in the netlist against the RTL, and merged registers |
| `make long-nets` | Nets over 1 mm and nets across the center pair in the placed design |
| `make hold-report` | Hold cells of the routed design by endpoint pin and unit, by launching unit and by the clocking of both ends, with the clock skew of each group at the fast corner |
| `make scan-shift` | Shifts a random sequence through all eight scan chains of the final netlist in Verilator |
| `make check-topmetal2` | Fails on any TopMetal2 shape in the GDS |
| `make xcheck` | Four-state reset check of the RTL in Icarus |
| `make test-acc-bank` | Unit test of the accumulator bank's forwards in Icarus; `make test-acc-bank-fault` shows it failing on broken copies (three broken forwards and mutant survivor 31) |
| `make test-xbar-reset` | Reset state unit test of the vote crossbar in Icarus; `make test-xbar-reset-fault` shows it failing when one lane of the decoded head address resets to 4, the form of mutant survivor 27 |
| `make bench-sof-wait` | The testbench's run `reset_sof_wait` in Verilator at 8 and 16 vote lanes, and on copies with the faults `tests/faults/sof_wait_unseen.patch`, `sof_wait_entry0.patch` and `sof_wait_entry1.patch`, each of which must fail at both |
| `make gatesim-sof-wait`, `gatesim-sof-wait-eco138` | The same run on the gate-level benches of sign-off's gatesim check, from its four starts |
| `make test-peak` | Unit test of the peak stage in Icarus with `disk_ready` held low while column groups are in flight; `make test-peak-fault` shows it failing when the staged records leave the credit count |
| `make gated-flops` | Flops behind a clock gate and free-running flops by unit and clock in the synthesized netlist, against `flow/free_running.tsv`; `make gated-flops-fault` shows it failing on a flop moved off its gate |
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
- `signoff/pending`: every sign-off miss with its figure, while there is one
  (none at release 1.3, and the file is absent).
