Run 26: measurements on the released databases
===============================================

Run 26 builds nothing new. It measures the databases that runs 21 and 23
signed off (the base and the 138 MHz revision, rebuilt byte for byte by
run 25) and runs the own checks that had no record yet, at commits
``c6816de`` to ``23a3f05``. These commits change the stage stamps, which now
weigh a SPEF file without its ``*DATE`` line, add the clock report to the
138 MHz revision's own checks, and add a unit test of the accumulator bank.
The release runs started at ``bd6738b`` were stopped after 35 minutes,
before their DRC, LVS, mutants and faults checks had finished, because the
testbench and ``design.json`` began to change under them for a new bench
run. Run 27 repeats them once those changes were committed.

Stage stamps
------------

A stage stamp hashed each input file whole, so an extraction run again on
the same routing gave a new stamp through the SPEF's ``*DATE`` line, and the
47-minute repair round ran again on the same parasitics (run 25). The stamp
now leaves that line out of a SPEF file and hashes every other input as
before, so the stamps of the stages without a SPEF input are unchanged. In
run 25's clone the first make with the new stamp reran the repair round
once (the stamp's SPEF lines differ in form), and its ``final.odb`` equaled
the old one byte for byte. The SPEF files were then deleted and ``make
final`` was run again:

.. code-block:: text

   Running flow/extract_routed.tcl on build/bragg_locator/route/route.odb
   flow/extract_routed.tcl took 121 s

The new SPEF files carry a new ``*DATE`` line, and neither the repair round
nor the fill stage ran again.

The ECO round's stamp holds ``flow/eco.mk``, which commit ``bd6738b``
changed, and the base's SPEF files, so ``make eco`` at commit ``97d084c`` in
the same clone ran the round again (3,060 s at 4 threads, beside
run 27's release runs). Its ``final.odb``, ``final.v``, ``final.def`` and changes equal
those of run 23 byte for byte, and its GDS equals run 23's by ``strmcmp``.

Synthesis ran again at commit ``de66f3e``, whose ``design.json`` has one
more bench run, and gave the same ``synth.v`` byte for byte, so no later
stage ran.

Long nets and the center pair
-----------------------------

``make register-report`` and ``make long-nets`` (``flow/long_nets.tcl``)
were run on run 21's placed and final databases. A crossing net has pins
north and south of the center pair's middle (y 861.84 um) within its x
range (1,042.66 to 2,568.32 um). Runs 07 and 08 were measured on their
routed databases (*Run 08: closure of the 133 MHz base*, section Long
nets).

.. list-table::
   :header-rows: 1

   * - Nets
     - Run 07
     - Run 08
     - Run 21, placed
     - Run 21, final
   * - Signal nets with pins over 1 mm apart
     - 122
     - 69
     - 16
     - 16
   * - Nets across the center pair
     - 443
     - 293
     - 316
     - 306
   * - Bank 0 registers feeding other banks' logic
     - 8
     - 0
     - 0
     - 0

Every net over 1 mm in run 21's final database, with its driver and where
its signal comes from through buffers:

.. list-table::
   :header-rows: 1

   * - Nets
     - Span (um)
     - Driver
     - Source
     - Loads
   * - ``net50266``
     - 1,678 (height)
     - ``test_mode`` input buffer
     - port ``test_mode``
     - 12 (9 buffers, 3 gates)
   * - ``net47198``, ``net47201``, ``net47204``, ``net47207``,
       ``net47210``, ``net47213``, ``net47216``
     - 1,100 to 1,214 (height)
     - ``sg13g2_buf_4`` placed by the repair
     - ``u_bank[3].u_acc.read_data[9]`` to ``[15]``
     - 1 or 2, into the peak stage's window logic
   * - ``_033927_``
     - 1,196 (width)
     - ``sg13g2_inv_16``
     - a synthesis gate
     - 7 buffers, 704 gate inputs beyond them
   * - ``_048230_``
     - 1,191 (width)
     - ``sg13g2_inv_16``
     - ``u_bank[1].u_acc.data_reset_n``
     - 8 (4 gates, 4 buffers), 45 loads beyond them
   * - ``net40371``, ``net40373``, ``net40521``
     - 1,119 to 1,157 (width)
     - ``sg13g2_buf_8``, ``sg13g2_buf_4``
     - synthesis gates
     - 2
   * - ``net50159``
     - 1,073 (width)
     - ``scan_in[5]`` input buffer
     - port ``scan_in[5]``
     - 1, in the peak stage
   * - ``net44379``, ``net44537``
     - 1,007 and 1,026 (width)
     - ``sg13g2_buf_8``, ``sg13g2_buf_4``
     - ``u_vote_gen.stage1_slot_sector[0][6]`` and ``[3]``
     - 6 and 7, 248 and 73 loads beyond the buffers

The nets across the center pair in the final database, by the unit that
their signal comes from (the first cell ahead of the driver that is not a
buffer or inverter): 118 from synthesis gates outside a bank, 57 from the
peak stage, 32, 30, 21 and 20 from banks 7, 2, 3 and 6, 9 from ports, 9
from the register file, 3 from bank 0, 2 each from the crossbar and banks
4 and 5, and 1 from bank 1. The peak stage reads all eight banks, four on
each side of the pair, so its window logic receives read data across it, as
in run 08.

One request truly feeds all eight banks. The peak stage's ``peak_valid``,
``peak_clear`` and ``peak_address`` leave its registers for every bank, and
the placement's repair buffers them by location. Each bank runs its own clear
sweep, and the top takes bank 0's sweep flag to the other units. None of
these nets is among the nets over 1 mm above.

Run 21's worst setup path, ``u_peak.read_pointer[0]`` (at x 2,330.4, y
1,047.1 um) to ``u_peak.fifo[6][0]`` (x 2,615.5, y 982.8 um), has both ends
north of the pair's middle, and the end east of the pair. Only the two ends
were placed; the cells along the path were not traced.

Cells of the final databases
----------------------------

Counted in OpenROAD on each final database. A clock cell drives a clock
net; a hold cell is one that the resizer's hold repair inserted (its name
begins with ``hold``). The remaining cells, the buffers of the setup,
slew and capacitance repair among them, count as logic.

.. list-table::
   :header-rows: 1

   * - Cells
     - Base (run 21)
     - 138 MHz revision (run 23)
   * - Logic, with the repair's buffers
     - 86,591 (1,390,571 um2)
     - 86,592 (1,390,700 um2)
   * - Clock tree cells
     - 4,210 (185,029 um2)
     - 4,210 (185,029 um2)
   * - Hold cells (617 ``sg13g2_dlygate4sd3_1`` and 1 ``sg13g2_buf_1`` in
       the base)
     - 618 (10,083 um2)
     - 619 (10,099 um2)
   * - Tie cells
     - 14,745 (107,013 um2)
     - 14,745 (107,013 um2)
   * - Antenna diodes
     - 1,070 (5,824 um2)
     - 1,070 (5,824 um2)
   * - SRAM macros
     - 10 (962,666 um2)
     - 10 (962,666 um2)
   * - Filler cells
     - 198,936
     - 198,935
   * - All (sign-off's LVS count)
     - 306,180
     - 306,181

The cells other than the macros and the fill add up to sign-off's cell area
of 1,698,520 um2. *Bragg-disk locator architecture* (section Budgets) planned about 900 hold
cells for the macro inputs; the base has 618 hold cells in all.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report CLOCK_DB=build/bragg_locator-eco138/final/final.odb
       CLOCK_SDC=constraints/eco138/func.sdc`` (now ``make eco-clock-report``)
     - pass at both corners. ``core_clk`` 2.777 to 3.372 ns at the slow
       corner and 1.232 to 1.620 ns at the fast one, ``cfg_clk`` 2.828 to
       3.115 ns and 1.242 to 1.374 ns. Port registers within -0.085 and
       +0.208 ns of the mean (limit 0.300 ns). Bank 7's macro clock 0.162
       ns ahead of its read data flops at the slow corner and 0.037 ns at
       the fast one, as in the base
   * - ``make check-views-fault``
     - the check fails on a copy of the base's slow view with the setup arc
       of ``px_valid`` moved by 0.1 ns, as it must:
       ``FAIL px_valid setup rise against core_clk at slow_1p08V_125C: view
       -1.2489, sign-off -1.1489, difference -0.1000 ns``
   * - ``make power-sources-current``
     - fails in a scratch clone whose committed feed points have one VDD
       point moved by 1 um, as it must:
       ``signoff/bragg_locator.sources.toml differs from the power grid``
   * - SPEF views against sign-off's parasitics
     - equal at the slow, typical and fast corners for both revisions,
       apart from the ``*DATE`` line
   * - SDC views against sign-off's ``effective.sdc``
     - equal for every mode at every corner of both revisions (18 files),
       apart from the unit of the 115 port loads (0.02 pF against 20 fF)
   * - ``make test-acc-bank`` (new)
     - pass: ``acc_bank: PASS (195571 checks)`` with the kit's SRAM model and
       ``acc_bank: PASS (195653 checks)`` with colliding reads unknown, 18 s
   * - ``make test-acc-bank-fault`` (new)
     - the unit test fails on every broken copy of ``acc_bank``: with no
       forward from the third update 9,796 of 195,571 checks fail (first:
       ``FAIL forward sequences, cycle 126, word 00, read data: expected
       02020202, got 01010101``), with the oldest update preferred 12,907,
       and with no forward from stage 4 19,831; 53 s
   * - ``make model``
     - both models pass: ring ownership 9,928,424 states in 162 s, bank
       pipeline 2,569,674 states in 59 s
   * - Layout picture
     - ``flow/layout_picture.py`` on run 25's GDS draws the committed
       picture exactly (the same bytes as the picture of run 21)
