Run 34: clock balance on the extracted routing, trials on run 33's routing
==========================================================================

Run 34 tried ``flow/clock_balance.tcl`` twice on the routed base database
of run 33 (``route/route.odb`` and its extraction, from commit ``80b80c1``).
Each trial ran the base's repair stage (``eco/round.tcl`` with
``ECO_CLOCK_BALANCE=1``, the base's constraints and the 0.3 ns margin, 12
threads), ``flow/final.tcl`` and ``flow/clock_report.tcl`` at both corners
on the result, by hand outside ``make``, in a scratch folder. Nothing else
was run on the trials' databases: no sign-off run, no views.

Cause
-----

Run 33's own clock reports failed on two branches of the tree. The tree
step (``flow/cts.tcl``) hangs the macros and delays the gates and leaves on
placement estimates, and on run 33's layout the extraction read branches
from 0.47 ns earlier to 0.16 ns later than those estimates. Traced pin by
pin at the slow corner (``cts/cts.odb`` estimated against ``final/final.odb``
extracted):

- The tree's east half reaches the flops south of the center pair through
  ``clkbuf_2_2_0_core_clk`` (2,038, 1,013 um, north of bank 5) and
  ``clkbuf_2_2_1_core_clk`` (2,039, 703 um, south of bank 7). The estimate
  draws that wire straight through both macros (0.17 ns to the next
  buffer's input); the route goes round them, 0.269 pF, 0.35 ns.
- The west half, with no such detour, arrived 0.3 to 0.4 ns earlier
  extracted than estimated (``clkbuf_leaf_267_core_clk``: 2.960 ns
  estimated, 2.551 ns extracted).

The 32 ``disk_data`` registers behind ``u_peak.u_disk_gate.u_cell`` (east,
with one balance buffer ahead of the gate) thus arrived +0.342 ns from the
mean at the slow corner, and bank 2's macro, tapped on the east half while
its earliest read data flops hang on the west half, came 0.159 ns after
them.

Trials
------

Both trials moved the same port branches: ``clkbuf_balance_13_0`` (the 32
``disk_data`` registers) from ``clknet_leaf_205_core_clk`` to
``clknet_leaf_179_core_clk``, ``clkbuf_balance_12_0`` (17 ``px_*``
registers) by one leaf, and the ``px_ready`` and
``u_ingest.capture_valid`` flops (0.219 ns early) to nets nearer the mean.
They moved the taps of banks 0, 2, 4, 6 and 7, whose leads were under
0.10 ns at one corner at least.

The first trial chose each new net on the arrival at its driver's output.
Bank 7's tap moved to ``clknet_5_20_0_core_clk_regs``, whose driver stands
north of the center pair (2,201, 1,011 um) and whose pins south of it
arrived 0.33 ns later than the driver's output. Every other branch passed:

.. code-block:: text

   disk_*: worst register disk_data\[22\]$_SDFFE_PN0P_ at +0.136 ns, limit 0.300 ns
   FAIL u_bank\[7\].u_acc.u_sram.u_macro: clock at 3.709 ns, read data flops from 3.708 ns
   FAIL u_bank\[7\].u_acc.u_sram.u_macro: clock at 1.746 ns, read data flops from 1.742 ns

The step now reads the arrival at the new net's pin nearest the branch
input. On the first trial's layout, the new wires from those pins added
0.01 to 0.04 ns a millimetre extracted, under the step's allowance of 0.15
ns (slow) and 0.08 ns (fast). The second trial, with the step of commit
``e1b201a``, moved bank 7 to ``delaynet_87_core_clk`` (511 um) and passed
every check at both corners:

.. code-block:: text

   slow: core_clk: insertion delay 3.193 to 4.799 ns, mean 3.542 ns, skew 1.606 ns
   slow: px_*: worst register u_ingest.capture_beat\[12\]$_SDFF_PN0_ at -0.128 ns, limit 0.300 ns
   slow: disk_*: worst register disk_data\[22\]$_SDFFE_PN0P_ at +0.133 ns, limit 0.300 ns
   fast: px_*: worst register u_ingest.capture_beat\[12\]$_SDFF_PN0_ at -0.097 ns, limit 0.300 ns
   fast: disk_*: worst register disk_valid$_SDFF_PN0_ at -0.069 ns, limit 0.300 ns
   Clock checks passed at the slow corner
   Clock checks passed at the fast corner

Macro clock leads over the earliest read data flop, second trial, in ns:

.. list-table::
   :header-rows: 1

   * - Macro
     - Run 33, slow
     - Run 33, fast
     - Trial 2, slow
     - Trial 2, fast
   * - bank 0
     - 0.256
     - 0.073
     - 0.523
     - 0.222
   * - bank 1
     - 0.561
     - 0.235
     - 0.561
     - 0.235
   * - bank 2
     - -0.159
     - -0.141
     - 0.516
     - 0.222
   * - bank 3
     - 0.513
     - 0.218
     - 0.512
     - 0.218
   * - bank 4
     - 0.202
     - 0.048
     - 0.424
     - 0.217
   * - bank 5
     - 0.346
     - 0.147
     - 0.345
     - 0.146
   * - bank 6
     - 0.021
     - -0.093
     - 0.530
     - 0.202
   * - bank 7
     - 0.230
     - 0.077
     - 0.541
     - 0.216
   * - line 0
     - 0.369
     - 0.151
     - 0.371
     - 0.151
   * - line 1
     - 0.375
     - 0.124
     - 0.375
     - 0.124

The repair that follows the step read +0.312 ns of setup and +0.050 ns of
hold on its own loads (run 33's repair: +0.312 ns), and changed 23 cells
by size, added 157 and moved 12. The step leaves the trees' skew as it was
(1.606 ns at the slow corner over all ``core_clk`` flops, run 33 1.605 ns);
the own clock report sets no limit on it, and sign-off's ``clocks`` check
passed on run 33.

Run 35 builds the release from an empty build folder at commit
``e1b201a``.
