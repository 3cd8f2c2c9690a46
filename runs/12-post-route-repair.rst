Run 12: repair on the extracted routing
=======================================

Run 10 missed setup by 0.956 ns on 210 endpoints and hold by 0.054 ns once
extracted, where the global routes had read +0.047 ns and +0.051 ns. Run 12
is the flow's new post-route stages of commit ``8f6f007`` on run 10's routed
database, as ``make final`` runs them:

.. code-block:: text

   make final
   # route.odb of run 10 -> flow/extract_routed.tcl (sign-off's extraction, slow and fast)
   #   -> eco/round.tcl at constraints/func.sdc with a 0.3 ns setup margin -> flow/final.tcl

The extraction took 112 s. The round read the parasitics of the flow's
extraction, which gave the same worst slack and total as sign-off's on run
10 (-0.956 ns, -23.94 ns). It repaired slew and capacitance with
``test_mode`` low and high, setup twice and hold once, giving every new or
split net a wire capacitance from its pins' half perimeter after each
repair, routed the touched nets and repeated antenna repair.

The round
---------

.. code-block:: text

   eco: timing of the input database
   worst slack max -0.956
   tns max -23.940
   worst slack min -0.054
   eco: 137 nets without parasitics loaded with 11.706 pF of wire in all
   eco: timing after the first setup repair, new nets loaded
   worst slack max -0.623
   eco: timing after repair, new nets loaded by their half perimeter
   worst slack max -0.551
   tns max -0.981
   worst slack min 0.050
   eco: 65 resized, 142 added, 0 removed, 25 moved, 2229.9 um2 added (344 s)
   eco: 9 antenna nets after the detailed route (1786 s)
   eco: 1 antenna nets after antenna round 1 (3014 s)
   eco: 0 antenna nets after antenna round 2 (4124 s)
   eco/round.tcl took 4152 s

Inside its first setup pass the resizer read -0.225 ns, and -0.623 ns once
the nets that it had changed were loaded: a resized driver's net loses its
extracted parasitics too, so each pass is judged without the wires of the
nets that it changes. Buffering failed on the worst nets (RSZ-0075, no
parasitics estimate in the round), so only sizing and pin swaps took
effect.

Sign-off
--------

Every check but DRC, bench, coverage, mutants, gate-level simulation,
power, IR, faults and record:

.. code-block:: text

   signoff run signoff/bragg_locator.toml --out build/signoff/run12 -j 6 --only lock,design,\
   size,equiv,structure,crossings,macros,placement,grid,routing,antenna,lvs,corners,\
   parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, design, size, structure, placement, grid, antenna, crossings,
       equiv, macros, parasitics, corners, routing, exceptions, constrained,
       clocks, sdc, lvs
     - Pass
   * - slack
     - Fail, 44 of 46 items. Setup in ``func`` at the slow corner: -0.486 ns
       on one endpoint. Hold passes in every mode and corner (the minimum is
       +0.046 ns), so the pending row for hold fails as empty
   * - electrical
     - Open, 25 of 28 items: one pin over the slew limit in each mode at the
       slow corner, ``u_bank[7].u_acc.u_sram.u_macro/A_ADDR[4]`` at 0.735 ns
       against the macro's own 0.595 ns. No capacitance pin is over
   * - goals
     - Error, 2 of 4 items: the bench and the drop analysis, which measure
       two of the goals, were not in the run

The run ended ``SIGNOFF FAIL bragg_locator (not signed off): 18 passed;
failed: slack, goals; open: electrical``, with 1,687,800 um2 of cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 12
   * - Setup WNS, slow corner (ns)
     - -0.956
     - -0.486
   * - Setup TNS (ns), failing endpoints
     - -23.91, 210
     - -0.486, 1
   * - Hold WNS, fast corner (ns)
     - -0.054 (6 endpoints, every mode)
     - met
   * - Slew pins over
     - 0
     - 1 (``u_bank[7]`` macro ``A_ADDR[4]``, 0.735 ns against the macro's
       0.595 ns)
   * - Capacitance pins over
     - 1 (389 fF)
     - 0
   * - Antenna, router violations
     - 0, 0
     - 0, 0
   * - Cells changed by the repair
     -
     - 246 (65 resized, 156 added with diodes, 25 moved), 2,306 um2

The one failing path runs from ``u_xbar.sent[0]`` to ``u_xbar.credit_two[5]``.
It passes an ``sg13g2_o21ai_1`` driving 78 fF at 1.19 ns of slew (1.04 ns),
a ``sg13g2_nand3_1`` driving 60 fF (0.69 ns), and three ``sg13g2_buf_1``
repair buffers in a row (0.35 ns) left by the repair on the global routes.
Neither gate has a larger size in the library, so only a buffer mends it,
which the round could not insert.

Changes after this run
----------------------

- The round repeats its setup repair on the new loads until it gains less
  than 10 ps (commit ``d1c4e8c``).
- The flow holds slew to 1.2 ns (less the 30% margin) up to routing, so
  that gates such as these drive their nets faster from the start (commit
  ``5739dd4``).
