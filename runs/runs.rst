Runs
====

One row for each run that decided something. Slack is at the slow corner
(setup) and the fast corner (hold), in ns. No run was given the number 11, so it
has neither a row nor a record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2, cells)
   * - 01 lane width
     - ``dbb6d77``
     - Synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,062,838
   * - 02 first placement
     - ``9fa4e71``
     - Placement
     - -2.356
     - -1,006
     - -0.386 (before the tree)
     - 0
     - not run
     - 1,226,157 with scan flops
   * - 03 pipelined placement
     - ``16f983d``
     - Placement
     - -0.017
     - -0.043
     - -0.346 (before the tree)
     - 
     - not run
     - 70,969 cells after synthesis
   * - 04 first back-end pass
     - ``9fa4e71``
     - Detailed route, not finished
     - -2.562 (global route)
     - -1,468
     - -0.270 (global route)
     - 0
     - 26,818 router violations after the first iteration
     - 104,951 instances after the tree
   * - 05 clock tree balance
     - ``69afb73``
     - Clock tree (three trees)
     - +0.157 (tree C)
     - 0.000
     - -0.057 (estimated)
     -
     - not run
     - 563 hold buffers (tree C)
   * - 06 trial sign-off
     - ``6464b07``
     - Full sign-off run on tree C's routing
     - -4.206
     - -108.5
     - -0.212
     - 0
     - 0 (density not checked)
     - 1,653,000 um2 of cells, 138.17 mW
   * - 07 first full sign-off
     - ``805c489``
     - Full sign-off run
     - -3.590
     - -103.1
     - -0.356
     - 0
     - not finished
     - 4,623,726 um2 core, 47.9% starting utilization
   * - 08 closure of the base
     - ``f72bb3f``
     - Full sign-off run
     - -0.301
     - -1.30
     - -0.056
     - 0
     - pass (2,079 at the macro seam, left out by sign-off)
     - 1,688,190 um2 of cells, 139.62 mW
   * - 09 repair round on run 08
     - ``079ccca``
     - Sign-off run of every check but DRC, faults and record
     - -0.611
     - -11.6
     - -0.055 (test modes)
     - 0
     - not run
     - 244 cells changed, 2,535 um2 added
   * - 10 whole flow with run 08's fixes
     - ``38f18e6``
     - Full sign-off run
     - -0.956
     - -23.91
     - -0.054
     - 0
     - pass (density not checked), seam clean
     - 1,685,400 um2 of cells, 139.52 mW
   * - 12 post-route repair on run 10
     - ``8f6f007``
     - Sign-off run of every check but DRC, bench, coverage, mutants, gate-level simulation, power, IR, faults and record
     - -0.486
     - -0.486
     - met
     - 0
     - not run
     - 246 cells changed, 2,306 um2 added
   * - 13 second repair round on run 12
     - ``d1c4e8c``
     - Sign-off run of slack and electrical only
     - -0.550
     - -0.555
     - met
     - 0
     - not run
     - 11 cells changed, 91 um2 added
   * - 14 whole flow with the flow slew limit and the buffering round
     - ``0e6eed1``
     - Full sign-off run (at ``38c289a``)
     - +0.137
     - 0.000
     - +0.045
     - 0
     - pass (density not checked)
     - 1,694,982 um2 of cells, 139.93 mW
   * - 15 round with the second slew repair, on run 14's routing
     - ``27d1f34``
     - Sign-off run of slack, electrical and clocks only
     - +0.124
     - 0.000
     - +0.043
     - 0
     - not run
     - 195 cells changed, 2,326 um2 added
   * - 16 first ECO round at 138 MHz, on run 14
     - ``27d1f34``
     - Sign-off run of the revision's slack, electrical, frozen and clocks only
     - -0.156 (at 7.246 ns)
     - -0.392
     - +0.045
     - 0
     - not run
     - 67 cells changed, 379 um2 added
   * - 17 second ECO round at 138 MHz, on run 16
     - ``27d1f34``
     - Stopped in its first setup pass (RSZ-0074)
     - -0.157 (input, at 7.246 ns)
     - -0.393
     - +0.045
     - 
     - not run
     - none
   * - 19 second ECO round at 138 MHz, on run 16 (RSZ-0074 fixed)
     - ``adcae6a``
     - Sign-off run of the revision's slack, electrical, frozen and clocks only
     - +0.014 (at 7.246 ns)
     - 0.000
     - +0.045
     - 
     - not run
     - 48 cells changed, 305 um2 added (115 and 684 in both rounds)
   * - 18 tree step's leaf buffers, second slew repair
     - ``adcae6a``
     - Full sign-off run (at ``e05af2f``)
     - +0.189
     - 0.000
     - +0.047
     - 0
     - pass (density not checked)
     - 1,704,092 um2 of cells, 140.12 mW
   * - 20 two ECO rounds at 138 MHz, on run 18
     - ``22153d9`` (round script of ``adcae6a``)
     - Sign-off run of the revision without drc, bench, coverage, mutants, faults and record
     - -0.059 (at 7.246 ns)
     - -0.142
     - +0.051
     - 
     - not run
     - 13 cells changed, 103 um2 added over both rounds
   * - 22 ECO round with driver buffers at 138 MHz, on run 18 (trial)
     - ``ac45100``
     - Sign-off run of the revision's lock, design, parasitics, slack, electrical, frozen and clocks only
     - +0.103 (at 7.246 ns)
     - 0.000
     - +0.051
     - 
     - not run
     - 42 cells changed, 238 um2 added
   * - 21 macro taps clear of the macros, no pin swaps in the repair
     - ``ac45100`` (``make signoff`` at ``400a19e``)
     - Full sign-off run, ``--record``
     - +0.292
     - 0.000
     - +0.037
     - 0
     - pass (density not checked)
     - 1,698,520 um2 of cells, 140.06 mW
   * - 23 one ECO round at 138 MHz, on run 21
     - ``400a19e`` (``make signoff``)
     - Full sign-off run of the revision, ``--record``
     - +0.094 (at 7.246 ns)
     - 0.000
     - +0.050
     - 
     - pass (density not checked)
     - 38 cells changed, 145 um2 added; 145.36 mW
   * - 24 release 1.0: the release runs of both revisions
     - ``1d57bbb`` (``make release``)
     - ``signoff run --release`` on both configurations, on the databases of runs 21 and 23
     - +0.292 (base); +0.094 (at 7.246 ns)
     - 0.000
     - +0.037 (base); +0.050
     - 
     - pass, 590 rules (release)
     - as runs 21 and 23
   * - 25 both revisions from an empty build folder, with the release bars
     - ``1d57bbb`` (``make final``, ``make signoff SIGNOFF_FLAGS=--release``, fresh clone)
     - Every stage, the ECO round, both sign-off runs with ``--release``, every project check
     - +0.292 (base); +0.094 (at 7.246 ns)
     - 0.000
     - +0.037 (base); +0.050
     - 
     - pass, 590 rules (release)
     - databases identical to runs 21 and 23
   * - 26 measurements on the released databases
     - ``c6816de`` to ``de66f3e``
     - Long nets, cell counts, own checks and their faults on the databases of runs 21 and 23; the repair and ECO rounds rerun under the new stamps
     - as runs 21 and 23
     - 
     - 
     - 
     - not run
     - databases identical to runs 21 and 23
   * - 27 the release runs at the current commit
     - ``de66f3e`` (``make release``; the revision's run again alone)
     - ``signoff run --release`` on both configurations, with the bench run ``release_before_write`` and the fault ``release_early``
     - +0.292 (base); +0.094 (at 7.246 ns)
     - 0.000
     - +0.037 (base); +0.050
     - 
     - pass, 590 rules (release)
     - as runs 21 and 23
   * - 28 peak memory of the jobs that make signoff starts
     - ``d27b655`` (the released databases)
     - Both full sign-off runs side by side (the revision's killed for lack of memory), the parasitics-only run, a view session and the ECO round, each measured
     - as runs 21 and 23
     - 
     - 
     - 
     - the base's run: see the record
     - the ECO round's database identical to run 23's
   * - 29 trial netlist of release 1.1 (clock gating throughout)
     - ``2e26fdf``
     - Detailed route of the first tree, 0 router violations and 0 antenna nets (placed figures; +0.292 and +0.050 after the global route's repair)
     - -0.295 (-0.568 at 7.246 ns)
     - -2.407
     - -0.363 (before the tree)
     - 0
     - not run
     - 93,021 instances at placement, 2,395,841 um2; 66,417 cells after synthesis
   * - 30 release 1.1 with the clock gates split by place
     - ``5738ccc`` (stages), ``b9abceb`` (sign-off)
     - Final database; the base's full sign-off run, the 138 MHz round and a timing and power run of the revision
     - +0.286 (+0.105 at 7.246 ns after one round)
     - 0
     - +0.043 (+0.049 at 7.246 ns)
     - 0
     - pass (base, 8,565 s); not run at 138 MHz
     - 102,707 instances, 1,657,514 um2 (sign-off's placement check)
   * - 31 release 1.1 from an empty build folder, recorded
     - ``10afa01`` (``make signoff SIGNOFF_FLAGS=--record``, fresh clone)
     - Every stage, both sign-off runs with ``--record`` (the kit's extra DRC rules left out), views and every project check of both
     - +0.286 (+0.105 ns at 7.246 ns)
     - 0
     - +0.043 (+0.049 ns at 7.246 ns)
     - 0
     - pass, 590 rules, both revisions
     - databases identical to run 30's; 87.34 mW and 90.65 mW
   * - 32 release runs of release 1.1
     - ``a5a7964`` (``make release`` on run 31's build folder)
     - Both release runs; the kit's extra DRC rules on the revision; hold cells by path
     - +0.286 (+0.105 ns at 7.246 ns)
     - 0
     - +0.043 (+0.049 ns at 7.246 ns)
     - 0
     - pass, 590 rules, both revisions; all 862 rules on the revision in a ``--only drc`` run (7,417 s)
     - run 31's databases; 87.34 mW and 90.65 mW
   * - 33 release 1.2 from an empty build folder
     - ``80b80c1`` (``make signoff SIGNOFF_FLAGS=--record``, fresh clone)
     - Every stage, both sign-off runs, views and every project check of both
     - +0.301 (+0.091 ns at 7.246 ns)
     - 0
     - +0.041 (+0.050 ns at 7.246 ns)
     - 0
     - pass, 590 rules, both revisions
     - 69,156 logic cells, 1,742,450 um2; 89.38 mW and 92.75 mW; base FAIL (faults), clock reports FAIL on both
   * - 34 clock balance trials on run 33's routing
     - ``e1b201a`` (repair stage, final stage and clock report by hand, scratch folder)
     - Repair stage with the clock balance, twice; clock report at both corners
     - +0.312 (repair's own loads)
     - 0
     - +0.050 (repair's own loads)
     - 0
     - not run
     - first trial: bank 7's macro clock 1 ps after its read data flops; second: every clock check passed at both corners
   * - 35 release 1.2 from an empty build folder, recorded
     - ``e1b201a`` (``make signoff SIGNOFF_FLAGS=--record``, fresh clone)
     - Every stage with the repair stage's clock balance, both sign-off runs with ``--record``, views and every project check of both
     - +0.301 (+0.102 ns at 7.246 ns)
     - 0
     - +0.042 (+0.051 ns at 7.246 ns)
     - 0
     - pass, 590 rules, both revisions
     - 107,553 instances, 1,742,319 um2; 89.42 mW and 92.80 mW; SIGNOFF PASS on both, own clock reports pass
   * - 36 release runs of release 1.2
     - ``81dba13`` (``make release`` on run 35's build folder)
     - Both release runs
     - +0.301 (+0.102 ns at 7.246 ns)
     - 0
     - +0.042 (+0.051 ns at 7.246 ns)
     - 0
     - pass, 590 rules, both revisions
     - run 35's databases; SIGNOFF PASS with the release bars on both, record 19 of 19 and 21 of 21 within 2%
   * - 37 release 1.3 from an empty build folder, recorded
     - ``7a7f008`` (``make signoff SIGNOFF_FLAGS=--record``, fresh clone)
     - Every stage, both sign-off runs, views and every project check of both
     - +0.293 (+0.109 ns at 7.246 ns)
     - 0
     - +0.047 (+0.050 ns at 7.246 ns)
     - 0
     - pass, 590 rules, both revisions
     - 107,459 instances, 1,737,449 um2; 89.44 mW and 92.83 mW; SIGNOFF FAIL on both (electrical, two tree roots at a fanout of 16)
   * - 38 split tree roots on run 37's placement
     - ``c2e3164`` (``make final`` from the tree step, run 37's placement copied)
     - Tree, route, repair, final
     - +0.338 (repair's own loads)
     - 0
     - +0.050 (repair's own loads)
     - 0
     - not run
     - no clock buffer over 8 loads; 0 router violations
   * - 39 release 1.3 from an empty build folder, recorded
     - ``3775b11`` (``make signoff SIGNOFF_FLAGS=--record``, fresh clone)
     - Every stage with the split tree roots, both sign-off runs with ``--record``, views and every project check of both
     - +0.361 (+0.111 ns at 7.246 ns)
     - 0
     - +0.048 (+0.050 ns at 7.246 ns)
     - 0
     - pass, 590 rules, both revisions
     - 107,628 instances, 1,740,251 um2; 89.50 mW and 92.89 mW; SIGNOFF PASS on both, every own check passes
   * - 40 release runs of release 1.3
     - ``474aeda`` (``make release`` on run 39's build folder)
     - Both release runs
     - +0.361 (+0.111 ns at 7.246 ns)
     - 0
     - +0.048 (+0.050 ns at 7.246 ns)
     - 0
     - pass, 590 rules, both revisions
     - run 39's databases; SIGNOFF PASS with the release bars on both, record 19 of 19 and 21 of 21 within 2%
