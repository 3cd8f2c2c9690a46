Run 07: first full sign-off run of the routed design
====================================================

The whole flow of commit ``805c489`` ran on the frozen RTL (commit
``16f983d``) with 8 threads: clock tree with the corrected ``cfg_clk`` root
chain, global route, antenna repair, detailed route, fill and GDS. Then the
sign-off command ran in full:

.. code-block:: text

   signoff run signoff/bragg_locator.toml --out build/signoff/full --record

Its DRC deck was stopped unfinished after 86 minutes, to leave the machine to
the landing checks (on run 06 the deck took 8,414 s). The
figures in ``runs/signoff.csv`` come from a second run of every other check
on the same database (``--only`` all checks but ``drc``, with ``--record``),
which read the pending list and ended as follows:

.. code-block:: text

   figures: bench_worst_frame_cycles=4096 synth_cells=70959 die_area_um2=4.7201e+06
   core_area_um2=4.6237e+06 cell_area_um2=1.6517e+06 wire_length_um=6.3012e+06
   power_mw=138.2 period_ns=7.519 setup_slack_ns=-3.5895 hold_slack_ns=-0.35647
   SIGNOFF PARTIAL bragg_locator (not signed off): 25 passed; open: antenna, slack,
   electrical; not applicable: record; not run: frozen, drc, rebuilt, levels, faults

The goals, the die area added after the first run among them, passed 4 of 4.

The project's own checks ran on the same database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (ns)
     - Hold WNS (ns)
     - Other
   * - Clock tree, estimated parasitics
     - +0.158, 0.000
     - -0.057
     - 477 hold buffers, 14 root buffers on ``cfg_clk``
   * - Global route
     - -1.149, -118.8
     - -0.348
     - No overflow. Metal2 61%, Metal3 59%, Metal4 23%, Metal5 16% used
   * - Detailed route
     -
     -
     - 27,088 violations after the first pass, 0 after the fifth, 49 minutes
   * - Sign-off, extracted
     - -3.590, -103.1 (450 endpoints)
     - -0.356 at the fast corner (134 endpoints)
     - 28 antenna nets, 86 slew and 20 capacitance pins over at the slow corner

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, design, size, bench, coverage, mutants, gatesim
     - Pass. All ten bench runs pass on the RTL and, from three random
       starts and from all ones, on the synthesized and the final netlist
   * - equiv, rtl, structure, crossings, macros
     - Pass. The final netlist is proved equal to the synthesized one with
       ``scan_en`` at 0
   * - placement, grid, routing, parasitics, corners
     - Pass. 0 router violations
   * - sdc, constrained, exceptions, clocks
     - Pass. Every port budget and the port register skew of both clocks
       are met in every mode
   * - power, ir
     - Pass. Drop 0.35% on ``VDD`` and 0.30% on ``VSS``, fed at the 324 and
       288 assumed TopMetal2 crossings
   * - lvs
     - Pass (the macros as the kit's black boxes)
   * - slack
     - Fail, 10 of 45 items: setup at the slow corner in ``func``, hold at
       every corner in all three modes
   * - electrical
     - Fail, 24 of 28 items
   * - antenna
     - Fail, 28 nets
   * - drc
     - Not finished: stopped after 86 minutes. The kit's deck took 8,414 s
       on run 06's layout and passed there

Every miss stands in ``signoff/pending`` with its figure. The misses share
one cause, which run 06 found first. Setup, slew and capacitance all fail on
nets that join cells on both sides of the center pair. The router takes them
round the macros, and no repair runs after the global route:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -3.5895 ns (at least 0),
     u_bank[0].u_acc.s3_kind[1]$_SDFF_PN0_/Q to u_bank[6].u_acc.s3_from_h2$_SDFF_PN0_/D;
     450 of 24139 endpoints miss, by 103.1 ns in all
   fail capacitance/func/slow_1p08V_125C: 19 pins over; worst place43404/X 431.1 fF (at most 300)

Hold misses at the macro inputs and in the bank pipelines (-0.356 ns at the
fast corner), because the hold repair after the tree saw only placement
estimates, and legalization moved some of its buffers. The 28 antenna nets
were made by the detailed route after the antenna repair on the global
routes.

The clock trees
---------------

``make clock-report`` on the final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - ``core_clk`` insertion delay, skew (10,010 flops)
     - 1.993 to 2.542 ns, 0.550 ns
     - 0.879 to 1.114 ns, 0.236 ns
   * - ``cfg_clk`` insertion delay, skew (1,636 flops)
     - 2.799 to 3.112 ns, 0.313 ns
     - 1.222 to 1.360 ns, 0.138 ns
   * - Worst ``px_`` port register against the mean
     - +0.174 ns (limit 0.300 ns)
     - +0.075 ns
   * - Worst ``disk_`` port register against the mean
     - -0.089 ns
     - -0.038 ns
   * - Bank macro clock ahead of its earliest read data flop
     - 118 to 128 ps
     - 52 to 56 ps

The line buffer macros are clocked 0.99 ns (slow) ahead of their read data
flops, because they hang on the tree's second level.

The ``cfg_clk`` median lay 3 ps from the ``core_clk`` median with placement
estimates, but 0.75 ns later after extraction. The estimate of the clock
wires is pessimistic for the larger ``core_clk`` tree, so the root chain
should be sized from the global routes. Sign-off's clock items all passed
(24 of 24), including port skew and clock slew.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift`` on ``final.v``
     - Pass: 8 chains and 11,646 scan flops shift 3,336 cycles in 2 runs
   * - ``make check-topmetal2``
     - Pass: nothing on TopMetal2 or TopVia2
   * - ``make clock-report``
     - Pass at both corners
   * - ``make views``
     - Written: GDS, LEF, netlist, SDC, and Liberty and SPEF at three corners.
       Not compared with sign-off's timing.

The clock-path slew script that the requirements ask for applies only when
the SDC limits clock-path slew. The constraints set no
``set_max_transition -clock_path``, so no such script exists, and
sign-off's own clock slew items cover the tree.

Next
----

Move timing repair ahead of the detailed route: ``repair_design``, setup and
hold repair on the global routes inside an incremental global route, with a
setup margin for the 138 MHz ECO. A trial of this on run 07's tree, stopped
before the detailed route, gave:

.. code-block:: text

   worst slack max -1.149                  (global route, before repair)
   [INFO RSZ-0038] Inserted 74 buffers in 96 nets.
       final |  0 |  51 |  13 |  0 |  11 | +0.0% |  0.100 | ... u_peak.fifo\[9\]\[44\]$_DFFE_PP_/D
   [INFO RSZ-0046] Found 524 endpoints with hold violations.

Setup repair met its 0.1 ns margin on the global routes, with no RSZ-0074,
because the global routes were made in the same session. Hold repair on the
global routes had not finished after 25 minutes and was stopped, so its
figure is not known. Size the ``cfg_clk`` root chain from the
global routes. Repeat the antenna repair after the detailed route.
