Run 32: release 1.1's release runs, the extra DRC rules on the revision, and the hold cells by path
===================================================================================================

Run 32 is ``make release`` at commit ``a5a7964`` on run 31's build folder,
whose record ``runs/signoff.csv`` that commit holds (written by run 31 at
``10afa01``; the commits between change only records and documents). It
started at 21:17 UTC. Beside it ran a DRC run of the kit's extra rules on
the revision's layout (section Extra rules), and the hold cell report of
both releases (section Hold cells by path).

.. code-block:: text

   signoff run signoff/bragg_locator.toml --release --out build/signoff/release -j 8
   signoff run signoff/bragg_locator-eco138.toml -D base_build=build/bragg_locator \
       -D eco_build=build/bragg_locator-eco138 -D base_placed_cells=102707 \
       -D base_cell_area_um2=1657514.2752 --release --out build/signoff/eco138-release -j 8

Base
----

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1618 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bragg_locator: 31 passed; not applicable: frozen, rebuilt, levels
   memory: release-base	status 0	2134 s	tree peak 23.0 GiB at 1376 s	largest process python3 9.0 GiB	machine peak 36.0 of 47.2 GiB

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, gatesim
     - pass, 15 and 22 items: the eleven runs of the locked bench on the RTL
       and on the netlist
   * - coverage, mutants
     - 99.86% of lines, 99.33% of branches; 93.3% of all mutants (28 of
       30) and 100% of the control mutants caught. Survivors 28 (the
       crossbar's head address, as in release 1.0) and 31 (bank 4's
       ``done_row`` reset value)
   * - faults
     - pass, 7 of 7
   * - slack, electrical, clocks
     - setup +0.286 ns at 7.519 ns, hold +0.043 ns, as in run 31
   * - power, ir
     - 87.34 mW (clock 40.28, sequential 23.15, combinational 7.92, macro
       16.00, leakage 0.02); drop 0.24%
   * - drc, lvs
     - pass, 590 KLayout rules (the kit's extra rules are not run in a
       release of over 10,000 cells; density was not checked); LVS pass
   * - goals
     - pass, 5 of 5, power 87.34 mW against 105 mW among them
   * - record
     - pass, 19 of 19 figures within 2% of ``runs/signoff.csv``
   * - lock, design, size, structure, crossings, equiv, rtl
     - pass

The run took 2,134 s (35.6 min). The machine's peak of 36.0 GiB includes
the DRC run beside it.

138 MHz revision
----------------

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 587 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bragg_locator-eco138: 32 passed; not applicable: rebuilt, levels
   memory: release-eco138	status 0	2051 s	tree peak 23.0 GiB at 1162 s	largest process python3 10.9 GiB	machine peak 38.2 of 47.2 GiB

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, gatesim, coverage, mutants
     - pass, the same eleven runs; 99.86% of lines, 99.33% of branches;
       93.3% of all mutants and 100% of the control mutants caught, the
       same survivors
   * - frozen
     - pass, 10 of 10 items unchanged from the base (ports, logic, clock
       tree, pins, pin order, outline, TopVia1 to TopMetal2)
   * - goals
     - pass, 7 of 7: power 90.65 mW against 109 mW, 0.022% of the
       instances changed (at most 5%), 0.010% of the area added (at most
       2%), drop 0.25% (at most 1.5%)
   * - slack, electrical, clocks
     - setup +0.105 ns at 7.246 ns, hold +0.049 ns, as in run 31
   * - power, ir
     - 90.65 mW (clock 41.80, sequential 24.02, combinational 8.22, macro
       16.60, leakage 0.02); drop 0.25%
   * - drc, lvs
     - pass, 590 KLayout rules; LVS pass
   * - faults, record
     - pass, 2 of 2; 21 of 21 figures within 2% of ``runs/signoff.csv``

The run started when the base's ended, at 21:52, and took 2,051 s. ``make
release`` ended with exit status 0 at 22:27 UTC, 1 h 10 min after it
started. Release 1.1 is released at commit ``a5a7964``.

Extra rules
-----------

The sign-off and release runs leave out the kit's extra rules (272 of the
862). Their run on the revision's layout (run 31's round, ``final.gds`` of
``bragg_locator-eco138``) is a sign-off run with ``--only drc`` of the
revision's configuration at commit ``6d658c0``, which differs from the
released one only in that it does not set ``extra_rules = false``, with
``patience = 2`` added in a scratch copy, so that each time-out is doubled
(sign-off's own time-out of 180 minutes had stopped the run beside run
31). It started at 21:23 UTC on 4 cores at low priority, beside the release
runs, under a watch that would have stopped it had the machine's free
memory fallen under 6 GiB (it did not: the least free memory that it read
was 9 GiB):

.. code-block:: text

   signoff run signoff/bragg_locator-eco138.toml --only drc \
       -D base_build=.../bragg_locator -D eco_build=.../bragg_locator-eco138 \
       --out .../drc-extra-eco138-2 -j 4

Sign-off split the extra rules into six decks, and the run passed at
23:21 UTC with every deck at 0 errors:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7417 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules
   extra0: Number of DRC errors for maximum rule set: 0
   extra0: KLayout DRC run for maximum ruleSet completed in 7056.6 seconds



.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Time
     - Errors
   * - ``extra1``
     - 1
     - 1,002 s
     - 0
   * - ``extra2``
     - 1
     - 1,922 s
     - 0
   * - ``extra3``
     - 1
     - 1,823 s
     - 0
   * - ``extra4``
     - 2
     - 4,716 s
     - 0
   * - ``extra5``
     - 88
     - 1,153 s
     - 0
   * - ``extra0``
     - 179
     - 7,057 s
     - 0

The main decks of the same run (front, back and wells) also ended with 0
errors. The run read ``final.gds`` of run 31's revision, the layout that
the release run signed off; the kit's 862 rules have now passed on both
revisions' layouts (the base's in run 30's full run, on the GDS that run
31 rebuilt byte for byte). Density was not checked, as in every sign-off
run of this block.

Hold cells by path
------------------

Release 1.1 has 1,008 hold cells (16,460 um2), release 1.0 618 (10,083
um2). ``make hold-report`` (``flow/hold_cells.tcl``, new) follows each hold
cell of the routed base back through buffers to the cell or port that
launches its path, and forward through buffers and logic to the endpoints
that it delays, and sorts the cells by endpoint pin and unit, by launching
unit, and by whether the launching flop and the endpoint are clocked
behind a clock gate ("gated") or straight from the tree ("free"). The
script ran outside make, with ``DESIGN_INPUT`` and ``UNIT_MAP`` set to
run 31's base database and release 1.0's released base database (run 21,
rebuilt byte for byte in run 25) and the unit map of each netlist. It
stops on a database with no hold cell: on run 31's floorplan database it
ended with ``[ERROR FLW-0135] No hold cell (hold<n>) in ...``, on a
missing file with FLW-0130, and on an unknown corner
(``HOLD_CORNER=bogus``) with FLW-0138.

``make hold-report`` on run 31's build folder then wrote the same report
for release 1.1 (``build/bragg_locator/reports/hold_cells.txt``):

.. code-block:: text

   Hold cells: 1008, 16460.2 um2 (sg13g2_dlygate4sd3_1 1008)
   Each cell is counted under the endpoint group with most pins behind it; 306 cells reach
   endpoints in more than one group. Endpoints are searched through buffers and logic, up to
   400 nets a cell.

   By clocking of the launching cell and the endpoint (gated: behind a clock gate; free: straight from the tree)
     Launching cell, clocking     Endpoint, clocking                           Cells
     flop, free                   flop, gated                                    420
     flop, gated                  flop, gated                                    340
     port input, -                flop, gated                                     70
     flop, free                   clock_gate, free                                53
     flop, gated                  macro, -                                        52
     logic, -                     flop, gated                                     37
     flop, gated                  flop, free                                      19
     flop, free                   flop, free                                       5
     flop, free                   macro, -                                         4
     logic, -                     macro, -                                         3
     port input, -                clock_gate, free                                 2
     port input, -                flop, free                                       2
     logic, -                     flop, free                                       1

.. list-table:: Hold cells by the clocking of both ends
   :header-rows: 1

   * - Launch, endpoint
     - Release 1.0
     - Release 1.1
   * - free-running flop to gated flop
     - 1
     - 420
   * - gated flop to gated flop
     - 34
     - 340
   * - input port to gated flop
     - 32
     - 70
   * - free-running flop to a clock gate's enable
     - 0
     - 53
   * - gated flop to a macro input
     - 0
     - 52
   * - a logic cell (not followed further) to gated flop
     - 0
     - 37
   * - gated flop to free-running flop
     - 311
     - 19
   * - free-running flop to free-running flop
     - 174
     - 5
   * - free-running flop to a macro input
     - 39
     - 4
   * - others (ports and logic to free-running flops, gates and macros)
     - 27
     - 8
   * - Total
     - 618
     - 1,008

.. list-table:: Hold cells by endpoint unit
   :header-rows: 1

   * - Endpoint unit
     - Release 1.0
     - Release 1.1
   * - ``u_peak``
     - 56
     - 222
   * - eight banks (``u_bank[0]`` to ``u_bank[7]``)
     - 202
     - 422
   * - ``u_ingest``
     - 47
     - 104
   * - ``u_xbar``
     - 166
     - 106
   * - ``u_vote_gen``
     - 102
     - 84
   * - ``u_sobel``
     - 18
     - 36
   * - ``u_regs``
     - 27
     - 34

By endpoint pin, release 1.1 has 475 cells on scan inputs (``SCD``; 1.0:
292), 428 on flop data pins (283), 46 on clock gate enables (3) and 59 on
macro inputs (40).

In release 1.0 the gated flops were clocked about 0.25 ns ahead of the
free-running ones (*Bragg-disk locator plan*, section Clock trees), and the
hold cells sat on paths from gated flops to free-running ones (311 of 618).
Release 1.1 gates 95.7% of the flops, and its hold cells sit where a path
ends at a gated flop: 420 from the 513 free-running flops (the peak stage's
free-running groups launch 170 of them, 113 into scan inputs), 340 between
flops behind different gates, and 70 from input ports. In run 30's first
tree the gated flops arrived 0.35 ns after the free-running ones on the
mean at the slow corner (the same section), before the tree step delayed
the early free-running leaves by 80 ps steps. The scan chains, stitched by
place, link gated and free-running flops alike, which gives the scan
inputs their share.

With ``HOLD_CORNER=fast`` (the setting of ``make hold-report``) the script
also extracts the routing at the fast corner as sign-off does
(``flow/extract.tcl``), and reads, for each hold cell between flops or
clock gates, the latest rising arrival at the endpoint's clock pin minus
that at the launching flop's. For release 1.0 it read the fast-corner
SPEF that the clock report wrote from the same database. Mean skew in ns,
with the cells whose skew is positive (the endpoint clocked later, which
eats hold margin):

.. list-table:: Clock skew of the hold cells' paths, fast corner
   :header-rows: 1

   * - Launch, endpoint
     - Release 1.0: cells, mean, positive
     - Release 1.1: cells, mean, positive
   * - free-running flop to gated flop
     - 1, +0.074, 1
     - 420, +0.114, 409
   * - gated flop to gated flop
     - 34, +0.067, 34
     - 340, +0.069, 304
   * - gated flop to free-running flop
     - 311, +0.072, 303
     - 19, +0.007, 10
   * - free-running flop to free-running flop
     - 174, +0.034, 127
     - 5, -0.010, 1
   * - free-running flop to a clock gate's enable
     - 0
     - 53, -0.084, 4

So at the fast corner release 1.1's gated flops are clocked after the
free-running flops that feed them, by 0.114 ns on the mean of these 420
paths (-0.039 to +0.229 ns), and release 1.0's free-running flops came
after the gated ones by 0.072 ns on its 311. The 340 paths between gated
flops have about the skew of release 1.0's 34 (+0.069 and +0.067 ns), and
ten times as many of them exist, since nearly every flop is gated. The
hold cells at clock gate enables sit on paths whose skew is negative (the
gate clocked earlier) and that hold through the gate's own check.

CI trial
--------

``.ci/run`` in a fresh clone of commit ``2d2ec11`` (this record's draft,
with ``make hold-report`` and the fourth bank fault) with an empty home
folder passed 12 steps of 12 in 25 min 31 s, beside the DRC run. The bank
fault step printed ``acc-bank-forward: done_row_reset: caught`` and
``acc-bank-forward: PASS, the unit test fails on every broken copy``.
The same run at commit ``dfff8fc`` (the record with the extra rules'
result) passed 12 of 12 in 24 min 48 s, with nothing else on the machine.
