Run 27: the release runs at the current commit
==============================================

Run 27 repeats the release runs of run 24 at commit ``de66f3e``, on the
released databases (runs 21 and 23, rebuilt byte for byte in run 25), with
the eleventh bench run ``release_before_write`` and the sixth fault
``release_early`` of the base's configuration. ``make release`` started
both runs side by side at 21:32 UTC.

.. code-block:: text

   signoff run signoff/bragg_locator.toml --release --out build/signoff/release -j 8
   signoff run signoff/bragg_locator-eco138.toml -D base_build=build/bragg_locator \
       -D eco_build=build/bragg_locator-eco138 -D base_placed_cells=107234 \
       -D base_cell_area_um2=1698519.7152 --release --out build/signoff/eco138-release -j 6

The base's run passed in 50 minutes. The revision's run was killed by the
kernel's out-of-memory killer after 22 minutes, at its ``power`` check:

.. code-block:: text

   Out of memory: Killed process 15665 (python3) total-vm:15736248kB, anon-rss:11159508kB
   release: bragg_locator-eco138 did not pass

Beside the two release runs, run 26's ECO round was routing in another
clone (about 8 GB), so the three jobs together took more than the machine's
47 GB. The revision's release run was started again alone, with the same
command, at 22:24 UTC.

Base
----

.. code-block:: text

   SIGNOFF PASS bragg_locator: 31 passed; not applicable: frozen, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - pass, 15 items, the 11 runs among them; ``release_before_write``
       passes in 13,069 cycles
   * - coverage, mutants
     - 99.84% of lines, 99.25% of branches; 96.7% of all mutants and 95.0%
       of the control mutants caught, the same survivors as run 21
   * - faults
     - pass, 6 of 6. ``release_early``: ``caught by
       bench:run/test=release_before_write: BENCH FAIL, after: [7250]
       ERROR: record 86 is 517cb82d0400b001``
   * - slack, electrical, clocks
     - setup +0.292 ns at 7.519 ns, hold +0.037 ns, as in run 21
   * - power, ir
     - 140.06 mW; drop 0.35%
   * - drc, lvs
     - pass, 590 KLayout rules (the kit's extra rules are not run in a
       release of over 10,000 cells; density was not checked); LVS pass
   * - record
     - pass, 19 of 19 figures within 2% of ``runs/signoff.csv``
   * - lock, goals
     - pass

The bench's smallest run is now ``release_before_write`` (13,069 cycles),
which only ``bench_min_cycles`` shows. That figure is not in the record, and
the four recorded bench figures are unchanged.

138 MHz revision
----------------

.. code-block:: text

   SIGNOFF PASS bragg_locator-eco138: 32 passed; not applicable: rebuilt, levels

Alone on the machine but for a CI trial in a fresh clone, the run took 47
minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, coverage, mutants
     - pass, the same 11 runs; 99.84% of lines, 99.25% of branches; 96.7%
       of all mutants caught
   * - frozen
     - pass, 10 of 10 items unchanged from run 21
   * - goals
     - pass, 6 of 6; 0.035% of the instances changed, 0.009% of the area
       added
   * - slack, electrical, clocks
     - setup +0.094 ns at 7.246 ns, hold +0.050 ns, as in run 23
   * - power, ir
     - 145.36 mW; drop 0.36%
   * - drc, lvs
     - pass, 590 KLayout rules; LVS pass
   * - faults, record
     - pass, 2 of 2; 21 of 21 figures within 2% of ``runs/signoff.csv``

CI trial
--------

Beside the revision's run, ``.ci/run`` ran in a fresh clone of commit
``e2dfb14`` with an empty home folder and passed, 8 steps of 8 in 23 min 37
s, the bank's unit test (``acc_bank: 2 passed, 0 failed``) and its fault run
(``acc-bank-forward: PASS, the unit test fails on every broken copy``)
among them. Its ``lock`` check had no locked limits beside the clone to
compare (not applicable), as in CI.
