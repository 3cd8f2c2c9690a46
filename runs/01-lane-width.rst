Run 01: first synthesis and the vote lane width
===============================================

The full RTL was synthesized at each allowed width of ``VOTE_LANES`` with the
flow's synthesis script (``flow/synth.tcl``, slow corner, delay-oriented ABC
script), and the testbench's ``workload`` and ``disk_ring`` runs were built at
the same widths. The width is the one nearest 32,000 logic cells whose
workload stays under 4,500 cycles a frame.

.. list-table::
   :header-rows: 1

   * - ``VOTE_LANES``
     - Cells (Yosys)
     - Flops
     - Cell area (um2, no macros)
     - ``workload`` worst frame
     - ``disk_ring`` worst frame
   * - 8
     - 69,851
     - 11,245
     - 1,062,800
     - 4,096
     - 4,168
   * - 12
     - 76,088
     - 11,646
     - 1,134,600
     - 4,096
     - 4,142
   * - 16
     - 84,010
     - 11,906
     - 1,213,200
     - 4,096
     - not run

All three widths meet the workload limit, so the width is 8. The 16-lane row
comes from an RTL two revisions older in the peak stage than the other two
rows, so its count is indicative only.

Sign-off's size check on the 8-lane netlist reads::

    pass cells: 69835 cells (at most 96000), buffers and ties aside; 64000 planned
    figures: synth_cells=69841 logic_cells=69835 registers=11245

Beside the 69,835 logic cells the netlist holds 4 buffers, 2 tie cells (one
of each kind, fanned out later by tie repair), 322 clock gates and 10 macros.
Hold cells and the clock tree come later and are counted in the placement and
routing records.

Findings
--------

The logic is 2.2 times the planned 32,000 cells. It is within the
specification's ceiling (96,000 logic cells for a planned size of 64,000),
but it sets the outline, because the cell area is about 1.06 mm2 before scan
against the 0.56 to 0.64 mm2 that was planned. The largest contributors,
counted on the units alone, are the peak stage (about 20,700 cells, with its
26 comparisons for each of 8 points and 1,472 flops of window and row
storage), the eight bank pipelines (1,730 cells each), the vote generator
(7,250 cells at 8 lanes) and the crossbar (6,950 at 8 lanes). Every register
has a synchronous reset, which costs about one gate for each of the 11,245
flops.
