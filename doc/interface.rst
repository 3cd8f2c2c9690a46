Bragg-disk locator interface
============================

The Bragg-disk locator (``bragg_locator``) takes diffraction frames of
128 x 128 pixels, finds the edges of the Bragg disks with a Sobel operator,
lets every strong edge pixel vote for disk centers at four radii, and sends
each vote peak as a 64-bit disk record. This page describes what you see at
the ports and registers. It is written so that you can verify the block from
it. The internal design is in the plan (*Bragg-disk locator plan*).

Ports
-----

Every input and output is synchronous to the clock given in the table. The
pixel and record ports follow the usual valid/ready rule: a transfer happens
at a rising ``core_clk`` edge where both valid and ready are high, and a
source that raises valid holds it and its data until the transfer.
While ``disk_valid`` is low, ``disk_data`` carries no record and must be
ignored. In release 1.1 it holds the last record there, and in release 1.0
it followed the head of the record FIFO.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - south
     - Core clock, 133 MHz (138 MHz in the ECO revision)
   * - ``cfg_clk``
     - in
     - 1
     - 
     - south
     - Register clock, half of ``core_clk``, rising edges aligned with
       every other rising edge of ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - south
     - Register reset, active low
   * - ``px_valid``
     - in
     - 1
     - core
     - west
     - Pixel beat valid
   * - ``px_ready``
     - out
     - 1
     - core
     - west
     - Pixel beat ready, driven by a register
   * - ``px_data``
     - in
     - 32
     - core
     - west
     - Four 8-bit pixels, pixel 0 (leftmost) in bits 7:0
   * - ``px_sof``
     - in
     - 1
     - core
     - west
     - First beat of a frame
   * - ``px_eor``
     - in
     - 1
     - core
     - west
     - Last beat of a row
   * - ``disk_valid``
     - out
     - 1
     - core
     - east
     - Record valid, driven by a register
   * - ``disk_ready``
     - in
     - 1
     - core
     - east
     - Record ready
   * - ``disk_data``
     - out
     - 64
     - core
     - east
     - Record, driven by registers
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - cfg
     - south
     - AXI4-Lite slave, 12-bit address, 32-bit data, no PROT
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - Test mode: bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - core or cfg
     - north
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - core or cfg
     - north
     - Scan chain outputs

The AXI4-Lite signals are ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[11:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_rvalid``,
``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``.

In functional operation ``test_mode`` and ``scan_en`` must be held low. The
scan chains are stitched after synthesis. In the RTL ``scan_out`` is driven
low and ``scan_in`` is not read.

Frames
------

A frame is 128 rows of 128 pixels, sent as 4,096 beats, row by row, 32 beats
to a row. Pixel ``i`` of beat ``b`` of row ``y`` is pixel ``p[y][x]`` with
``x = 4b + i``, an unsigned 8-bit value. ``px_sof`` is high on the first
beat of a frame (row 0, beat 0) and ``px_eor`` on the last beat of every row
(beat 31). The block counts rows by beats. The flags mark frames and rows
but do not move the count, except that ``px_sof`` always starts a new frame.

Frames are processed only while the ``RUN`` bit is set. ``RUN`` is sampled on
the beat that carries ``px_sof``. If it is clear, the whole frame is accepted
and dropped: it gives no records, and its beats up to row 127 are not
counted as faults.

Malformed frames are handled as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
     - Status
   * - ``px_sof`` before row 127 is complete (short frame)
     - The frame ends after its last complete row. The beats of the
       incomplete row are discarded. The new frame starts with the beat
       that carries ``px_sof``.
     - ``SHORT_FRAME``
   * - Beats after row 127 and before the next ``px_sof`` (long frame), also
       after a dropped frame, and beats before the first ``px_sof`` after a
       core reset
     - Accepted and dropped
     - ``LONG_FRAME``
   * - ``px_eor`` on a beat other than beat 31, or missing on beat 31
     - No other effect, because rows are counted by beats
     - ``EOR_ERROR``

A frame of ``R`` complete rows (``R`` = 128 for a normal frame) is processed
as if it had ``R`` rows: center rows 1 to ``R - 2`` can cast votes. A frame cut
before two rows are complete casts no votes, but it still has a frame number
and a frame-end record. ``EOR_ERROR`` counts only the beats of a frame,
including those of a discarded incomplete row. Beats outside a frame set only
``LONG_FRAME``.

Edge detection
--------------

For every pixel with ``1 <= x <= 126`` and ``1 <= y <= R - 2`` (so never on
the border of the frame) the Sobel gradients are:

.. code-block:: text

   gx = (p[y-1][x+1] + 2 p[y][x+1] + p[y+1][x+1])
      - (p[y-1][x-1] + 2 p[y][x-1] + p[y+1][x-1])
   gy = (p[y+1][x-1] + 2 p[y+1][x] + p[y+1][x+1])
      - (p[y-1][x-1] + 2 p[y-1][x] + p[y-1][x+1])
   magnitude = |gx| + |gy|

The pixel is an edge pixel when ``magnitude >= THRESHOLD``. With the reset
value 2047 no pixel is an edge pixel, because the magnitude is at most 2040.

The gradient direction is quantized to 32 sectors of 11.25 degrees, sector 0
centered on +x and sector 8 on +y (toward higher rows). With ``ax = |gx|``,
``ay = |gy|`` and the constants ``T = (25, 78, 137, 210)``:

.. code-block:: text

   if ax >= ay:  k = number of t in T with 256*ay >= t*ax;  q = k
   else:         k = number of t in T with 256*ax >= t*ay;  q = 8 - k
   gx >= 0, gy >= 0:  sector = q
   gx <  0, gy >= 0:  sector = 16 - q
   gx <  0, gy <  0:  sector = 16 + q
   gx >= 0, gy <  0:  sector = (32 - q) mod 32

Votes
-----

Each edge pixel casts one vote for every enabled radius ``k`` (0 to 3). The
offset table entry at index ``32k + sector`` gives a signed offset ``(dx,
dy)``, and the vote goes to pixel ``(x + dx, y + dy)``. A vote outside the
frame (either coordinate below 0 or above 127) is dropped. In a short frame a
vote can land below the last row that arrived, and it is counted like any
other. The vote
increments count ``k`` at grid point ``(col, row) = ((x + dx) >> 1, (y + dy)
>> 1)``, so the vote grid is 64 x 64 points with four counts each. A count
saturates at 255. A vote that finds its count at 255 is lost, and sets the
frame's ``SATURATED`` status. Because all increments are positive, the counts
at the end of a frame do not depend on the order in which votes arrive, and
votes to the same count in one cycle simply add.

A pixel has one sector, so a target pixel receives at most one vote per
sector and radius, and a count (four pixels) never exceeds 4 x 32 = 128 in
one frame. The saturation at 255, the record's saturation flag and the
``SATURATED`` status are therefore never reached from pixel data. They guard
the counts should the storage hold a wrong value, and cost one comparison in
each adder.

For a bright disk on a dark background the gradient at the rim points to the
disk center, so you normally program ``dx = round(r cos(11.25 s))`` and ``dy
= round(r sin(11.25 s))`` for radius ``r`` pixels and sector ``s``. The
block does not require this. Offsets are held to -24 to +24 when they are
written.

Peaks and records
-----------------

When a frame ends, every count of the frame is final. A count ``c`` at grid
point ``(row, col)`` and radius ``k`` is a peak when

- ``c >= MIN_VOTES``,
- ``c`` is at least as large as each of its neighbors at a lower address, and
- ``c`` is larger than each of its neighbors at a higher address.

The neighbors are the 26 other counts of the 3 x 3 x 3 window over row,
column and radius. Addresses are ordered by row, then column, then radius.
Counts outside the grid and outside radii 0 to 3 read as zero, and the
counts of a disabled radius are zero. Two neighbors can never both be peaks,
but a plateau can still give more than one peak, for example two equal
counts that are not neighbors and have no larger neighbor. A count of zero
is never a peak.

For each peak the centroid is taken over the 3 x 3 positions at the peak's
radius. With ``c[dr][dc]`` the counts at ``(row + dr, col + dc)`` for ``dr,
dc`` in -1 to 1:

.. code-block:: text

   S  = sum of c[dr][dc]
   qx = trunc(32 * sum(dc * c[dr][dc]) / S)     (division rounded toward zero)
   qy = trunc(32 * sum(dr * c[dr][dc]) / S)
   x16 = 32 * col + 8 + qx                      (x in 1/16 pixel)
   y16 = 32 * row + 8 + qy

``x16`` and ``y16`` are the disk center in units of 1/16 pixel. Grid point
``col`` covers pixel columns ``2 col`` and ``2 col + 1``, so its center lies
at ``2 col + 0.5``.

The records of a frame leave in the order row, column, radius, all ascending,
followed by one frame-end record. A frame-end record is also sent for a frame
without disks.

.. list-table:: Disk record
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - Type, ``01``
   * - 61
     - Saturation flag: some count of the 3 x 3 x 3 window is 255
   * - 60:59
     - Radius index ``k``
   * - 58:54
     - Radius value from ``RADII``
   * - 53:43
     - ``x16``
   * - 42:32
     - ``y16``
   * - 31:24
     - Count at the peak
   * - 23:12
     - Window sum ``S``
   * - 11:0
     - Frame number, low 12 bits

.. list-table:: Frame-end record
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - Type, ``10``
   * - 61:56
     - Zero
   * - 55
     - ``SETTINGS_RESET``: a register reset met the frame (see *Resets*)
   * - 54
     - ``SATURATED``: a vote of the frame was lost at 255
   * - 53
     - ``EOR_ERROR`` in the frame
   * - 52
     - ``SHORT_FRAME``: the frame was cut by ``px_sof``
   * - 51:48
     - Zero
   * - 47:32
     - Number of disk records of the frame
   * - 31:0
     - Frame number

Frames processed since the last core reset are numbered from 0. A dropped
frame gets no number.

Registers
---------

The register slave is AXI4-Lite on ``cfg_clk``. Reads and writes are whole
32-bit words at word-aligned addresses (address bits 1:0 are ignored).
``WSTRB`` selects the bytes that a write changes. Bits not listed read as
zero and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``CTRL``
     - 0 ``RUN``
     - RW
     - 0
     - Process frames that start while set
   * - 0x004
     - ``STATUS``
     - 0 ``IDLE``
     - RO
     - 
     - ``RUN`` is clear, the core is out of reset and its clear sweep, and
       every frame processed since the last core reset has had its
       frame-end record accepted. ``IDLE`` is set from the third
       ``core_clk`` edge after the last frame-end record is accepted.
   * - 
     - 
     - 1 ``SHORT_FRAME``, 2 ``LONG_FRAME``, 3 ``EOR_ERROR``,
       4 ``SATURATED``, 5 ``SETTINGS_RESET``
     - W1C
     - 0
     - Sticky copies of the frame faults. ``EOR_ERROR``, ``SHORT_FRAME``
       and ``SATURATED`` are set when the frame-end record of the frame is
       formed, ``LONG_FRAME`` when a beat outside a frame is taken, and
       ``SETTINGS_RESET`` when a frame-end record that reports it is placed
       on ``disk_data``.
   * - 
     - 
     - 8 ``SWEEP``
     - RO
     - 
     - The core is in reset or in its clear sweep
   * - 0x008
     - ``FRAME_COUNT``
     - 31:0
     - RO
     - 0
     - Frame-end records accepted since the last core reset
   * - 0x00C
     - ``THRESHOLD``
     - 10:0
     - RW, setting
     - 0x7FF
     - Edge magnitude threshold
   * - 0x010
     - ``MIN_VOTES``
     - 7:0
     - RW, setting
     - 0x10
     - Smallest count that can be a peak
   * - 0x014
     - ``RADII``
     - 8k+4:8k ``RADIUS_k``, 8k+7 ``ENABLE_k``
     - RW, setting
     - 0
     - Radius ``k`` in pixels (carried into the records), and its enable
   * - 0x200 + 4i
     - ``OFFSET[i]``
     - 5:0 ``DX``, 13:8 ``DY``
     - RW, setting
     - none
     - Offset of table entry ``i = 32k + sector``, signed, -24 to +24

``FRAME_COUNT`` and the ``STATUS`` bits are kept in the core and reset only by
the core reset. The offset table is not reset. Its contents are unknown after
power-up and are kept through both resets, so write every entry of each
enabled radius before you set ``RUN``.

A write to ``DX`` or ``DY`` stores the written 6-bit value held to the range
-24 to +24 (for example 0x3F is -1 and stays -1, 0x1F is 31 and is stored as
24, 0x20 is -32 and is stored as -24). A read returns the stored value.

Settings
~~~~~~~~

``THRESHOLD``, ``MIN_VOTES``, ``RADII`` and the offset table are settings. A
frame uses the settings that hold when it starts, and these must not change
until its frame-end record has been accepted. The block enforces this for
writes: a write to a setting is carried out only while ``STATUS.IDLE`` is
set. Otherwise it changes nothing and answers ``SLVERR``. Only a register
reset changes the settings under a frame (see *Resets*). To change settings
between frames:

1. Clear ``RUN``.
2. Read ``STATUS`` until ``IDLE`` is set. Frames that start meanwhile are
   dropped.
3. Write the settings.
4. Set ``RUN``.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Access
     - Response
   * - Read or write of a listed register
     - ``OKAY``
   * - Write to a setting while ``IDLE`` is clear
     - ``SLVERR``, nothing written
   * - Write to ``FRAME_COUNT``, or to ``STATUS`` bits other than the W1C bits
     - ``OKAY``, nothing written
   * - Read or write of any other address
     - ``SLVERR``, read data zero, nothing written

``AWREADY`` and ``WREADY`` are registered. They rise together for one cycle,
in the ``cfg_clk`` cycle after an edge at which the address and the data are
both valid and no write response is waiting, and the write is accepted at the
end of that cycle. The response follows in the next cycle and is held until
``BREADY``. ``ARREADY`` likewise rises for one cycle, in the cycle after
``ARVALID`` is seen with no read data waiting, and the read data follows in
the cycle after the read is accepted.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A read and a write of one register accepted in the same cycle
     - The read returns the value before the write. A read accepted in any
       later ``cfg_clk`` cycle returns the new value, also for a ``STATUS``
       bit cleared by W1C.
   * - A W1C clear of a ``STATUS`` bit in the same cycle as a new fault
     - The bit stays set
   * - A write to ``RUN`` in the same ``cfg_clk`` cycle as a ``px_sof`` beat
     - A ``px_sof`` beat taken at the ``core_clk`` edge that accepts the
       ``RUN`` write sees the old value, and one taken at any later edge the
       new value.
   * - A setting written while a frame is in flight
     - Refused with ``SLVERR``, see above
   * - Votes to one count in one cycle, from several pixels
     - They add, with saturation at 255. The result does not depend on
       their order.
   * - A vote and a peak read or clear of one grid point
     - Cannot meet. A vote to a grid row waits until the row that last
       used the same storage has been read and cleared, so the vote is
       counted in its own frame.
   * - ``disk_ready`` held low
     - No record is lost. The block stops reading counts, and once its
       storage is full ``px_ready`` falls.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes through a
two-flop synchronizer in its own domain, whose output resets the domain's
registers synchronously, so that both the assertion and the release take
effect at a clock edge. In ``test_mode`` the synchronizers are bypassed and
the pins act at the next clock edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - The other domain sees
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Every frame in flight (its records and its frame-end record are
       lost), the record FIFO, ``FRAME_COUNT`` and the ``STATUS`` bits. The
       frame numbering starts again at 0.
     - ``STATUS`` reads ``SWEEP`` = 1 and ``IDLE`` = 0 until the clear sweep
       ends. Register accesses go on as usual.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - ``CTRL``, ``THRESHOLD``, ``MIN_VOTES`` and ``RADII`` to their reset
       values, and any AXI transaction in flight, which gets no response.
       A write accepted before the reset takes effect has been carried out.
       The offset table is kept.
     - A frame that the reset meets goes on with the reset settings and
       reports ``SETTINGS_RESET``, as described below. No new frame is
       processed until ``RUN`` is set again.

A reset pin acts through its synchronizer, so the domain is in reset from
the third edge of its clock after the pin falls until the third edge after
it rises. During that time ``core_rst_n`` holds ``px_ready`` and
``disk_valid`` low, and ``cfg_rst_n`` holds the AXI ready and valid outputs
low. After the core reset the core clears its vote storage in a sweep of 256
cycles, during which ``px_ready`` stays low. ``px_ready`` rises at most 262
cycles after the pin rises.
An access presented in the first cycle after either reset ends is accepted
once the port is ready, and is never lost. Both resets may be asserted
together, in either order and at any phase of ``cfg_clk``.

A register reset meets a frame when the register domain is in reset in any
``core_clk`` cycle from the one that follows the edge that takes the frame's
``px_sof`` beat up to the one before the edge that places the frame's
frame-end record on ``disk_data``. Such a frame reports ``SETTINGS_RESET`` in
its frame-end record and in ``STATUS``. Its frame-end record is sent, and its
disk records are the first records, in order, of those that its own settings
give, each of them unchanged. The reset settings enable no radius, so no peak
is found once the reset has taken effect, while every peak found before it
still leaves as a record. How many that is depends on how far the frame's
peak search had come. A frame that the reset does not meet gives the records of its own
settings and reports no ``SETTINGS_RESET``. Note that a frame-end record
already on ``disk_data`` when the reset takes effect stays unchanged, because
all of its frame's records have left the block by then.

Throughput
----------

With ``px_valid`` and ``disk_ready`` held high, a frame takes 4,096 cycles
plus stalls. The acceptance workload is any stream of complete frames (4,096
beats, no faults) in which every frame

- has strong edge pixels (``magnitude >= THRESHOLD``) on at most 10% of its
  pixels, and on at most 20% of the pixels of any 32 consecutive rows, and
- gives at most 256 disk records.

This covers diffraction frames of disk lattices and of scattered disks within
these bounds, wherever the disks lie in the frame. On the acceptance workload
no frame takes more than 4,500 cycles from its first accepted beat to the
first accepted beat of the next frame. Frames outside these bounds are
processed in the same way but can stall the pixel port for longer, for
example when strong edges cover 30% of the pixels of 32 rows. The peak search
of a short frame runs all 64 passes after its end, so the frame after it can
stall until those passes have cleared the storage that its first votes
need.
