Run 40: release runs of release 1.3
===================================

Run 40 is ``make release`` at commit ``474aeda`` on run 39's build folder,
from 06:35 to 07:25 UTC (3,034 s): ``signoff run --release`` on the base,
then on the 138 MHz revision, each on 8 cores. Commit ``474aeda`` holds run
39's record in ``runs/signoff.csv``, and its flow and bench inputs are
those of run 39's commit ``3775b11``, so nothing was rebuilt.

.. code-block:: text

   SIGNOFF PASS bragg_locator: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS bragg_locator-eco138: 31 passed; not applicable: lock, rebuilt, levels

``record`` passed 19 of 19 figures on the base and 21 of 21 on the
revision against run 39's record. ``lock`` is not applicable in a clone
outside the project's own folder. The runs' DRC leaves the kit's extra
rules out, as at any release of this size (sign-off's note: "the kit's
extra rules were not run: this is a release of over 10,000 cells").

Peak memory: base 25.3 GiB (1,743 s), revision 26.9 GiB (1,290 s); the
machine's peak was 28.9 of 47.2 GiB.
