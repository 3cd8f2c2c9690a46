Run 22: an ECO round with driver buffers on run 18, at 138 MHz
==============================================================

Run 22 is a trial of the 138 MHz revision's round with the settings of
commit ``ac45100``: the setup passes leave pin swaps out, a driver still
over 0.4 ns of slew on a failing path gets a buffer at its own place
(``ECO_DRIVER_SLEW``), and setup is repaired to a 0.1 ns margin
(``ECO_SETUP_MARGIN``). It ran as one round on a copy of run 18's final
database, at 4 threads, with sign-off's parasitics of run 18:

.. code-block:: text

   make eco-round1 ECO_BASE=build/bragg_locator_18 ECO_BUILD=build/bragg_locator-eco138_r18 \
       ECO_PARASITICS=build/signoff/full18/parasitics ECO_ROUNDS=1 ECO_SIGNOFF=build/signoff/eco138_r18
   signoff run signoff/bragg_locator-eco138.toml -D base_build=build/bragg_locator_18 \
       -D eco_build=build/bragg_locator-eco138_r18 -D eco_round=round1 \
       --only lock,design,parasitics,slack,electrical,frozen,clocks --out build/signoff/eco138_r18 -j 4

It decides how the revision's rounds work from run 21 on; run 21's own
round replaces it as the revision's database.

What the path showed
--------------------

Run 20 left run 18's worst path, ``u_peak.read_pointer[0]`` to
``u_peak.fifo[1][4]``, at -0.059 ns after two rounds, and a trial with
swaps left out stayed at -0.049 ns. Read with its input pins and places
(sign-off's parasitics of run 18, 7.246 ns), the path crosses the center
pair twice, from the peak stage's FIFO logic in the north band to gates at
y = 580 to 620 um in the south band and back, on two ``sg13g2_buf_16``
nets of 253 and 278 fF. Two gates on it drive long wires with no buffer:

.. code-block:: text

   _060904_/X (sg13g2_xor2_1)    34 fF, slew 0.465 ns, 0.455 ns   (to _060905_, 146 um west)
   _064131_/Y (sg13g2_nand2_2)   76 fF, slew 0.469 ns, 0.320 ns   (to place39717, 300 um east)

Both are under the round's old threshold of 0.6 ns for a driver buffer,
and the kit has no larger ``xor2`` or ``nand2`` than these, so sizing alone
could not speed them.

The round
---------

.. code-block:: text

   eco: setup pass 1 with parasitics source none: worst slack -0.084 ns with the new nets loaded (258 s)
   eco: setup pass 1 with parasitics source placement: worst slack -0.080 ns with the new nets loaded (268 s)
   eco: _064131_/Y (sg13g2_nand2_2) drove _009530_ at 0.469 ns: buffered
   eco: _060904_/X (sg13g2_xor2_1) drove _006524_ at 0.465 ns: buffered
   eco: buffered 2 slow drivers: worst slack 0.057 ns (278 s)
   eco: setup pass after the driver buffers: worst slack 0.100 ns (292 s)
   eco: 21 resized, 10 added, 0 removed, 11 moved, 237.7 um2 added (311 s)
   eco: 0 antenna nets after the detailed route (2339 s)

The 10 added cells are the two driver buffers, one buffer of the slew
repair, two of the setup pass and five hold buffers. The detailed route
took 34 minutes of the round's 39.

Sign-off of the round
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18 at 7.246 ns
     - Run 20 (two rounds)
     - Run 22 (one round)
   * - Setup WNS, func, slow corner (ns)
     - -0.084
     - -0.059
     - +0.103
   * - Setup TNS (ns), failing endpoints
     - -0.273
     - -0.142, 7
     - 0.000, 0
   * - Hold WNS, fast corner (ns)
     - +0.047
     - +0.051
     - +0.051
   * - Slew and capacitance
     - none over
     - none over
     - none over (electrical 28 of 28)
   * - Cells resized, added, moved
     - 
     - 4, 6, 3 and 5 pin swaps
     - 21, 10, 11 (42, 0.039% of 107,402; budget 5%)
   * - Added cell area
     - 
     - 103 um2
     - 237.7 um2 (0.014% of 1,704,092 um2; budget 2%)
   * - Frozen, clocks
     - 
     - pass
     - pass (frozen 10 of 10, clocks 24 of 24)
   * - Antenna, DRC
     - 
     - 0, not run
     - 0 after the round's route, not run

The worst path after the round is ``u_xbar.head_owned`` to
``u_xbar.spare[56]`` at +0.103 ns; the peak stage's worst is +0.113 ns
(``u_peak.fifo[14][10]``). The round read +0.100 ns before routing and
sign-off's extraction read +0.103 ns. The slack check itself failed, 45 of
46 items, on the revision's pending row for setup, under which nothing
failed any more; the row was removed in commit ``8867c33``. Equivalence,
the gate-level bench, LVS, drop, DRC and the own checks were not run on
this trial.

Decision
--------

The rounds buffer slow drivers above 0.4 ns and repair to 0.1 ns, set in
``flow/eco.mk``, and the revision takes one round (``ECO_ROUNDS = 1``)
while it passes. The base's repair stage keeps its 0.6 ns threshold.
