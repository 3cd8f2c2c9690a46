Run 19: a second ECO round at 138 MHz, on run 16
================================================

Run 17 stopped a second round of ``bragg_locator-eco138`` on run 16's
database with RSZ-0074. This run repeats it with ``eco/round.tcl`` at commit
``adcae6a``, whose setup passes without a parasitics source skip buffering.
Run 14, under both rounds, is not signed off, so this is a trial of the
round script, not the ECO of record.

Cause and fix
-------------

Run 17's first setup pass, with no parasitics source set, tried to rebuffer
the drivers of the failing paths. Each attempt fails without a source
(RSZ-0075), and on round 1's output one of them took its route tree from
the incremental global route and stopped the round:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_091160_/Y' and net '_034001_'
       at grid (2250000, 579600): found route to 1 pins, expected 4

The routing guides of ``_034001_`` are the same in run 14's and run 16's
databases (read back from both: eight guides over three global-route cells,
reaching all five pins), so the net itself is not broken; the tree that the
resizer built from the incremental router's memory reached one pin. The
setup passes without a source never inserted a buffer (run 15: 0 inserted,
0 cloned in four passes, only resizing and pin swaps), so commit ``adcae6a``
gives them ``-skip_buffering``. The passes on placement estimates skipped
buffering already.

The round
---------

.. code-block:: text

   STAGE_DIR=build/round2 DESIGN_INPUT=build/bragg_locator-eco138/round1/final.odb \
       ECO_PARASITICS=build/signoff/eco138-round1/parasitics \
       ECO_EARLIER_REPORTS=build/bragg_locator-eco138/round1/changes.rpt ECO_THREADS=4 \
       openroad -no_init -exit eco/round.tcl
   signoff run signoff/bragg_locator-eco138.toml -D base_build=build/bragg_locator_14 \
       -D eco_build=build -D eco_round=round2 -j 4 --only slack,electrical,frozen,clocks

(paths of a separate checkout at commit ``adcae6a``; ``build/bragg_locator_14``
is a copy of run 14's build folder.)

.. code-block:: text

   eco: timing of the input database
   worst slack max -0.157
   tns max -0.393
   worst slack min 0.045
   eco: 5291 cells and 33520.4 um2 left in the budget of 5358 cells and 33899.6 um2 (303 s)
   eco: setup pass 1 with parasitics source none: worst slack -0.052 ns with the new nets loaded (422 s)
   eco: setup pass 2 with parasitics source none: worst slack 0.002 ns with the new nets loaded (437 s)
   eco: setup pass 3 with parasitics source none: worst slack 0.019 ns with the new nets loaded (454 s)
   eco: setup pass 4 with parasitics source none: worst slack 0.028 ns with the new nets loaded (474 s)
   eco: setup pass 1 with parasitics source placement: worst slack 0.034 ns with the new nets loaded (488 s)
   eco: buffered 0 slow drivers: worst slack 0.034 ns (494 s)
   worst slack max 0.034
   worst slack min 0.050
   eco: 29 resized, 2 added, 0 removed, 17 moved, 304.8 um2 added (520 s)
   eco: routed in detail (2999 s)
   eco: 0 antenna nets after the detailed route (3033 s)

The round read its input as sign-off had (-0.157 ns against -0.156 ns).
Sizing alone on the extracted loads reached +0.028 ns in four passes. The
round took 51 minutes on 4 threads, 41 of them in the detailed route, which
reran its first passes over the whole block for 76 touched nets.

Sign-off at 138 MHz
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - After round 1 (run 16)
     - After round 2
   * - Setup WNS, TNS, slow corner (ns)
     - -0.156 on 5 endpoints, -0.392
     - +0.014 (``_105874_/Q`` to ``u_peak.remainder[1]``), 0.000
   * - The round's own worst setup slack (ns)
     - +0.038
     - +0.034
   * - Hold WNS, fast corner (ns)
     - +0.045
     - +0.045
   * - Slew and capacitance pins over (``electrical``)
     - none
     - none, 28 of 28 items
   * - Clock slew (``clocks``)
     - 1 pin, 169 ps at the typical corner
     - the same pin, 168 ps; the rounds keep run 14's tree
   * - Frozen against run 14
     - 10 of 10
     - 10 of 10
   * - Cells resized, added, moved
     - 67 (0.06%)
     - 48 in the round, 115 in both rounds: 0.11% of 107,170 (budget 5%)
   * - Added cell area
     - 379 um2 (0.02%)
     - 305 um2 in the round, 684 um2 in both: 0.04% of 1,694,982 um2 (budget 2%)
   * - Antenna
     - none
     - none after the detailed route

Two rounds met setup at 7.246 ns on run 14's routing. The round's own slack
was 0.194 ns above sign-off's after round 1 and 0.020 ns above it after
round 2: round 1 inserted buffers whose new nets it loaded by their half
perimeter without wire resistance, while round 2 mostly resized cells on
nets whose extracted totals it kept. The ``slack`` check failed only on the
pending row of round 1's miss, with nothing left under it. DRC, LVS and the
rest of the revision's sign-off did not run on this round, and the macro
and grid check (``make eco-check-frozen``) was not run.
