Run 13: a second repair round on run 12
=======================================

Run 12 left one endpoint at -0.486 ns and one macro address pin over its
slew limit. Run 13 runs the post-route round once more, as of commit
``d1c4e8c`` (setup repeated on the new loads), on run 12's final database
with a fresh extraction of it. The flow runs one round, so this ran by hand:

.. code-block:: text

   STAGE_DIR=build/bragg_locator_13/extract DESIGN_INPUT=build/bragg_locator/final/final.odb \
       openroad -no_init -exit flow/extract_routed.tcl
   STAGE_DIR=build/bragg_locator_13/repair DESIGN_INPUT=build/bragg_locator/final/final.odb \
       ECO_PARASITICS=build/bragg_locator_13/extract ECO_SDC=constraints/func.sdc \
       ECO_SETUP_MARGIN=0.3 openroad -no_init -exit eco/round.tcl

The round
---------

.. code-block:: text

   eco: timing of the input database
   worst slack max -0.486
   tns max -0.486
   worst slack min 0.046
   eco: 1 slew and 0 capacitance violations
   eco: 18 nets without parasitics loaded with 1.350 pF of wire in all
   eco: repaired slew and capacitance in both test_mode states (284 s)
   eco: 74 nets without parasitics loaded with 2.645 pF of wire in all
   eco: setup pass 1: worst slack -0.589 ns with the new nets loaded (312 s)
   eco: timing after repair, new nets loaded by their half perimeter
   worst slack max -0.589
   tns max -0.640
   worst slack min 0.050
   eco: 0 slew and 0 capacitance violations
   eco: 1 resized, 8 added, 0 removed, 0 moved, 79.8 um2 added (328 s)

The slew pin was mended with 8 buffers. The setup pass read -0.277 ns inside
the resizer (2 cells resized, 14 pin swaps) and -0.589 ns once the nets
that it had changed were loaded by their half perimeter, so the repeat
stopped after one pass, and the round kept the worse state. A resized
driver's net loses its extracted parasitics, and the half-perimeter load
that replaces them read heavier than the extraction on this path.

Sign-off
--------

.. code-block:: text

   signoff run signoff/bragg_locator.toml -D flow_build=build/bragg_locator_13 \
       --out build/signoff/run13 -j 4 --only slack,electrical

The round changed 11 cells (1 resized, 10 added with diodes, 91 um2), and one
antenna round cleared the 2 nets after the detailed route. Sign-off's slack
and electrical checks on the result:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - Setup WNS, slow corner (ns)
     - -0.486, 1 endpoint
     - -0.550, 2 endpoints (-0.555 ns in all)
   * - Hold WNS, fast corner (ns)
     - +0.046
     - +0.050
   * - Slew and capacitance pins over
     - 1 slew pin
     - none

The worst path now starts at ``u_xbar.head_leader[2]``, again into
``u_xbar.credit_two[5]``. The pending rows for hold and electrical failed as
empty on this run, as sign-off requires.

Findings
--------

- A net whose cells are unchanged (a pin swap or a resized driver) should
  keep its extracted wire capacitance, and only new or split nets should get
  the half-perimeter estimate. Commit ``e48fc93`` does so by set_load of the
  extracted totals at both corners. Run on the same input and stopped before
  routing, the first pass then read -0.547 ns once loaded, where the
  half-perimeter loads read -0.589 ns; the resizer itself read -0.277 ns,
  so the pass is still judged optimistically.
- A pass that reads worse once loaded should be undone, not kept.
- Removing the chained ``rebuffer`` cells inside the round's incremental
  global route stopped with GRT-0703 in a trial on the same database; the
  chain of three ``sg13g2_buf_1`` on the failing path (0.35 ns) stays.
