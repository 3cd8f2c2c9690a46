Run 29: trial netlist of release 1.1, placed on the frozen floorplan
====================================================================

Run 29 synthesizes the release 1.1 RTL, in which every register with a load
enable sits behind a clock gate, and places it on release 1.0's floorplan
with the unchanged flow, to read its cells, utilization, gated share and
placed timing before the RTL is frozen. The build folder is
``build/r11/bragg_locator`` (``make FLOW_BUILD=build/r11/bragg_locator
place``), beside release 1.0's. Release 1.0's figures are those of its
released databases (run 21, rebuilt byte for byte in run 25), read with the
same scripts.

Before placement, the RTL passed the locked bench's eleven runs with
figures equal to release 1.0's (worst frame 4,096 cycles, workload 25,457,
bench 27,629, disk-ring frames 4,178), the four-state reset check, the
accumulator bank's unit test and its fault, and the new unit test of the
peak stage and its fault.

Cells by kind
-------------

From ``flow/cell_kinds.tcl`` on the placed databases (after tie, slew and
capacitance repair, before the tree). The mapper leaves no enable
multiplexer or reset gate as a cell of its own, so their removal shows in
the logic cells.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.0 cells
     - Release 1.0 um2
     - Run 29 cells
     - Run 29 um2
   * - Logic
     - 51,851
     - 469,795
     - 45,782
     - 418,232
   * - Inverters
     - 8,179
     - 45,676
     - 8,283
     - 45,799
   * - Flops
     - 11,755
     - 746,620
     - 11,849
     - 752,599
   * - Clock gates
     - 325
     - 10,025
     - 487
     - 15,021
   * - Tie cells
     - 14,745
     - 107,013
     - 14,839
     - 107,696
   * - Repair buffers
     - 13,537
     - 110,261
     - 11,771
     - 93,828
   * - Macros
     - 10
     - 962,666
     - 10
     - 962,666
   * - Spare cells
     - 0
     - 0
     - 0
     - 0
   * - Total
     - 100,402
     - 2,452,056
     - 93,021
     - 2,395,841

Synthesis gives 66,417 cells (release 1.0: 72,126). The logic loses 6,069
cells and 51,563 um2, about the 50,500 um2 of enable multiplexers that the
plan expected. The flops gain 94: registered enables (``queue_empty``,
``s4_retires``, the peak stage's slot decodes and pointer compares, the
FIFO's entry selects), and four slot marker bits of the crossbar that
release 1.0's synthesis had merged across all eight banks and that now sit
behind each bank's own gate. No reset was removed.

Utilization and congestion
--------------------------

.. code-block:: text

   PASS utilization: 47.43% of 4623726 um2 on the release 1.0 core, at most 49%
   PASS release 1.0 outline: die 0.00 0.00 2738.40 1723.68 um and core 10.08 11.34 2728.32 1712.34 um ...
   32 passed, 0 failed

The starting utilization falls from 48.31% to 47.43% on the unchanged core.
The global route of the placement report (``make reports``) reads:

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.0 usage
     - Run 29 usage
   * - Metal2
     - 60.87%
     - 56.00%
   * - Metal3
     - 57.55%
     - 51.57%
   * - Metal4
     - 19.68%
     - 16.98%
   * - Metal5
     - 14.66%
     - 12.59%
   * - Overflow, wirelength
     - 0, 7.88 m
     - 0, 7.08 m

The tie cells stay one a pin in this trial, as in release 1.0.

Gated flops
-----------

``make gated-flops`` on the synthesized netlist, against the release 1.1
table of free-running registers:

.. code-block:: text

   Unit               Clock       Gated  Free-running  Gated share
   u_ingest           core_clk      317            26        92.4%
   u_sobel            core_clk      400            17        95.9%
   u_vote_gen         core_clk     2014            29        98.6%
   u_xbar             core_clk      533           165        76.4%
   u_bank[0].u_acc    core_clk      420            15        96.6%
   u_bank[1..7].u_acc core_clk      414            15        96.5%   (each)
   u_peak             core_clk     3124           148        95.5%
   u_regs             cfg_clk      1630             4        99.8%
   u_core_reset       core_clk        0             2         0.0%
   u_cfg_reset        cfg_clk         0             2         0.0%
   total                          11336           513        95.7%
   487 clock gates (226 on core_clk, 261 on cfg_clk) drive 11336 flops

Release 1.0 gated 4,243 of 11,755 flops (36.1%) with 325 gates. The
crossbar keeps its 161 head registers free-running, since their load comes
from the pick logic, the slowest logic of the block.

Placed timing
-------------

``flow/place_timing.tcl`` on the placed databases, with placement
parasitics and ideal clocks, setup at the slow corner and hold at the fast
corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Run 29
   * - WNS at 7.519 ns
     - -0.527 ns
     - -0.295 ns
   * - TNS at 7.519 ns
     - -24.252 ns
     - -2.407 ns
   * - WNS at 7.246 ns
     - -0.800 ns
     - -0.568 ns
   * - TNS at 7.246 ns
     - -198.901 ns
     - -25.258 ns
   * - Hold WNS (before the tree and hold repair)
     - -0.367 ns
     - -0.363 ns
   * - Worst enable path into a clock gate, 7.519 ns
     - +1.569 ns
     - +1.903 ns

The worst paths of run 29 end at the crossbar's head registers, as in
release 1.0. With ideal clocks an enable is timed to the same edge as its
flops, so the lead of a gate's clock pin over its flops after the tree
(release 1.0's gated flops arrived about 0.25 ns early) still has to come
out of the enable slack of +1.903 ns, which leaves room. No enable was
moved in the RTL after this run.

The placement (``make reports``), flops colored by unit: vote generator
yellow, peak stage purple, banks blue, crossbar green, ingest red, edge
filter orange, register slave cyan.

.. image:: 29-trial-placement.png
   :width: 100%

Clock tree
----------

The tree step (``make FLOW_BUILD=build/r11/bragg_locator cts``) first
stopped in its pass that delays early gated branches:

.. code-block:: text

   Error: cts.tcl, 547 invalid command name "NULL"

The pass walks down from each gate through the tree's buffers to its flops,
and with most flops gated the tree builder now puts dummy loads below the
gates. A dummy load is a buffer with no output net, so the walk asked an
empty net for its pins. The walk now skips buffers whose output is
unconnected, and the step ran through in 403 s. Two trials of the step ran
beside it, each a copy of the script under ``build/`` (not committed): A
with ``-sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load``, and B
with every leaf buffer (one that drives no other tree buffer) swapped from
``sg13g2_buf_16`` to ``sg13g2_buf_4`` right after the tree is built, on 4
threads. Trial C is B with leaves of ``sg13g2_buf_8``. Figures on placement
estimates at the slow corner, from ``flow/clock_report.tcl``, and the tree
cells from ``flow/cell_kinds.tcl`` (buffers that drive a clock net, dummy
loads counted apart):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Run 29
     - Trial A
     - Trial B
     - Trial C
   * - ``core_clk`` insertion delay
     - 2.972 to 3.371 ns
     - 3.472 to 3.986 ns
     - 3.554 to 4.265 ns
     - 3.461 to 4.213 ns
     - 3.464 to 4.012 ns
   * - ``core_clk`` skew at the flops
     - 0.399 ns
     - 0.514 ns
     - 0.711 ns
     - 0.752 ns
     - 0.548 ns
   * - ``cfg_clk`` insertion delay, skew
     - 2.887 to 3.127 ns, 0.240 ns
     - 3.553 to 3.790 ns, 0.237 ns
     - 3.598 to 3.834 ns, 0.237 ns
     - 3.630 to 3.868 ns, 0.238 ns
     - 3.552 to 3.775 ns, 0.224 ns
   * - Tree buffers (``sg13g2_buf_16``)
     - 3,885 (3,847), 175,004 um2
     - 4,695 (4,669), 212,254 um2
     - 4,719 (4,287, and 395 ``sg13g2_buf_4``), 200,760 um2
     - 4,730 (1,864, and 2,805 ``sg13g2_buf_4``), 126,052 um2
     - 4,694 (1,864, and 2,821 ``sg13g2_buf_8``), 151,172 um2
   * - Dummy loads
     - 993
     - 859
     - 0
     - 859
     - 859
   * - Gates delayed by the balance pass
     - 2 of 65 on ``core_clk``
     - 10 of 226
     - 16 of 226
     - 13 of 226
     - 8 of 226
   * - Setup, hold after the step's repair
     - -0.002 ns, +0.046 ns
     - +0.225 ns, +0.016 ns
     - +0.184 ns, +0.025 ns
     - +0.114 ns, +0.007 ns
     - +0.191 ns, +0.015 ns
   * - Worst ``disk_*`` port register from the mean
     - +0.109 ns
     - +0.146 ns
     - +0.044 ns
     - -0.071 ns
     - -0.089 ns

Every macro clock stays ahead of its read data flops (by 0.64 to 1.06 ns in
run 29, since the read data register now sits behind its stage's gate).
With the gates as branch points the tree is 0.5 to 0.6 ns deeper and has 810
more buffers, nearly all ``sg13g2_buf_16``, which the release 1.0 tree step
picks for every level. Trial A's clustering buffer replaced only 395 of
them and, with no dummy loads, raised the skew by 0.2 ns. Trial B's 2,736
leaf buffers of ``sg13g2_buf_4`` take 86,000 um2 out of the tree and raise
the skew by 0.24 ns, which the step's repair answered with 0.11 ns less
setup slack. Trial C's leaves of ``sg13g2_buf_8`` take 61,000 um2 out of
the tree for 34 ps more skew and 34 ps less setup slack after the repair,
and keep most of B's saving. The register clock pins' slew at the typical
corner, on placement estimates, is 63.5 ps at worst in release 1.0's tree,
but one pin of run 29's tree, ``u_bank[1].u_acc.s1_kind[1]``, reads
169.1 ps, and 194.7 ps with trial C's leaves, against sign-off's 150 ps. Its
leaf buffer, below bank 1's stage 1 gate, drives 6 flops spread over a box
of 1,008 um half-perimeter. The next leaves by slew are of the same kind:
174 ps on a leaf of the crossbar's first slot gate of bank 0 (683 um) and
138 ps on bank 1's stage 1 gate again (770 um). The flops of one gate are
thus spread far apart by the placer, and the tree below the gate does not
follow them, so the gates' flops must be held together, or the gates split
by place, before the tree step, as the plan asks for gates in both bands. The tree step now sizes every leaf buffer to ``sg13g2_buf_8`` after
the tree is built (commit after this run), and its tree is routed in the
next run.

Power estimate
--------------

Sign-off's power check needs extracted wires, and a run of it on the tree
step's database stopped at its extraction (``extraction found no routed
net``) after its gate-level run of the acceptance workload had written the
activity of every pin. ``flow/power_estimate.tcl`` reads that activity into
OpenSTA with the typical corner and the placement's wire estimates, and
reports power by group. On release 1.0's tree step database, with the
activity of its own netlist, it reads within 1% of sign-off's figures on
run 21's routed database, so the estimate is taken as a guide to release
1.1's power, not as its measurement:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.0, sign-off, run 21
     - Release 1.0, estimate at the tree
     - Run 29, estimate at the tree
     - Trial A
     - Trial B
     - Trial C
   * - Clock
     - 65.39
     - 66.1
     - 42.0
     - 37.2
     - 30.3
     - 34.2
   * - Sequential
     - 49.82
     - 49.9
     - 23.3
     - 23.2
     - 23.1
     - 23.2
   * - Combinational
     - 8.82
     - 8.9
     - 7.6
     - 7.7
     - 7.6
     - 7.6
   * - Macro
     - 16.03
     - 16.0
     - 16.0
     - 16.0
     - 16.0
     - 16.0
   * - Total
     - 140.06
     - 141.0
     - 88.9
     - 84.0
     - 77.0
     - 81.1

The flops' internal power halves, because most of them are clocked only
when they load, and the tree below a closed gate stops. On these estimates
release 1.1 lies about 37% below release 1.0 at 133 MHz, under the goal of
105 mW, before the tree's buffers are chosen by level and load. The figure
at 138 MHz is not estimated.

Route
-----

Run 29's database with its first tree (leaves of ``sg13g2_buf_16``, before
the leaf sizing was committed) went on to the route stage (``make
FLOW_BUILD=build/r11/bragg_locator route``), which took 5,091 s (release
1.0: 5,178 s). Against release 1.0's route stage of run 21:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Run 29
   * - Metal2, Metal3 usage
     - 61.29%, 60.62%
     - 56.48%, 55.44%
   * - Metal4, Metal5 usage
     - 22.33%, 17.87%
     - 19.99%, 15.83%
   * - Overflow
     - 0
     - 0
   * - Setup, hold on the global routes before repair
     - -1.447 ns, -0.305 ns
     - -0.371 ns, -0.086 ns
   * - Setup, hold after the repair on the global routes
     - +0.215 ns, +0.051 ns
     - +0.292 ns, +0.050 ns
   * - Router violations after iterations 0 and 1
     - 27,691, 5,655
     - 28,135, 5,131
   * - Router violations and antenna nets at the end of the stage
     - 0, 0
     - 0, 0 (12 antenna nets after the first detailed route, repaired)

Not run
-------

Extraction, the repair round, sign-off and the 138 MHz rounds were not run
on release 1.1, so it has no measured power or sign-off figure yet. The
committed tree step (leaves of ``sg13g2_buf_8``) has not been routed. Gate-level simulation, equivalence and
the mutation check of sign-off were not run on this netlist; the mutation
check ran on the RTL of each unit alone beside release 1.0's other units,
with the same two survivors as release 1.0.
