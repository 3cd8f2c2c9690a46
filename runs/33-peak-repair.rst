Run 33: release 1.2, the repaired peak stage, from an empty build folder
========================================================================

Run 33 is one ``make signoff SIGNOFF_FLAGS=--record`` at commit ``80b80c1``
in a fresh clone with an empty build folder, from 08:32 to 11:45 UTC (11,593
s). It laid out the repaired RTL on release 1.1's outline, pins, macro
places and grid, ran the base's sign-off at 133 MHz, made the 138 MHz
revision by one ECO round on the new routed database and ran its sign-off.
Its verdicts:

.. code-block:: text

   SIGNOFF FAIL bragg_locator (not signed off): 28 passed; failed: faults; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS bragg_locator-eco138: 30 passed; not applicable: lock, rebuilt, levels, record

``lock`` is not applicable in a clone outside the project's own folder. The
base's run and the own clock reports of both revisions failed, so release
1.2 is not signed off (section Misses).

Faults and fixes
----------------

Four faults of release 1.1 sat in or behind the peak stage.

- A register reset after a frame's last beat changed the settings under the
  frame's remaining passes. The peak test read ``MIN_VOTES`` and the record
  format read ``RADII`` straight from the register slave, and only the ingest
  noted a reset, while the frame's beats arrived. A frame of 105 records gave
  48 of them (those whose count reached the reset ``MIN_VOTES`` of 16) and a
  frame-end record without ``SETTINGS_RESET``.
- Records waiting at the port took their radius value from the live
  ``RADII`` as they left the FIFO, so a reset while ``disk_ready`` was low
  gave records with radius value 0 and no flag.
- The peak test never applied the ``ENABLE`` bits, so after a reset in
  mid-frame, counts stored before it still became records.
- The centroid divider took about 15 cycles a record, and a column group
  held 8 entries of credit from its issue to its peak test, so the peak
  stage lagged behind frames of many records and the pixel port stalled: a
  lattice of 241 records a frame took 5,184 cycles a frame.

The fixes (commit ``d2b0bf1``): the pick drops peaks of disabled radii;
each FIFO entry keeps the radius value read beside its peak test; the port
marks the frame-end record of every frame that a register reset meets, up
to the edge that places it on ``disk_data``, from a count of the frames whose
end record has not been taken (``marked``) and a mark for the spare; the
register slave drives ``settings_reset`` in exactly the cycles in which its
registers are in reset; the divider is a pipeline of six stages, one record
a cycle; and a group hands back the credit that its candidates cannot use
one cycle after its counts load. The record FIFO keeps its 16 entries,
because the locked cases of the ``stalls`` runs expect the pixel port to
stall with a 21-record frame held at the port. A trial with 32 entries
passed the lattice at 4,096 cycles but failed those runs (``frames 0 to 1:
pixel port not stalled in the last frame``), and a first version of the
credit hand-back, formed in the same cycle as the counts load, missed
timing at placement by 2.559 ns (``min_votes[5]`` to ``u_peak.reserved[7]``,
32 compares, a count and the credit sum in one cycle). The bound is now
registered, and the trial placement of ``80b80c1`` met setup with +0.079 ns
on ideal clocks.

Bench
-----

The new runs are in the top-level testbench (commit ``79dd450``). On the
released RTL (``285cbfe``) they fail; on ``80b80c1`` all 12 runs pass
(sign-off's ``bench``, 38 s, in the CI trial at ``80b80c1``).

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1 RTL
     - Release 1.2 RTL
   * - ``workload``, lattice (241 records a frame)
     - ``a frame took 5184 cycles, over the 4500 of the specification``
     - 4,096 cycles a frame
   * - ``workload``, worst frame over all four cases
     - 5,184
     - 4,168 (edge_band, edges on close to 20% of 32 rows)
   * - ``reset_span``, reset after the last beat (d = 0)
     - ``frame 0 record 40 is ... (disk k=0 r=0 ...), expected ... (disk k=3
       r=15 ...)``
     - 25 delays and two boundary frames, whole and cut, judged exactly
   * - ``reset_span``, records waiting at the port
     - ``record 2 is ... (disk k=1 r=0 ...), expected ... (disk k=1 r=7
       ...)``
     - 8 frames, 9 of 9 records each with ``SETTINGS_RESET``
   * - ``reset_span``, reset in mid-frame
     - ``record 0 is ... (disk k=1 r=0 ...)``
     - 0 of 51 records, ``SETTINGS_RESET``
   * - ``disk_ring`` worst frame
     - 4,178
     - 4,192

Stages
------

.. code-block:: text

   flow/synth.tcl took 67 s
   flow/global_place.tcl took 578 s
   flow/place.tcl took 78 s           worst slack max 0.079, tns max 0.000
   flow/cts.tcl took 350 s            worst slack max 0.015, worst slack min 0.026

Global route, no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          316480        198737           62.80%             0 /  0 /  0
   Metal3          584114        350260           59.96%             0 /  0 /  0
   Metal4          772946        202823           26.24%             0 /  0 /  0
   Metal5          961725        187320           19.48%             0 /  0 /  0

Metal2 and Metal3 carry about 5% more than in release 1.1 (57.2% and
55.8%), from the divider pipeline and the wider record FIFO entries in the
east part of the core. The starting utilization is 48.37% on the frozen
core (release 1.1: 47.43%), under the floorplan check's 49%.

Detailed route: 0 violations, 0 antenna violations (3,433 s). The repair
round at the base's constraints took 1,881 s and left setup at +0.312 ns and
hold at +0.050 ns on its own estimates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, run 31
     - Run 33, base
     - Run 33, 138 MHz revision
   * - Setup, slow corner, extracted
     - +0.286 ns; +0.105 ns at 7.246 ns
     - +0.301 ns
     - +0.091 ns at 7.246 ns
   * - Hold, all modes and corners
     - +0.043 ns; +0.049 ns
     - +0.041 ns (fast corner)
     - +0.050 ns
   * - Power, workload, typical corner
     - 87.34 mW; 90.65 mW
     - 89.38 mW (clock 43.60, sequential 22.14, combinational 8.24, macro 15.39)
     - 92.75 mW
   * - Logic cells (sign-off's count), flops
     - 66,407; 11,849
     - 69,156; 12,226
     - the same netlist
   * - Cell area
     - 1,657,514 um2
     - 1,742,450 um2
     - 1,742,711 um2
   * - ECO round
     - 25 cells, 169 um2
     -
     - 26 cells by sign-off's count (11 resized, 9 added, 6 moved; 0.024%), 0.015% added area
   * - Static IR drop, worse rail
     - 0.24%; 0.25%
     - 0.28%
     - 0.29%
   * - Worst register clock pin slew
     - 72 ps
     - 76 ps
     - 76 ps
   * - DRC (590 rules), LVS, antenna
     - clean
     - clean
     - clean
   * - Worst frame, acceptance workload (bench)
     - 4,096 (the workload case alone)
     - 4,168 (four cases)
     - the same RTL

Misses
------

The own clock report (``make clock-report``) fails on the base, and the
revision's (``make eco-clock-report``) on the same frozen tree:

.. code-block:: text

   disk_*: worst register disk_data\[22\]$_SDFFE_PN0P_ at +0.342 ns, limit 0.300 ns
   FAIL u_bank\[2\].u_acc.u_sram.u_macro: clock at 3.410 ns, read data flops from 3.251 ns
   [ERROR FLW-0060] 33 clock checks failed at the slow corner, see build/bragg_locator/reports/clock_slow.rpt.
   FAIL u_bank\[2\].u_acc.u_sram.u_macro: clock at 1.633 ns, read data flops from 1.492 ns
   FAIL u_bank\[6\].u_acc.u_sram.u_macro: clock at 1.601 ns, read data flops from 1.508 ns
   [ERROR FLW-0060] 2 clock checks failed at the fast corner, see build/bragg_locator/reports/clock_fast.rpt.

The 68 registers of the disk record port are clocked about 0.34 ns after
the mean at the slow corner (limit 0.3 ns), and the macro clocks of banks 2
and 6 arrive after their read data flops, which the plan's budget forbids.
Release 1.1's tree met both on its own placement. The tree step judges
these on placement estimates, and the new netlist moves the peak stage's
port registers and the bank flops, so the tree step must be made to hold
them on the new placement and the layout built again. Sign-off's own
``clocks`` and ``slack`` checks pass, and the setup and hold figures above
include these arrivals.

Because the clean base fails the clock report, sign-off's fault
``unbuffered_clock_pin`` cannot show (``the command fails without the
fault``), and ``faults`` fails with it. The fault ``release_early`` failed
as well: with the new peak stage the case ``release_before_write`` no
longer makes a vote wait for a ring row's release, so that run passes on
the fault. The ``stalls`` run still fails on it (``record 174 is ...
count=51 ..., expected ... count=52``), and the fault now names that run
(commit after ``80b80c1``). A ``--only faults`` run on run 33's build
folder with the changed entry was started and had not ended when this
record was written, so the change is not yet seen to pass.

The other own checks passed on both revisions: the floorplan check (32 of
32), TopMetal2, the scan shift (8 chains, 12,226 flops), the four-state
reset check, the frozen macros and grid, and the views against sign-off's
timing (within 0.005 ns). Run 33's ``runs/signoff.csv`` is not committed,
because the run did not pass. Peak memory: 18.8 GiB for the base's run,
24.0 GiB for the revision's, 27.3 of 47.2 GiB on the machine.

.. image:: 33-layout.png
   :width: 100%

The routed base of run 33, drawn by ``flow/layout_picture.py``.
