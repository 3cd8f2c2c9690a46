Protocol models
===============

The accumulator shares its storage between frames. Eight banks hold a ring of
32 grid rows, a vote may enter a ring row only while its frame's row owns it,
and the peak stage hands a ring row back once it has read and cleared it. Two
Murphi models check this at the smallest sizes where requests collide. The
ring ownership model works at the level of messages (votes, markers, peak
operations, records). The bank pipeline model follows one bank cycle by cycle.
Both run under Rumur, and each must finish in under five minutes.

Running the models
------------------

You need the Debian package ``rumur``. ``make -C model`` (also called by the
top-level ``make model``) generates each verifier, compiles it with
``cc -O2 -mcx16``, runs it on two threads and fails unless it reports no error.
The output goes to ``build/murphi/``. A verifier that crashes, runs past 300 s
or prints no result fails the target.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time (2 threads)
   * - ``ring_ownership.m``
     - 9,928,424
     - 30,228,788
     - 162 s, of which about 90 s prove the liveness property
   * - ``bank_pipeline.m``
     - 2,569,674
     - 32,611,866
     - 59 s

The figures are those of run 26, at the models of commit ``9fa4e71``
(unchanged since). The whole target takes about four minutes.

``make -C model faults`` builds variants that each break one rule of the
specification and must stop with a given error. The target fails if a variant
passes, changes nothing, or stops for another reason.

.. list-table::
   :header-rows: 1

   * - Variant
     - Rule broken
     - Error reported
   * - ``forward_two``
     - Stage 3 forwards from the last two updates only
     - Read data of a word written in the same cycle used without forward
   * - ``release_at_issue``
     - A ring row is handed back when its clear is issued, not written
     - Vote added to counts of another row (or pass reads counts of another row)
   * - ``no_frame_window``
     - A vote is checked against the owner state only
     - Vote counted into a ring row its frame does not own
   * - ``credit_not_full``
     - The scheduler issues while the record FIFO is not full
     - Record lost, FIFO full
   * - ``reach_two``
     - Vote reach of 2 pixel rows on a ring of 4 grid rows
     - Deadlock in the first frame

Ring ownership model
--------------------

The vote generator sends frames back to back. For each center row it sends at
most one vote, to either grid row that the reach allows, then the row marker.
After the last center row it sends the end marker, and a short frame can end
after the marker of center row 5. The crossbar gate holds one transfer. A vote
waits until the owner state of its ring row matches its frame, and a marker
goes into every bank queue. A bank counts the vote at its queue head or lets a
marker leave. A row marker completes a row only once it has left both banks.
The peak stage runs passes 0 to 7 of every frame in order. Pass ``g`` waits
until rows ``g-1`` to ``g+1`` are complete and the record FIFO has room for
every group in flight. It sends a group to both banks that reads those rows and
clears row ``g-1`` (pass 7 also clears row 7). A group reaches each bank some
time after it is issued, so a bank can count queued votes in between. This
covers any register stages on the path from the scheduler to the banks. The
owner state steps once the clear has been written in both banks. Every group
gives one record, which is the worst case for the credit, and the frame-end
record follows pass 7. The record sink may hold ``disk_ready`` low for any
time.

.. list-table::
   :header-rows: 1

   * - Size
     - Design
     - Model
   * - Grid rows, ring rows
     - 64, 32
     - 8, 4
   * - Banks, words of a ring row in a bank
     - 8, 8
     - 2, 1
   * - Vote reach
     - 24 pixel rows
     - 1 pixel row
   * - Center rows
     - 1 to 126
     - 1 to 14
   * - Row ``g`` complete after center row
     - min(2g+25, 126)
     - min(2g+2, 14)
   * - Bank queue, groups in flight, record FIFO
     - 8 or more, several, FIFO depth
     - 1, 2, 1 record

Counts are reduced to whether a word holds votes and of which row, because no
rule of the protocol depends on their value. Frames carry only their parity in
the hardware. The model also tags every vote, word and owner state with the
frame's distance from the frame that the peak stage is passing, and uses these
tags only in its checks.

The model checks the following:

- Ownership. A counted vote finds its ring row owned by its own frame's row,
  and a clear is written only by the frame that owns the ring row.
- Data. A vote is added only to an empty word or to votes of the same row. A
  pass reads a row only when no vote of that row is left in the gate, a queue
  or the vote generator, and it reads only votes of that row. A frame never
  leaves counts behind once it is finished.
- Order. Row markers arrive in order and alike from both banks, a marker of an
  unexpected frame at the peak stage is an error, disk records leave in row
  order and the frame-end records alternate in parity.
- No record is lost. A record never finds the FIFO full.
- Deadlock and progress. No state is stuck, and from every state a frame-end
  record can be accepted. The progress property is checked from one parity of
  the record sink only, because every rule treats both parities alike.

The model leaves out the column groups of a pass (one group stands for the
eight), the merging of votes in a transfer and the two-updates-a-cycle queue
input, the bank pipeline's timing (covered by the bank model), short frames
cut at any other center row or with no center row, the votes of the cut
center row, and the status bits. A record FIFO of one entry was needed to keep
the run under five minutes.

Bank pipeline model
-------------------

The model follows one bank with two words and counts that saturate at 3. In
every cycle the crossbar can offer none, one or two updates of one vote each
to different words, in either order, and the peak stage can issue a read or a
read-and-clear of either word. Peak operations go first, otherwise the queue
head (depth 2) is issued. Stage 1 reads port A, stage 2 registers the macro's
read data, stage 3 takes the newest value from the last three updates
(the write of stage 4 in this cycle, then the writes of the last two cycles)
and adds with saturation, and stage 4 writes port B. A plain read writes
nothing and is not an update. When port A reads a word that port B writes in
the same cycle, the model makes the read data unknown.

The model checks that unknown read data is never used, that every operation
sees exactly the count that the operations before it in issue order leave
(so reads return exact values), and that whenever the queue and the pipeline
are empty the contents and the saturated flag equal the sum of the votes,
saturated, less what the clears removed. Read data that an update ahead will
forward over, and history entries that no operation behind can match, are
dropped from the state, because they are never used.

The model leaves out markers, which pass through the pipeline without reading
or writing, the clear sweep after reset, increments of more than one vote, and
the per-frame reset of the saturated flag.

Findings
--------

The following rules come out of the models and belong in the specification.

A frame two ahead passes the ownership check. The owner state holds only the
frame parity, so the frame after next sees the same owner state as the frame
that the peak stage is still passing. When ``disk_ready`` is held low the peak
stage can fall a whole frame behind, the next frame can end without needing
any ring row (a frame without votes), and the first votes of the frame after
it are then counted into the rows of the stalled frame. The model closes this
with a gate that lets no transfer (vote or marker) in while two frames that
have ended on the vote side are not yet finished at the peak stage. The RTL
uses a stricter gate: the crossbar holds a frame's end marker until the peak
stage has finished the previous frame. Every behaviour that it allows is
allowed by the model's gate, so the safety checks carry over. It cannot
deadlock either, because finishing the previous frame needs nothing that
follows the held marker. The model was not run with the stricter gate. With this rule the
peak stage only ever sees markers of the frame it is passing and of the next
one, and it must keep the row completion of both, because the next frame's
first rows complete while the current frame's last passes run.

The ring must be deep enough for the reach. A vote from center row ``y`` can
reach grid row ``g`` with ``2g <= y + D`` (reach ``D`` pixel rows), and its ring
row is released by the pass that needs center row ``2g - 2R + 5 + D`` (ring of
``R`` grid rows). The vote side therefore waits only on earlier center rows
when ``2R - 2D - 5 >= 1``. The design has a margin of 64 - 48 - 5 = 11 center
rows. With ``R = 4`` and ``D = 2`` the model deadlocks in the first frame.

The release must follow the write in every bank. If the owner state steps when
the clear is issued, a vote can be counted before a late clear reaches its
bank, and the clear removes it or the pass reads it. In the RTL this cannot
happen while the peak operations reach stage 1 ahead of any vote that passed
the gate later and the forward covers them, so the rule keeps the protocol
independent of the latency of that path.

The third forwarded update is the write of the same cycle as the read. An
update three ahead writes port B in the cycle in which the later operation
reads port A, so forwarding from two updates uses read data of a colliding
access. The forward must prefer the newest update (stage 4 first), or an
older value is taken.

The credit must count the groups in flight. Issuing whenever the FIFO is not
full loses a record as soon as two groups are in flight.

Test cases from the counterexamples
-----------------------------------

Each counterexample is a case for the testbench, given here by its stimulus.
The expected records come from the reference model.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - What it shows
   * - Frame two ahead
     - Frame A with enough disks in grid rows 0 to 8 to fill the record FIFO,
       and ``disk_ready`` low from the start of A. Frame B without edge pixels
       (also as a short frame). Frame C with a disk in grid rows 0 to 8. Raise
       ``disk_ready`` after C has been sent.
     - Records of A unchanged by C's votes, every record of C present,
       ``px_ready`` low while C waits
   * - Release before the write
     - One frame with a disk whose votes fill grid rows 0 to 2, and edge pixels
       whose votes reach grid rows 32 to 34 (dy = +24) from the earliest center
       rows that may vote there, with ``disk_ready`` high
     - No count of row 32 in the records of row 0, and the records of row 32
       complete. The bench run ``release_before_write`` adds a second frame
       whose small disks in grid rows 0 to 4 hold back the peak stage, since
       the first alone never makes a vote wait in this RTL
   * - Forward from the third update
     - Unit test of ``acc_bank`` (``make test-acc-bank``): a vote to word W in cycle t, none to W in
       t+1 and t+2, a vote to W in t+3; then a read-and-clear of W in cycle u
       and a read of W in u+3; repeat with the second operation in t+1 and t+2
     - Counts after the sequence and the read data equal the sum of the votes
   * - Credit with groups in flight
     - A frame with a peak in every column group of the first rows (many small
       disks) and ``disk_ready`` low for long stretches
     - Every record delivered, in order
   * - Ring margin
     - A frame whose edge pixels in every center row vote at dy = +24, followed
       by a normal frame
     - Both frames end, and the vote side stalls only while rows of the same
       frame are being released
