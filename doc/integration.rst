Bragg-disk locator integration notes
====================================

The block is hardened as one flat macro with its own supply grid up to
TopMetal1. This page lists what the chip must provide and what it can expect
at the block's edges. The port behaviour is in *Bragg-disk locator
interface*, and the floorplan and budgets are derived in *Bragg-disk locator
plan*.

Outline and pins
----------------

The core is 2,718.24 x 1,701.00 um (run 03), inside a die margin of 10.08 um
east and west and 11.34 um north and south. The outline is not frozen yet,
because the RTL is not frozen. Pins sit on Metal2 and Metal4 on the north and
south edges and on Metal3 on the east and west edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Neighbor
   * - West
     - ``px_valid``, ``px_ready``, ``px_data[31:0]``, ``px_sof``, ``px_eor``
     - Readout front end
   * - East
     - ``disk_valid``, ``disk_ready``, ``disk_data[63:0]``
     - Output packer
   * - South, in the gap between ``u_line[1]`` and ``u_bank[2]``
     - ``s_axi_*``, ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``
     - Control bus
   * - North, in the gap between ``u_line[0]`` and ``u_bank[0]``
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - Test controller

Clocks and resets
-----------------

``cfg_clk`` must run at exactly half the frequency of ``core_clk`` with its
rising edges aligned to every other rising edge of ``core_clk`` at the block
pins. The block times the two clocks together and has no synchronizer
between them, so the chip must balance the two clock inputs to each other as
it balances any pair of related clocks. The AXI4-Lite pins are timed against
``cfg_clk``.

Both resets are asynchronous active-low pins, synchronized inside the block.
Hold ``core_rst_n`` low for at least 4 ``core_clk`` cycles and ``cfg_rst_n``
for at least 4 ``cfg_clk`` cycles. In ``test_mode`` the synchronizers are
bypassed, and the tester must change the reset pins away from the clock
edges as it changes any other input.

The block's own clock trees give these insertion delays from the clock pins
to the registers (run 07, extracted). The mean is the arrival that the port
budgets count from.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner, mean and range (ns)
     - Fast corner, mean and range (ns)
   * - ``core_clk``
     - 2.193, 1.993 to 2.542
     - 0.965, 0.879 to 1.114
   * - ``cfg_clk``
     - 2.939, 2.799 to 3.112
     - 1.284, 1.222 to 1.360

Note that ``cfg_clk`` reaches its registers 0.75 ns after ``core_clk`` at the
slow corner. The block times the paths between the two clocks with these
trees, so the chip must only keep its two clock inputs aligned.

Port budgets
------------

Port delays are counted from the mean clock arrival at the block's registers.
The chip's clock tree must be balanced to that mean.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``px_*``
     - ``core_clk``
     - 65% of the period
     - 65% of the period
   * - ``disk_*``
     - ``core_clk``
     - 45%
     - 45%
   * - ``s_axi_*``
     - ``cfg_clk``
     - 50%
     - 50%

Every input is assumed to be driven by an ``sg13g2_buf_4``, and every output
to see 20 fF.

Power
-----

The block's supply pins are the TopMetal1 stripes of ``VDD`` and ``VSS``,
4 um wide at a pitch of 75.6 um, running north to south over the whole core.
The block draws nothing on TopMetal2, which belongs to the chip. The chip's
TopMetal2 straps must cross the TopMetal1 stripes and join them with vias.
The static drop is analyzed with the block fed only where such straps would
cross its stripes: straps running east to west, alternating ``VDD`` and
``VSS`` at a pitch of 100 um, so that each net is fed every 200 um along each
of its stripes. A denser chip grid only lowers the drop. The specification
allows 2% of the supply on each rail for the block and the chip together.
The block takes 1.5% of it, which its sign-off configuration sets as a goal
on the measured drop, and leaves 0.5% for the chip's TopMetal2 grid down to
the crossings.
