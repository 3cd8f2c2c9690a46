Design review
=============

The plan was reviewed against the requirements by reviewers who had no part
in it. They worked concrete cases through the plan and reported only faults
that they could show with a failing case. Every finding below has been fixed
in the plan, and each row names the test or run that covers it.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Grid rows 51 to 63 never complete if completion needs center row
       ``2g + 25``, so their peaks and the frame-end record are lost and the
       next frame stalls at center row 10.
     - High
     - Row ``g`` completes after center row ``min(2g + 25, 126)``. The end
       marker of a frame completes every open row.
     - Bench run ``malformed`` and ``stalls`` with case ``bottom_rows``
       (disks in grid rows 50 to 63, two frames back to back), and the ring
       ownership model
   * - R2
     - Pass ``g`` clears only row ``g - 1``, so row 63 is never cleared. The
       next frame waits for ring row 31 or counts stale votes.
     - High
     - Pass 63 also reads and clears row 63. No access for rows -1 and 64.
     - Case ``row63_stale`` in bench run ``malformed``, and the ring
       ownership model
   * - R3
     - A short frame, a long frame or a missing ``px_eor`` leaves ring rows
       held and hangs the next frame.
     - High
     - A frame ends at its 128th row or an earlier ``px_sof``. Beats after
       row 127 are dropped. Each fault sets a status bit.
     - Cases ``short_frame``, ``long_frame``, ``missing_eor`` in bench run
       ``malformed``
   * - R4
     - An asynchronous reset assertion changes flops between clock edges,
       so the offset table can be sampled half cleared, and ``px_ready``
       can fall between edges.
     - High
     - Two-flop synchronizers whose outputs reset every register
       synchronously. Minimum lengths in cycles of the own clock.
     - Bench runs ``reset_core``, ``reset_cfg`` and ``reset_both``, and
       sign-off timing in all three modes (first in run 06, passing for the
       base in run 21 and for the 138 MHz revision in run 23). No register has an
       asynchronous reset, so the reset paths are timed as setup and hold
       paths from the synchronizers, and no recovery or removal check
       exists.
   * - R5
     - Peak reads clear the counts, so a scheduler that issues while the
       record FIFO is merely not full drops records when ``disk_ready`` is
       low.
     - Medium
     - The scheduler issues a column group only with credit for the largest
       output of every group in flight.
     - Case ``many_disks`` with long ``disk_ready`` stalls in bench run
       ``stalls``
   * - R6
     - Saturation and plateaus give extra or moved peaks.
     - Medium
     - The peak rule is stated exactly, a plateau can give more than one
       peak, and a record whose window holds 255 carries a flag. The
       saturation part of the case cannot occur: a pixel has one sector, so a
       count never passes 4 x 32 = 128 in a frame. The flag is kept as a
       guard.
     - Case ``saturate`` in bench run ``saturate`` (plateau records, and the
       densest counts, which reach 128 without saturating), and the model's
       own tests of the bound
   * - R7
     - Below 16 lanes the packing of edge pixels was missing from the
       throughput budget.
     - High below 16 lanes
     - A FIFO of 32 edge pixels ahead of the lanes, and the width is chosen
       only among widths that meet 4,500 cycles.
     - Bench runs ``workload`` and ``disk_ring`` (``FIGURE
       worst_frame_cycles``), and the width record in *Runs*
   * - R8
     - Port registers clocked far from the mean clock arrival break the
       port budgets.
     - Medium
     - ``px_`` and ``disk_`` port registers are clocked near the mean
       arrival and keep the ECO's margin.
     - Sign-off's clocks and slack items after routing, and the clock tree
       report of each port register's arrival against the mean at the slow
       and fast corners, ``make clock-report`` for the base (run 21) and
       ``make eco-clock-report`` for the 138 MHz revision (run 26)
   * - R9
     - The outline was sized without the scan flops.
     - Medium
     - Utilization is measured on the netlist with its scan flops.
     - The floorplan check in CI, 47% to 49% in release 1.0; from
       release 1.1 it holds release 1.0's outline instead (R11)
   * - R10
     - The cell count for the lane width left out tie, hold and clock
       cells.
     - Medium
     - The size is counted as ``logic_cells``, with the others beside it.
     - The first synthesis record in *Runs*, and the tie, hold and clock
       cells of the final databases in run 26

Second review
-------------

A second reading of the plan gave four more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a frame cut after pixel row 39, the new frame votes into ring
       row 0 while the old frame's pass 31 still reads it as grid row 32,
       and a later pass clears the new votes.
     - High
     - Every frame runs all 64 passes. A ring row's owner steps only when
       its clear is written, so a vote to row ``r`` of the new frame waits
       for the clear of row ``r + 32`` of the old one.
     - Case ``short_frame`` in bench run ``malformed``, cases
       ``frame_two_ahead`` and ``next_owner`` in bench run ``stalls``, and
       the ring ownership model
   * - S2
     - Below 16 lanes, packing pixels from both sides of a row marker into
       one transfer deadlocks the vote side against the peak stage when
       ``disk_ready`` has been held low.
     - High
     - Markers pass through the edge FIFO in order, and no transfer holds
       pixels from both sides of a marker.
     - Case ``marker_pack`` in bench run ``stalls``, the vote stream rule
       in the plan, and the ring ownership model
   * - S3
     - A reset synchronizer that drives asynchronous reset pins changes
       live registers between clock edges through an untimed path.
     - High
     - Synchronous resets through the D logic, with every clock gate held
       open during reset.
     - Bench runs ``reset_core``, ``reset_cfg`` and ``reset_both``
   * - S4
     - Settings written while frames stream give a frame with mixed
       offsets and no status, and the user cannot tell when a change is
       safe.
     - Medium
     - ``RUN`` is sampled at ``px_sof``, ``STATUS.IDLE`` shows when the last
       frame-end record has left, and setting writes are refused with
       ``SLVERR`` unless idle.
     - Bench run ``regs`` and the settings change between two cases

Review of release 1.1
---------------------

The plan of release 1.1 (clock gating throughout, and the power that it
saves) was read against the requirements, the whole plan and the release 1.0
design and records, looking for failures in operation, at limits and mode
changes, and against the budgets. Three faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - Taking the enable multiplexers and some datapath resets out of the
       release 1.0 netlist on the frozen outline moves the starting
       utilization from 48.31% to about 46.5%, below the 47% to 49% that
       the floorplan check allows, so CI fails.
     - High
     - Release 1.1 keeps release 1.0's outline, the chip's slot for the
       block, and leaves the freed area to routing. The floorplan check
       holds the outline to release 1.0's, reports the utilization and
       fails only above 49%. Datapath resets are removed only where the
       saving is shown.
     - Run 29 (47.43% on the unchanged core), and the fault
       ``widened_die`` of the base's configuration, which the floorplan
       check fails in sign-off's ``faults`` check (runs 30 and 31, 7 of 7)
   * - R12
     - A registered write decode in the record FIFO opens an entry's gate
       a cycle late and stores the next window's counts. A write stage
       whose staged record is counted neither as held nor as used lets the
       scheduler issue a group into a full FIFO while ``disk_ready`` is
       low, and a record is overwritten.
     - High
     - The held records are the write stage: the one-hot entry select is
       registered beside them from the next write pointer, so that each
       entry's gate opens in the cycle its record is valid. A held record
       stays counted in ``used`` until it lands, the write pointer moves
       only when it lands, and the divider reads only landed entries.
     - The peak stage's unit test (``make test-peak``), which holds
       ``disk_ready`` low while groups are in flight and follows every
       record from the held stage to the port, and its fault
       ``staged_uncounted`` (``make test-peak-fault``), both in CI; the
       bench runs ``stalls`` and ``many_disks`` cases unchanged
   * - R13
     - Spare cells serve no function, no ECO of the requirements can use
       them, and a spare flop with a tied clock pin is an unclocked
       register that stops the flow's constraint check and leaves full
       scan.
     - High
     - No spare cells.
     - The cells by kind in runs 29 and 30, which hold none; the copies of
       the clock gates that the tree step adds by place (run 30) each
       serve flops
   * - R14
     - The frame-end marks count only the frames whose end record is in
       the record FIFO, so a register reset during a frame's beats or its
       last passes, before its end record forms, marks no frame.
     - High
     - ``marked`` takes the processed frames, counted from
       ``frame_start``, whose end record the port has not yet taken.
     - Bench run ``reset_span``: resets in mid-frame (reset_counts) and
       after the last beat, while passes remain (the sweep)
   * - R15
     - The core follows the reset synchronizer's output, which leads the
       register slave's reset by one ``cfg_clk`` cycle, and a mark read
       from a register misses a reset in its first cycle, so a frame-end
       record placed at either end of the span is marked wrongly.
     - Medium
     - The register slave drives ``settings_reset`` in exactly the cycles
       in which its registers are in reset, and a take is marked while
       ``settings_reset`` is high or ``marked`` is not zero. ``marked``
       loads the count after the cycle's take.
     - Bench run ``reset_span``: four frames with the reset ending in the
       cycle before the edge that places the frame-end record and starting
       at that edge, whole and cut
   * - R16
     - The last group of a frame can bring the FIFO to 16 records, and the
       end record, which loads at the write pointer, overwrites the oldest.
     - High as reported; the case does not arise
     - The last group of a pass tests only column 63 and gives at most two
       records, after starting with at most 8 held or due, so the end
       record's entry is free. The plan now says so.
     - The peak stage's unit test with ``disk_ready`` low (``make
       test-peak``, in CI), and the bench runs ``stalls``
   * - R17
     - A short frame followed by a complete frame takes over 4,500 cycles,
       because the short frame's 64 passes run after its end.
     - Medium
     - The acceptance workload is complete frames. The interface says that
       the frame after a short frame can stall.
     - Bench run ``malformed`` (short frames, function only); not timed
   * - R18
     - A divider that starts on a registered compare of the current
       pointers starts twice on one record.
     - Low as reported; the case does not arise
     - ``undivided`` is the registered compare of the next divide and write
       pointers. The plan now says so.
     - The peak stage's unit test, which follows every record from the
       held stage to the port
