Run 23: the 138 MHz revision, one ECO round on run 21
=====================================================

Run 23 is the 138 MHz revision ``bragg_locator-eco138`` as ``make signoff
SIGNOFF_FLAGS=--record`` built it at commit ``400a19e``, beside run 21's
sign-off: a parasitics-only sign-off run of run 21's final database
(``build/signoff/eco138-base``, also the source of the base's placed cells
and cell area for the ECO's goals), one round of ``eco/round.tcl`` on 4
threads with the settings of ``flow/eco.mk`` (setup margin 0.1 ns, driver
buffers over 0.4 ns, no pin swaps), the revision's full sign-off run
(``build/signoff/eco138``, 6 cores), its own checks, its views and the view
check.

The start
---------

At 7.246 ns, on sign-off's parasitics of run 21, the base meets setup by
+0.019 ns (TNS 0) and hold by +0.037 ns, before any change: run 21's macro
taps freed the launch clock of the peak stage's worst path (runs 21 and
22). 52 endpoints stood under the round's 0.1 ns margin, all in the peak
stage, the worst ``u_peak.fifo[6][0]`` from ``u_peak.read_pointer[0]``.

The round
---------

.. code-block:: text

   eco: setup pass 1 with parasitics source none: worst slack 0.077 ns with the new nets loaded (395 s)
   eco: setup pass 2 with parasitics source none: worst slack 0.101 ns with the new nets loaded (410 s)
   eco: 24 resized, 2 added, 0 removed, 12 moved, 145.2 um2 added (436 s)
   eco: routed in detail (2952 s)
   eco: 0 antenna nets after the detailed route (2983 s)
   eco/round.tcl took 3016 s

Sizing alone reached the margin in two passes (22 and 2 cells up), so the
driver buffer step had nothing to do. The two added cells are one slew
buffer of the first slew repair (``wire51299``) and one hold delay cell
(``hold51300``). The detailed route of the 60 touched nets took 42 minutes
of the round's 50, beside the base's sign-off run.

Sign-off
--------

.. code-block:: text

   signoff run signoff/bragg_locator-eco138.toml -D base_build=build/bragg_locator \
       -D eco_build=build/bragg_locator-eco138 -D base_placed_cells=107234 \
       -D base_cell_area_um2=1698519.7152 --out build/signoff/eco138 -j 6 --record

The run shared the machine with run 21's sign-off run and views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 at 7.246 ns, before the round
     - After the round, at sign-off
   * - Setup WNS, func, slow corner (ns)
     - +0.019 (0 failing endpoints; 52 under 0.1 ns)
     - +0.094 (``u_peak.fifo[14][10]``), TNS 0, 0 failing endpoints
   * - Hold WNS, fast corner (ns)
     - +0.037
     - +0.050, every mode
   * - Slew, capacitance, fanout
     - none over
     - none over (electrical 28 of 28)
   * - Cells resized, added, moved in the round and in all rounds
     - 0 (the start)
     - 24, 2, 12: 38 cells, 0.035% of 107,234 (budget 5%); round 1 is the
       only round, so the round and the total are the same
   * - Added cell area
     - 0 (the start)
     - 145 um2, 0.009% of 1,698,520 um2 (budget 2%)
   * - Antenna, DRC
     - 0 antenna nets; DRC pass, 862 rules (run 21)
     - 0 antenna nets; DRC pass, 862 KLayout rules in 9,172 s (density
       not checked, the macros as the kit's black boxes)
   * - LVS
     - clean (306,180 instances, run 21)
     - clean (306,181 instances, 106,923 nets, 232 ports)
   * - Drop, power
     - 0.35% on ``VDD``, 0.29% on ``VSS``; 140.06 mW at 133 MHz (run 21)
     - 0.36% on ``VDD``, 0.30% on ``VSS``; 145.36 mW at 138 MHz
   * - Frozen
     - the reference
     - 10 of 10 unchanged: ports, logic, clock tree, pins, pin order,
       outline, TopVia1 to TopMetal2

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, design, size, bench, coverage, mutants, gatesim, rtl, equiv
     - Pass. Coverage 99.8% and 99.3%, mutants 96.7% and 95%; 20 of 20
       gate-level runs at 7.246 ns
   * - structure, crossings, macros, frozen
     - Pass
   * - placement, grid, routing, parasitics, corners, antenna
     - Pass
   * - sdc, constrained, exceptions, slack, electrical, clocks
     - Pass; worst register clock pin 60 ps, port register skew at most
       0.251 ns
   * - power, ir, lvs, drc
     - Pass
   * - goals
     - Pass, 6 of 6: throughput, the outline, the drop, 0.035% of cells
       changed (at most 5%) and 0.009% of area added (at most 2%)
   * - faults
     - Pass, 2 of 2: a moved macro and a removed strap each fail
       ``flow/check_frozen.tcl``
   * - record
     - Not applicable: with ``--record`` the run wrote 19 figures to
       ``runs/signoff.csv``

The run ended ``SIGNOFF PASS bragg_locator-eco138: 31 passed; not
applicable: rebuilt, levels, record``: the first sign-off pass of the 138
MHz revision.

Own checks
----------

``make eco-check-frozen`` passes (10 macros compared, 82,645 supply shapes
in both databases) and ``make eco-scan-shift`` passes (8 chains, 11,755
scan flops, 3,336 shift cycles from two random states). ``make
views-eco138`` wrote the revision's views beside the sign-off run, and
``make check-views-eco138`` found every figure of its Liberty views within
1.1 ps of the revision's sign-off timing (largest on ``disk_data[60]``'s
clock to output at the slow corner). Its insertion delays stay within
3 ps of the base's (*Bragg-disk locator integration notes*).
