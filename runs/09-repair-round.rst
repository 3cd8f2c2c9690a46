Run 09: repair round on run 08's routing
========================================

Run 08 missed setup by 0.301 ns on 23 endpoints and hold by 0.056 ns, with
7 slew and 7 capacitance pins over. Its worst setup path ran through a
``sg13g2_nand4_1`` driving 105 fF of extracted wire (1.89 ns of slew), and
its capacitance misses were buffers on the peak stage's address net, which
reaches all eight banks. Both were judged on global-route parasitics at the
repair, and the extraction gave more. Run 09 repairs them on the routed
database with sign-off's own parasitics of run 08, by the ECO round script
at the base's constraints, as ``make repair-round`` runs it:

.. code-block:: text

   make repair-round
   # eco/round.tcl with ECO_SDC=constraints/func.sdc, ECO_SETUP_MARGIN=0.3

The round of run 09 had one more pass, which is not in the committed script.
It held ``test_mode`` high and repaired hold again, aimed at the reset
synchronizers' first stages. That pass found 2,335 endpoints at -2.929 ns,
because the functional constraints give the reset pins no clock reference,
and inserted nothing. Then the sign-off command ran every check but DRC,
faults and record on the result:

.. code-block:: text

   signoff run signoff/bragg_locator.toml -D flow_build=build/bragg_locator_09 \
       --out build/signoff/run09 --only lock,design,size,gatesim,equiv,rtl,\
   structure,crossings,macros,placement,grid,routing,antenna,power,ir,lvs,\
   corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals

The round
---------

.. code-block:: text

   eco: timing after repair, changed nets estimated
   worst slack max 0.149
   eco: 54 resized, 150 added, 0 removed, 27 moved, 2464.0 um2 added (362 s)
   eco: removed the wires of 299 of 449 touched nets (367 s)
   eco: routed in detail (2124 s)
   eco: 0 antenna nets after antenna round 2 (4798 s)

The detailed route reran the router's passes over the whole block (29
minutes at 6 threads beside other runs), and each of the two antenna rounds
took about 20 minutes more.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - Setup, ``func``, slow corner
     - -0.301 ns, 23 endpoints, -1.30 ns in all
     - -0.611 ns, 76 endpoints, -11.6 ns in all
   * - Hold, ``func``
     - -0.052 ns, 9 endpoints (fast corner)
     - met at every corner
   * - Hold, ``shift`` and ``capture``
     - -0.056 ns, 11 endpoints (fast corner)
     - -0.055 ns, 2 endpoints (both reset synchronizers' first stages)
   * - Slew and capacitance, slow corner
     - 7 and 7 pins over
     - 0 and 1 pin over (``place47665/X``, 319.5 fF against 300)
   * - Antenna, router violations
     - none, 0
     - none, 0
   * - Cells changed, area added
     -
     - 244 cells (54 resized, 163 added with the diodes, 27 moved), 2,535 um2

Diagnosis
---------

Hold in ``func`` and the electrical misses were repaired, but setup got
worse. The new worst path (``_105875_`` to ``u_peak.remainder[9]``, the
centroid divider) runs through ``fanout49892``, an ``sg13g2_buf_1`` that the
round's slew and fanout repair inserted. Once routed it drives 177 fF with
1.12 ns of slew and 0.93 ns of delay. The round keeps the extracted
parasitics of nets that it does not change and gives a net that it creates
no wire at all, so the repair judged that buffer, and the hold buffers, with
no wire load (the session read +0.149 ns before routing). The
reset synchronizers' first stages keep their hold misses in the test modes,
because the functional constraints false-path the reset pins for hold.

Next
----

- Estimate the nets that the round creates or changes from their
  placement, and keep the extraction for the rest, so that new buffers are
  judged with a wire load.
- Time the reset pins for hold in the flow's constraints as the shift and
  capture modes do, so that the flow repairs the synchronizers' first stages.
- Run 08 stays the best routed database. Run 09's layout has no DRC result.
