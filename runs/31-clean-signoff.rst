Run 31: release 1.1 from an empty build folder, signed off and recorded
=======================================================================

Run 31 is one ``make signoff SIGNOFF_FLAGS=--record`` at commit
``10afa01``, in a fresh clone with an empty build folder. It
started at 16:15 UTC and ended at 20:29 UTC, 4 h 14 min in all, with
nothing else on the machine but a DRC run at low priority (section Extra
rules). Its verdicts:

.. code-block:: text

   SIGNOFF PASS bragg_locator: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS bragg_locator-eco138: 31 passed; not applicable: rebuilt, levels, record

Both ``record`` items are not applicable because the run wrote its figures
to ``runs/signoff.csv`` (17 for each revision), which replaces release
1.0's record. ``signoff/pending`` was empty.

Schedule
--------

Run 30's parts added up to about 6 h 45 min for ``make signoff``, longer
than a working session, and two changes shortened it:

- Each full sign-off run spent about 2 hours in one single-threaded DRC
  deck of the kit's extra rules (run 30: 8,565 s of DRC in an 8,921 s run),
  and while the base's decks ran, about 18 GiB stayed in use, so the
  revision's run could not start beside it. Both configurations now set
  ``extra_rules = false`` in ``[decks]``, which sign-off notes in each run
  (``the kit's extra rules were not run: decks.extra_rules is false in a
  design of over 10,000 cells``), as a release run does. The 590 rules of
  the main, front-end, back-end and well decks still run.
- The 138 MHz round is the middle of the longest chain (stages, round, the
  revision's run), so it runs on 8 threads beside the base's run, and the
  base's views wait for the round. On 8 threads the round wrote the same
  database as on 4, byte for byte (a trial at 16:31 on run 30's base, and
  run 31 itself).

The stages repeated run 30's exactly: every stage's database, the netlist
and the layout picture are equal byte for byte to run 30's.

.. list-table::
   :header-rows: 1

   * - Part
     - Start
     - Time
   * - Stages (synthesis to GDS, 12 threads)
     - 16:15
     - 2 h 17 min: global placement 587 s, tree 408 s, route 3,735 s, repair 3,140 s
   * - Feed points, then the base's sign-off run (8 cores)
     - 18:37
     - 2,649 s, peak 18.2 GiB
   * - ECO round with the base's parasitics run (8 threads)
     - 18:37
     - 4,047 s, peak 12.5 GiB
   * - The base's views, then its own checks
     - 19:45
     - 1,370 s for the views, then the six own checks
   * - The revision's sign-off run, its own checks beside it
     - 19:50 (after five minutes of free memory)
     - 2,201 s, peak 24.4 GiB

Peak memory of the large jobs (``build/signoff-memory.log``):

.. code-block:: text

   signoff-base	status 0	2649 s	tree peak 18.2 GiB at 1225 s	largest process python3 8.6 GiB	machine peak 37.0 of 47.2 GiB
   eco-round	status 0	4047 s	tree peak 12.5 GiB at 246 s	largest process openroad.bin 8.6 GiB	machine peak 37.1 of 47.2 GiB
   views-base	status 0	1370 s	tree peak 1.4 GiB at 329 s	largest process openroad.bin 1.4 GiB	machine peak 24.0 of 47.2 GiB
   views-eco138	status 0	1551 s	tree peak 1.4 GiB at 421 s	largest process openroad.bin 1.4 GiB	machine peak 27.0 of 47.2 GiB
   signoff-eco138	status 0	2201 s	tree peak 24.4 GiB at 1336 s	largest process python3 10.8 GiB	machine peak 27.0 of 47.2 GiB

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 7.519 ns
     - Revision, 7.246 ns
   * - Setup, hold (slow, fast corner)
     - +0.286 ns, +0.043 ns
     - +0.105 ns, +0.049 ns
   * - Power (clock, sequential, combinational, macro)
     - 87.34 mW (40.28, 23.15, 7.92, 16.00)
     - 90.65 mW (41.80, 24.02, 8.22, 16.60)
   * - Static drop, VDD and VSS
     - 0.24%, 0.13%
     - 0.25%, 0.13%
   * - Clock slew, port register skew (``core_clk``, func)
     - 72 ps, 0.177 ns
     - 72 ps, 0.177 ns
   * - Cell area, placed cells
     - 1,657,514 um2, 102,707
     - 1,657,683 um2, 102,717
   * - DRC, LVS
     - 590 rules pass; 297,229 instances, 102,397 nets
     - 590 rules pass; 297,237 instances, 102,405 nets
   * - Coverage, mutants
     - 99.86% lines, 99.33% branches; 93.3% (control 100%)
     - the same
   * - ECO goals
     -
     - 0.022% of cells changed, 0.010% of area added
   * - Faults
     - 7 of 7
     - pass

Every project check passed: ``make check-floorplan``, ``clock-report``,
``check-topmetal2``, ``scan-shift`` (8 chains, 11,849 flops), ``xcheck`` and
``check-views`` on the base, and ``make eco-check-frozen``,
``eco-scan-shift``, ``eco-clock-report`` and ``check-views-eco138`` on the
revision. Both views agree with sign-off's timing within 0.9 ps. The
clock reports read ``core_clk`` at 3.269 to 3.803 ns at the slow corner and
1.437 to 1.708 ns at the fast corner, and bank 0's macro clock 122 ps and
31 ps ahead of its read data flops, as in run 30. The layout picture that
``make layout-picture`` drew from run 31's GDS equals ``runs/30-layout.png``.

Sign-off's figure ``port_skew_ns`` (0.288 ns on the base, 0.287 ns on the
revision) is the worst over all modes, and comes from the shift mode, whose
limit is 1.2 ns. Run 30's README compared it with the clock report's 0.3 ns
limit for the ``px_*`` and ``disk_*`` registers, which was wrong: in the
functional mode the ``core_clk`` port registers spread 0.177 ns against 0.5
ns, and ``make clock-report`` passes its own 0.3 ns limit.

Extra rules
-----------

All 862 rules ran and passed on the base's GDS in run 30's full sign-off
run, whose database run 31 rebuilt byte for byte. On the revision's
database, which run 31's round wrote equal to run 30's round, a sign-off
run with ``--only drc`` of the revision's configuration at commit
``6d658c0`` (the same configuration without the ``[decks]`` table) ran the
kit's rules at low priority on 2 cores, the extra rules as one deck of
``sg13g2_maximal.drc``:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 11156 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)
   SIGNOFF FAIL bragg_locator-eco138 (not signed off): 0 passed; failed: drc; not run: ...

On 2 cores the command ran the extra rules as one deck, where run 30's run
on 8 cores split them into six, the longest of which took 2 hours alone.
The extra rules have therefore not been run to the end on the revision's
layout. A run on 8 cores with nothing beside it would take about 2 hours.
Run 32 ran them to the end on 4 cores, split into six decks, and passed
(*Run 32*, section Extra rules).

Not run
-------

``make release`` on both revisions, which needs this run's record
committed. (Run 32 ran it and passed.) The kit's extra rules in the recorded runs themselves (above).
