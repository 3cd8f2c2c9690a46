Run 18: the tree step's leaf buffers and the second slew repair
===============================================================

Run 18 is the flow of commit ``adcae6a`` on the frozen RTL (commit
``16f983d``), at 8 threads, with ``make final``, and the sign-off command
run on its final database at commit ``e05af2f`` (``signoff/pending``
only). Synthesis, the floorplan and placement are run 14's, whose inputs
did not change; the tree step and everything after it ran again, with two
changes read from run 14:

- the tree step moves register clock pins off the tree's inner nets
  (commit ``aa43ae8``): run 14 failed the 150 ps clock slew limit on one
  such pin, ``u_bank[7].u_acc.stored_word[27]`` at 170 ps;
- the post-route round repairs slew and capacitance again once its new
  nets and hold buffers are loaded (commit ``27d1f34``; run 14 left three
  macro input pins over the macro's slew limit), and its setup passes
  without a parasitics source skip buffering (commit ``adcae6a``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (ns)
     - Hold WNS (ns)
     - Other
   * - Placement, ideal clocks (run 14's)
     - -0.527, -24.25
     - -0.367
     -
   * - Clock tree, before its repair
     - -2.116
     - -0.259
     - Register clock pins on inner tree nets: 24 moved to a leaf, 143
       given 107 leaf buffers of their own, 1,958 kept within 200 um of
       their buffer. 11 root buffers on ``cfg_clk``, 0.197 ns ahead of
       ``core_clk`` at the median. 470 s for the stage
   * - Clock tree, after its repair
     - -0.002, -0.002
     - +0.046
     - Run 14: -0.002 ns and +0.022 ns
   * - Global route, before repair
     - -1.045, -309.0
     - -0.184
     - No overflow. Metal2 61.2%, Metal3 60.6%, Metal4 22.3%, Metal5 18.0%
       used; 5 min 23 s (run 14: -3.848 ns)
   * - Global route, after both passes
     - -0.007, -0.007
     - +0.050
     - 16 setup buffers, 154 cells resized in the last setup pass (run 14:
       +0.148 ns)
   * - Detailed route
     -
     -
     - 27,817 violations after the first pass, 0 after the last. Two
       antenna rounds. 7,112 s for the stage (run 14: 5,932 s)
   * - Extraction of the routed database (``make extract``)
     - -0.144, -0.923
     - -0.036
     - No slew or capacitance pin over (run 14: -0.179 ns, -0.024 ns)
   * - Post-route round (``make repair``), in the resizer
     - +0.302, 0.000
     - +0.050
     - Sizing reached the 0.3 ns margin in two passes (+0.238, +0.302 ns).
       27 resized, 136 added (109 hold delay cells, 26 buffers, 1 diode),
       14 moved, 2,105 um2. 5 slew and capacitance violations after hold
       repair, repaired again to none
   * - Round's routing
     -
     -
     - 21 minutes of detailed routing, 1 antenna net, none after one
       antenna round (19 minutes); 49 minutes for the stage
   * - Sign-off, extracted
     - +0.189, 0.000
     - +0.047
     - No slew, capacitance or clock slew pin over

The global route's timing before repair was 2.8 ns better than run 14's
and ended 0.155 ns worse after it; the extracted slack of the routed
database was 0.035 ns better. The round's setup of +0.302 ns in the
resizer came to +0.189 ns at sign-off (run 14: +0.301 ns and +0.137 ns).

The worst path
--------------

At sign-off the worst setup path runs inside the peak stage, from
``u_peak.read_pointer[0]`` to ``u_peak.fifo[1][4]``: 6.5 ns in the 31
cells after the flop, among them an ``sg13g2_nand2_2`` driving 76 fF at 0.47 ns of slew,
and buffers of up to ``sg13g2_buf_16`` carrying the read pointer's decode
across the peak stage's placement. The launching flop's clock arrives at
3.18 ns at the slow corner, behind 21 ``sg13g2_buf_16`` in a row. It meets
the 133 MHz period by 0.189 ns, 0.111 ns short of the 0.3 ns planned as the
138 MHz ECO's margin.

Clock report
------------

``make clock-report`` fails at the fast corner on one macro. Every other
macro clock arrives before its first read data flop at both corners, the
port registers stand within 0.12 ns of the mean, and no clock pin sits on a
port net.

.. code-block:: text

   slow: u_bank\[7\].u_acc.u_sram.u_macro: clock at 2.920 ns, read data flops from 2.982 ns
   fast: FAIL u_bank\[7\].u_acc.u_sram.u_macro: clock at 1.387 ns, read data flops from 1.347 ns
   [ERROR FLW-0060] 1 clock checks failed at the fast corner

The tree step hung bank 7's macro buffer on ``clknet_5_28_0_core_clk_regs``
(``flow/cts.tcl``: "target 2.683 ns, earliest of 32 read data flops 2.983
ns"), and the estimate gave 2.719 ns, 0.264 ns ahead of those flops rather
than the 0.30 ns asked for. That net also feeds bank 5's macro buffer and
two tree buffers, and carries 432 fF extracted at the slow corner (363 fF at
the fast corner), against 35 to 73 fF on each of the 14 tree nets above
it. Read back on the final database with the clock report's extraction,
the macro buffer at its far end takes 0.303 ns at the fast corner for its
16 fF load, with the long net's delay and slew, where bank 5's buffer on the
same net takes 0.190 ns. The extraction put bank 7's macro clock 0.20 ns
later than the estimate at the slow corner, within the -0.12 to +0.22 ns that
run 10 measured on the macro branches; the wire's share of the branch delay
is larger at the fast corner, where the cells are quicker, so the lead of
0.062 ns at the slow corner became -0.040 ns there. Sign-off's timing is
met on these paths (the macro's read paths have over 5 ns of setup slack at
the fast corner), so this is a miss of the plan's clock budget, not of
timing. The geometry shows why the estimate missed. ``clkbuf_5_28_0_core_clk_regs``
stands at (2593, 998) um, east of the center pair. Bank 5's macro buffer
stands at its clock pins on the pair's north row, at (2231, 1009) um, 360 um
west of it. Bank 7 sits in the pair's south row, turned so that its pins
face south: its buffer stands at (2231, 707) um, on the far side of the pair
from the tap, 650 um away as the crow flies. The placement estimate draws
that wire straight through the macros, while the route has to go round the
pair, which blocks Metal2 and Metal4.

The tree is frozen for the ECO revision, so the fix goes into the base's
tree step: judge a macro's tap with the route round the macros (or take the
tap on the macro's own pin side), check the estimate after the buffer is
placed, and check the lead at the fast corner as well. This needs a new run
from the tree on, which has not been made yet.

Other own checks
----------------

``make check-floorplan`` (31 of 31), ``make check-topmetal2``, ``make
scan-shift`` (8 chains, 11,755 flops, 3,336 shift cycles from two random
states) and ``make xcheck`` pass on run 18. ``make views`` wrote the base's views in 30 minutes
on 4 threads beside the sign-off run, and ``make check-views`` (8 minutes
on 8 threads) found every figure of the Liberty views within 0.9 ps of
sign-off's timing. ``make power-sources-current``: the feed points match
the power grid.

Sign-off
--------

.. code-block:: text

   signoff run signoff/bragg_locator.toml --out build/signoff/full --record -j 10

A sign-off run of slack, electrical and clocks alone (``--out
build/signoff/quick18 -j 3``) ran beside it, to learn early which rows
``signoff/pending`` needed; it passed all three.

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, design, size, bench, coverage, mutants, gatesim, rtl
     - Pass. Coverage 99.8% of lines and 99.3% of branches, mutants 96.7% (29 of 30) over all modules and 95% (19 of 20) in control logic
   * - equiv, structure, crossings, macros
     - Pass
   * - placement, grid, routing, parasitics, corners, antenna
     - Pass. 0 router violations, no antenna violation
   * - sdc, constrained, exceptions
     - Pass
   * - slack
     - Pass, 45 of 45. Setup +0.189 ns (``u_peak.fifo[1][4]``, slow
       corner), hold +0.047 ns (``u_bank[7]``'s macro ``B_DIN[5]``, fast
       corner), every mode
   * - electrical
     - Pass, 28 of 28. The worst macro pin is ``u_bank[6]``'s ``B_DIN[11]``
       at 0.454 ns against 0.595 ns (slow corner)
   * - clocks
     - Pass, 24 of 24. Worst register clock pin 60 ps at the typical
       corner; port register skew at most 0.268 ns (``shift``, slow corner)
   * - power, ir
     - Pass. 140.12 mW (workload test, typical corner); drop 0.35% on ``VDD`` and 0.29% on ``VSS``
   * - lvs
     - Pass (305,893 instances, 107,109 nets, 232 ports; the macros as the kit's black boxes)
   * - drc
     - Pass, 3 of 3, 862 KLayout rules, in 8,064 s (density not checked, the macros as the kit's black boxes)
   * - faults
     - Pass, 5 of 5: each planted fault fails its own check
   * - goals
     - Pass, 4 of 4 (throughput 4,096 cycles a frame, the outline, the drop)
   * - record
     - Not applicable: with ``--record`` the run wrote its figures to
       ``runs/signoff.csv``

The run ended ``SIGNOFF PASS bragg_locator: 30 passed; not applicable:
frozen, rebuilt, levels, record``: the first sign-off pass of the 133 MHz
revision. Cell area 1,704,092 um2 in 107,402 placed cells, 6.47 m of wire.
The project's own clock report still fails (above), so the base is not
yet closed.
