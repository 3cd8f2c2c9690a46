Run 21: macro taps clear of the macros
======================================

Run 21 is the flow of commit ``2906b07`` on the frozen RTL (commit
``16f983d``), at 8 threads (for the base, its stage inputs are those of
commit ``ac45100``, whose only change to them is a round setting that the
base leaves at its default), with ``make final``, and ``make signoff
SIGNOFF_FLAGS=--record`` on its final database at commit ``400a19e``.
Synthesis, the floorplan and placement are run 14's, whose inputs did not
change; the tree step and everything after it ran again, with two changes
read from runs 18 and 20:

- the tree step hangs each macro on a tap whose box, with the macro's new
  buffer, clears every macro, reads the leads again once all macros hang
  and moves a macro that fell short (``flow/cts.tcl``). Run 18 hung banks 5
  and 7 on one net east of the center pair, whose estimated tree ran
  straight through both macros: bank 7's macro clock came 40 ps after its
  first read data flop at the fast corner;
- the repair rounds, the base's post-route round among them, leave pin
  swaps out (``eco/round.tcl``): a swapped net keeps only its extracted
  total as a load (run 20).

The macro taps
--------------

.. code-block:: text

   u_bank\[5\].u_acc.u_sram.u_macro: clocked from clknet_5_28_0_core_clk_regs (climb), target 2.683 ns, earliest of 32 read data flops 2.983 ns
   u_bank\[7\].u_acc.u_sram.u_macro: clocked from clknet_5_19_0_core_clk_regs (search), target 2.683 ns, earliest of 32 read data flops 2.983 ns
   u_bank\[7\].u_acc.u_sram.u_macro: macro clock at 2.704 ns, 0.279 ns ahead of its read data flops on the estimates
   u_bank\[7\].u_acc.u_sram.u_macro: moved to clknet_5_22_0_core_clk_regs (search), lead raised to 0.321 ns
   u_bank\[7\].u_acc.u_sram.u_macro: macro clock at 2.670 ns, 0.313 ns ahead of its read data flops on the estimates

Bank 7 now hangs on a net whose driver stands at (2424, 386) um, south of
the center pair on the side that its pins face, and bank 5 alone on
``clknet_5_28_0_core_clk_regs``. Banks 0 to 6 kept the taps of run 18. The
climb now weighs each net by its own driver, starting at the leaf net, so
the two line buffer macros hang one level lower than in run 18, on
``clknet_leaf_1_core_clk``, still 0.77 and 0.82 ns ahead of their read
data flops on the estimates. The banks' leads on the estimates were 0.313
to 0.384 ns.
A trial global route of the same tree (``global_route`` and
``estimate_parasitics -global_routing`` on the tree step's database, before
this run's route stage) read every bank's macro clock 0.255 to 0.407 ns
ahead of its first read data flop at the slow corner.

Freed of bank 7's wire, ``clknet_5_28_0_core_clk_regs`` carries 127 fF at
sign-off where run 18's carried 432 fF, and the clock of
``u_peak.read_pointer[0]``, which hangs below it, arrives at 3.009 ns at the
slow corner where run 18's arrived at 3.183 ns: the tree buffer after that
net takes 0.158 ns in place of 0.286 ns.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (ns)
     - Hold WNS (ns)
     - Other
   * - Clock tree, before its repair
     - -2.116
     - -0.175
     - 24 pins moved to a leaf, 143 given 107 leaf buffers; 11 root
       buffers on ``cfg_clk``, 0.196 ns ahead of ``core_clk`` at the
       median. 376 s for the stage
   * - Clock tree, after its repair
     - -0.002, -0.002
     - +0.046
     - Run 18: the same
   * - Global route, before repair
     - -1.447, -223.4
     - -0.305
     - No overflow. Metal2 61.3%, Metal3 60.6%, Metal4 22.3%, Metal5 17.9%
       used (run 18: -1.045 ns, -309.0 ns)
   * - Global route, after both passes
     - +0.215, 0.000
     - +0.051
     - 49 setup buffers and 166 cells resized in the first pass, 3 in the
       second; 6 hold buffers (run 18: -0.007 ns)
   * - Detailed route
     -
     -
     - 27,691 violations after the first pass, 0 after the last. Two
       antenna rounds. 5,178 s for the stage (run 18: 7,112 s)
   * - Extraction of the routed database (``make extract``)
     - -0.275, -0.479
     - -0.040
     - Run 18: -0.144 ns, -0.036 ns
   * - Post-route round (``make repair``), in the resizer
     - +0.300, 0.000
     - 
     - Sizing reached the 0.3 ns margin in two passes (+0.295, +0.300 ns).
       35 resized, 102 added (75 hold delay cells), 13 moved, 1,618 um2.
       One slew or capacitance violation after hold repair, repaired again
       to none
   * - Round's routing
     -
     -
     - 18 minutes of detailed routing, 3 antenna nets, none after one
       antenna round (16 minutes); 41 minutes for the stage
   * - Sign-off, extracted
     - +0.292, 0.000
     - +0.037
     - No slew, capacitance or clock slew pin over

The global route ended 0.222 ns better than run 18's after its repair, but
the extraction of the routed database read 0.131 ns worse; the post-route
round then came within 8 ps of its 0.3 ns margin at sign-off (run 18: a
gap of 0.113 ns, with pin swaps).

Clock report
------------

``make clock-report`` passes at both corners (run once beside the sign-off
run and again by ``make signoff`` after it, on the same final database).
Every macro clock arrives ahead of its first read data flop:

.. list-table::
   :header-rows: 1

   * - Macro
     - Lead at the slow corner (ns)
     - Lead at the fast corner (ns)
     - Run 18, slow and fast (ns)
   * - ``u_bank[0]`` to ``u_bank[6]``
     - 0.281 to 0.386
     - 0.102 to 0.170
     - 0.184 to 0.391, 0.055 to 0.170
   * - ``u_bank[7]``
     - 0.161
     - 0.037
     - 0.062, -0.040
   * - line buffers
     - 0.829, 0.755
     - 0.356, 0.301
     - 0.940, 0.918; 0.403, 0.386

.. code-block:: text

   slow: u_bank\[7\].u_acc.u_sram.u_macro: clock at 2.772 ns, read data flops from 2.933 ns
   fast: u_bank\[7\].u_acc.u_sram.u_macro: clock at 1.284 ns, read data flops from 1.321 ns

Bank 7 still has the thinnest lead: its tap stands 515 um from its buffer,
and the extraction reads its macro clock 0.15 ns later than the estimates
did (0.094 ns later than the trial's global route), so 37 ps are left at
the fast corner. The step's leads are judged on placement estimates at the
slow corner only; a lead judged on the global route, or with the fast
corner's share of the wire, would leave more. ``core_clk`` reaches its
flops at 2.778 to 3.372 ns (mean 2.985 ns) at the slow corner and 1.232 to
1.621 ns (mean 1.346 ns) at the fast corner; ``cfg_clk`` at 2.825 to 3.115
ns (mean 2.923 ns) and 1.242 to 1.374 ns (mean 1.286 ns). The port
registers stand within -0.085 and +0.208 ns of the mean (limit 0.300 ns).

The worst path
--------------

At sign-off the worst setup path is still the peak stage's, now
``u_peak.read_pointer[0]`` to ``u_peak.fifo[6][0]``, at +0.292 ns; the
next are ``u_xbar.head_owned`` to ``u_xbar.spare[32]`` and ``spare[56]``
(+0.295, +0.299 ns). The launching flop's clock arrives 0.174 ns earlier
than in run 18 (above). Hold is worst at ``u_bank[1]``'s macro input from
``u_bank[1].u_acc.read_data[15]`` (+0.037 ns, fast corner); run 18's was
+0.047 ns. At 7.246 ns the same database meets setup by +0.019 ns, the
138 MHz revision's start (run 23).

Sign-off
--------

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/bragg_locator.toml --out build/signoff/full -j 8 --record

The sign-off run shared the machine with the 138 MHz revision's round and
sign-off run (run 23) and the views.

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, design, size, bench, coverage, mutants, gatesim, rtl
     - Pass. Coverage 99.8% of lines and 99.3% of branches, mutants 96.7%
       (29 of 30) over all modules and 95% (19 of 20) in control logic
   * - equiv, structure, crossings, macros
     - Pass
   * - placement, grid, routing, parasitics, corners, antenna
     - Pass. 0 router violations, no antenna violation
   * - sdc, constrained, exceptions
     - Pass
   * - slack
     - Pass, 45 of 45. Setup +0.292 ns (``u_peak.fifo[6][0]``, slow
       corner), hold +0.037 ns (fast corner), every mode
   * - electrical
     - Pass, 28 of 28. The worst slew is ``u_bank[6]``'s ``B_DIN[11]`` at
       0.521 ns against the macro's 0.595 ns (slow corner)
   * - clocks
     - Pass, 24 of 24. Worst register clock pin 60 ps at the typical
       corner; port register skew at most 0.251 ns (``shift``, slow corner)
   * - power, ir
     - Pass. 140.06 mW (workload test, typical corner); drop 0.35% on
       ``VDD`` and 0.29% on ``VSS``
   * - lvs
     - Pass (306,180 instances, 106,921 nets, 232 ports; the macros as the
       kit's black boxes)
   * - drc
     - Pass, 3 of 3, 862 KLayout rules, in 9,356 s (density not checked,
       the macros as the kit's black boxes)
   * - faults
     - Pass, 5 of 5: each planted fault fails its own check
   * - goals
     - Pass, 4 of 4 (throughput 4,096 cycles a frame, the outline, the drop)
   * - record
     - Not applicable: with ``--record`` the run wrote its figures to
       ``runs/signoff.csv``

The run ended ``SIGNOFF PASS bragg_locator: 30 passed; not applicable:
frozen, rebuilt, levels, record``. Cell area 1,698,520 um2 in 107,234
placed cells, 6.47 m of wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 21
   * - Setup WNS at 7.519 ns (ns)
     - +0.189
     - +0.292
   * - Setup WNS at 7.246 ns, the ECO's start (ns)
     - -0.084 (TNS -0.273)
     - +0.019 (TNS 0)
   * - Hold WNS (ns)
     - +0.047
     - +0.037
   * - Bank 7's macro clock lead, slow and fast (ns)
     - +0.062, -0.040
     - +0.161, +0.037
   * - Placed cells, cell area (um2)
     - 107,402, 1,704,092
     - 107,234, 1,698,520
   * - Power (mW), drop on VDD and VSS
     - 140.12, 0.35%, 0.29%
     - 140.06, 0.35%, 0.29%
   * - DRC time (s)
     - 8,064
     - 9,356 (beside the revision's sign-off run)
