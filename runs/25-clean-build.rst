Run 25: both revisions from an empty build folder, with the release bars
=========================================================================

Run 25 rebuilds everything from committed files: a fresh clone of commit
``1d57bbb`` (``git clone``, outside the project's folder) with an empty
build folder, on this machine, then

.. code-block:: text

   make final                               # synthesis to the base's GDS
   make signoff SIGNOFF_FLAGS=--release     # everything else, both revisions

The second command found every stage of the first current, exited 0 at
18:56 UTC after 1 h 42 min, and did the
rest of ``make signoff``: the base's full sign-off run, its views and own
checks, and beside them the 138 MHz revision's chain (the parasitics-only
run of the base, the ECO round, the revision's sign-off run, its own checks
and views). With ``--release`` each sign-off run holds every check to the
release bar and compares its figures with ``runs/signoff.csv``. The two
commands ran one after the other in one shell script; ``make signoff``
alone would have run the same stages first.

Run 24's release runs shared the machine with the first hour of the
rebuild, and a CI run with the route stage.

Time
----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis, floorplan, power grid
     - 124 s, 16 s, 11 s
   * - Global placement, placement repair
     - 749 s, 184 s
   * - Clock tree
     - 526 s
   * - Route (global route, repair, detailed route, two antenna rounds)
     - 6,101 s
   * - Extraction, repair round at the base's constraints, fill and GDS
     - 91 s, 2,879 s, 11 s
   * - ``make final`` in all
     - 2 h 58 min (14:15 to 17:13 UTC)
   * - The base's parasitics-only run, the ECO round (4 threads), GDS
     - 17:13 to 17:20 UTC, 2,597 s, to 18:04 UTC
   * - The revision's sign-off run with ``--release`` (6 cores)
     - 18:04 to 18:46 UTC
   * - Base's sign-off run with ``--release`` (8 cores)
     - 17:13 to 17:55 UTC, beside the revision's chain and the base's
       views (4 threads)

The same databases
------------------

Every stage's output of the rebuild was compared byte for byte with the
database that runs 21 and 23 signed off (``cmp``), and the GDS files layer
by layer with KLayout's ``strmcmp``, which returns 1 on the two revisions'
GDS files, 38 cells apart:

.. list-table::
   :header-rows: 1

   * - Output
     - Against runs 21 and 23
   * - ``synth.v``, ``floorplan.odb``, ``pdn.odb``, ``global.odb``,
       ``place.odb``, ``scan_chains.txt``, ``cts.odb``, ``route.odb``
     - identical bytes
   * - Extracted SPEF at the slow and fast corners
     - identical but for the ``*DATE`` line
   * - The repair round's ``final.odb``, ``final.v`` and changes
     - identical bytes
   * - ``final.odb``, ``final.v``, ``final.def``
     - identical bytes
   * - ``final.gds``
     - ``strmcmp``: no difference (the bytes differ in the GDS header's
       date)
   * - The base's parasitics-only sign-off run (the round's input)
     - identical SPEF but for the ``*DATE`` line
   * - The ECO round's ``final.odb``, ``final.v``, ``final.def`` and
       changes
     - identical bytes
   * - The 138 MHz revision's ``final.gds``
     - ``strmcmp``: no difference

So the flow repeats exactly at its pinned thread counts (8 for the stages,
4 for the round), and the databases that runs 21, 23 and 24 judged are the
ones that the committed files make.

The repair stage's input stamp hashes the extracted SPEF, whose ``*DATE``
line changes on every extraction; the stamp then differs although the
content does not. It reruns the repair only where the extraction itself
reran, which the routed database's content decides.

Base: sign-off and own checks
-----------------------------

.. code-block:: text

   SIGNOFF PASS bragg_locator: 30 passed; not applicable: lock, frozen, rebuilt, levels

The ``lock`` check had nothing to compare in a clone outside the project's
folder (the tool found no locked limits beside the clone and compared nothing), as in CI;
it passed in run 24, in the project's checkout. The figures are run 21's:
setup +0.292 ns, hold +0.037 ns, 140.06 mW, every figure within 2% of the
record (``record`` passed). DRC ran the release run's 590 rules and passed.

The own checks of the base, as ``make signoff`` ran them after the sign-off
run and the views:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-floorplan``
     - pass, 31 of 31
   * - ``make clock-report``
     - pass at both corners; bank 7's macro clock 0.161 ns ahead of its
       read data flops at the slow corner and 0.037 ns at the fast one
   * - ``make check-topmetal2``
     - pass
   * - ``make scan-shift``
     - pass, 8 chains, 11,755 flops
   * - ``make xcheck``
     - pass, both phases
   * - ``make check-views``
     - pass, every arc within 5 ps of sign-off's timing; the largest
       difference 1.1 ps (clock to output of ``disk_data[60]``, slow
       corner)

138 MHz revision: sign-off and own checks
-----------------------------------------

.. code-block:: text

   eco: 24 resized, 2 added, 0 removed, 12 moved, 145.2 um2 added (373 s)
   eco: routed in detail (2561 s)
   eco: 0 antenna nets after the detailed route (2583 s)
   SIGNOFF PASS bragg_locator-eco138: 31 passed; not applicable: lock, rebuilt, levels

The round made the same 38 changes as in run 23, and its database is run
23's (above). The figures are run 23's: setup +0.094 ns at 7.246 ns, hold
+0.050 ns, 145.36 mW, drop 0.36%, 0.035% of the instances changed and
0.009% of the area added; ``frozen`` 10 of 10, ``goals`` 6 of 6,
``record`` 21 of 21. DRC ran the release run's 590 rules and passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco-check-frozen``
     - pass, 10 macros and 82,645 supply shapes as in the base
   * - ``make eco-scan-shift``
     - pass, 8 chains, 11,755 flops
   * - ``make check-views-eco138``
     - pass, every arc within 5 ps of sign-off's timing; the largest
       difference 1.1 ps (clock to output of ``disk_data[60]``, slow
       corner)

Result
------

One ``make final`` and one ``make signoff SIGNOFF_FLAGS=--release`` from an
empty build folder at commit ``1d57bbb`` gave SIGNOFF PASS on both
configurations, every project check of both passing, on databases
identical to those that runs 21, 23 and 24 judged. What the release runs
leave out is listed in run 24's record; the full runs 21 and 23 ran all 862
DRC rules on the same GDS files.
