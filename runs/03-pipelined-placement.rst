Run 03: placement after pipelining
==================================

Run 02 left 832 failing endpoints in the crossbar, the peak stage and the
vote generator, and a core reset net that repair had buffered as a chain of
small buffers. The RTL of commit ``16f983d`` changes the following:

- The crossbar decodes its lanes (bank, address, same-word matrix, leaders,
  increments) before the head register and registers the ownership check.
  An ownership result can only go stale toward "not owned", because a ring
  row that a waiting vote may use is cleared only after that vote's own row
  marker has passed. An assertion in the RTL checks in every bench run that
  no word is pushed for a row whose owner does not match.
- The peak stage registers its suppression tests before the pick, counts
  frames in two halves, and reads the record FIFO through a one-hot pointer.
- The vote generator keeps its FIFO head in a register loaded through a
  rotating one-hot select. Sobel registers its tangent comparisons in a new
  stage. The register slave decodes reads from an address captured when
  ``ARVALID`` is first seen.
- The banks and the peak stage drive their wide data registers from local
  copies of the core reset.

The flow and its settings are unchanged from run 02.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - Cells after synthesis (with macros)
     - 69,851
     - 70,969
   * - Core
     - 2,701.44 x 1,689.66 um
     - 2,718.24 x 1,701.00 um
   * - Starting utilization
     - 47.95%
     - 47.9%
   * - Setup WNS, TNS (slow corner)
     - -2.356 ns, -1,006 ns
     - -0.017 ns, -0.043 ns
   * - Hold WNS before the tree (fast corner)
     - -0.386 ns
     - -0.346 ns, all on macro inputs
   * - Workload, disk-ring worst frame (cycles)
     - 4,096, 4,178
     - 4,096, 4,178

The worst remaining path runs from the crossbar's head lane valid bits to a
bank credit flag:

.. code-block:: text

   Startpoint: u_xbar.head_lane_valid[0]$_SDFFE_PN0P_
   Endpoint: u_xbar.credit_one[3]$_SDFF_PN1_
                                        -0.017   slack (VIOLATED)

This is inside the placement bound of 5% of the period (-0.376 ns). The
crossbar (34 endpoints) and the peak stage (98 endpoints) still have less than
the 0.3 ns margin that the 138 MHz ECO wants, and the setup repair after the
clock tree is expected to take most of it.

The hold misses are all on macro inputs (``B_DIN`` and ``A_ADDR``, up to
-0.14 ns after this placement), which hold repair after the clock tree must
buffer.

Not run
-------

The clock tree and later stages were not run on this database. The flow
stages after placement were run once on the run 02 database only, as the
first pass of the back end.
