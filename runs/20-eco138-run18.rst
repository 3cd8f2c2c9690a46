Run 20: two ECO rounds at 138 MHz on run 18
===========================================

``make eco`` at commit ``22153d9`` ran the two rounds of
``bragg_locator-eco138`` (``eco/round.tcl`` of commit ``adcae6a``, 4
threads, setup margin 0.05 ns, the revision's functional constraints at
7.246 ns) on run 18's final database: round 1 on the parasitics of run 18's
sign-off run, sign-off's extraction of round 1 (``signoff run --only
parasitics``), and round 2 on that. Run 18 passes sign-off but fails the
plan's macro clock budget, so no netlist freeze is declared and this is not
yet the ECO of record.

The rounds
----------

.. code-block:: text

   round 1
   eco: timing of the input database
   worst slack max -0.084
   tns max -0.273
   worst slack min 0.047
   eco: setup pass 1 with parasitics source none: worst slack 0.042 ns with the new nets loaded (386 s)
   eco: setup pass 2 with parasitics source none: worst slack 0.052 ns with the new nets loaded (401 s)
   eco: 4 resized, 6 added, 0 removed, 3 moved, 103.4 um2 added (426 s)
   eco: 0 antenna nets after the detailed route (2890 s)
   round 2
   eco: timing of the input database
   worst slack max -0.053
   tns max -0.113
   worst slack min 0.051
   eco: setup pass 1 with parasitics source none: worst slack 0.042 ns with the new nets loaded (302 s)
   eco: setup pass 2 with parasitics source none: worst slack 0.052 ns with the new nets loaded (315 s)
   eco: 0 resized, 0 added, 0 removed, 0 moved, 0.0 um2 added (338 s)
   eco: 0 antenna nets after the detailed route (2313 s)

Run 18 starts at -0.084 ns at 7.246 ns (TNS -0.273 ns), all in the peak
stage, with the worst path the one that binds at 133 MHz
(``u_peak.read_pointer[0]`` to ``u_peak.fifo[1][4]``). Round 1 read
+0.052 ns in the resizer after resizing 4 cells and swapping the pins of 4
gates, and sign-off's extraction of its result read -0.053 ns. Round 2 then
swapped the pins of 5 gates and nothing else, and read +0.052 ns again. The
rounds took 49 and 39 minutes, nearly all in the detailed route.

Why the rounds read too well
----------------------------

A pin swap moves two nets onto each other's pins, and the nets lose the
parasitics that sign-off extracted for them; the round then loads them with
their extracted total and no wire resistance. In round 2 the swaps left 16
nets so, and they were the whole of its gain. A trial of round 2 with pin
swaps left out and a setup margin of 0.15 ns (on the same input, stopped
before routing) resized 36 cells, every net kept its extracted parasitics,
and the worst slack stayed at -0.049 ns: on sign-off's parasitics, sizing
alone does not mend the peak stage's worst path. Run 19 met setup at
7.246 ns on run 14 by resizing; run 18's worst path has no such room.

Sign-off at 138 MHz
-------------------

.. code-block:: text

   signoff run signoff/bragg_locator-eco138.toml --out build/signoff/eco138 -j 6 --only \
       lock,design,size,equiv,structure,crossings,placement,macros,grid,routing,antenna,parasitics,\
       corners,sdc,constrained,exceptions,slack,electrical,clocks,frozen,lvs,power,ir,gatesim,goals

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18 at 7.246 ns (round 1's input)
     - After round 1
     - After round 2
   * - Setup WNS, TNS, slow corner (ns)
     - -0.084, -0.273 (the round's timing on sign-off's parasitics)
     - -0.053, -0.113 (round 2's timing on sign-off's extraction)
     - -0.059 on 7 endpoints, -0.142 (sign-off)
   * - The round's own worst setup slack (ns)
     -
     - +0.052
     - +0.052
   * - Hold WNS, fast corner (ns)
     - +0.047
     - +0.051
     - +0.051 (sign-off)
   * - Slew and capacitance pins over
     - none
     - none
     - none (``electrical``, 28 of 28)
   * - Cells resized, added, moved
     -
     - 4, 6, 3 (5 of the added are hold delay cells)
     - 0, 0, 0 (5 pin swaps); 13 in all, 0.012% of 107,402 (budget 5%)
   * - Added cell area
     -
     - 103 um2
     - 0; 103 um2 in all, 0.006% of 1,704,092 um2 (budget 2%)
   * - Antenna
     -
     - none after the detailed route
     - none after the detailed route

The run ended ``SIGNOFF FAIL bragg_locator-eco138 (not signed off): 23
passed; failed: slack, goals``. ``slack`` fails on the setup miss above;
its row went into ``signoff/pending`` after the check had read the file.
``goals`` passes its five other items (the ECO's 0.012% of cells and 0.006%
of area, the outline, the drop of 0.36%) and reports an error on the
throughput goal, whose figure comes from the bench, which this run left
out. Frozen (10 of 10), equivalence, the gate-level bench on the final
netlist (20 of 20), LVS (305,889 instances, 107,115 nets), clocks, drop
(0.36% on ``VDD``, 0.30% on ``VSS``) and power (145.41 mW) pass.
``make eco-check-frozen`` (10 macros and 82,645 supply shapes as in run
18) and ``make eco-scan-shift`` (8 chains, 11,755 flops) pass on round 2's
database. DRC, the bench, coverage, mutants, faults and record did not run
on the revision, and its views are not written.
