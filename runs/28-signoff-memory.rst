Run 28: peak memory of the jobs that make signoff starts
=======================================================

A whole ``make signoff`` from an empty build folder at commit ``d27b655``
gave SIGNOFF PASS for the base, but the kernel killed the 138 MHz revision's
sign-off run for lack of memory, while the base's DRC and views ran beside
it. Run 27's revision release run had died the same way beside an ECO round.
Run 28 measures each large job that ``make signoff`` starts, on the released
databases of runs 21 and 23 (rebuilt byte for byte in run 25), and sets the
schedule from the figures.

Each job ran under ``flow/memory_watch.py``, which adds up the resident
memory of the job's whole process tree every 2 s and reads the machine's
used memory (MemTotal less MemAvailable) at the same time. GNU time's ``-v``
was not used, because it reports only the largest single process, and a
sign-off run forks its checks in parallel. The machine has 15 cores and
47.2 GiB, with no swap. The lines below are the script's own summaries.

Two full sign-off runs side by side
-----------------------------------

The base's and the revision's full sign-off runs were started together, as
``make signoff`` at ``d27b655`` runs them, with nothing else beside them
(no views, no ECO round):

.. code-block:: text

   signoff run signoff/bragg_locator.toml --out build/signoff/mem-base -j 8
   signoff run signoff/bragg_locator-eco138.toml ... --out build/signoff/mem-eco138 -j 6

The machine's used memory rose to 35 GiB at 23 minutes, while both runs
held their timing sessions, and to 46.9 GiB at 32 minutes, once both DRC
runs had started. The kernel then killed the revision's main process:

.. code-block:: text

   Out of memory: Killed process 5606 (python3) total-vm:15928568kB, anon-rss:11070732kB
   eco138-signoff-j6  status -9  1999 s  tree peak 22.1 GiB at 1884 s
                      largest process python3 11.2 GiB  machine peak 47.2 of 47.2 GiB

The base's run went on alone and gave SIGNOFF PASS (31 passed; not
applicable: frozen, rebuilt, levels), with these figures:

.. code-block:: text

   base-signoff-j8  status 0  11227 s  tree peak 25.6 GiB at 2105 s
                    largest process python3 9.2 GiB  machine peak 47.2 of 47.2 GiB
   PASS  drc          3 of 3 items passed, 10824 s

Its DRC took 3 hours, against 1 h 39 min in the whole run at ``d27b655``,
because the machine was shared with other work for most of it. The working
tree changed while it ran, so it is a measurement and not a record of
release 1.0.

In each run the command's own process holds 8 to 11 GiB for the whole run,
and beside it come up to eight OpenROAD timing sessions of about 1.8 GiB
each, the routing check's tiles (up to 4.9 GiB), and the DRC decks in
KLayout (4.1, 2.5, 2.5, 1.7 and 1.3 GiB at once). A full run thus peaks at
22 to 26 GiB, and two of them need more than the machine has. Views or an
ECO round beside them only add to that.

The jobs beside a sign-off run
------------------------------

Each measured alone on the same databases:

.. list-table::
   :header-rows: 1

   * - Job
     - Time
     - Peak of its tree
   * - Sign-off run of the base, ``--only parasitics,placement`` (the ECO
       round's input)
     - 494 s
     - 12.9 GiB at 304 s (many one-corner extraction sessions at once)
   * - One view session, ``func`` at the slow corner, 4 threads (the largest
       of the nine a revision writes, one after the other)
     - 470 s
     - 1.5 GiB
   * - The ECO round on the base's final database, 4 threads (its
       ``final.odb`` and ``changes.rpt`` equal run 23's byte for byte)
     - 3,003 s
     - 7.8 GiB at 2,740 s, in detailed routing

Schedule
--------

From commit ``eafc1d6`` ``make signoff`` and ``make release`` never run two
sign-off runs at once:

#. The stages to the base's GDS, on 8 threads.
#. The base's full sign-off run (8 cores), and beside it the base's views and
   the revision's ECO round (its parasitics-only run of the base, then the
   round on 4 threads).
#. Once the base's run has ended, the revision's full sign-off run (8 cores),
   and beside it the revision's views and then the base's own checks.
#. ``make release``: the base's release run, then the revision's.

The largest sum is then one full sign-off run (up to 26 GiB) with the
parasitics-only run (12.9 GiB, in the first minutes of the base's run, while
that run holds little) or with the round (7.8 GiB), and a view session
(1.5 GiB): about 30 to 36 GiB, against 47.2 GiB. Every large job's peak is appended to
``build/signoff-memory.log`` by the same script, and ``make signoff`` prints
that log at its end, so the next whole run records its own figures.

Not run
-------

The new schedule has not yet been run whole from an empty build folder, so
its time is estimated from the parts on a machine that runs nothing else:
about 2 h 5 min to 3 h for the stages (run 25 and the trial at
``d27b655``), about 1 h 45 min for each full sign-off run, most of it DRC
(5,915 s in the trial at ``d27b655``), and about 50 min for each release run
(run 27). ``make signoff`` then takes about 6 hours and ``make release``
about 1 h 40 min. On a shared machine the DRC alone took 3 hours here.
