Run 39: release 1.3 from an empty build folder
==============================================

Run 39 is one ``make signoff SIGNOFF_FLAGS=--record`` at commit ``3775b11``
in a fresh clone with an empty build folder, from 04:04 to 06:34 UTC (8,995
s). It laid out release 1.3's RTL (the ingest's skid buffer reset flags,
commit ``aafbd7d``) on release 1.1's outline, pins, macro places and grid,
with the tree step that splits clock buffers over the kit's fanout limit of
8 (commit ``c2e3164``, run 38), ran the base's sign-off at 133 MHz, made the
138 MHz revision by one ECO round on the new routed database, ran its
sign-off, wrote the views of both and ran every project check of both.
Commit ``3775b11`` also holds the bench run ``reset_sof_wait`` with its held
steps (commit ``d0b7ace``), which place the waiting ``px_sof`` beat in each
of the skid buffer's two entries. Its verdicts:

.. code-block:: text

   SIGNOFF PASS bragg_locator: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS bragg_locator-eco138: 30 passed; not applicable: lock, rebuilt, levels, record

``lock`` is not applicable in a clone outside the project's own folder, and
``record`` wrote ``runs/signoff.csv``, which commit ``474aeda`` holds.
``make signoff`` ended with status 0: ``make check-floorplan``, ``make
clock-report``, ``make check-topmetal2``, ``make scan-shift``, ``make
xcheck``, ``make check-views``, ``make gatesim-sof-wait``, ``make
power-sources-current``, and for the revision ``make eco-check-frozen``,
``make eco-scan-shift``, ``make eco-clock-report``, ``make
check-views-eco138`` and ``make gatesim-sof-wait-eco138`` all passed.

Stages
------

.. code-block:: text

   flow/synth.tcl took 72 s
   flow/global_place.tcl took 342 s
   flow/place.tcl took 60 s
   flow/cts.tcl took 278 s           2 tree buffers over a fanout of 8 split
   flow/route.tcl took 2561 s        0 violations
   flow/extract_routed.tcl took 81 s
   eco/round.tcl took 1656 s         clock balance: 0 branch inputs moved; 0 antenna nets after one round
   flow/final.tcl took 10 s

The tree step split the same two H-tree roots as in run 38:

.. code-block:: text

   Split clkbuf_0_u_sobel.u_window_gate.gated_clk_place2: 16 loads, 8 to clkbuf_0_u_sobel.u_window_gate.gated_clk_place2_split0
   Split clkbuf_0_u_peak.disk_clk: 16 loads, 8 to clkbuf_0_u_peak.disk_clk_split1
   Tree buffers over a fanout of 8: 2 copies added

Global routing ended without overflow (Metal2 61.22%, Metal3 61.16%). The
routed database read +0.056 ns of setup and -0.030 ns of hold on the
extraction before the repair stage; the repair resized 7 cells and added
151 (142 of them its own, 9 antenna diodes of the global route), and read
+0.338 ns of setup and +0.050 ns of hold on its own loads. The 138 MHz
round resized 10 cells, added 8 and moved 2 (199.58 um2).

Clock report
------------

``make clock-report`` on the base, with sign-off's extraction:

.. code-block:: text

   slow: core_clk: insertion delay 3.252 to 3.676 ns, mean 3.385 ns, skew 0.424 ns
   slow: cfg_clk: insertion delay 3.345 to 3.572 ns, mean 3.397 ns, skew 0.227 ns
   slow: px_*: worst register u_ingest.capture_beat\[32\]$_SDFF_PN0_ at +0.125 ns, limit 0.300 ns
   slow: disk_*: worst register u_peak.spare_valid$_SDFF_PP0_ at +0.074 ns, limit 0.300 ns
   fast: core_clk: insertion delay 1.458 to 1.637 ns, mean 1.516 ns, skew 0.179 ns
   fast: cfg_clk: insertion delay 1.467 to 1.559 ns, mean 1.488 ns, skew 0.092 ns
   fast: px_*: worst register u_ingest.capture_beat\[32\]$_SDFF_PN0_ at +0.045 ns, limit 0.300 ns
   fast: disk_*: worst register u_peak.accepted_end$_SDFF_PN0_ at -0.033 ns, limit 0.300 ns

Every macro clock leads its earliest read data flop at both corners. The
thinnest leads are bank 4's, 0.105 ns at the fast corner (clock at 1.354
ns, flops from 1.459 ns), and bank 4's, 0.285 ns at the slow corner. The
revision's report (``make eco-clock-report``) reads the same within 1 ps.
The skew over all ``core_clk`` flops at the slow corner is 0.424 ns, where
run 35's tree read 1.606 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, run 35
     - Run 39, base
     - Run 39, 138 MHz revision
   * - Sign-off
     - SIGNOFF PASS; SIGNOFF PASS
     - SIGNOFF PASS (29 checks)
     - SIGNOFF PASS (30 checks)
   * - Setup, slow corner, extracted
     - +0.301 ns; +0.102 ns at 7.246 ns
     - +0.361 ns
     - +0.111 ns at 7.246 ns
   * - Hold, all modes and corners
     - +0.042 ns; +0.051 ns
     - +0.048 ns (fast corner)
     - +0.050 ns
   * - Power, workload, typical corner
     - 89.42 mW; 92.80 mW
     - 89.50 mW (clock 44.09, sequential 22.16, combinational 7.86, macro
       15.39, leakage 0.03)
     - 92.89 mW (clock 45.75, sequential 23.00, combinational 8.17, macro
       15.97, leakage 0.03)
   * - Logic cells (sign-off's count), flops
     - 69,156; 12,226
     - 69,099; 12,228
     - the same netlist
   * - Placed cells, cell area
     - 107,553; 1,742,319 um2
     - 107,628; 1,740,251 um2
     - 107,636; 1,740,450 um2
   * - ECO round
     - 25 cells, 236 um2
     -
     - 20 cells by sign-off's count (0.019%; 10 resized, 8 added, 2
       moved), 200 um2 (0.011%)
   * - Port register skew, func mode (limit 0.5 ns)
     - 0.227 ns
     - 0.140 ns (slow corner; 0.179 ns in the scan modes, limit 1.2 ns)
     - 0.140 ns; 0.178 ns
   * - Worst register clock pin slew, typical corner
     - 76 ps
     - 81 ps
     - 81 ps
   * - Static IR drop, worse rail
     - 0.28%; 0.29%
     - 0.25% (``VSS``; ``VDD`` 0.20%)
     - 0.26% (``VDD`` 0.21%)
   * - DRC (590 rules), LVS, antenna, router
     - clean
     - clean; LVS 302,557 instances, 107,268 nets, 232 ports
     - clean; LVS 302,546 instances, 107,276 nets, 232 ports
   * - Liberty views against sign-off (``make check-views``)
     - 0.8 ps
     - 0.8 ps
     - 0.8 ps
   * - Worst frame, acceptance workload (bench ``workload``, limit 4,500)
     - 4,168
     - 4,168
     - the same RTL
   * - Worst frame, disk-ring frames (bench ``disk_ring``)
     - 4,192
     - 4,192
     - the same RTL
   * - Coverage, mutants
     - 99.86%, 99.32%; 28 of 30
     - 99.86% of lines, 99.33% of branches; 28 of 30 (survivors 27 and 31),
       control 20 of 20
     - the same bench and RTL
   * - The run ``reset_sof_wait`` (``make gatesim-sof-wait``)
     -
     - pass on the synthesis and final netlists from all four starts,
       247,447 cycles
     - pass on the final netlist from all four starts

Sign-off's ``faults`` check passed 7 of 7 on the base, with the fault
``release_early`` caught by the ``stalls`` run (seed 1) and
``unbuffered_clock_pin`` by the clock report. ``make check-floorplan`` read
48.38% of the release 1.0 core. The runs' DRC leaves the kit's extra rules
out, as in run 35.

Each sign-off run's peak memory: base 24.6 GiB, revision 26.9 GiB, ECO
round 12.8 GiB; the machine's peak was 32.9 of 47.2 GiB.

Layout
------

.. image:: 39-layout.png

The base's GDS, drawn by ``flow/layout_picture.py`` (``make
layout-picture``): Metal2 blue, Metal3 green, Metal4 orange, Metal5 red,
TopMetal1 grey.

What was not run
----------------

The kit's extra DRC rules were not run on either GDS, and no ``make
signoff`` without ``--record`` was run at this commit. The release runs on
this build folder are run 40's.
