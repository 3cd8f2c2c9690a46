Runs
====

One row for each run that decided something. Slack is at the slow corner
(setup) and the fast corner (hold), in ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2, cells)
   * - 01 lane width
     - ``dbb6d77``
     - Synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,062,838
   * - 02 first placement
     - ``9fa4e71``
     - Placement
     - -2.356
     - -1,006
     - -0.386 (before the tree)
     - 0
     - not run
     - 1,226,157 with scan flops
   * - 03 pipelined placement
     - ``16f983d``
     - Placement
     - -0.017
     - -0.043
     - -0.346 (before the tree)
     - 
     - not run
     - 70,969 cells after synthesis
   * - 04 first back-end pass
     - ``9fa4e71``
     - Detailed route, not finished
     - -2.562 (global route)
     - -1,468
     - -0.270 (global route)
     - 0
     - 26,818 router violations after the first iteration
     - 104,951 instances after the tree
