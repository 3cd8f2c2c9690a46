Run 15: the post-route round with the second slew repair, on run 14's routing
===========================================================================

Run 14's round left three slew pins on ``u_bank[6]``'s macro: a buffer
that its first slew repair had inserted was judged without its wire, since
the round loads the new nets only after that repair. Commit ``27d1f34``
repairs slew and capacitance again, up to three times, once the new nets
and the hold buffers are loaded. Run 15 runs that round (``eco/round.tcl``
at ``27d1f34``) on run 14's routed database and extraction, by hand into a
copy of the build folder, since the running sign-off read run 14's:

.. code-block:: text

   STAGE_DIR=build/bragg_locator_15/repair DESIGN_INPUT=build/bragg_locator_15/route/route.odb \
       ECO_PARASITICS=build/bragg_locator_15/extract ECO_SDC=constraints/func.sdc \
       ECO_SETUP_MARGIN=0.3 ECO_THREADS=4 openroad -no_init -exit eco/round.tcl
   STAGE_DIR=build/bragg_locator_15/final DESIGN_INPUT=build/bragg_locator_15/repair/final.odb \
       openroad -no_init -exit flow/final.tcl
   $PYTHON_EXE flow/stream_gds.py build/bragg_locator_15/final/final.def build/bragg_locator_15/final/final.gds
   signoff run signoff/bragg_locator.toml -D flow_build=build/bragg_locator_15 \
       --out build/signoff/run15 -j 4 --only slack,electrical,clocks

The round
---------

.. code-block:: text

   eco: repaired hold (482 s)
   eco: repaired 3 slew and capacitance violations again (580 s)
   eco: timing after repair, new nets loaded by their half perimeter
   worst slack max 0.301
   tns max 0.000
   worst slack min 0.050
   eco: 0 slew and 0 capacitance violations
   eco: 36 resized, 142 added, 0 removed, 15 moved, 2315.2 um2 added (608 s)
   eco: routed in detail (3243 s)
   eco: 2 antenna nets after the detailed route (3270 s)
   eco: 0 antenna nets after antenna round 1 (5274 s)

Up to the hold repair the round did what run 14's did. The second slew
repair mended the three violations with one more cell (11 um2). With the
machine shared by the sign-off run of run 14, the round took 88 minutes
(run 14's: 49).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - Setup WNS, slow corner (ns)
     - +0.137
     - +0.124 (``u_peak.remainder[5]``)
   * - Hold WNS, fast corner (ns)
     - +0.045
     - +0.043 (``u_bank[1]``'s macro ``B_DIN[7]``)
   * - Slew and capacitance pins over
     - 3 slew pins
     - none
   * - Clock slew (``clocks``)
     - 1 pin over at the typical corner
     - the same pin, 170 ps (the tree is run 14's)
   * - Cells changed by the round, added area
     - 192, 2,304 um2
     - 195, 2,326 um2

The ``electrical`` check failed only because ``signoff/pending`` still
listed run 14's three pins: nothing failed under that row, which sign-off
requires to be removed. DRC, LVS, power, drop, bench and faults did not run
on run 15, so run 15 is not a sign-off run; run 14 stays the base of record.
The tree is run 14's, so its clock slew pin stays until the tree step of
commit ``aa43ae8`` runs.
