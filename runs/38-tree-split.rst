Run 38: split tree roots on run 37's placement
==============================================

Run 38 is ``make final`` at commit ``c2e3164`` in a fresh clone whose
synthesis, floorplan, grid and placement stages were copied from run 37's
build folder, so that the flow ran again from the tree step with the step
that splits tree buffers over the kit's fanout limit of 8.

.. code-block:: text

   Split clkbuf_0_u_sobel.u_window_gate.gated_clk_place2: 16 loads, 8 to clkbuf_0_u_sobel.u_window_gate.gated_clk_place2_split0
   Split clkbuf_0_u_peak.disk_clk: 16 loads, 8 to clkbuf_0_u_peak.disk_clk_split1
   Tree buffers over a fanout of 8: 2 copies added

The tree step read +0.100 ns of setup and +0.048 ns of hold on the
estimates, as in run 37. Detailed routing ended with 0 violations, the
repair stage's clock balance moved no branch, and the repair read +0.338 ns
of setup and +0.050 ns of hold on its own loads. A count of every buffer on
a clock net in the final database, by the same script that found run 37's
two roots, found none over 8 loads.

Sign-off's ``parasitics`` and ``electrical`` checks alone, run on this
base, pass (28 of 29 items, the 29th asking to remove the pending row of
the base's fanout miss, which this commit removes):

.. code-block:: text

   FAIL  electrical   28 of 29 items passed, 192 s
           fail pending/*: nothing fails under the pending row bragg_locator:electrical: remove the row
   PASS  parasitics   3 of 3 items passed, 194 s

What was not run
----------------

The other sign-off checks, the 138 MHz revision's ECO round, the views and
the project's own checks were not run on this layout. Release 1.3 still needs one
``make signoff`` from an empty build folder.
