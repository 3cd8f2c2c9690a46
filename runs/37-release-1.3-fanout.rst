Run 37: release 1.3 from an empty build folder, fanout over the limit
=====================================================================

Run 37 is one ``make signoff SIGNOFF_FLAGS=--record`` at commit ``7a7f008``
in a fresh clone with an empty build folder, from 21:10 to 23:33 UTC (8,545
s). It laid out release 1.3's RTL (the ingest's skid buffer reset flags,
commit ``aafbd7d``) on release 1.1's outline, pins, macro places and grid,
ran the base's sign-off at 133 MHz, made the 138 MHz revision by one ECO
round on the new routed database, ran its sign-off, wrote the views of both
and ran every project check of both. Its verdicts:

.. code-block:: text

   SIGNOFF FAIL bragg_locator (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF FAIL bragg_locator-eco138 (not signed off): 29 passed; failed: electrical; not applicable: lock, rebuilt, levels, record

Both fail on one cause, two clock tree buffers over the kit's fanout limit:

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 327 s
           fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_u_peak.disk_clk/X 16 (at most 8), clkbuf_0_u_sobel.u_window_gate.gated_clk_place2/X 16 (at most 8)

The same two pins fail in the three modes at the three corners. The tree
builder drew an H-tree for the gated nets ``u_peak.disk_clk`` (64 sinks) and
``u_sobel.u_window_gate.gated_clk_place2`` (57 sinks) and gave each root
buffer (``sg13g2_buf_16``) 16 branch buffers. Run 35's tree had no such
root. The cluster size holds the leaves to 8 loads, but nothing held the
upper levels. The revision freezes the base's tree, so it fails alike.

Commit ``c2e3164`` adds a step to ``flow/cts.tcl`` right after the tree is
built: every clock buffer over 8 loads keeps the loads on one side of the
median of its box's longer side and stands at their centre, and a copy on
the same input net takes the others. Run 38 is that tree step on run 37's
placement.

``make signoff`` also failed the own checks ``gatesim-sof-wait`` and
``gatesim-sof-wait-eco138``, which ran the new bench run on the gate-level
benches. Every run had passed; the script took the lines that the sign-off
command's probes print after ``BENCH PASS`` for the run's last line.
Commit ``c2e3164`` leaves those lines out, and the fixed script, run again
on run 37's build folder, passed on all three netlists from all four
starts:

.. code-block:: text

   gatesim-sof-wait: build/signoff/full/gatesim/synth from seed1 passes (FIGURE cycles 247491)
   gatesim-sof-wait: build/signoff/full/gatesim/final from ones passes (FIGURE cycles 247491)
   gatesim-sof-wait: build/signoff/eco138/gatesim/final from seed3 passes (FIGURE cycles 247491)
   gatesim-sof-wait: PASS on 3 netlists

Before the run, the script failed from all four starts on release 1.2's
synthesis netlist (run 35's, with this commit's testbench), on the plain
frame's frame-end record without ``SETTINGS_RESET``:

.. code-block:: text

   [12026] ERROR: frame 1 record 0 is 8000000000000001 (frame-end frame=1 disks=0 status=0000), expected 8080000000000001 (frame-end frame=1 disks=0 status=1000), the register reset met it

Every other project check passed: ``make check-floorplan`` (48.38%),
``make clock-report``, ``make check-topmetal2``, ``make scan-shift``,
``make xcheck``, ``make check-views``, ``make power-sources-current``, and
for the revision ``make eco-check-frozen``, ``make eco-scan-shift``, ``make
eco-clock-report`` and ``make check-views-eco138``.

Stages
------

.. code-block:: text

   flow/synth.tcl                    69,115 cells (Yosys's count)
   flow/global_place.tcl took 412 s
   flow/place.tcl took 57 s
   flow/cts.tcl took 319 s           worst slack +0.100 ns setup, +0.048 ns hold on estimates
   flow/route.tcl took 2849 s        global route without overflow (Metal2 61.20%, Metal3 61.10%); 0 violations
   flow/extract_routed.tcl took 73 s
   eco/round.tcl took 1448 s         clock balance: 0 branch inputs moved; repair +0.301 ns on its own loads
   flow/final.tcl took 10 s

The clock balance of the repair stage found no branch to move.

Clock report
------------

``make clock-report`` on the base, with sign-off's extraction:

.. code-block:: text

   slow: core_clk: insertion delay 3.249 to 3.660 ns, mean 3.377 ns, skew 0.410 ns
   slow: px_*: worst register u_ingest.capture_beat\[32\]$_SDFF_PN0_ at +0.124 ns, limit 0.300 ns
   slow: disk_*: worst register u_peak.placed_new$_SDFF_PN0_ at +0.063 ns, limit 0.300 ns
   fast: core_clk: insertion delay 1.454 to 1.630 ns, mean 1.513 ns, skew 0.176 ns

Every macro clock leads its earliest read data flop at both corners, the
thinnest being bank 4's, 0.106 ns at the fast corner. The late peak-stage
branch of run 35 (``core_clk`` skew 1.606 ns at the slow corner) is not in
this tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, run 35
     - Run 37, base
     - Run 37, 138 MHz revision
   * - Sign-off
     - SIGNOFF PASS; SIGNOFF PASS
     - SIGNOFF FAIL (electrical)
     - SIGNOFF FAIL (electrical)
   * - Setup, slow corner, extracted
     - +0.301 ns; +0.102 ns at 7.246 ns
     - +0.293 ns
     - +0.109 ns at 7.246 ns
   * - Hold, all modes and corners
     - +0.042 ns; +0.051 ns
     - +0.047 ns (fast corner)
     - +0.050 ns
   * - Power, workload, typical corner
     - 89.42 mW; 92.80 mW
     - 89.44 mW
     - 92.83 mW
   * - Logic cells (sign-off's count), flops
     - 69,156; 12,226
     - 69,099; 12,228
     - the same netlist
   * - Placed cells, cell area
     - 107,553; 1,742,319 um2
     - 107,459; 1,737,449 um2
     - 107,469; 1,737,676 um2
   * - ECO round
     - 25 cells, 236 um2
     -
     - 24 changed (10 resized, 10 added, 4 moved), 0.022% of cells, 227 um2
       (0.013%)
   * - ``core_clk`` skew, slow corner (own clock report)
     - 1.606 ns
     - 0.410 ns
     - the base's tree
   * - Static IR drop, worse rail
     - 0.28%; 0.29%
     - 0.25%
     - 0.26%
   * - DRC (590 rules), LVS, antenna, router
     - clean
     - clean
     - clean
   * - Coverage, mutants, gate-level runs
     - pass; 28 of 30
     - pass (99.86% of lines, 99.33% of branches); 28 of 30, control 20 of
       20; gatesim 24 of 24
     - the same bench and RTL

Sign-off's ``faults`` check passed 7 of 7 on the base. Each sign-off run's
peak memory: base 19.6 GiB, revision 26.0 GiB, ECO round 12.7 GiB; the
machine's peak was 29.1 of 47.2 GiB. ``runs/signoff.csv`` was written in
the clone and is not committed, since the run did not pass; the committed
record stays run 35's.

Layout
------

.. image:: 37-layout.png

The base's GDS, drawn by ``flow/layout_picture.py`` (``make
layout-picture``).

What was not run
----------------

The kit's extra DRC rules were not run. The layout with the split root
buffers has not been signed off; run 38 carries it through routing and the
repair stage only.
