Run 14: the whole flow with the flow slew limit and the buffering round
======================================================================

Run 14 is the whole flow of commit ``0e6eed1`` on the frozen RTL (commit
``16f983d``), at 8 threads, from synthesis to GDS with ``make final``, and
the sign-off command run on its final database at commit ``38c289a``
(``signoff/pending`` only). It carries the changes made after run 10 at
causes read from runs 10, 12 and 13:

- slew is held to 1.2 ns in every stage up to routing (``flow_max_slew``),
  where run 10 had 2,455 pins over 1.0 ns once extracted;
- the macro clocks lead their read data flops by 0.30 ns on the estimates
  (0.15 ns in run 10), and the ``cfg_clk`` root chain stops 0.20 ns ahead of
  ``core_clk`` (0.30 ns);
- the post-route round repairs setup in repeated passes, keeps an
  unchanged net's extracted wire, and, when sizing stops gaining, sets the
  parasitics source to placement so that it can split loads and buffer the
  slow drivers of the gates that have one size.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (ns)
     - Hold WNS (ns)
     - Other
   * - Placement, ideal clocks
     - -0.527, -24.25
     - -0.367
     -
   * - Clock tree, estimated parasitics
     - -0.002, -0.002
     - +0.022
     - 11 root buffers on ``cfg_clk``, 0.198 ns ahead of ``core_clk`` at the
       median
   * - Global route, before repair
     - -3.848, -247.0
     - -0.369
     - No overflow. Metal2 61.1%, Metal3 60.6%, Metal4 22.4%, Metal5 17.9%
       used; 3 min 36 s
   * - Global route, after both passes
     - +0.148, 0.000
     - +0.052
     - 100 slew and capacitance buffers, 85 cells resized; 57 setup and 19
       hold buffers, 225 cells resized in the setup passes
   * - Detailed route
     -
     -
     - 27,740 violations after the first pass, 0 after the last. Two antenna
       rounds. 99 minutes for the stage (run 10: 90)
   * - Extraction of the routed database (``make extract``)
     - -0.179, -0.686
     - -0.024
     - No slew or capacitance pin over (run 10: -0.956 ns on 210 endpoints,
       one capacitance pin)
   * - Post-route round (``make repair``), in the resizer
     - +0.301, 0.000
     - +0.050
     - Sizing alone reached the 0.3 ns margin in four passes (+0.248,
       +0.269, +0.298, +0.301 ns), so the buffering passes did not run.
       36 resized, 141 added (118 hold delay cells, 21 buffers, 2 diodes),
       15 moved, 2,304 um2. 3 slew violations left after hold repair
   * - Round's routing
     -
     -
     - 23 minutes of detailed routing, 2 antenna nets, none after one
       antenna round (20 minutes); 49 minutes for the stage
   * - Sign-off, extracted
     - +0.137, 0.000
     - +0.045
     - 3 slew pins over at the slow and typical corners, below

The worst path
--------------

At sign-off the worst setup path runs from a flop in the crossbar's credit
logic into ``u_peak.remainder[5]``: an ``sg13g2_o21ai_1`` drives 53 fF at
0.82 ns of slew and an ``sg13g2_nand3_1`` 20 fF at 0.41 ns, and seven
``wire`` buffers carry the net across the die (1.3 ns). It meets the 133 MHz
period by 0.137 ns, short of the 0.3 ns that the 138 MHz ECO asks for.

The slew pins
-------------

The three slew pins are ``u_bank[6]``'s macro inputs ``A_REN`` and
``A_MEN``, one net, at 0.998 ns against the macro's own limit of 0.595 ns
(slow corner), and one more pin of that net. Its driver is ``wire51240``,
an ``sg13g2_buf_1`` that the round's first slew repair inserted 600 um away
from the macro's pins. That repair judges the nets that it splits without
their wire, since the round loads new nets only after it, and the round
reported the three violations after its hold repair without mending them.
Commit ``27d1f34`` repairs slew and capacitance again once the new nets are
loaded (run 15).

Clock report
------------

``make clock-report`` on the final database passes at both corners: every
macro clock now arrives before its first read data flop, by 0.158 ns
(``u_bank[2]``, slow corner) or more; in run 10 ``u_bank[7]`` came 25 ps
after. ``core_clk`` reaches its flops at 2.777 to 3.600 ns at the slow
corner (mean 2.989 ns) and its macros at 1.974 to 2.736 ns; ``cfg_clk``
at 2.840 to 2.988 ns (mean 2.940 ns), 0.05 ns ahead of ``core_clk`` on the
mean.

Other own checks
----------------

``make check-floorplan`` (31 of 31), ``make check-topmetal2``, ``make
scan-shift`` (8 chains, 11,755 flops, 3,336 shift cycles from two random
states), ``make xcheck`` and ``make check-views`` (every figure of the
Liberty views within 0.9 ps of sign-off's timing) pass on run 14. A sign-off run of the faults alone
(``--only faults``) caught all five planted faults, as the full run did; the clock report's fault
is told apart again now that the clean database passes.

Sign-off
--------

.. code-block:: text

   signoff run signoff/bragg_locator.toml --out build/signoff/full -j 10 --record

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, design, size, bench, coverage, mutants, gatesim, rtl
     - Pass. Coverage 99.8% of lines and 99.3% of branches, mutants 96.7%
   * - equiv, structure, crossings, macros
     - Pass
   * - placement, grid, routing, parasitics, corners, antenna
     - Pass. 0 router violations, no antenna violation
   * - sdc, constrained, exceptions
     - Pass
   * - slack
     - Pass, 45 of 45. Setup +0.137 ns (``u_peak.remainder[5]``, slow
       corner), hold +0.045 ns (fast corner), every mode
   * - electrical
     - Open, 22 of 28: the three slew pins above, at the slow and typical
       corners in every mode
   * - clocks
     - Fail, 21 of 24: ``u_bank[7].u_acc.stored_word[27]``'s clock pin at
       170 ps against 150 ps at the typical corner, in every mode. Every
       port budget and the port register skew pass
   * - power, ir
     - Pass. 139.93 mW; drop 0.35% on ``VDD`` and 0.29% on ``VSS``
   * - lvs
     - Pass (306,349 instances, 106,885 nets; the macros as the kit's black
       boxes)
   * - drc
     - Pass, 3 of 3, in 8,855 s (density not checked)
   * - faults
     - Pass, 5 of 5
   * - goals
     - Pass, 4 of 4
   * - record
     - Not applicable: with ``--record`` the run wrote its 17 figures to
       ``runs/signoff.csv``

The run ended ``SIGNOFF FAIL bragg_locator (not signed off): 28 passed;
failed: clocks; open: electrical``. The clock slew pin was not listed in
``signoff/pending`` when the run started; it is now. Cell area 1,694,982
um2 in 107,170 placed cells, 6.47 m of wire.

Clock tree
----------

The failing clock pin hangs on ``clknet_8_230_0_core_clk_regs``, a net
between two levels of the tree whose ``sg13g2_buf_16`` stands 320 um away
and which also drives four leaf buffers. A trial of the tree step on run
14's placement counted 2,125 register clock pins on such inner nets, up to
564 um from their buffer. Commit ``aa43ae8`` moves each to the nearest leaf
with room that stands nearer than its driver (24 in the trial) and gives
those still over 200 um away leaf buffers of their own (143 pins, 107
buffers); it has not yet been through a run.
