Run 02: first placement of the full design
==========================================

The 8-lane RTL of commit ``9fa4e71`` was taken through synthesis, floorplan,
grid, scan replacement, global placement, scan stitching and placement repair
(``make place``, 8 threads). Timing is read at the slow corner with ideal
clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis (with macros)
     - 69,851
   * - Flops, clock gates
     - 11,245, 322
   * - Standard cell area, plain flops and scan flops
     - 1,062,838 um2, 1,226,157 um2
   * - Core, die
     - 2,701.44 x 1,689.66 um, 2,721.60 x 1,712.34 um
   * - Starting utilization (cells with scan flops plus macros)
     - 47.95%
   * - Row gaps (north and south rows)
     - 296.47 um each
   * - Scan chains
     - 7 on ``core_clk`` (1,374 to 1,375 flops), 1 on ``cfg_clk`` (1,626)
   * - Tie cells after tie repair
     - 13,795
   * - Setup WNS, TNS, failing endpoints
     - -2.356 ns, -1,006 ns, 832
   * - Hold WNS at the fast corner before the tree
     - -0.386 ns, 153 endpoints, all on macro inputs
   * - Global route after placement
     - 0 overflow, Metal2 57%, Metal3 55%, Metal4 22%, Metal5 15%

The placement keeps the planned regions: the ingest and line buffers at the
west, the register slave in the north-west corner, the crossbar at the west
end of the center pair and the bank pipelines along their macros. The
placement picture in the README is this run's.

Cause
-----

The failing endpoints lie in three units:

.. code-block:: text

   MOD u_xbar      worst -2.736902 count 296
   MOD u_vote_gen  worst -2.393195 count 92
   MOD u_peak      worst -2.226953 count 393
   MOD u_bank[0]   worst -1.161902 count 47
   MOD u_sobel     worst -0.736800 count 28
   MOD u_ingest    worst -0.428881 count 21

The worst crossbar path runs from the skid buffer's head register through the
lane compares, the owner lookup of every lane, the two picks per bank and the
head-done decision back into the head register, 50 cells and 9.3 ns. The vote
generator's worst path starts at the FIFO read pointer (fanout 779 before
buffering) and runs through the 48-to-1 head multiplexer. The peak stage's
paths run through enables with fanouts of 524 and 192. These are RTL
structure, not placement, and are being pipelined in the RTL.

Every pixel, disk and AXI port path meets its budget. The AXI read path has the
least margin (+0.33 ns on ``cfg_clk``).

Not run
-------

The clock tree, routing and later stages were not run on this database.
Starting utilization does not count the 13,795 tie cells, which tie the reset
pins of the flops (every flop of the kit has one) and the macros' unused pins.
