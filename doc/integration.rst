Bragg-disk locator integration notes
====================================

The block is hardened as one flat macro with its own supply grid up to
TopMetal1. It comes in two revisions with the same pins, outline, macros,
grid and clock trees: ``bragg_locator`` at 133 MHz, and
``bragg_locator-eco138`` at 138 MHz, which is made from the routed database of
the first by timing ECO rounds. This page lists what the chip must provide
and what it can expect at the block's edges. The port behaviour is in
*Bragg-disk locator interface*, and the floorplan and budgets are derived in
*Bragg-disk locator plan*.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``core_clk``
     - ``cfg_clk``
     - Database
     - Functional constraints
     - Views
   * - ``bragg_locator``
     - 7.519 ns (133 MHz)
     - 15.038 ns
     - ``build/bragg_locator/final/final.odb``
     - ``constraints/func.sdc``
     - ``make views``, in ``build/bragg_locator/views``
   * - ``bragg_locator-eco138``
     - 7.246 ns (138 MHz)
     - 14.492 ns
     - ``build/bragg_locator-eco138/final/final.odb``
     - ``constraints/eco138/func.sdc``
     - ``make views-eco138``, in ``build/bragg_locator-eco138/views``

Both revisions use ``constraints/shift.sdc`` and ``constraints/capture.sdc``
for the scan modes, at 25 MHz. ``make views`` writes the views of both
revisions, and ``make views-base`` those of the base alone.

Outline and pins
----------------

The die is 2,738.40 x 1,723.68 um. The core is 2,718.24 x 1,701.00 um with
its origin at (10.08, 11.34) um, so the margin is 10.08 um east and west and
11.34 um north and south. The outline is frozen with the RTL, and the ECO
rounds keep the ports, the pins and their order, and the outline. Pins sit on
Metal2 and Metal4 on the north and south edges and on Metal3 on the east and
west edges.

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
edges as it changes any other input. Inside the block the path from each
reset pin to its synchronizer is bounded to 3.0 ns.

The block's own clock trees give these insertion delays from the clock pins
to the register and macro clock pins. They come from sign-off's timing of
run 21 with sign-off's extracted parasitics, counted from the edge at the pin
with the slew that an ``sg13g2_buf_4`` gives there. The earliest and latest
figures carry the 5% derates. The mean is the arrival that the port budgets
count from, and it leaves out the macros. With the delay of the
``sg13g2_buf_4`` ahead of the pin counted in, as the sign-off configuration
counts it, the mean of ``core_clk`` is 0.091 ns later at the slow corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner, mean and range (ns)
     - Typical corner, mean and range (ns)
     - Fast corner, mean and range (ns)
   * - ``core_clk``
     - 2.752, 1.771 to 3.277
     - 1.787, 1.129 to 2.197
     - 1.254, 0.782 to 1.591
   * - ``cfg_clk``
     - 2.772, 2.545 to 3.102
     - 1.764, 1.620 to 1.967
     - 1.219, 1.118 to 1.368

The range of ``core_clk`` includes the macros, which are clocked ahead of
their read data flops. ``cfg_clk`` reaches its registers 0.02 ns after
``core_clk`` at the slow corner and 0.02 to 0.04 ns before it at the typical
and fast corners. The block times the paths between the two clocks with
these trees, so the chip
must only keep its two clock inputs aligned.

The ECO round keeps the clock trees of the base. For the ECO revision of
run 23, ``make check-views-eco138`` read the same means within 0.3 ps, and
its Liberty views' clock tree arcs give the same ranges within 3 ps (the
largest difference: ``cfg_clk`` from 2.547 ns at the slow corner, where the
base's starts at 2.545 ns).

Port budgets
------------

Port delays are counted from the mean clock arrival at the block's registers.
The chip's clock tree must be balanced to that mean. The table gives the
share of the period that the chip may take outside the block, as input delay
before the block's inputs and as output delay after its outputs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Share of the period
     - 133 MHz
     - 138 MHz
   * - ``px_*``
     - ``core_clk``
     - 65%
     - 4.887 ns
     - 4.710 ns
   * - ``disk_*``
     - ``core_clk``
     - 45%
     - 3.384 ns
     - 3.261 ns
   * - ``s_axi_*``
     - ``cfg_clk``
     - 50%
     - 7.519 ns
     - 7.246 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 50%
     - 3.760 ns
     - 3.623 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - 50%
     - 7.519 ns
     - 7.246 ns

Every input is assumed to be driven by an ``sg13g2_buf_4``, and every output
to see 20 fF. The minimum input and output delay is 0 in every case. The
setup uncertainty is 0.226 ns on ``core_clk`` and 0.452 ns on ``cfg_clk`` in
both revisions, and the hold uncertainty 0.05 ns.

Timing views
------------

``make views`` writes the views of both revisions, ``make views-base`` those
of the base revision, and ``make views-eco138`` those of the ECO revision,
from its database and constraints. The Liberty views are written with the
functional constraints.
Each corner and mode is written in an OpenROAD session of its own, with one
corner loaded, because several loaded corners mix their clock-to-output
figures. The Liberty views have the library names ``bragg_locator_CORNER``
and ``bragg_locator_eco138_CORNER``, and the cell ``bragg_locator`` in both.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bragg_locator.gds``, ``bragg_locator.lef``, ``bragg_locator.v``
     - Layout, abstract and netlist
   * - ``bragg_locator_CORNER.lib``
     - Timing model at the slow, typical and fast corner
   * - ``bragg_locator_CORNER.spef``
     - Extracted parasitics at that corner
   * - ``bragg_locator_MODE_CORNER.sdc``
     - The constraints of the ``func``, ``shift`` and ``capture`` mode as
       the timer holds them at that corner

The parasitics are extracted as sign-off extracts them: the kit's rules, the
via resistances of the technology LEF, and 1.12 and 0.88 times the nominal
capacitance at the slow and fast corners. The SDC views differ between
corners only in the register that each port delay counts from, which is the
one nearest the mean arrival at that corner. Run 26 compared the views
of runs 21 and 23 with sign-off's own files. The SPEF views equal sign-off's
parasitics of the same databases at all three corners, apart from the date
line. The SDC views of every mode and corner equal the constraints that
sign-off's timing holds (its ``effective.sdc``), apart from the unit of the
port loads (0.02 pF against 20 fF).

The Liberty views are made by ``write_timing_model`` and corrected in three
ways, and you should time them as follows:

- Every arc counts from the edge at the block's pin, with the slew that an
  ``sg13g2_buf_4`` gives there. The chip's timing adds the delay of its own
  driver ahead of each pin.
- Setup and hold at the inputs include the block's 5% derates, and the clock
  uncertainty is left to the chip. Time them as they stand, with no derate
  on checks.
- Clock to output and the clock tree arcs are nominal. The chip's 5% derates
  on cell delays then give the block's late and early figures. The view has
  one clock-to-output table for both, so the early figure holds only if the
  chip derates the block's arcs as the specification asks.

The output tables are timed at each load on freshly read parasitics, because
the timer otherwise keeps the constraints' 20 fF in every entry. The setup
arcs of ``core_rst_n`` and ``cfg_rst_n`` come from the timer and mean little
for an asynchronous input. The block needs only the reset pulse width given
above.

Comparison with sign-off's timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` compares each Liberty view with sign-off's timing at the
same corner: the routed database, sign-off's extracted parasitics from
``VIEW_SIGNOFF`` (``build/signoff/full`` by default), and the functional
constraints and libraries that sign-off's timing read. It checks first that
the sign-off run timed the same database. The sign-off timing is measured
from the pins as described above. Setup and hold are compared as they stand.
Clock to output is read from the table at the constraints' load of 20 fF and
compared, after the late and early derates, with the late and early
arrivals. The minimum and maximum clock tree arcs are compared, after the
derates, with the earliest and latest arrival at any register or macro clock
pin. The check fails on any figure more than 0.005 ns away, on an arc that
only one side has, and on a missing file, an unread line or a failed session.
Output transitions and pin capacitances are not compared.

The views of run 21 gave this table against sign-off's run of the same
database (``make check-views``, run by ``make signoff``). Every figure
passed. Run 21 passes sign-off at 133 MHz and every project check, and
these are the base's views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Arcs
     - Slow, largest difference (ns)
     - Typical
     - Fast
   * - Setup at the inputs
     - 204
     - 0.0000
     - 0.0000
     - 0.0000
   * - Hold at the inputs
     - 200
     - 0.0000
     - 0.0000
     - 0.0000
   * - Clock to output, late
     - 226
     - -0.0011
     - -0.0009
     - -0.0009
   * - Clock to output, early
     - 226
     - -0.0010
     - -0.0008
     - -0.0008
   * - Earliest clock tree arrival
     - 4
     - 0.0000
     - 0.0000
     - 0.0000
   * - Latest clock tree arrival
     - 4
     - 0.0000
     - 0.0000
     - 0.0000

The largest clock-to-output differences, on ``disk_data[60]`` at the slow
corner and ``disk_data[55]`` at the others, come from reading the table
between its load points. Setup,
hold and the output tables are measured by ``flow/views.tcl`` in the same
way as the check measures them, so for these the check guards against views
of another database, corner or extraction and against a changed file more
than it measures them independently. The clock tree arcs come from
``write_timing_model`` alone. ``make check-views-fault`` moves the rising setup of
``px_valid`` in a copy of the slow view by 0.1 ns and passes only if the
check then fails on that arc.

For the ECO revision, ``make check-views-eco138`` compares its views with
the sign-off run in ``build/signoff/eco138``. On run 23 every figure passed,
with the same largest differences as the base's to 0.1 ps: setup, hold and
the clock tree arcs within 0.05 ps, clock to output -0.0011 ns late and
-0.0010 ns early at the slow corner, -0.0009 and -0.0008 ns at the others.

Power
-----

The block's supply pins are the TopMetal1 stripes of ``VDD`` and ``VSS``,
4 um wide at a pitch of 75.6 um, running north to south over the whole core.
The ECO rounds keep TopVia1 and TopMetal1 unchanged, so both revisions have
the same supply pins. Nothing of the block is drawn on TopMetal2, which
belongs to the chip.

The chip's TopMetal2 straps must cross the TopMetal1 stripes and join them
with vias. The static drop is analyzed with the block fed only where such
straps would cross its stripes: straps running east to west, alternating
``VDD`` and ``VSS`` at a pitch of 100 um, with ``VDD`` at y = 50, 250, ...,
1,650 um and ``VSS`` at y = 150, 350, ..., 1,550 um, counted from the
die's lower left corner. Each net is thus fed every 200 um along each of its stripes, at
324 points for ``VDD`` and 288 for ``VSS``. The chip must keep at least
these straps above the block, at these heights or denser. A denser chip grid
only lowers the drop. The rest of TopMetal2 above the block is free for the
chip.

The block's rows hold the kit's filler cells and no decoupling cells. The
block brings no decoupling capacitance of its own, so the chip's supply
decoupling must also cover the block's current. The block holds no metal fill
either, and sign-off's DRC did not check density. You should run the chip's
metal fill and its density check over the block.

The specification allows 2% of the supply on each rail for the block and the
chip together. The block takes 1.5% of it, which its sign-off configuration
sets as a goal on the measured drop, and leaves 0.5% for the chip's TopMetal2
grid down to the crossings. Run 21 measured 0.35% on ``VDD`` and 0.29% on
``VSS``; the ECO revision of run 23, at 138 MHz, 0.36% and 0.30%, against
the same goal and feed points.

Release 1.1
-----------

Release 1.1, which gates the clocks of nearly every register, is a drop-in
release of the same block: the outline, the pins and their order, the macro
places and the supply grid are those of release 1.0, and the views of this
page keep their names. Run 31 built both revisions from an empty build
folder and signed them off, and wrote the views of both, each corner and
mode in an OpenROAD session of its own, and compared them with that run's
sign-off timing (``make check-views`` and ``make check-views-eco138``). Run
32 ran its release runs (``make release``) at commit ``a5a7964`` and both
passed. What you will see differ:

- ``disk_data`` holds its last record while ``disk_valid`` is low, where
  release 1.0 showed the head of its record FIFO. Both carry no record
  there.
- The clock trees run through 1,191 clock gates and are deeper. From ``make
  clock-report`` on run 31's final database (run 30's, byte for byte), with sign-off's extraction and
  without the derates, ``core_clk`` reaches its flops 3.269 to 3.803 ns
  after its pin at the slow corner (mean 3.501 ns) and 1.437 to 1.708 ns at
  the fast corner (mean 1.560 ns), and ``cfg_clk`` 3.525 to 3.779 ns (mean
  3.586 ns) and 1.545 to 1.648 ns (mean 1.569 ns). The mean arrival of
  ``core_clk`` that the port budgets count from, as sign-off reads it with
  the derates and the input driver, is 3.334 ns at the slow corner
  (release 1.0: 2.843 ns); take the figures from the new Liberty views.
- Every macro clock comes ahead of its read data flops at both corners. The
  thinnest lead is bank 0's, 31 ps at the fast corner and 122 ps at the slow
  corner; bank 7's is 167 ps at the fast corner (release 1.0: 37 ps).
- The power at 133 MHz on the acceptance workload at the typical corner is
  87.34 mW by sign-off's measurement in run 31, against release 1.0's
  140.06 mW, and 90.65 mW at 138 MHz, against 145.36 mW. The static drop
  is 0.24% at 133 MHz and 0.25% at 138 MHz on the worse rail, with the
  same feed points.

Release 1.3
-----------

Release 1.3 repairs one fault of release 1.2's ingest and is a drop-in
release of the same block: the outline, the pins and their order, the macro
places and the supply grid are release 1.0's, and the views of this page
keep their names. Run 39 built both revisions from an empty build folder at
commit ``3775b11``, signed them off, wrote the views of both and compared
them with that run's sign-off timing (largest difference 0.8 ps on both).
What you will see differ:

- A frame whose ``px_sof`` beat the port has taken while the block's edge
  FIFO is full waits inside the block. A register reset during that wait
  meets the frame as *Bragg-disk locator interface*, section Resets,
  counts it, so the frame reports ``SETTINGS_RESET`` in its frame-end
  record and in ``STATUS``. Release 1.2 ran such a frame with the reset
  settings and reported no ``SETTINGS_RESET``, so its records were missing
  without notice.
- The clock trees were built again on the new placement, with no clock
  buffer over 8 loads. From ``make clock-report`` on run 39's final
  database, with sign-off's extraction and without the derates,
  ``core_clk`` reaches its flops 3.252 to 3.676 ns after its pin at the
  slow corner (mean 3.385 ns) and 1.458 to 1.637 ns at the fast corner
  (mean 1.516 ns), and ``cfg_clk`` 3.345 to 3.572 ns (mean 3.397 ns) and
  1.467 to 1.559 ns (mean 1.488 ns). The mean arrival of ``core_clk`` at
  its port registers that the port budgets count from, as sign-off reads it
  with the derates and the input driver, is 3.224 ns at the slow corner
  (release 1.2: 3.374 ns); take the figures from the new Liberty views.
- Every macro clock comes ahead of its read data flops at both corners;
  the thinnest lead is bank 4's, 105 ps at the fast corner.
- The power at 133 MHz on the acceptance workload at the typical corner is
  89.50 mW by sign-off's measurement in run 39 (release 1.2: 89.42 mW),
  and 92.89 mW at 138 MHz (92.80 mW). The static drop is 0.25% at 133 MHz
  and 0.26% at 138 MHz on the worse rail, ``VSS``, with the same feed
  points.

Release 1.2
-----------

Release 1.2 repairs the peak stage and the record port of release 1.1 and
is a drop-in release of the same block: the outline, the pins and their
order, the macro places and the supply grid are release 1.0's, and the
views of this page keep their names. Run 35 built both revisions from an
empty build folder at commit ``e1b201a``, signed them off, wrote the views
of both and compared them with that run's sign-off timing (largest
difference 0.8 ps on both). What you will see differ:

- A register reset (``cfg_rst_n``) is reported in ``SETTINGS_RESET`` of
  the frame-end record of every frame that it meets from the cycle after
  the frame's ``px_sof`` beat up to the cycle before the edge that places
  that frame-end record on ``disk_data`` (*Bragg-disk locator interface*,
  sections Resets and Peaks and records). Such a frame gives the first disk
  records of its own settings, and every other frame gives its records
  exactly. Release 1.1 could change the records of a frame whose beats had
  all arrived, or that waited at the port, without the flag.
- A radius disabled in ``RADII`` gives no disk record, also for counts
  stored before a register reset disabled it.
- Frames of up to 256 disk records, with strong edges on at most 10% of
  their pixels and 20% of any 32 consecutive rows, keep the 4,500-cycle
  pace with ``px_valid`` and ``disk_ready`` high (section Throughput). The
  bench's worst such frame takes 4,168 cycles. Release 1.1 took 5,184
  cycles a frame on a lattice of 241 records.
- The clock trees were built again on the new placement. From ``make
  clock-report`` on run 35's final database, with sign-off's extraction
  and without the derates, ``core_clk`` reaches its flops 3.193 to
  4.799 ns after its pin at the slow corner (mean 3.542 ns) and 1.414 to
  2.402 ns at the fast corner (mean 1.628 ns), and ``cfg_clk`` 3.298 to
  3.553 ns (mean 3.384 ns) and 1.442 to 1.546 ns (mean 1.477 ns). The mean
  arrival of ``core_clk`` that the port budgets count from, as sign-off
  reads it with the derates and the input driver, is 3.374 ns at the slow
  corner (release 1.1: 3.334 ns); take the figures from the new Liberty
  views.
- Every macro clock comes ahead of its read data flops at both corners;
  the thinnest lead is line buffer 1's, 124 ps at the fast corner.
- The power at 133 MHz on the acceptance workload at the typical corner is
  89.42 mW by sign-off's measurement in run 35 (release 1.1: 87.34 mW),
  and 92.80 mW at 138 MHz (90.65 mW). The static drop is 0.28% at 133 MHz
  and 0.29% at 138 MHz on the worse rail, ``VSS``, with the same feed
  points.
