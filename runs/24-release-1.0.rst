Run 24: release 1.0, the release runs of both revisions
=========================================================

Run 24 is ``make release`` at commit ``1d57bbb``: ``signoff run --release``
on ``signoff/bragg_locator.toml`` (8 cores) and on
``signoff/bragg_locator-eco138.toml`` (6 cores), side by side, on the
databases that run 21 (the 133 MHz base) and run 23 (the 138 MHz revision,
one ECO round) signed off. Against ``400a19e``, where those runs were made, commit ``1d57bbb``
changes no flow input. Its only change to the build is the Makefile's
``release`` target, and the rest are records, documents, the layout picture
and the record file, so every flow stage and round was current. A release run holds every check to its
release bar, takes nothing from ``signoff/pending`` (which is empty), and
compares its main figures with ``runs/signoff.csv``, which runs 21 and 23
wrote.

.. code-block:: text

   signoff run signoff/bragg_locator.toml --release --out build/signoff/release -j 8
   signoff run signoff/bragg_locator-eco138.toml -D base_build=build/bragg_locator \
       -D eco_build=build/bragg_locator-eco138 -D base_placed_cells=107234 \
       -D base_cell_area_um2=1698519.7152 --release --out build/signoff/eco138-release -j 6

The base's run took 54 minutes and the revision's 59, from 14:14 UTC; the
flow stages of a rebuild in another folder (below) shared the machine.

Result
------

.. code-block:: text

   SIGNOFF PASS bragg_locator: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS bragg_locator-eco138: 32 passed; not applicable: rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Check
     - ``bragg_locator`` (133 MHz)
     - ``bragg_locator-eco138`` (138 MHz)
   * - lock, design, size
     - pass (2, 14, 2 items)
     - pass (1, 14, 2 items)
   * - bench, coverage
     - pass (14 items; 99.8% of lines, 99.3% of branches)
     - pass (the same)
   * - mutants
     - pass (96.7% of all, 95.0% of control)
     - pass (the same)
   * - gatesim, equiv, rtl, structure, crossings
     - pass
     - pass
   * - frozen
     - not applicable (the base freezes nothing)
     - pass, 10 of 10 items unchanged from run 21
   * - placement, macros, grid, routing, antenna
     - pass
     - pass
   * - power, ir
     - pass, 140.06 mW; drop 0.35%
     - pass, 145.36 mW; drop 0.36%
   * - drc
     - pass, 590 KLayout rules, 0 violations
     - pass, 590 KLayout rules, 0 violations
   * - lvs
     - pass (10 items)
     - pass (10 items)
   * - corners, parasitics, slack, clocks, electrical
     - pass; setup +0.292 ns at 7.519 ns, hold +0.037 ns
     - pass; setup +0.094 ns at 7.246 ns, hold +0.050 ns
   * - sdc, constrained, exceptions
     - pass (73,406 timed endpoints, 8 exceptions)
     - pass (the same)
   * - goals
     - pass, 4 of 4
     - pass, 6 of 6 (0.035% of the instances changed, 0.009% of the area
       added)
   * - faults
     - pass, 5 of 5
     - pass, 2 of 2
   * - record
     - pass, 19 of 19 figures within 2% of ``runs/signoff.csv``
     - pass, 21 of 21
   * - rebuilt, levels
     - not applicable (no rebuilt view listed; no hardened block)
     - not applicable

What the release runs left out, as they say:

- DRC ran 590 of the kit's rules: a release run of over 10,000 cells leaves
  the kit's extra rules out. The full runs 21 and 23 ran all 862 rules on
  the same GDS files and passed. Density was not checked in either; the
  SRAM macros are the kit's black boxes, not checked inside, in DRC and LVS.
- Equivalence and the RTL comparison hold ``scan_en`` at 0, and leave the
  eight ``scan_out`` outputs uncompared; ``make scan-shift`` and ``make
  eco-scan-shift`` shift every chain of the two netlists.
- The drop analysis is static, with ideal supplies at the 324 VDD and 288
  VSS feed points of ``signoff/bragg_locator.sources.toml``.
- Power takes its activity from a run without cell delays, so glitch power
  is left out.
- The mutants check set aside 3 (all) and 112 (control) mutants by its own
  rule and drew others. One mutant survives in each set, the two that
  *Bragg-disk locator verification* lists in its section Results.

The project's own checks of both revisions are not part of a release run;
run 21's ``make signoff`` ran them all and they passed (runs 21 and 23).

Rebuild from an empty build folder
----------------------------------

Run 24 itself read databases that ``make final`` had built in earlier
sessions. Run 25 rebuilt both revisions from
an empty build folder at the same commit, beside it, and ran ``make
signoff`` with the release bars there: SIGNOFF PASS on both, on databases
identical to these.
