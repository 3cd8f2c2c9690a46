Run 35: release 1.2 from an empty build folder
==============================================

Run 35 is one ``make signoff SIGNOFF_FLAGS=--record`` at commit ``e1b201a``
in a fresh clone with an empty build folder, from 15:57 to 18:39 UTC (9,727
s). It laid out release 1.2's RTL (commit ``80b80c1``'s) on release 1.1's
outline, pins, macro places and grid, balanced the clock branches on the
extracted routing in the repair stage (``flow/clock_balance.tcl``, run 34),
ran the base's sign-off at 133 MHz, made the 138 MHz revision by one ECO
round on the new routed database, ran its sign-off, wrote the views of both
and ran every project check of both. Its verdicts:

.. code-block:: text

   SIGNOFF PASS bragg_locator: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS bragg_locator-eco138: 30 passed; not applicable: lock, rebuilt, levels, record

``lock`` is not applicable in a clone outside the project's own folder, and
``record`` wrote ``runs/signoff.csv``, which this commit's record holds.
``make signoff`` ended with status 0: ``make check-floorplan``, ``make
clock-report``, ``make check-topmetal2``, ``make scan-shift``, ``make
xcheck``, ``make check-views``, ``make power-sources-current``, and for the
revision ``make eco-check-frozen``, ``make eco-scan-shift``, ``make
eco-clock-report`` and ``make check-views-eco138`` all passed.

Stages
------

Every stage up to routing took the inputs of run 33, and its placement, tree
and routed databases equal run 33's byte for byte (run 33's record gives
the global route: no overflow, Metal2 62.80%, Metal3 59.96%). The repair
stage's output equals the second trial of run 34 byte for byte.

.. code-block:: text

   flow/synth.tcl took 65 s
   flow/global_place.tcl took 549 s
   flow/place.tcl took 82 s
   flow/cts.tcl took 364 s
   flow/route.tcl took 2991 s        0 violations
   flow/extract_routed.tcl took 73 s
   eco/round.tcl took 1296 s         clock balance: 9 branch inputs moved; 5 antenna nets, 0 after one round
   flow/final.tcl took 7 s

The clock balance moved the taps of banks 0, 2, 4, 6 and 7 and four port
register branches (run 34 lists them). The repair then read +0.312 ns of
setup and +0.050 ns of hold on its own loads.

Clock report
------------

``make clock-report`` on the base, with sign-off's extraction:

.. code-block:: text

   slow: core_clk: insertion delay 3.193 to 4.799 ns, mean 3.542 ns, skew 1.606 ns
   slow: px_*: worst register u_ingest.capture_beat\[12\]$_SDFF_PN0_ at -0.128 ns, limit 0.300 ns
   slow: disk_*: worst register disk_data\[22\]$_SDFFE_PN0P_ at +0.133 ns, limit 0.300 ns
   fast: core_clk: insertion delay 1.414 to 2.402 ns, mean 1.628 ns, skew 0.989 ns
   fast: px_*: worst register u_ingest.capture_beat\[12\]$_SDFF_PN0_ at -0.097 ns, limit 0.300 ns
   fast: disk_*: worst register disk_valid$_SDFF_PN0_ at -0.069 ns, limit 0.300 ns

Every macro clock leads its earliest read data flop at both corners. The
thinnest leads are line buffer 1's, 0.124 ns at the fast corner, and bank
5's, 0.345 ns at the slow corner; banks 2 and 6, after their flops in run
33, lead by 0.222 and 0.202 ns at the fast corner (run 34 gives every
lead). The revision's report (``make eco-clock-report``) reads the same
within 1 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, run 31
     - Run 35, base
     - Run 35, 138 MHz revision
   * - Sign-off
     - SIGNOFF PASS; SIGNOFF PASS
     - SIGNOFF PASS (29 checks)
     - SIGNOFF PASS (30 checks)
   * - Setup, slow corner, extracted
     - +0.286 ns; +0.105 ns at 7.246 ns
     - +0.301 ns
     - +0.102 ns at 7.246 ns
   * - Hold, all modes and corners
     - +0.043 ns; +0.049 ns
     - +0.042 ns (fast corner)
     - +0.051 ns
   * - Power, workload, typical corner
     - 87.34 mW; 90.65 mW
     - 89.42 mW (clock 43.65, sequential 22.14, combinational 8.24, macro
       15.39, leakage 0.03)
     - 92.80 mW (clock 45.29, sequential 22.98, combinational 8.56, macro
       15.97, leakage 0.03)
   * - Logic cells (sign-off's count), flops
     - 66,407; 11,849
     - 69,156; 12,226
     - the same netlist
   * - Placed cells, cell area
     - 102,707; 1,657,514 um2
     - 107,553; 1,742,319 um2
     - 107,568; 1,742,555 um2
   * - ECO round
     - 25 cells, 169 um2
     -
     - 25 cells by sign-off's count (0.023%; the round's 11 resized, 15
       added with 7 antenna diodes, 6 moved), 236 um2 (0.014%)
   * - Port register skew, func mode (limit 0.5 ns)
     - 0.177 ns
     - 0.227 ns (slow corner; 0.701 ns in the scan modes, limit 1.2 ns)
     - 0.227 ns
   * - Worst register clock pin slew, typical corner
     - 72 ps
     - 76 ps
     - 76 ps
   * - Static IR drop, worse rail
     - 0.24%; 0.25%
     - 0.28%
     - 0.29%
   * - DRC (590 rules), LVS, antenna, router
     - clean
     - clean; LVS 302,793 instances, 107,286 nets, 232 ports
     - clean; LVS 302,798 instances, 107,294 nets, 232 ports
   * - Liberty views against sign-off (``make check-views``)
     - 0.9 ps
     - 0.8 ps
     - 0.8 ps
   * - Worst frame, acceptance workload (bench ``workload``, limit 4,500)
     - 4,096 (the workload case alone)
     - 4,168 (edge_band; lattice 4,096)
     - the same RTL
   * - Worst frame, disk-ring frames (bench ``disk_ring``)
     - 4,178
     - 4,192
     - the same RTL
   * - Coverage, mutants
     - 99.86%, 99.33%; 28 of 30
     - 99.86% of lines, 99.32% of branches; 28 of 30 (survivors 27 and 31),
       control 20 of 20
     - the same bench and RTL

Sign-off's ``faults`` check passed 7 of 7 on the base: the clean base
passes the clock report, so the fault ``unbuffered_clock_pin`` shows, and
the fault ``release_early`` fails the ``stalls`` run (seed 1) that it now
names. The runs' DRC leaves the kit's extra rules out, as in run 31.

Each sign-off run's peak memory: base 21.8 GiB, revision 25.8 GiB, ECO
round 12.7 GiB; the machine's peak was 30.2 of 47.2 GiB.

Layout
------

.. image:: 35-layout.png

The base's GDS, drawn by ``flow/layout_picture.py`` (``make
layout-picture``): Metal2 blue, Metal3 green, Metal4 orange, Metal5 red,
TopMetal1 grey.

What was not run
----------------

The kit's extra DRC rules were not run on either GDS, and no ``make
signoff`` without ``--record`` was run at this commit. The release runs on
this build folder are run 36's.
