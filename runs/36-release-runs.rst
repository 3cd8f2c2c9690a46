Run 36: release runs of release 1.2
===================================

Run 36 is ``make release`` at commit ``81dba13`` on run 35's build folder,
from 18:43 to 19:44 UTC (3,621 s): ``signoff run --release`` on the base,
then on the 138 MHz revision, each on 8 cores. Commit ``81dba13`` holds run
35's record in ``runs/signoff.csv``, and its flow inputs are those of run
35's commit ``e1b201a``, so nothing was rebuilt.

.. code-block:: text

   SIGNOFF PASS bragg_locator: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS bragg_locator-eco138: 31 passed; not applicable: lock, rebuilt, levels

``record`` passed 19 of 19 figures on the base and 21 of 21 on the
revision against run 35's record. ``lock`` is not applicable in a clone
outside the project's own folder. The runs' DRC leaves the kit's extra
rules out, as at any release of this size, and they have not been run on
release 1.2's GDS files.

Peak memory: base 18.5 GiB (1,877 s), revision 26.8 GiB (1,743 s); the
machine's peak was 27.0 of 47.2 GiB.
