Bragg-disk locator verification
===============================

The top-level testbench (``tb/bragg_locator_tb.sv``, module
``bragg_locator_tb``) drives ``bragg_locator`` only through its ports, as
*Bragg-disk locator interface* describes them. It reads the test cases from
``tests/cases``, writes their settings over AXI4-Lite, sends their beats and
compares every record that leaves the block with the records that the
reference model computed. It was written from the interface document, not
from the RTL.

Running the testbench
---------------------

The sign-off command builds the testbench with Verilator and runs every entry
of the ``bench`` list in ``design.json``, from the project root:

.. code-block:: text

   signoff run signoff/bragg_locator.toml --only design,bench

A run is one set of plusargs. The command appends ``+period_ns`` (the
``core_clk`` period), and the testbench derives ``cfg_clk`` at twice that
period with its rising edges on every other rising edge of ``core_clk``. You
can repeat a single run from the ``.cmd`` file beside its log, or run your own
build directly:

.. code-block:: text

   ./tb +test=reset_cfg +seed=4 +period_ns=7.519

A run prints its progress with the core cycle in brackets, ends with
``BENCH PASS``, and stops at the first failure with ``BENCH FAIL`` and
``$error``. A watchdog stops every run after 600,000 core cycles
(``+watchdog_cycles`` changes the limit). ``+seed`` seeds ``$urandom``, which
sets the stalls and the reset points.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Cases
     - What the run checks
   * - ``+test=workload``
     - workload, lattice, lattice_pair, edge_band
     - Every record with ``px_valid`` and ``disk_ready`` held high and the
       frames of each case back to back. The last three cases are
       described below. Each of them is followed by its first frame once
       more, so that its last frame can be timed. Prints ``FIGURE
       worst_frame_cycles`` (the longest interval between the first accepted
       beats of consecutive frames of one case, over all four cases) and
       ``FIGURE workload_cycles`` (the workload case alone), and fails above
       4,500 cycles a frame.
   * - ``+test=stalls +seed=1``, ``+seed=2``
     - smoke, many_disks, bottom_rows, frame_two_ahead, next_owner,
       marker_pack
     - Every record under random ``px_valid`` gaps and ``disk_ready`` stalls.
       On many_disks ``disk_ready`` is low for stretches of 300 to 3,000
       cycles, so the record storage fills and ``px_ready`` falls. The
       settings change between the cases as the interface prescribes.
       frame_two_ahead, next_owner and marker_pack are described below.
   * - ``+test=malformed``
     - short_frame, long_frame, missing_eor, row63_stale
     - Records and frame-end status of short, long and misplaced-``px_eor``
       frames and of the frames after them, the sticky ``STATUS`` bits and
       their write-one-to-clear.
   * - ``+test=saturate``
     - saturate, bank_counts
     - Records of the densest counts the pixel data can give (128) and the
       plateau records. Because a count never passes 128, the run fails if
       a frame reports ``SATURATED``. bank_counts then puts a radius 0 count
       of 64 to 127 in each of the eight accumulator banks.
   * - ``+test=disk_ring``
     - disk_ring, ring_margin
     - Every record of the worst packing case with ``px_valid`` and
       ``disk_ready`` high. Prints ``FIGURE disk_ring_worst_frame_cycles``
       (disk_ring only). Then the ring_margin case, described below.
   * - ``+test=release_before_write``
     - release_before_write
     - Every record of two frames whose votes reach grid rows 32 to 34 from
       the earliest center rows that may vote there (40, 42 and 44), with
       ``disk_ready`` high, described below.
   * - ``+test=regs``
     - smoke
     - Reset values, the access type of every register, ``WSTRB``, clamping
       of every 6-bit ``DX`` and ``DY`` value, all 128 offset entries,
       ``SLVERR`` on unmapped addresses and on setting writes while
       ``IDLE`` is clear, address bits 1:0, a read and a write of one register
       accepted in the same cycle, a second write held off while a response
       waits, ``RUN`` sampled at ``px_sof`` (a dropped frame with misplaced
       ``px_eor`` and a cut end gives no record and no fault), a frame of two
       rows cut short, and a new ``LONG_FRAME`` fault moved cycle by cycle
       across a clear.
   * - ``+test=reset_core +seed=3``
     - smoke
     - Twelve core resets of 4 cycles, at each cycle of a register transfer
       and at both ``core_clk`` cycles of a ``cfg_clk`` cycle, in mid-frame
       and with records waiting.
   * - ``+test=reset_cfg +seed=4``
     - smoke
     - Sixteen register resets of 4 ``cfg_clk`` cycles in two frames, at each
       cycle of a register transfer.
   * - ``+test=reset_both +seed=5``
     - smoke
     - Both resets together, ``cfg_rst_n`` falling from 4 cycles before to 3
       cycles after ``core_rst_n``, from a random state at power-up and in
       mid-frame.
   * - ``+test=reset_span +seed=6``
     - reset_counts, reset_waiting, reset_after_frame
     - Three parts, each frame judged exactly as described below. First one
       frame at full rate with a register reset of 4 ``cfg_clk`` cycles once
       960 beats (30 rows) are in. Then eight frames with ``disk_ready`` low
       from the first beat, a register reset 4,000 to 6,000 cycles after the
       last beat that lasts 4 to 8 ``cfg_clk`` cycles, and ``disk_ready``
       rising 10 to 200 cycles after ``cfg_rst_n``. Last a register reset of
       4 ``cfg_clk`` cycles at the end of a frame, one frame for each delay
       d. The reset comes d cycles after the edge that takes the last beat,
       for d from 0 to 36 in steps of 4 and from 40 to 600 in steps of 40,
       and once more after the frame-end record has been accepted. Two
       frames close the sweep with the reset at the end of the span, ending
       in the cycle before the edge that places the frame-end record and
       then starting at that edge. The same sweep then runs on the frame cut
       after 12 rows, with d counted from the edge that takes the cutting
       ``px_sof`` beat. Each part also runs alone as ``+test=reset_counts``,
       ``reset_waiting`` or ``reset_after_frame``.
   * - ``+test=reset_sof_wait +seed=7``
     - reset_sof_wait
     - A register reset while a frame's ``px_sof`` beat waits in the skid
       buffer, 23 steps, each pair of frames judged as in reset_span. A
       second bench of the same testbench, described below.

Every run starts from random inputs on all ports, then resets both domains and
reads ``STATUS`` and ``FRAME_COUNT`` through the clear sweep. Every run prints
``FIGURE cycles`` with its length in core cycles.

Cases for the shared vote storage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four cases stress the sharing of the vote storage.
frame_two_ahead and ring_margin repeat counterexamples of the protocol models
(*Protocol models*, section Test cases from the counterexamples) at the ports.

In frame_two_ahead, next_owner and marker_pack the testbench sends the frames in groups and
holds ``disk_ready`` low from the first beat of each group. The last frame of a
group must wait for the first, so the run fails unless ``px_ready`` stays low
for 2,000 cycles while beats of the last frame are still to be sent. The
testbench then raises ``disk_ready`` and compares every record exactly.

frame_two_ahead has two groups of three frames. Frame A holds 27 small disks
whose votes stay in grid rows 0 to 10, frame B has no edge pixels, and frame C
has one disk with votes in grid rows 4 to 10. In the second group frame B is
cut by ``px_sof`` after 20 rows. A gives more records than the block can hold
while ``disk_ready`` is low, so its peak passes stop in the first grid rows,
and C, which has the frame parity of A, must wait until A is finished. If C's
votes were counted while A still held its rows, they would show in A's
records.

next_owner has two pairs of frames. Every offset entry is (0, +6), so each
vote lands 3 grid rows below its edge pixel. Frame A has 21 records in grid row
35 and none above it, so with ``disk_ready`` low its peak passes stop in that
row, after grid row 33 has been read and cleared and before grid row 35 has.
The first votes of frame B go to grid row 3 in the first pair and to grid
row 9 in the second, and only to that row. Their storage still belongs to A,
so B must stall until ``disk_ready`` rises. A vote of B taken early would
change the records of both frames.

marker_pack has two frames, each sent as a group of one. Every radius 3
offset entry is (0, +24), and the other radii are circles. The crowd of
frame_two_ahead fills grid rows 0 to 8, so with ``disk_ready`` low the passes
stop there. Below the crowd a single bright pixel in row 59 gives the last
edge pixels before the gap (center rows 58 to 60), center rows 61 to 71 have
none, and a second pixel in row 73 gives edge pixels in center rows 72 to 74.
The radius 3 votes of center row 60 need grid row 42 and stall, while the row
markers of center rows 61 to 71 and the pixels of center row 72 queue behind
them. Those pixels vote into grid row 48, whose ring row is released only in
pass 17, after the marker of center row 61. A transfer that held pixels of
center rows 60 and 72 would therefore never leave, and the watchdog would
stop the run. The two frames place the edge pixels of row 60 in one beat
(three pixels) and across two beats, so that the last pixel of the row
arrives both alone and paired in a transfer of two pixels.

ring_margin sets ``dy`` to +24 in every offset entry, and its first frame has
vertical stripes that give edge pixels in every center row, so the votes run
12 grid rows ahead of the row being read. A normal frame follows. Both frames
must end and every record must match.

release_before_write repeats the counterexample *Release before the
write* of *Protocol models*. Its first frame is the stimulus that the
models give, a disk with votes in grid rows 0 to 2 and edge pixels in center
rows 40 to 45 whose radius 3 offsets all have dy = +24. In this RTL that
frame never makes a vote wait for its ring row, because ring row 0 is handed
back about 290 cycles before the first vote to row 32 arrives. The second
frame keeps the same lower edge pixels and puts rows of small disks at the
top, whose 98 records in grid rows 0 to 4 keep the centroid divider busy and
hold back the peak stage. There the votes to rows 32, 33 and 34 wait 181, 55
and 103 cycles for their rows. These waits were measured once, with probes
in a scratch simulation, and the run does not check that they still occur.
The fault ``release_early`` of the sign-off configuration hands a ring row
back once its first column group is cleared instead of its last, and the
run then fails on a record of the second frame (grid row 1). The ``stalls``
runs fail on it too.

Frames judged at a register reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run reset_span holds the records of each frame until its frame-end record
arrives and then judges the frame by the rule of *Bragg-disk locator
interface*, section Resets. The core monitor notes the core cycles in which
the register domain is in reset, from the third ``cfg_clk`` edge after
``cfg_rst_n`` falls to the third edge after it rises. It also notes the edge
that takes each ``px_sof`` beat and the edge that places each frame-end record
on ``disk_data``. The reset meets a frame when one of those cycles lies
between the cycle after the frame's ``px_sof`` edge and the cycle before its
frame-end edge.

A frame that the reset meets must give the first N disk records of the
model's list, in order and unchanged, and a frame-end record that counts N
and reports ``SETTINGS_RESET``. Any other frame must give the model's list
exactly, without ``SETTINGS_RESET``. Once the block is idle, ``STATUS`` must
hold exactly the faults of that frame-end record. The run prints N, the
model's count, whether the reset met the frame and the cycles behind the
decision. After each reset the testbench writes ``THRESHOLD``, ``MIN_VOTES``
and ``RADII`` again but not the offset table. ``cfg_rst_n`` always falls
just after a ``cfg_clk`` edge, in reset_after_frame at the first one at or
after cycle d.

The three cases draw plain disks without noise on a background of 10. A disk
of radius r and level L adds (L - 10) clamp(r + 0.5 - d, 0, 1) to a pixel at
distance d from its center. All three set ``THRESHOLD`` to 200 and radii 4,
7, 11 and 15 with circle offsets.

- reset_after_frame has ``MIN_VOTES`` 2 and two rows of eight disks, radius 5
  at level 220 on y = 118.4 and radius 4 at level 200 on y = 3.4. The model
  gives 105 records, and 40 for the frame cut after 12 rows. The third frame
  of the case only lends the ``px_sof`` beat that cuts the second. The
  testbench clears ``RUN`` while the 12 rows arrive, so the cutting frame is
  dropped.
- reset_waiting has ``MIN_VOTES`` 6 and five disks of radius 6 at level 220
  on y = 20.4, which give 9 records. They wait in the block until after the
  reset, so their frame-end record is placed after it.
- reset_counts has ``MIN_VOTES`` 2 and seven disks of radius 7 at level 220
  on y = 10.4, which give 51 records.

The frame-end record is placed 1,031 cycles after the last beat of the whole
frame (3,103 after the cutting beat of the cut frame), so every swept delay meets the frame and the frame gives fewer
records than the model, none of them once the reset has come before its
first peak (reset_counts gives 0 of 51). The step after the frame-end record
gives a frame that the reset does not meet. It also measures P, the number of
cycles from cycle 0 to the edge that places the frame-end record.

Two more frames then put the reset at the end of the span. In the first, the
last cycle in reset is the one before the edge that places the frame-end
record, so the reset meets the frame. In the second, the first cycle in reset
starts at that edge, so the reset does not meet it. A reset this late finds
no peak left to stop, so the frame-end record must again be placed P cycles
after cycle 0. The run prints P in both steps and fails if the record is
placed elsewhere. The span of reset starts and ends at ``cfg_clk`` edges, so
the testbench delays these frames by one cycle when needed to place the
frame-end record at a ``cfg_clk`` edge. If a frame still lands at the other
phase, the reset moves one cycle further from the edge on its own side, and
the run prints the placement that it used.

Register reset while a px_sof beat waits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run reset_sof_wait judges frames by the same rule and code as
reset_span, for a frame whose ``px_sof`` beat the port has taken but the
ingest has not yet passed on, because the edge FIFO is full. The case draws
twelve disks of radius 4 at level 220 on y = 8.4, centred at x = 5.3 + 10i,
with the settings of reset_span and ``MIN_VOTES`` 2. In frames 0 to 2, rows
125 to 127 also carry vertical stripes of period 4 (240 where bit 1 of x is
set, 10 elsewhere) from column 60, 64 or 68 to the right edge. Their edge
pixels fill the edge FIFO just after the frame's last beat and vote into
grid rows that the frame's passes have not released. The model gives 104,
102 and 100 records for the striped frames and 67 for frame 3, the disks
alone.

Each step sends a striped frame at full rate with ``disk_ready`` low from
its first beat; cycle 0 is the edge that takes its last beat. The
testbench then offers frame 3's ``px_sof`` beat alone, in the cycle before
a planned edge, and a register reset of 4 ``cfg_clk`` cycles. ``disk_ready``
rises after cycle 310, and frame 3's other beats follow at full rate, or,
in every second step, once ``px_ready`` has been high in two cycles in a
row, so that the ``px_sof`` beat leaves the skid buffer alone. The skid
buffer's entries are written in turn, and that one push fewer places the
waiting beat in the other entry in the following steps: at 8 and at 16
vote lanes, the beat waits in each of the two entries in some steps. The
step fails if the port does not take the beat at the planned edge, if the
reset is not noted in the planned cycles, or if ``px_ready`` is high in
the cycle after that edge, since with no other beat offered that shows
that the beat left at once. While one beat waits, ``px_ready`` is never
high in two cycles in a row, and the run prints until when the beat waited.

- Twelve steps, for each of the three striped frames: the ``px_sof`` beat
  taken at cycle 16, 22, 140 or 270, and ``cfg_rst_n`` falling behind the
  ``cfg_clk`` edge at or after cycle 272, so that the domain is in reset in
  cycles 278 to 285. The beat waits past cycle 310 in every step, across the
  whole reset.
- Eleven steps with the stripes from column 64: ``cfg_rst_n`` falling behind
  the ``cfg_clk`` edge at or after cycle 24 (reset in cycles 30 to 37), and
  the ``px_sof`` beat taken 0 to 10 cycles before the last cycle in reset,
  at cycles 37 down to 27. The reset span thus ends in the first 0 to 10
  cycles after the edge that takes the beat.

The reset meets every striped frame. The ``px_sof`` beat is on the port in
the cycle before the edge that takes it, and ``RUN`` is sampled on that beat
(*Bragg-disk locator interface*, section Frames). Where the domain is in
reset in that cycle (beat taken at
cycles 31 to 37), ``RUN`` reads its reset value, frame 3 is dropped, and
the step fails on any record of it. Otherwise (cycles 16 to 270 and 27 to
30) frame 3 is processed and the reset meets it from its first cycle. Its
records must be a prefix of the model's 67 and its frame-end record must
carry ``SETTINGS_RESET``. The testbench clears ``STATUS`` once the striped
frame's frame-end record has arrived, so that ``STATUS`` then holds frame
3's faults alone and must show ``SETTINGS_RESET`` for it. The run takes
about 247,500 core cycles.

The command allows twelve runs in one bench, and ``design.json`` holds
twelve, so the run is a second bench of the same testbench and top
(``[[extra_bench]]`` in both sign-off configurations). Such a bench counts
for coverage and mutants but not at a release, and neither the bench check
nor the gate-level check of the command runs it. The project runs it
itself:

- ``make bench-sof-wait`` (``tests/bench/run_sof_wait.sh``, in CI) builds
  the testbench in Verilator at 8 and 16 vote lanes, the width set in a
  copy of the RTL since the bench overrides no parameter, and runs the
  run at both. It builds and runs the same two widths on three faulty
  copies: ``tests/faults/sof_wait_unseen.patch``, whose pop of a
  ``px_sof`` beat ignores the reset of the beat's wait, the fault of
  release 1.2, and ``sof_wait_entry0.patch`` and ``sof_wait_entry1.patch``,
  in which one skid buffer entry forgets the reset of its wait. The target
  fails unless the RTL passes at both widths and each faulty copy fails at
  both on a frame 3 frame-end record without ``SETTINGS_RESET``. Without
  the steps that hold frame 3's other beats, the fault of entry 1 passed
  the run at 8 vote lanes, since the beat then always waited in entry 0.
- ``make gatesim-sof-wait`` (``tests/bench/gatesim_sof_wait.sh``, one of the
  own checks of ``make signoff``) runs the run on the base's synthesis and
  final netlists with the gate-level benches that the command's gatesim
  check builds, from the same four starts as that check (three random, all
  ones). ``make gatesim-sof-wait-eco138`` does the same on the 138 MHz
  revision's final netlist once its sign-off run has ended. The targets fail
  where a bench is missing.

Acceptance frames
~~~~~~~~~~~~~~~~~

The workload run ends with three cases of plain disks on lattices, drawn as
above, that stay within the acceptance workload of *Bragg-disk locator
interface*, section Throughput. The generator refuses a frame with edge
pixels on more than 10% of its pixels or on more than 20% of the pixels of
any 32 consecutive rows, or with more than 256 records.

- lattice has disks of radius 4.5 at level 200 every 14 pixels from (3.7,
  5.3), ``THRESHOLD`` 881, ``MIN_VOTES`` 3 and radii 6, 10, 14 and 19. Edge
  pixels cover 9.17% of the frame and the model gives 241 records. The frame
  is sent three times.
- lattice_pair has ``THRESHOLD`` 850, ``MIN_VOTES`` 3 and radii 5, 9, 13 and
  17. Its first frame has disks of radius 4.5 every 17 pixels (9.58% edge
  pixels, 254 records) and its second disks of radius 3.5 every 15 pixels
  (9.12%, 117 records).
- edge_band has ``THRESHOLD`` 881, ``MIN_VOTES`` 3 and radii 4, 7, 11 and
  15, with disks of radius 3.5 every 8 pixels. Its first frame holds them in
  rows 48 to 80 (4.74% edge pixels, close to 20% of the pixels of 32 rows,
  137 records) and its second below row 78 (7.64%, 243 records).

Checks in every run
~~~~~~~~~~~~~~~~~~~

The monitors judge the ports on every clock edge once the reset of their
domain has acted.

- Every accepted record matches the next expected one exactly, and none
  arrives that is not expected. A record of type other than ``01`` or ``10``
  fails.
- ``disk_valid`` never falls and ``disk_data`` never changes while
  ``disk_ready`` is low.
- ``AWREADY`` equals ``WREADY``, an address is never accepted without its
  data, and no write or read is accepted while its response waits. The
  response comes in the cycle after the request and is held, unchanged, until
  ``BREADY`` or ``RREADY``. No response comes without a request. The response
  is ``OKAY`` or ``SLVERR``, and an ``SLVERR`` read returns zero.
- From the third edge after a reset pin falls to the third edge after it
  rises, ``px_ready`` and ``disk_valid`` (core) or every AXI ready and valid
  (register port) are low. The delay of two edges is the synchronizer of the
  specification.
- ``px_ready`` stays low for 256 cycles after ``core_rst_n`` rises and is
  high by cycle 262.
- No output is unknown while both domains are out of reset.

Settings between cases
~~~~~~~~~~~~~~~~~~~~~~

Between two cases the testbench clears ``RUN``, tries one setting of the next
case while frames are still in flight (it must get ``SLVERR`` and change
nothing), polls ``STATUS`` until ``IDLE``, checks ``STATUS``, ``FRAME_COUNT``,
``CTRL``, ``THRESHOLD``, ``MIN_VOTES`` and ``RADII`` against what the accepted
writes left, clears the faults,
writes the new settings and sets ``RUN``. ``IDLE`` read while a frame-end
record is still due fails. At the end of a run every offset entry is read
back.

Records and frame numbers
~~~~~~~~~~~~~~~~~~~~~~~~~

The frame numbers in a case count from 0. The testbench puts in the number
that the block gives the frame: it counts the processed frames since the last
core reset, so bits 11:0 of a disk record and bits 31:0 of a frame-end record
carry the case frame plus that offset. A core reset drops every record still
due and starts the numbering at 0 again.

In the runs reset_cfg and reset_both, a register reset in the middle of a
frame changes the settings under the frames in flight, and the testbench does
not follow when it takes effect. For those frames it only checks that their
disk records carry their frame number, that the frame-end record counts them,
and that the frame whose beats were arriving reports ``SETTINGS_RESET``. The
first frame after ``RUN`` is set again is compared exactly, with only
``THRESHOLD``, ``MIN_VOTES`` and ``RADII`` written again, which shows that the
offset table was kept.

Resets
~~~~~~

Around every reset the testbench starts a register transfer (a ``STATUS``
clear, a ``STATUS`` or ``FRAME_COUNT`` read, or a ``CTRL`` write) and asserts
the reset 0 to 7 core cycles later. In the first cycle after the release it
offers a pixel beat, a register read and a register write, which must be
accepted and answered.

- After a core reset, ``STATUS`` reads ``SWEEP`` set, ``IDLE`` and the faults
  clear and ``FRAME_COUNT`` zero during the sweep, and ``SWEEP`` clear once
  ``px_ready`` is high. The settings and ``RUN`` are kept, the next frame is
  numbered 0 and its records are exact. A transfer hit by the reset gets
  ``OKAY``, and a ``FRAME_COUNT`` read gives the old count or zero.
- After a register reset, ``CTRL``, ``THRESHOLD``, ``MIN_VOTES`` and
  ``RADII`` read their reset values and a transfer in flight gets no
  response. ``LONG_FRAME``, set before the resets after a clear, stays set,
  and setting writes stay refused while the frame is in flight. A frame
  started while ``RUN`` is clear gives no record and no ``SHORT_FRAME``.
- After both resets, every register reads its reset value, a setting written
  during the sweep is refused, and the next frame is numbered 0.

Results
-------

These are the results on the RTL at 133 MHz in the bench check of run 21's
sign-off run, which took 39.5 s with the build on a loaded machine. The
release runs of run 24 gave the same cycles and the same mutant counts.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Core cycles
   * - workload
     - pass, worst frame 4,096 cycles
     - 27,629
   * - stalls, seed 1 and 2
     - pass
     - 141,007 and 139,703
   * - malformed
     - pass
     - 48,679
   * - saturate
     - pass
     - 17,317
   * - disk_ring
     - pass, worst frame 4,178 cycles
     - 29,761
   * - regs
     - pass
     - 24,537
   * - reset_core
     - pass
     - 39,431
   * - reset_cfg
     - pass
     - 22,253
   * - reset_both
     - pass
     - 37,325
   * - release_before_write
     - pass (210 records and 2 frame-end records); added after run 21, from
       a bench-only run on the same RTL
     - 13,069

The mutant check catches 29 of the 30 mutants drawn over all modules and 19
of the 20 drawn in control logic. Neither survivor changes what the ports can
show:

- The reset value of one lane of the crossbar's decoded head address (bit 2
  set). The head is empty in reset, so the value is never read, and the
  first cycle after reset loads every lane of the head.
- The peak stage's check that every bank has passed the frame's end marker
  before the frame closes, held true. The last 14 passes of a frame need the
  row marker of center row 126, which enters every bank queue just ahead of
  the end marker. The end marker can be held only while the
  previous frame is unfinished, and then no pass of this frame has started,
  so it always reaches the banks long before the last pass ends.

On the release 1.1 RTL (commit ``2e26fdf``, the CI run of ``make ci``) the
check catches 28 of the 30 drawn over all modules and passes. The first
survivor is the crossbar's head address above. The second is new: the reset
value of bank 4's ``done_row`` with bit 1 set. The peak stage's first pass
waits until every bank's ``done_row`` reaches row 27, so a reset value of 2
holds it exactly as 0 does until the bank's first row marker loads
``done_row``, and no port shows the difference. The
accumulator bank's unit test checks the row marker outputs after reset and
fails on this mutant (1 failed check in each run, the fault
``done_row_reset`` of ``make test-acc-bank-fault``), but the unit test does
not count in sign-off's mutant check. The crossbar's reset state unit test
below fails on the form of the first survivor.

Accumulator bank unit test
--------------------------

``make test-acc-bank`` (``tests/unit/run.sh``) runs ``acc_bank`` alone in
Icarus Verilog 13 with the kit's SRAM model, and compares every read data
word and the macro's memory with a model of the counts. It is the
counterexample *Forward from the third update* of *Protocol models* as a
test. A second vote reaches the same word 1, 2, 3 or 4 cycles after the
first, and a read-and-clear and a read follow 1 to 4 cycles apart, on
several words, with increments of 1 and 7 and mixed lanes, with idle cycles,
neighbouring votes or reads in between. Further phases try every window of
five operations on one word, saturation at every spacing, and 20,000 random
cycles that fill the queue. The test runs twice, once with the kit's model
as it is and once with a read of a word written in the same cycle made
unknown. The kit's model returns the old word there, but the protocol
models take that read as undefined. Each run prints ``acc_bank: PASS (N
checks)``, about 195,600 checks in 18 s, and the test runs in CI.

``make test-acc-bank-fault`` (``tests/faults/acc_bank_forward.py``, also in
CI) runs the test on four broken copies of ``acc_bank`` and fails unless the
test fails on each. Three break the forward: with no forward from the third
update, 9,796 of 195,571 checks fail in the kit run (run 26), with the
oldest update preferred 12,907 fail, and with no forward from stage 4
19,831 fail. The fourth, ``done_row_reset``, is sign-off's mutant survivor
31 of release 1.1 (``done_row`` resets to 2): 1 check fails in each run,
the row marker outputs after reset (run 32).

The unit test does not cover peak operations during the reset sweep (the
bank does not block them and relies on the peak stage never issuing then), a
push on the second lane alone, a queue overflow, a reset amid operations or a
queue depth other than 8. It reads the SRAM model's memory by its internal
name, so a rename in the kit fails the compile.

Since release 1.1 the test compiles the clock gate's kit cell with the
bank, counts the cycles in which each of the bank's nine gates is open, and
fails where a gate never opens or never closes. It also checks that the
row marker outputs read zero after reset.

Crossbar reset state unit test
------------------------------

``make test-xbar-reset`` (``tests/unit/run_xbar.sh``, in CI) runs
``vote_xbar`` alone in Icarus, with 8 lanes, three seeds. It holds the
crossbar in reset for 16 cycles with random transfers offered on the vote
port and checks after every edge that the skid buffer and every field of
every lane of the decoded head hold their reset values (all zero), that
``vote_ready`` is low and no queue is pushed. It then releases the reset
with nothing offered and checks that ``vote_ready`` rises, the head stays
empty and no queue is pushed, and that one offered transfer with every lane
valid loads each lane's bank and address. Each seed prints
``xbar_reset: PASS (24 checks)``. The RTL's concurrent assertion, which
Icarus cannot parse, is dropped from the compiled copy by the four-state
check's script, which prints the line it drops.

The head's reset values never reach a port, since the head is empty in
reset and loads every lane in the first cycle after it, so sign-off's
mutant check leaves a wrong one as a survivor (survivor 27 at commit
``80b80c1``: bit 2 of the constant that one lane's reset writes into
``head_address``, lane not named). ``make test-xbar-reset-fault`` (in CI)
runs the test on a copy whose lane 3 resets to 4 and fails unless every
seed fails on that lane; it does, from the first checked reset cycle. The
test checks every lane, so the survivor's lane does not matter. It does not
count in sign-off's mutant check, and it reads the crossbar's registers by
their RTL names, so a rename fails the compile.

Peak stage unit test
--------------------

``make test-peak`` (``tests/unit/run_peak.sh``, ``tests/unit/peak_tb.sv``)
runs ``peak`` alone in Icarus Verilog 13 with the kit's clock gate cell. The
testbench plays the eight banks: it answers the stage's reads after the bank
pipeline's latency with counts that form many peaks in each column group,
and moves the banks' row markers on. It holds ``disk_ready`` low for long
stretches while column groups are in flight, so that the record FIFO fills
and the scheduler waits for credit, and it follows every record from the
held stage, where it is formed, to the record port. A record lost,
overwritten, repeated or out of order fails. Two seeds run side by side, 8
random frames each (3 in CI), and each prints ``peak: PASS (N checks)``
with the cycles in which a group waited for credit.

``make test-peak-fault`` runs the test on a copy of ``peak.sv`` patched by
``tests/faults/staged_uncounted.patch``, which leaves the staged records out
of the credit count, and fails unless every seed fails. It is the failure of
the design review's finding R12, and both seeds fail within the first frame
(6 and 9 failed checks, first at cycle 5,590).

Generated cases
---------------

``make cases-current`` regenerates ``tests/cases`` with
``model/make_cases.py`` and fails when the committed files differ from the
generator's output. It runs in CI. It was seen to fail on a checkout whose
committed ``smoke.rec.hex`` had one extra line ("tests/cases differ from
model/make_cases.py"). ``make test-model`` runs the model's own tests
(``tests/test_model.py``, 55 tests).

What the testbench does not check
---------------------------------

- The outcome of exactly coincident requests that need the block's internal
  latency to line up: a clear of a ``STATUS`` bit in the same cycle as a new
  fault, and a ``RUN`` write in the same cycle as a ``px_sof`` beat. The
  ``regs`` run moves a fault across a clear one cycle at a time and requires
  that the bit ends clear for early faults and set for late ones, with one
  change in between. This cannot tell the coincident cycle from its
  neighbours.
- In the runs reset_cfg and reset_both, ``SETTINGS_RESET`` of a frame whose
  beats had all arrived before the register reset, and the records of frames
  in flight at a register reset beyond their frame numbers and count. The
  run of *Frames judged at a register reset* checks both exactly, but only
  for the reset points that it sweeps.
- The first cycles of the span, just after a frame's ``px_sof`` beat, in
  the frames that the sweeps judge exactly. The end of the span is hit
  exactly in both directions.
- When a sticky ``STATUS`` bit is set within its frame. The testbench reads
  the faults only when the block is idle, and clears them only then.
- ``LONG_FRAME`` for beats after row 127 of a dropped frame.
- Test mode and scan (``test_mode`` and ``scan_en`` are held low,
  ``scan_in`` at zero).
- Unknown values: Verilator simulates two states, so the ``$isunknown`` checks
  only act in a four-state simulator.
- The 4,500-cycle budget on frames other than those of the workload run. The
  disk_ring figure is printed, not judged.
