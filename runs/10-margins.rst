Run 10: the whole flow with run 08's fixes
==========================================

Run 10 is the whole flow of commit ``38f18e6`` on the frozen RTL (commit
``16f983d``), at 8 threads, with the sign-off command run on its final
database. It carries every change made after run 08 at a cause read from
run 08's reports:

- the center pair's macro rows part by one row (3.78 um), where they had
  abutted;
- the flow times the reset pins for hold as the test modes do;
- the macro clocks lead their read data flops by 0.15 ns on the estimates
  (0.05 ns in run 08);
- the ``cfg_clk`` root chain stops 0.30 ns ahead of ``core_clk`` on the
  estimates, the miss measured on run 08;
- slew and capacitance are repaired with margins of 30% and 40% (20% and
  20%);
- setup and hold are repaired a second time on the global routes after the
  hold buffers are legalized.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (ns)
     - Hold WNS (ns)
     - Other
   * - Placement, ideal clocks
     - -0.798, -17.84
     - -0.387
     -
   * - Clock tree, estimated parasitics
     - +0.249, 0.000
     - +0.037
     - 98 hold buffers, 11 root buffers on ``cfg_clk``, 5 of 65 gated
       branches delayed
   * - Global route, before repair
     - -2.174, -87.43
     - -0.192
     - No overflow. Metal2 61%, Metal3 60%, Metal4 22%, Metal5 18% used
   * - Global route, after both passes
     - +0.047, 0.000
     - +0.051
     - 137 slew and capacitance buffers, 151 cells resized, 44 setup and 185
       hold buffers. The second pass gained 3 ps; both passes stopped short
       of the 0.3 ns margin (RSZ-0062)
   * - Detailed route
     -
     -
     - 27,927 violations after the first pass, 0 after the last. Two antenna
       rounds (22 nets, then 1, then none). 90 minutes for the stage
   * - Sign-off, extracted
     - -0.956, -23.91 (210 endpoints)
     - -0.054 (6 endpoints, fast corner, all three modes)
     - 1 capacitance pin over (389 fF), no slew pin over, no antenna
       violation

Sign-off
--------

.. code-block:: text

   signoff run signoff/bragg_locator.toml -D flow_build=build/bragg_locator_10 \
       --out build/signoff/run10 -j 6 --record

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, design, size, bench, coverage, mutants, gatesim, rtl
     - Pass. Coverage 99.8% of lines and 99.3% of branches
   * - equiv, structure, crossings, macros
     - Pass
   * - placement, grid, routing, parasitics, corners, antenna
     - Pass. 0 router violations, no antenna violation
   * - sdc, constrained, exceptions, clocks
     - Pass. Every port budget and the port register skew of both clocks
       are met in every mode
   * - power, ir
     - Pass. 139.52 mW; drop 0.35% on ``VDD`` and 0.28% on ``VSS`` (run 08:
       0.64% and 0.33%)
   * - lvs
     - Pass (the macros as the kit's black boxes)
   * - slack
     - Open, 41 of 45 items. Setup in ``func`` at the slow corner: -0.956 ns
       on 210 endpoints, -23.91 ns in all. Hold at the fast corner: -0.054 ns
       on 6 endpoints in each of ``func``, ``shift`` and ``capture``, all
       data inputs of ``u_bank[5]``'s macro from its read data flops
   * - electrical
     - Open, 19 of 28 items: one pin over 300 fF (``_060077_/Y``, 389 fF at
       the slow corner) in every mode; no slew pin over
   * - drc
     - Pass, 3 of 3, in 8,724 s (density not checked, the macros as the
       kit's black boxes). The deck's back-end and well reports list no
       fault; run 08's 2,071 M2.b and 8 NW.b1 faults at the center pair's
       seam are gone with the parted rows
   * - faults
     - Open, 4 of 5. The clock report fails on the clean copy
       (``u_bank[7]``, below), so its planted fault cannot be told apart
   * - goals
     - Pass, 4 of 4
   * - record
     - Not applicable: with ``--record`` the run wrote its 17 figures to
       ``runs/signoff.csv``

The run ended ``SIGNOFF OPEN bragg_locator (not signed off): 27 passed;
open: slack, electrical, faults``: every failing item is one that
``signoff/pending`` lists. Cell area 1,685,400 um2.

The worst path
--------------

Setup misses on 210 endpoints, almost all in the crossbar's credit logic.
The worst path runs from ``u_xbar.credit_one[3]`` to ``u_xbar.credit_two[5]``
through 24 gates, several of them the smallest size driving long nets:
the flop itself at 108 fF, an ``inv_1`` at 69 fF, an ``inv_1`` with fanout 8
at 116 fF, a ``nor4_2`` at 75 fF with 1.03 ns of slew and a ``nand3_1`` at
60 fF. The same path on the routed database reads:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Slack of this path (ns)
   * - Global-route estimate
     - +0.286 or more (not among the worst to its endpoint)
   * - Placement estimate
     - +0.172
   * - Extraction as sign-off's
     - -0.956

Stage by stage, the extraction gives each of these nets 30% to 60% more
wire capacitance than the placement estimate, and at slews of 0.5 to 1 ns
each costs 0.1 to 0.2 ns. Over the whole design the estimates are close on
the mean (``flow/parasitics_compare.py``, nominal capacitance, nets grouped
by their estimate):

.. code-block:: text

   Placement estimate against the extraction: sum ratio 0.961
   estimated fF     nets   sum ratio   median ratio   quartiles
   0 to 5          66696       0.919          0.884   0.699 to 1.088
   5 to 20         22896       0.934          0.929   0.819 to 1.042
   20 to 50        10267       0.936          0.935   0.840 to 1.024
   50 to 100        3490       0.981          0.946   0.838 to 1.061
   100 and more     1165       1.047          0.958   0.831 to 1.136

   Global-route estimate against the extraction: sum ratio 0.845
   estimated fF     nets   sum ratio   median ratio   quartiles
   0 to 5          59341       0.462          0.442   0.295 to 0.620
   5 to 20         27704       0.738          0.692   0.580 to 0.811
   20 to 50        12907       0.877          0.805   0.719 to 0.911
   50 to 100        3756       1.031          0.931   0.822 to 1.144
   100 and more      806       1.092          1.052   0.890 to 1.243

The global-route estimate doubles the wire of short nets and falls short on
the longest, so the repair on the global routes spends its moves on paths
of short nets and leaves long-net paths such as this one short. The spread
of the ratio (a quarter of the nets over 1.04 to 1.24 times the estimate)
is what a path of weak gates on long nets cannot absorb. Of the pins on
the extracted design, 2,455 switch slower than 1.0 ns, 873 slower than
1.2 ns.

Diagnosis and changes for the next run
--------------------------------------

- A flow-only slew limit (``flow_max_slew`` of 1.2 ns, repaired to 0.84 ns
  with the 30% margin) in the stages up to routing, so that no gate drives
  a long net slowly. Sign-off keeps the Liberty's limit of 2.5 ns.
- The post-route repair stage (``make repair``): sign-off's extraction of
  the routed database and ``eco/round.tcl`` at the base's constraints. Its
  first run is run 12.

Hold and the macro clocks
-------------------------

The six hold misses are bank 5's macro data inputs (``B_DIN``) from its
read data flops, at the fast corner. ``make clock-report`` on run 10 (with
the routing extracted as sign-off extracts it) fails on ``u_bank[7]``,
whose macro clock comes 25 ps after its first read data flop at the slow
corner (3.007 against 2.982 ns) and 73 ps after at the fast corner. The
macros were hung 0.15 ns ahead on placement estimates, which missed the
extraction by -0.12 to +0.22 ns:

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock, estimated at the tree (ns)
     - Clock, extracted (ns)
     - First read data flop, extracted (ns)
   * - ``u_bank[0]``
     - 2.758
     - 2.638
     - 2.866
   * - ``u_bank[1]``
     - 2.726
     - 2.634
     - 2.874
   * - ``u_bank[2]``
     - 2.758
     - 2.807
     - 2.830
   * - ``u_bank[3]``
     - 2.752
     - 2.763
     - 3.001
   * - ``u_bank[4]``
     - 2.724
     - 2.608
     - 2.883
   * - ``u_bank[5]``
     - 2.779
     - 2.827
     - 2.901
   * - ``u_bank[6]``
     - 2.732
     - 2.675
     - 2.939
   * - ``u_bank[7]``
     - 2.788
     - 3.007
     - 2.982

``u_bank[5]`` and ``u_bank[7]`` hang on the same tree net, so the wire
from that net to ``u_bank[7]``'s pins is the longest. The lead is now
0.30 ns, which covers the spread; an earlier macro clock also eases hold at
the macro inputs, and the address and data inputs have about 5 ns of setup
to spare.

``cfg_clk`` now arrives 0.10 ns ahead of ``core_clk`` on the mean at the
slow corner (2.849 against 2.945 ns) and 0.07 ns ahead at the fast corner,
where run 08 had it 0.34 ns behind. The chain's lead on the estimates is
now 0.20 ns.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 10
   * - ``check_floorplan.tcl``
     - Pass, 31 of 31, with the seam of 3.78 um
   * - ``clock_report.tcl``
     - Fail at both corners on ``u_bank[7]`` (above). ``core_clk`` 2.741 to
       3.444 ns, mean 2.945 ns; ``cfg_clk`` 2.793 to 2.931 ns, mean 2.849 ns
       (slow). Port registers within 0.160 ns of their mean
   * - ``check_topmetal2.py``
     - Pass
   * - ``scan_shift.py``
     - Pass, 8 chains and 11,755 scan flops shift 3,336 cycles in 2 runs
   * - Views and ``check_views.py``
     - Not run on run 10

Each own check ran as a script on ``build/bragg_locator_10``, not through
``make``, because the stage stamps name the main build folder.
