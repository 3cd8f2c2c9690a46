Runs 16 and 17: ECO rounds of the 138 MHz revision, on run 14
================================================================

A trial of the ECO on the best routed database so far: the first round of
``bragg_locator-eco138`` (``eco/round.tcl`` at commit ``27d1f34``, the
revision's functional constraints at 7.246 ns, setup margin 0.05 ns) on run
14's final database, with the parasitics of run 14's sign-off run. Run 14
is not signed off, so this is not the ECO of record, and no netlist freeze
is declared. It ran by hand with the command of ``make eco-round1``, which
could not be used while run 14's sign-off read the base's folder (its
stages' inputs had changed with commit ``27d1f34``):

.. code-block:: text

   STAGE_DIR=build/bragg_locator-eco138/round1 DESIGN_INPUT=build/bragg_locator/final/final.odb \
       ECO_PARASITICS=build/signoff/full/parasitics ECO_EARLIER_REPORTS="" ECO_THREADS=4 \
       openroad -no_init -exit eco/round.tcl
   $PYTHON_EXE flow/stream_gds.py build/bragg_locator-eco138/round1/final.def \
       build/bragg_locator-eco138/round1/final.gds
   signoff run signoff/bragg_locator-eco138.toml -D eco_round=round1 \
       --out build/signoff/eco138-round1 -j 4 --only slack,electrical,frozen,clocks

The round
---------

.. code-block:: text

   eco: timing of the input database
   worst slack max -0.136
   tns max -1.428
   worst slack min 0.045
   eco: 3 slew and 0 capacitance violations
   eco: setup pass 1 with parasitics source none: worst slack -0.060 ns with the new nets loaded (388 s)
   eco: setup pass 2 with parasitics source none: worst slack -0.109 ns with the new nets loaded (414 s)
   eco: parasitics source set to placement (414 s)
   eco: setup pass 1 with parasitics source placement: worst slack 0.014 ns with the new nets loaded (443 s)
   eco: setup pass 2 with parasitics source placement: worst slack 0.030 ns with the new nets loaded (468 s)
   eco: setup pass 3 with parasitics source placement: worst slack 0.038 ns with the new nets loaded (490 s)
   eco: buffered 0 slow drivers: worst slack 0.038 ns (499 s)
   eco: repaired 2 slew and capacitance violations again (604 s)
   worst slack max 0.038
   worst slack min 0.050
   eco: 35 resized, 13 added, 0 removed, 19 moved, 379.2 um2 added (639 s)
   eco: 0 antenna nets after the detailed route (3054 s)

At 7.246 ns run 14 starts at -0.136 ns on the round's own timing, against
-1.229 ns for run 10. The second sizing pass read worse once its nets were
loaded (-0.109 ns after -0.060 ns) and was kept; the passes on placement
estimates then split loads and cloned gates to +0.038 ns. No failing path
was left to buffer.

Sign-off at 138 MHz
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 at 7.246 ns (round's input)
     - After round 1
   * - Setup WNS, TNS, slow corner (ns)
     - -0.136, -1.428 (the round's timing on sign-off's parasitics)
     - -0.156 on 5 endpoints, -0.392 in all
   * - Hold WNS, fast corner (ns)
     - +0.045
     - +0.045
   * - Slew and capacitance pins over
     - 3
     - none
   * - Clock slew (``clocks``)
     - 1 pin over at the typical corner (run 14)
     - the same pin, 169 ps; the round keeps the tree
   * - Frozen against run 14 (pins, outline, clock tree, function)
     -
     - pass, 10 of 10
   * - Cells resized, added, moved
     -
     - 35, 13, 19: 67 of 107,170 instances, 0.06% (budget 5%)
   * - Added cell area
     -
     - 379 um2 of 1,694,982 um2, 0.02% (budget 2%)
   * - Antenna
     -
     - no net after the detailed route

The worst path after the round runs from ``u_peak.read_pointer[0]`` to
``u_peak.fifo[8][6]``: a net of 101 fF behind an ``sg13g2_nand2_2`` and an
``sg13g2_buf_2`` driving 145 fF at 0.38 ns, which the round's estimate had
read lighter. DRC, LVS and the rest of the revision's sign-off did not run,
and the macro and grid check (``make eco-check-frozen``) was not run on
this round.

Run 17: a second round, stopped
-------------------------------

A second round on round 1's database and sign-off's extraction of it
(``ECO_PARASITICS=build/signoff/eco138-round1/parasitics``,
``ECO_EARLIER_REPORTS`` naming round 1's changes) read the input as
sign-off had: -0.157 ns and -0.393 ns in all, hold +0.045 ns, and a budget
of 5,291 cells and 33,520 um2 left. Its first setup pass on the extracted
loads then stopped the round:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver _060922_/X
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_091160_/Y' and net '_034001_'
       at grid (2250000, 579600): found route to 1 pins, expected 4

With no parasitics source set, round 1 met only RSZ-0075 at this point,
and both input databases carry routing guides on every net (105,560 and
105,573 nets), so the guides alone do not explain why round 2's resizer
took a route tree from the incremental global route. The cause was not
found in this run; run 19 (``runs/19-eco138-round2.rst``) ran the second
round once the passes without a parasitics source skipped buffering.
