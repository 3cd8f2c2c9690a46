Run 30: release 1.1's clock gates split by place, routed and signed off
========================================================================

Run 30 builds release 1.1 (RTL frozen at ``2e26fdf``) through every stage
with the tree step of commit ``5738ccc``, in the build folder
``build/r11/bragg_locator`` (``make FLOW_BUILD=build/r11/bragg_locator
route``, then ``final``), and then the base's sign-off run, the 138 MHz
revision's ECO round and a timing and power run of the revision on it
(section Sign-off). The stages
now run on 12 threads (``flow/settings.tcl``), so their figures differ from
run 29's where a step is threaded. Synthesis, the floorplan and the power
grid gave run 29's netlist and outline, and placement the same worst setup
slack (-0.295 ns at 7.519 ns).

Clock slew of run 29's tree
---------------------------

On run 29's placement, one register clock pin read 194.7 ps of clock slew at
the typical corner on the placement estimates with leaves of
``sg13g2_buf_8``, over sign-off's 150 ps. ``flow/cts.tcl`` did not move the
clock gates, so each gate stood where the placer put it, beside its enable
logic, and its flops stood with their data. A listing of each gate's flops
on run 29's placement (an OpenROAD script under ``build/``, not committed)
gave boxes of up to 2,300 um half-perimeter (the peak stage's row gates),
and of 1,118 um for bank 1's stage 1 gate, whose 22 flops the tree builder
served with leaves of up to 1,008 um.

.. code-block:: text

   u_peak.u_first_row_gate.u_cell        256 flops  2300.0 um  x 763.0-2632.0  y 1190.0-1621.0
   u_bank\[1\].u_acc.u_stage1_gate.u_cell  22 flops  1118.0 um  x 1156.0-2123.0 y 1183.0-1334.0
   u_xbar.g_bank\[0\].u_first_gate.u_cell  27 flops  1031.0 um  x 785.0-1389.0  y 635.0-1062.0

Fix: split each gate by place
-----------------------------

Before the tree is built, the tree step now cuts each gate's flops in two
at the median of their box's longer side, again and again, until each
group's box spans at most 300 um. The first group keeps the gate, each
other group gets a copy of it on the same enable, test enable and clock,
and each gate stands at the centre of its group's flops, before detailed
placement legalizes them (``Clock gates: 487 split by place into 1191 (704
copies)``, largest move in legalization 13.0 um). A model of the cut on
run 29's placement gave 1,441 gates at 250 um, 1,187 at 300 um (7 of a
single flop) and 900 at 400 um.

The first tree of the split gates met the slew limit (worst register clock
pin 78.6 ps at the typical corner on the estimates), but moved the gated
flops later against the free-running ones. On the estimates at the slow
corner with the platform's wire figures (those that ``flow/clock_report.tcl``
uses before routing), the gated flops' mean arrival was 3.838 ns and the
free-running flops' 3.493 ns, and ``px_ready`` stood 0.479 ns and
``u_ingest.capture_valid`` 0.328 ns ahead of the mean of all flops, over the
port register limit of 0.3 ns:

.. code-block:: text

   FAIL px_*: u_ingest.capture_valid$_SDFF_PN0_ arrives -0.328 ns from the mean
   FAIL px_*: px_ready$_SDFF_PN0_ arrives -0.479 ns from the mean

Two causes, each fixed in the tree step:

- Leaves of the free-running tree were early against the gated flops. Each
  leaf whose flops are early on the mean of all flops by more than 80 ps
  now gets one ``sg13g2_buf_2`` ahead of its leaf buffer for every 80 ps
  (50 leaves, 50 buffers).
- ``px_ready``, ``u_xbar.head_leader[5]`` and the other earliest flops hung
  on inner tree nets, a level ahead of the leaves: the step moved only the
  pins over 200 um from their driver to leaf buffers of their own. Every
  such pin now gets a leaf buffer of ``sg13g2_buf_8`` (320 pins, 95
  buffers).

The tree of commit ``5738ccc``, from ``flow/clock_report.tcl`` on the tree
step's database (placement estimates, one corner a session):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 21's tree step)
     - Run 29, trial C
     - Run 30
   * - ``core_clk`` insertion delay, skew, slow corner
     - 2.972 to 3.371 ns, 0.399 ns
     - 3.464 to 4.012 ns, 0.548 ns
     - 3.442 to 4.097 ns, 0.654 ns
   * - ``core_clk`` insertion delay, skew, fast corner
     -
     -
     - 1.680 to 2.269 ns, 0.589 ns
   * - ``cfg_clk`` insertion delay, skew, slow corner
     - 2.887 to 3.127 ns, 0.240 ns
     - 3.552 to 3.775 ns, 0.224 ns
     - 3.562 to 3.779 ns, 0.217 ns
   * - Clock gates
     - 325, 10,025 um2
     - 487, 15,021 um2
     - 1,191, 36,736 um2
   * - Tree cells
     - 3,885 buffers, 175,004 um2
     - 4,694, 151,172 um2
     - 5,374, 164,272 um2
   * - Worst register clock pin slew, typical corner
     - 63.5 ps
     - 194.7 ps
     - 78.6 ps
   * - Worst ``px_*`` and ``disk_*`` port registers from the mean, slow corner
     -
     -
     - -0.227 ns (``u_ingest.capture_valid``), -0.294 ns (``u_peak.spare_valid``)
   * - Hold cells after the step's repair
     -
     - 404
     - 518
   * - Setup, hold after the step's repair (both corners in one session)
     - -0.002 ns, +0.046 ns
     - +0.191 ns, +0.015 ns
     - +0.035 ns, +0.038 ns (the worst is the ``cfg_rst_n`` input budget)

At the typical corner the clock report reads ``u_peak.spare_valid`` at
-0.302 ns from the mean on these estimates, 2 ps over the limit, with the
platform's wire figures, which read the tree later than the extraction does
(*Bragg-disk locator plan*, section Clock trees). The routed and extracted
figures below decide.

Power estimate at the tree step, with ``flow/power_estimate.tcl`` and the
activity of sign-off's gate-level run of the workload on run 29's netlist
(6,876 pins of the copies and new nets have no activity there and take the
tool's default):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Run 29, trial C
     - Run 30
   * - Clock
     - 34.2
     - 42.6
   * - Sequential
     -
     - 23.3
   * - Combinational
     -
     - 7.9
   * - Macro
     -
     - 16.0
   * - Total
     - 81.1
     - 89.7

The split costs about 8 mW of clock power on the estimates: 704 more gates,
each with the buffer that the tree builder puts below a gate, and the leaf
buffers of the inner pins.

Route and repair
----------------

The route stage took 4,051 s on 12 threads (run 29's first tree: 5,091 s on
8): the global route left no overflow, with Metal2 to Metal5 at 57.2%,
55.8%, 21.3% and 16.2% of their capacity (release 1.0: Metal2 and Metal3 at
61.3% and 60.6%). Its repair on the global routes went from -0.589 ns of
setup (TNS -12.53 ns) to +0.279 ns, and hold from -0.188 to +0.031 ns, with
375 hold buffers. The detailed route ended with 0 violations after four
iterations, and one antenna round took 17 nets to 0.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Antenna repair rounds after the detailed route: 1
   [INFO ANT-0002] Found 0 net violations.
   flow/route.tcl took 4051 s

Extracted as sign-off extracts it, the routed database started the repair
round at -0.034 ns of setup and -0.007 ns of hold. The round (2,929 s)
resized 19 cells and added 148 (115 of them hold buffers, 2,219 um2), and
ended at +0.300 ns and +0.050 ns on its own timing, with 0 antenna nets
after one more antenna round.

Cells by kind in the final database (``flow/cell_kinds.tcl``), against
release 1.0's final database (run 26):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.0
     - Run 30 cells
     - Run 30 um2
   * - Flops
     - 11,755
     - 11,849
     - 752,631
   * - Clock gates
     - 325
     - 1,191
     - 36,736
   * - Clock tree cells
     - 4,210
     - 5,374
     - 164,272
   * - Hold and delay cells
     - 618
     - 1,008
     - 16,460
   * - Tie cells
     - 14,745
     - 14,839
     - 107,696
   * - Logic
     - 51,851 (at placement)
     - 45,782
     - 418,729
   * - Buffers and inverters outside the tree
     -
     - 21,597
     - 155,182

Sign-off
--------

The build folder was then moved to ``build/bragg_locator`` of a build
folder of its own, its stage stamps given the new paths, and ``make final``
found every stage current. On it ran, with ``signoff/pending`` emptied of
its two power rows: the base's full sign-off run (``-j 8``), its views
(``make views-base``, 4 threads) and the 138 MHz revision's ECO round
(``make eco``) side by side, the base's own checks beside them, and once
the round had ended, a sign-off run of the revision on its timing, power,
placement, frozen and goal checks only (``--only
frozen,placement,power,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals``,
``-j 6``). This is not ``make signoff``: the stages did not start from an
empty folder, and the revision's run left out its function checks, DRC,
LVS, routing, antenna and drop.

The base's sign-off run (8,565 s of DRC, its longest check):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 530 s
   PASS  clocks       24 of 24 items passed, 850 s
   PASS  power        4 of 4 items passed, 1508 s
   PASS  drc          3 of 3 items passed, 8565 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 339 s
   FAIL  record       14 of 19 items passed, 0 s
           fail cell_area_um2: 1.6575e+06, recorded as 1.6985e+06 (within 3.4e+04)
           fail power_mw: 87.34, recorded as 140.06 (within 2.8)
           fail synth_cells: 66407, recorded as 72116 (within 1.44e+03)
           fail timed_endpoints: 76568, recorded as 73406 (within 1.47e+03)
           fail wire_length_um: 5.9626e+06, recorded as 6.4698e+06 (within 1.29e+05)
   SIGNOFF FAIL bragg_locator (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

Every check passed but ``record``, which compares the run's figures with
``runs/signoff.csv``; that file holds release 1.0's figures, and release
1.1 differs from them by design. The run was not made with ``--record``,
since its stages did not come from an empty build folder, so both
revisions' ``record`` items stand in ``signoff/pending`` until release
1.1's ``make signoff SIGNOFF_FLAGS=--record``. ``faults`` ran 7 of 7,
``widened_die`` among them, so the floorplan check's outline test is now
seen failing by sign-off itself. The power goal of 105 mW passed in
``goals``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, run 21
     - Run 30
   * - Power at 133 MHz (mW): clock, sequential, combinational, macro, leakage
     - 65.39, 49.82, 8.82, 16.03, 0.03
     - 40.28, 23.15, 7.92, 16.00, 0.02
   * - Power at 133 MHz in all
     - 140.06 mW
     - 87.34 mW (37.6% less)
   * - Setup at 7.519 ns, hold
     - +0.292, +0.037 ns
     - +0.286, +0.043 ns
   * - Clock slew, clock skew, port register skew
     - 60 ps, 0.566 ns, 0.251 ns
     - 72 ps, 0.509 ns, 0.288 ns
   * - Cells after synthesis, placed cells, cell area
     - 72,116, 107,234, 1,698,520 um2
     - 66,407, 102,707, 1,657,514 um2
   * - Static drop on the worse rail
     - 0.35%
     - 0.24%
   * - Mutants caught, lines, branches
     - 96.7%, 99.8%, 99.3%
     - 93.3%, 99.9%, 99.3%

The own checks of the base on run 30's databases: ``make check-floorplan``
(32 passed), ``make scan-shift`` (8 chains, 11,849 flops), ``make xcheck``,
``make check-topmetal2``, ``make power-sources-current``, ``make
clock-report`` and, on the views of ``make views-base``, ``make check-views``
(every figure within 5 ps of sign-off's timing) passed. ``make clock-report`` at the slow and fast corners,
extracted: ``core_clk`` 3.269 to 3.803 ns (skew 0.534 ns) and 1.437 to
1.708 ns (0.271 ns), ``cfg_clk`` 3.525 to 3.779 ns and 1.545 to 1.648 ns;
every macro clock ahead of its read data flops, thinnest bank 0 with 122 ps
at the slow corner and 31 ps at the fast corner, bank 7 with 167 ps at the
fast corner (release 1.0: 37 ps).

The 138 MHz revision's round on run 30's base (6,821 s on 4 threads, most
of it two detailed routes) started at +0.013 ns of setup at 7.246 ns and
changed 25 cells:

.. code-block:: text

   resized                    11
   added                      10
   moved                      4
   changed                    25
   added_area_um2             168.74
   antenna_nets               0

Its sign-off run:

.. code-block:: text

   figures: die_area_um2=4.7201e+06 core_area_um2=4.6237e+06 cell_area_um2=1.6577e+06 power_mw=90.646
     period_ns=7.246 setup_slack_ns=0.10453 hold_slack_ns=0.048627 ... eco_changed_cells_pct=0.022394
     eco_added_area_pct=0.01018
   SIGNOFF FAIL bragg_locator-eco138 (not signed off): 11 passed; failed: goals; not run: lock, design,
     bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, macros, grid, routing,
     antenna, ir, drc, lvs, rebuilt, levels, faults, record

``goals`` fails only on its drop goal, ``ir_drop_pct``, which that run did
not measure (``error ir_drop_pct: this run measured no figure``); the power
goal of 109 mW and the ECO's own goals are among its items. ``frozen``,
``slack``, ``clocks``, ``electrical`` and ``power`` passed, as did ``make
eco-check-frozen`` (10 macros, 82,645 supply shapes) and ``make
eco-scan-shift``. Its power by group at 138 MHz: clock 41.80 mW, sequential
24.02, combinational 8.22, macro 16.60, leakage 0.02, 90.65 mW in all
(release 1.0's revision: 145.36 mW).

Peak memory, from ``build/signoff-memory.log``:

.. code-block:: text

   views-base	status 0	1847 s	tree peak 1.5 GiB at 514 s	machine peak 29.9 of 47.2 GiB
   eco-round	status 0	6821 s	tree peak 12.4 GiB at 275 s	machine peak 30.5 of 47.2 GiB
   signoff-eco138-part	status 1	778 s	tree peak 12.6 GiB at 169 s	machine peak 24.7 of 47.2 GiB
   signoff-base	status 1	8921 s	tree peak 24.7 GiB at 1414 s	machine peak 30.6 of 47.2 GiB


Not run in run 30: the revision's full sign-off run and its views, ``make
check-views-eco138``, ``make eco-clock-report``, ``make release``, and the
whole ``make signoff`` from an empty build folder.
