Bragg-disk locator plan
=======================

The Bragg-disk locator sits behind the 128 x 128 hybrid pixel sensor of a
4D-STEM camera and reduces each diffraction frame to a list of disk centers.
It is one flat block, ``bragg_locator``, on IHP SG13G2, with about 70,000
logic cells and ten two-port 256 x 32 SRAM macros. The base revision runs
at 133 MHz. A 138 MHz revision is made later by timing ECO on the routed
database, with the outline, pins, macros, grid and clock tree frozen. What
you see at the ports and registers is in *Bragg-disk locator interface*.
This page is the specification of the inside: units, pipeline, memories,
clocks, floorplan, and the budgets that size them.

Data flow
---------

A frame arrives as 4,096 beats of four pixels. Every stage boundary from the
pixel port to the bank queues is a valid/ready handshake. Ready is
registered at the pixel port and at the crossbar input behind two-entry skid
buffers, so no combinational path runs back by more than one stage. A stall
anywhere downstream ends as a low ``px_ready`` at the west edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Main sizes
   * - Ingest
     - ``ingest``
     - Capture registers, skid buffer, row and beat counters, frame
       faults, line buffer writes and reads
     - 2 line buffer macros
   * - Edge filter
     - ``sobel``
     - 3 x 3 window, gx and gy, magnitude threshold, 32 sectors
     - 4 pixel lanes
   * - Vote generator
     - ``vote_gen``
     - Edge pixel FIFO, offset lookup, grid position, lane packing, row
       and frame markers
     - ``VOTE_LANES`` lanes, FIFO of 32 edge pixels
   * - Merging crossbar
     - ``vote_xbar``
     - Ring ownership check, merge of votes to one word, steering to 8
       bank queues, stall
     - 8 queues
   * - Accumulator bank
     - ``acc_bank`` (x8)
     - Queue, read-modify-write with forwarding, peak reads and clears,
       clear sweep after reset
     - 1 macro each
   * - Peak stage
     - ``peak``
     - Row scheduler, 3 x 3 x 3 suppression, centroid, record FIFO,
       status and frame count
     - Divider of 6 stages, one record a cycle
   * - Registers
     - ``regs``
     - AXI4-Lite slave, settings, offset table
     - 128 offset entries
   * - Wrappers
     - ``sram_2p_256x32``, ``clock_gate``, ``reset_sync``
     - Macro with unused pins tied, ``sg13g2_slgcp_1``, two-flop reset
       synchronizer
     - 

The Sobel center lies one row and one beat behind the ingest. The last beat
of a row is flushed without waiting for the next row, because the last row of
a frame has none. Border pixels cast no votes.

Vote lanes
~~~~~~~~~~

``VOTE_LANES`` is four times the number of edge pixels that leave the FIFO in
one cycle, so lane ``l`` always carries radius ``l mod 4`` and each lane
chooses its offset among 32 table entries. The width is 8, 12 or 16, and is
set at the first synthesis to come nearest 32,000 logic cells while the
acceptance workload still meets 4,500 cycles a frame (see *Runs*). Below 16 a
beat of four edge pixels takes more than one cycle, and the FIFO of 32 edge
pixels ahead of the lanes spreads such beats over the following ones. Row
and frame markers pass through the FIFO in order, and one transfer never
holds pixels from both sides of a marker, because the ring release waits for
a marker that would otherwise sit behind a pixel that waits for the release.

Accumulator
-----------

Each 32-bit word holds the four 8-bit saturating counts of one grid point.
Grid point ``(col, row)`` lies in bank ``col[2:0] XOR {row[1:0], 0}`` at word
``{row[4:0], col[5:3]}``. The eight banks therefore hold a ring of 32 grid
rows over the 64 grid columns. Any 8 consecutive columns of one row fall in 8
different banks, and so does the 2-column, 4-row pattern that a vertical
gradient at the top or bottom of a disk gives.

The crossbar merges votes of one transfer that reach the same word and steers
word updates, each an address and four 3-bit increments, to the bank queues.
A queue accepts up to two updates a cycle and drains one. What the queues
cannot take is held back, and the generator stalls.

The bank pipeline has four stages:

1. Issue the read on port A.
2. Register the macro's read data at the macro pins.
3. Take the newest value of the word from the last three updates of the bank
   if one of them has the same address, then add the four increments with
   saturation.
4. Write on port B.

The last three updates are exactly those whose writes reach the macro after
this read or in the same cycle, so a vote to a word still in flight takes the
forwarded value and the add in one cycle, and the macro never sees a read and
a write of one address in one cycle without the forward covering it. Peak
reads and read-and-clears travel the same pipeline, so port B never sees two
writes in one cycle.

The macros' contents are never reset. After the core reset each bank writes
zeros to its 256 words, during which ``px_ready`` stays low.

Ring ownership and the peak stage
---------------------------------

A vote lands at most 24 pixel rows from its pixel, because the offsets are
held to -24 to +24. Grid row ``g`` can therefore receive votes until center
row ``min(2g + 25, 126)`` has been processed, and it is complete once the row
marker of that center row has left every bank, or once the frame's end marker
has. Row ``g`` is suppressed in pass ``g`` when rows ``g - 1``, ``g`` and
``g + 1`` are complete. The pass reads the three rows column group by column
group (one word from each bank, three reads a group) and clears row ``g -
1`` with its last read. Pass 63 also clears row 63, and no access is made for
rows -1 and 64. Every frame runs all 64 passes in order, short frames too, so
that each ring row is cleared once for each grid row that used it.

Each ring row has an owner that steps through (frame parity, lower half),
(same parity, upper half), (other parity, lower half) each time its clear is
written in all eight banks. A vote to grid row ``g`` of a frame of parity
``f`` enters the crossbar only when the owner of ring row ``g mod 32`` is
``(f, g >= 32)``. Within a frame a vote to row ``g`` waits for the clear of
row ``g - 32`` in pass ``g - 31``, which needs center row ``2g - 35``, while
the earliest vote to row ``g`` comes from center row ``2g - 24``. That margin
of 11 center rows keeps the vote side running on a normal frame. A new frame
starts at once. Its first votes use ring rows that the previous frame
released about 11 center rows before its end, and its vote side stalls
whenever a vote would reach a ring row not yet released. The Murphi models in
*Protocol models* check this protocol and the bank pipeline, and say what
they leave out.

The owner holds only the frame's parity, so two frames that are both ahead of
the peak stage would share it. The crossbar therefore holds a frame's end
marker until the peak stage has finished the previous frame, and the peak
stage only ever sees its own frame and the next one. Without this rule a
blank frame can end while ``disk_ready`` holds the peak stage back, and the
frame after it votes into the rows of the frame that is still being read.

Reads of the peak stage clear the counts, so a record cannot be computed
twice. The scheduler issues a column group only when the record FIFO has room
for the largest number of records that every group in flight can still give.
A group covers 8 columns and 4 radii, and two neighbors can never both be
peaks, so it gives at most 8 records. The centroid divider lies inside this
credit loop. A ``disk_ready`` held low stops the scheduler, the ring fills
and the vote side stalls, and no record is lost.

The peak stage reads the settings as they stand, so a register reset changes
them under a frame in flight. Three rules keep every record of a frame the
one that its settings give. The pick of the held peaks drops a peak whose
radius is disabled, and the reset clears every enable, so no peak follows
the reset. Each held record takes its radius value from ``RADII`` beside its
peak test and keeps it in its FIFO entry. The port marks the frame-end
record of every frame that the reset meets. The register slave drives
``settings_reset`` high in exactly the ``cfg_clk`` cycles in which its
registers are held in reset. In each such cycle ``marked`` takes the number
of processed frames whose end record the port has not yet taken from the
FIFO, counted from ``frame_start``, so a frame still in its beats or passes
counts as well. An end record taken while ``settings_reset`` is high or
``marked`` is not zero carries ``SETTINGS_RESET``, each such take counts
``marked`` down, and an end record parked in the spare takes a reset that
comes while it waits. ``frame_start`` marks the frame when its ``px_sof``
beat leaves the ingest's capture register or skid buffer, which can be long
after the port took it while the edge FIFO is full. Each skid buffer entry
therefore keeps a flag of the reset in the cycles of its wait, from the
cycle after the edge that takes the beat, and the ingest's frame note
``settings_seen`` takes it when a ``px_sof`` beat leaves, so that the frame
reports ``SETTINGS_RESET`` from its frame-end record.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - ``u_ingest/u_line[0..1]``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - Even and odd rows, 8 rows each at ``{row[3:1], beat}``. Port A writes
       row ``y``. Port B reads row ``y - 2`` from the same macro and row
       ``y - 1`` from the other, never one address in both ports.
   * - ``u_bank[0..7]``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - Accumulator banks. Port A reads, port B writes.

The wrapper ties the BIST pins low, ``A_DLY`` and ``B_DLY`` high and the bit
masks high (whole-word writes).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 7.519 ns (133 MHz), 7.246 ns in the 138 MHz revision
     - Everything but the register slave
   * - ``cfg_clk``
     - Twice ``core_clk``, rising edges aligned at the boundary
     - ``regs`` and the offset table

The two clocks are timed together as related clocks, so no crossing between
them needs a synchronizer. The core reads the settings from the register
flops every cycle, and ``regs`` reads the core's status flops directly. A
W1C write reaches the core as a toggle with a mask, because a one-cycle
``cfg_clk`` pulse would span two core cycles and clear a fault that the
second one sets.

Each reset pin passes through a ``reset_sync`` of two flops in its own domain.
Its output resets the domain's registers synchronously, through their D
logic, and holds every clock gate open. Assertion and release therefore both
follow a clock edge, and the paths from the synchronizer to every register
are ordinary timed paths. An asynchronous reset pin driven from the
synchronizer would change registers between edges through a reset-to-output
arc that static timing does not trace by default. The cost is that every
flop of the kit has a reset pin, which is tied inactive.

Tie repair at the floorplan puts one tie cell beside each tied pin, which
gives 14,745 tie cells of 7.26 um2 each in run 21's final database
(0.107 mm2, 2.3% of the core), nearly all on the flops' reset pins. Sharing a tie cell among up to 8
pins, the kit's fanout limit, would save about 0.09 mm2, but every shared tie
net would then be routed through its flops' rows on Metal2, the most crowded
layer. A tie cell beside its pin needs only a connection of a few
microns, and the free sites that it takes are within the 48% starting
utilization, so one tie cell for each pin is kept.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - As above
   * - ``shift``
     - 1
     - 1
     - Both at 25 MHz (40 ns)
   * - ``capture``
     - 1
     - 0
     - Both at 25 MHz (40 ns)

Scan is full scan with 8 chains. Chains do not mix the two clock domains and
never end on the first stage of a synchronizer. Clock gates take ``scan_en``
on their test pin. In ``test_mode`` the reset synchronizers are bypassed.

Clock trees
~~~~~~~~~~~

Before the tree is built, ``flow/cts.tcl`` splits the clock gates by place.
The placer puts a gate beside its enable logic and spreads its flops with
their data: on run 29's placement the 487 gates' flops spanned up to
2,300 um (half-perimeter), the tree below a gate did not follow them, and
one leaf buffer below bank 1's stage 1 gate drove 6 flops over 1,008 um,
whose clock pins read 195 ps of slew at the typical corner on the
estimates, against sign-off's 150 ps. Each gate's flops are cut in two at
the median of their box's longer side, again and again, until each group's
box spans at most 300 um. The first group keeps the gate, each other group
gets a copy of it on the same enable, test enable and clock, and every gate
stands at the centre of its group's flops. A gate thus never serves flops
of both bands or on both sides of the center pair. In run 30, 487 gates
became 1,191 (704 copies), and the worst register clock pin read 79 ps at
the typical corner on the estimates. 250 um would have given 1,441 gates
and 400 um 900.

OpenROAD then builds one tree for each clock, with at most 8 sinks a buffer
because of the kit's fanout limit. ``flow/cts.tcl`` then changes the tree in
seven places, in this order:

- The cluster size holds the leaves to 8 loads, but nothing holds the upper
  levels: in run 37 the tree builder gave the H-tree roots of
  ``u_peak.disk_clk`` and of one copy of the Sobel window gate 16 branch
  buffers each, and sign-off's fanout check failed on them. Every clock
  buffer over 8 loads keeps the loads on one side of the median of its
  box's longer side and stands at their centre, and a copy on the same
  input net takes the others, again until no buffer drives more than 8.
  Runs 38 and 39 split those two roots, and no clock buffer is then over 8
  loads.
- Every leaf buffer, one that drives clock pins and no other tree buffer,
  is sized from ``sg13g2_buf_16``, which the tree builder takes for nearly
  every level, down to ``sg13g2_buf_8``. It drives at most 8 pins within the
  cluster diameter, and behind the clock gates of release 1.1 the leaves are
  most of the tree. On run 29's placement this took the estimated clock
  power from 42.0 to 34.2 mW for 34 ps more skew, where ``sg13g2_buf_4``
  saved 4 mW more for 0.24 ns more skew.
- Register clock pins that the tree builder hangs on the nets between its
  levels move to the nearest leaf net of their tree with room, when its
  buffer stands nearer than their own driver. Run 14, without this step,
  had 2,125 such pins, up to 560 um from their buffer and one over the clock
  slew limit at the typical corner (170 ps). In run 18 the step moved 24
  pins and gave the 143 pins more than 200 um from their buffer 107 buffers
  of the driver's size, and the worst register clock pin read 60 ps at the
  typical corner at sign-off. The pins within 200 um stayed on the inner
  nets, a buffer level ahead of the leaves, and in run 30's first tree one
  of them, ``px_ready``, arrived 0.29 ns ahead of the mean of all flops at
  the slow corner, near sign-off's port register skew of 0.3 ns. Since run
  30 every such pin gets a leaf buffer of ``sg13g2_buf_8``, shared by up to
  8 pins within 200 um (320 pins, 95 buffers).
- The bank and line buffer macros are taken off the tree before it is built,
  because the tree builder gives them a branch of their own. Each macro then
  gets a buffer on the tree net that ends, on placement estimates, at least
  0.30 ns ahead of the earliest of its read data flops. Its read path has
  about 1.5 ns after the macro's clock to output, so the macro clock must
  never be later than these flops. An earlier macro clock also eases hold at
  the macro inputs. The lead covers the estimates' miss on the macro
  branches, which run 10 measured at -0.12 to +0.22 ns once extracted (runs
  08 and 10 had leads of 50 and 150 ps, and one macro came late in each).
  With 0.30 ns, run 14 clocked every macro at least 0.158 ns ahead of its
  first read data flop once extracted. Run 18 did not: bank 7's buffer hung
  on a tree net east of the center pair while its clock pins face south,
  the estimate (0.264 ns ahead) drew that wire straight through the macros,
  and once extracted the macro clock came 62 ps ahead at the slow corner
  and 40 ps after the flop at the fast corner. The same net also carried
  bank 5's buffer, and its 432 fF slowed the launch clock of the worst setup
  path, which hangs below it. Since run 21 a tap qualifies only when the box
  round its net's pins and the new buffer clears every macro, so that the
  estimate draws a tree that the router can follow; when no net on the climb
  from the nearest read data flop qualifies, the nearest qualifying net of
  the tree that ends within 0.30 ns of the target is taken. Once all macros
  hang, the leads are read again, and a macro more than 20 ps short moves to
  another tap with its lead raised by the shortfall. On run 18's placement
  bank 7 moved to a net south of the center pair (0.313 ns ahead on the
  estimates), and a trial global route of that database read every bank's
  macro clock at least 0.255 ns ahead of its first read data flop at the
  slow corner. Extracted in run 21, every macro clock is ahead at both
  corners; bank 7 has the thinnest lead, 0.161 ns at the slow corner and
  0.037 ns at the fast corner, since its tap stands 515 um away and the
  extraction still reads that branch 0.15 ns later than the estimates.
  Judging the leads on the global route, or with the fast corner's share of
  the wire, would leave more.
- The flops behind clock gates arrived about 0.25 ns ahead of the
  free-running ones. Each gate whose flops are early by more than 80 ps gets
  one ``sg13g2_buf_2`` ahead of its clock pin for every 80 ps.
- With every gate at the centre of its flops, the gated flops arrived
  later than the free-running ones (0.35 ns on the mean at the slow corner
  in run 30's first tree, with the platform's wire figures). Each leaf of
  the free-running tree whose flops are early on the mean of all flops of
  its clock by more than 80 ps gets one ``sg13g2_buf_2`` ahead of its leaf
  buffer for every 80 ps, unless the leaf also clocks a macro or a gate
  (50 leaves in run 30).
- The register slave's tree is much smaller than the core's, so ``cfg_clk``
  reached its flops about 1.1 ns ahead of ``core_clk``. Buffers at the root
  of ``cfg_clk`` bring its median arrival to the core's. They are sized on
  placement estimates, which put ``cfg_clk`` later against ``core_clk`` than
  the extraction does, so the chain stops with ``cfg_clk`` 0.20 ns ahead on
  the estimates (run 08 ended 0.34 ns behind at none, run 10 0.10 ns ahead
  at 0.30 ns, run 14 0.05 ns ahead at 0.20 ns).
  Without them every path between the offset table and the vote generator
  needed hold buffers that also delayed its setup.

These steps judge the tree on placement estimates, and on run 33's layout
those missed the extraction by up to 0.47 ns on single branches: the
estimate draws straight wires where the routes go round the central macro
pairs (one tree wire there read 0.17 ns on the estimates and 0.35 ns
extracted), and it overstates the wires that are not detoured. The 32
``disk_data`` port registers then arrived +0.342 ns from the mean of all
flops at the slow corner, against the clock report's 0.300 ns, and the
macro clocks of banks 2 and 6 came after their read data flops (bank 2 by
0.159 ns at the slow corner, bank 6 by 0.093 ns at the fast corner). The
base's repair stage therefore balances those branches on the extracted
routing before its repair (``flow/clock_balance.tcl``, sourced by
``eco/round.tcl`` with the repair stage's parasitics of both corners
loaded). A macro whose clock leads its earliest read data flop by less
than 0.10 ns at either corner has its tap buffer moved to another net of
the free-running tree; so has the branch input of any port register more
than 0.20 ns from the mean at either corner: the clock gate or flop that
its clock climbs to, or the delay chain ahead of it. The new net is chosen
on the extracted arrival at its pin nearest the branch input, with
0.15 ns a millimetre at the slow corner and 0.08 ns at the fast corner for
the new wire: a lead of 0.20 ns at both corners for a macro, and every
register within 0.12 ns of the mean for a port branch, the nearest net
within 150, 300 or 600 um winning. A macro takes a net at most 0.30 ns
earlier than it needs where one allows, since an earlier macro clock
shortens the paths into the macro. The 138 MHz rounds keep the base's
tree and do not run this step. Run 34 tried the step on run 33's routing:
a first version, which read the arrival at the new net's driver, cleared
the port registers (+0.136 ns) and banks 0, 2, 4 and 6, and clocked bank
7 1 ps after its read data flops, since the driver of its new net stood
north of the center pair and the net's pin south of it arrived 0.33 ns
later. The extracted new wires themselves added only 0.01 to 0.04 ns a
millimetre. The step now reads the nearest pin, and in run 35, the release
run of release 1.2 on the same placement and tree, it moved nine branch
inputs: the ``disk_data`` registers ended +0.133 ns from the mean at the
slow corner, every macro clock leads its read data flops by at least
0.124 ns at the fast corner (line buffer 1) and 0.345 ns at the slow corner
(bank 5), and the clock reports of both revisions pass.

Budgets
-------

All figures are at the slow corner (1.08 V, 125 C) with 5% derates.

.. list-table::
   :header-rows: 1

   * - Item
     - 133 MHz
     - 138 MHz
     - Consequence
   * - Macro read: 5.32 ns clock to output, 0.27 ns derate, 3% uncertainty
     - 1.70 ns
     - 1.44 ns
     - Read data is registered within 100 um of the pins, and the macro
       clock pins are not later than those flops.
   * - Pixel port: 65% input and output delay, 3% uncertainty
     - 2.41 ns
     - 2.32 ns
     - Capture flops and the ``px_ready`` flop at the west pins, clocked
       close to the mean arrival
   * - Disk port: 45% input and output delay
     - 3.91 ns
     - 3.77 ns
     - Registered ``disk_valid`` and ``disk_data``, ``disk_ready`` into one
       gate level
   * - AXI4-Lite: 50% of the ``cfg_clk`` period
     - 7.07 ns
     - 6.81 ns
     - Registered responses
   * - Forward loop: compare, select, 8-bit saturating add
     - about 3 ns
     - about 3 ns
     - Compare registered where possible

Port budgets count from the mean clock arrival at the registers, so the port
registers must be clocked close to that mean, and the port paths keep the
ECO's margin of about 0.3 ns.

Throughput
~~~~~~~~~~

A frame is 4,096 beats, and the acceptance limit is 4,500 cycles, which
leaves 404 stall cycles a frame for packing and bank conflicts together. At
10% edge pixels a frame has 1,638 edge pixels and 6,554 votes, 0.2 votes a
bank and cycle. The peak stage reads 3 x 64 x 64 words a frame (1,536 a bank,
0.375 a cycle) and clears 512 a bank (0.125 a cycle). Port A is therefore
loaded to about 58% and port B to about 33%.

The peak stage must keep pace with the frame as well, because a frame's
votes reach ring rows that the previous frame releases only as its passes
end. Two pixel rows arrive in 64 cycles, one pass of 9 column groups. A group
issues in 4 cycles and reserves 8 entries of the 16-entry record FIFO, so
two groups fit in the credit. One cycle after its counts are loaded, 9
cycles after its issue, a group hands back the credit that its candidates
(counts of at least ``MIN_VOTES`` at an enabled radius, at most two a step)
cannot use, so a pass without candidates takes 36 cycles and leaves 28 for
records. A record holds one entry of credit for about 10 cycles, from its
peak test through the six divider stages to the port, which takes one
record a cycle. A group in flight leaves 8 entries for records, so the 256
records that the acceptance workload allows cost at most about 256 x 10 / 8
= 320 cycles of scanning. Spread over the frame, as in a lattice, they are
made up in the passes between the rows of disks. Packed into the last 15
passes, which run after the frame's last beat, they end about 540 + 320 =
860 cycles after it, and the next frame first votes into the ring row that
the last pass clears from its center row 36, about 1,150 cycles after its
start. The frame of the bench's workload run that packs its edges into 32
rows takes 4,168 cycles, limited by the bank queues.

Ring depth
~~~~~~~~~~

While center row ``y`` is processed, votes reach grid rows up to ``(y +
24) / 2`` and pass ``(y - 27) / 2`` is the last one that can have run, so the
rows still held span about 27 grid rows. The ring of 32 leaves the margin of
11 center rows derived above.

Area and outline
----------------

The size was planned at about 32,000 logic cells. The first synthesis (run 01)
gave 69,835 logic cells with 11,245 flops at ``VOTE_LANES`` = 8, the smallest
allowed width, so the planned size is corrected to about 70,000 logic cells.
The function is neither padded nor cut to meet the old figure. The units,
synthesized alone in run 01, divide it as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
     - Main contributors
   * - Peak stage
     - about 20,700
     - 26 comparisons for each of 8 points, 1,472 flops of window and row
       storage, record FIFO, divider
   * - Accumulator banks
     - about 13,800 (1,730 each)
     - forward compare, select and saturating add, queue
   * - Vote generator
     - about 7,250
     - edge pixel FIFO, offset selection for 8 lanes
   * - Merging crossbar
     - about 6,950
     - merge compares and steering for 8 lanes into 8 queues
   * - Ingest, edge filter, register slave with the offset table, resets
     - about 21,100
     - the remainder of the 69,835

Every register has a synchronous reset, which costs about one gate for each
flop. Taking it off the datapath registers would recover area, but the
outline is frozen from this netlist, so it is left for a later revision.


Utilization is counted as sign-off counts it, standard cells plus macros over
the core, on the netlist that enters the floorplan with its scan flops. The
macros take 962,700 um2 (10 x 702.83 x 136.97 um). The outline is a 1.6:1
rectangle with the long edges north and south at 48% starting utilization,
because the crossbar wiring beside the macros needs room. The measured area,
the outline and the row gaps are in *Floorplan*.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - North row, flush with the core edge
     - ``u_line[0]`` at the west end, then ``u_bank[0]``, ``u_bank[1]``,
       pins facing south
   * - South row, flush with the core edge
     - ``u_line[1]`` at the west end, then ``u_bank[2]``, ``u_bank[3]``,
       pins facing north
   * - Center pair, east part of the core
     - ``u_bank[4]``, ``u_bank[5]`` with pins facing north, back to back
       with ``u_bank[6]``, ``u_bank[7]`` with pins facing south
   * - West region, between the line buffers
     - Ingest at the west pins, edge filter, vote generator, register slave
       toward the south-west gap
   * - Junction, west end of the center pair
     - Merging crossbar, which feeds the north and south bands
   * - North and south bands
     - Bank pipelines at their macros' pins, queues beside them, peak
       stage at the east end with records out on the east edge

The die is 2,738.40 x 1,723.68 um and the core 2,718.24 x 1,701.00 um, from
(10.08, 11.34) um. With 48% of the core for the netlist with its scan flops,
the core area followed from the measured cell area (48.31% in
``make check-floorplan``), and its width from the 1.6:1 ratio. The north and
south rows are flush with the core's west, north, south and east edges, so
the two gaps in each row are equal, 304.87 um, for the bands' wiring to
pass between the macros. The center pair's two rows stand one cell row
(3.78 um) apart, back to back, with 120.00 um between their columns for the
wires from the north banks to the peak stage and 160.00 um of core east of
them for the peak stage and the record port.

.. list-table::
   :header-rows: 1

   * - Macros
     - x (um)
     - y (um)
   * - ``u_line[0]``, ``u_bank[0]``, ``u_bank[1]``
     - 10.08, 1,017.78, 2,025.49
     - 1,575.37 to 1,712.34
   * - ``u_bank[4]``, ``u_bank[5]``
     - 1,042.66, 1,865.49
     - 861.84 to 998.81
   * - ``u_bank[6]``, ``u_bank[7]``
     - 1,042.66, 1,865.49
     - 721.09 to 858.06
   * - ``u_line[1]``, ``u_bank[2]``, ``u_bank[3]``
     - 10.08, 1,017.78, 2,025.49
     - 11.34 to 148.31

The macros cannot be turned, because their pins lie on one long edge
(Metal2) and their supply pins run upright on Metal4. Signals cannot cross a
macro north to south, since Metal4 is blocked and TopMetal1 carries the grid,
so the gap between the center pair's columns carries the wires from the north
banks to the peak stage.

The grid has Metal1 rails, Metal5 stripes across the whole core and over the
macros, which join the macros' Metal4 supply pins, and TopMetal1 stripes,
which are the block's supply pins. TopMetal2 belongs to the chip, and the
block draws nothing on it. Signals use Metal1 to Metal5.

Release 1.1: clock gating
-------------------------

Release 1.0 gates the clocks of the register slave, the ingest, the edge
filter and the vote generator, and 36.1% of its 11,755 flops sit behind a
gate. Release 1.1 puts every register with a load enable behind a
``clock_gate``, in every unit, and its feedback multiplexer goes: behind the
gate the register loads its next value in every clock that reaches it. It is
a drop-in release of the same block. The outline, the pins and their order,
the macro places and the supply grid stay as in release 1.0, and every port
behaves as in release 1.0 in every cycle in which its valid is high.

Gates and enables
~~~~~~~~~~~~~~~~~

A gate's enable is checked at the gate's clock pin, which leads its flops by
the gate's own delay and its leaf buffers, so an enable path has less time
than a data path. Every enable is a register, or one gate of registers,
ORed with the inverse of the reset that its registers test. The reset thus
still holds every gate open, and the registers still reset through their D
logic. Where the natural load condition is deeper (a pointer compare, a
decode), it is computed a cycle early into a register that is exact in the
cycle it is used. A gate serves one unit instance, and no gate serves flops
of both bands.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates added
     - Registers behind them
   * - Accumulator bank (each)
     - 9
     - The queue (on ``push_valid``, with its entry multiplexer kept, since
       a per-entry decode would be two levels deep), stages 1 to 4, the two
       forward holds, the sweep counter and the row marker outputs.
       ``queue_empty``, ``s4_writes`` and a new ``s4_retires`` are
       registered a stage early to keep the enables shallow.
   * - Merging crossbar
     - 19
     - Each bank's two queue slots with their push bits and credits (one
       gate per bank and slot), the spare, the ring owners and ``sent``.
   * - Peak stage
     - 61
     - Tag stages 1 to 4, the first two rows of a group, the window in four
       column groups, the step bounds, the peak tests, the held peaks and
       their counts, the record FIFO (two gates an entry), the start and
       six stages of the divider, the read pointer, the spare and the record
       port data, the frame-end marks, and the frame counters.
   * - Register slave
     - 1
     - The write-side registers (``run``, ``radii``, the upper threshold
       bits, the status clear and ``s_axi_bresp``) on ``write_accept``.
   * - Ingest, edge filter, vote generator
     - none
     - 82 flops join gates that release 1.0 already has, where they share
       the gate's load condition (16 in the ingest, 3 in the edge filter,
       63 in the vote generator).

Record FIFO
~~~~~~~~~~~

The held peaks (``held_*``) are the FIFO's write stage. In the cycle in
which they load, a one-hot entry select is computed from the next write
pointer and registered beside them, so each entry's gate opens in exactly
the cycle in which its held record is valid, and the two held records of a
step land in neighbouring entries. A record is counted in ``reserved`` from
the issue of its group, then in ``held_valid`` while it is staged, and in
the FIFO's used entries from the edge at which it lands. The write pointer
moves only when a record lands, and the divider starts on an entry only when
``undivided``, the registered compare of the next divide and write pointers,
says that it has landed, so the credit count that the scheduler compares
with the FIFO's 16 entries is exact in every cycle. The frame-end record cannot be predicted a
cycle ahead, so from the last issue of a frame the entry at the write
pointer loads the end record on every clock, a held record wins that
entry's data, and only ``close_frame`` moves the pointer past it. That entry
is free, because the last of a pass's 9 column groups tests only column 63
(its other columns lie outside the grid) and gives at most two records, and
it starts only with at most 8 records held or due.

The divider is a pipeline of six restoring stages that takes the oldest
undivided entry in every cycle, so it keeps pace with the record port. Each
stage forms one quotient bit of x and one of y, and the last stage writes
both coordinates back through one gate an entry. An end record passes
through without a write, so ``done_pointer`` counts the entries that have
left the pipeline and the port takes only those.

Free-running flops
~~~~~~~~~~~~~~~~~~

A flop stays free-running only where it loads on most cycles of the
acceptance workload (valid and pulse bits, which must clear), where its
group is too small for a gate to pay (under about 8 flops with no gate to
share), or where its enable cannot meet timing. ``flow/free_running.tsv``
lists every free-running register with its reason, and ``make gated-flops``
fails where the synthesized netlist and the table disagree. In run 33, 510 of
12,226 flops run free (95.8% are gated):

.. list-table::
   :header-rows: 1

   * - Reason
     - Flops
     - Where
   * - Enable cannot meet timing
     - 231
     - The crossbar's head registers (161), loaded from the pick logic
       about 5 ns after the clock; the peak stage's scheduler, credit and
       read address (46), loaded on ``start_group`` or ``close_frame``; the
       vote generator's edge FIFO pointers (24)
   * - Loads on most cycles
     - 147
     - Valid and pulse bits of every unit, the divider's stage valids among
       them
   * - Group too small for a gate
     - 85
     - Pointers, flags and small counters with no gate to share
   * - One-cycle select pulses
     - 32
     - The record FIFO's entry and write-back selects, which must clear
       after each write
   * - Reset copies and synchronizers
     - 15
     - The local reset copies of the banks and the peak stage, and the two
       reset synchronizers

Resets and spare cells
~~~~~~~~~~~~~~~~~~~~~~

Every synchronous reset of release 1.0 is kept. A datapath register that is
always written before it is read could lose its reset, but no saving was
shown for one on the trial netlist (run 29), and the RTL was frozen with
every reset in place, so none is removed: each such change would need the
four-state reset check, the gate-level runs and the equivalence check again
for a saving that the power goals do not need. There are no spare cells.

Tie cells
~~~~~~~~~

Each tied pin keeps a tie cell of its own, as in release 1.0: 14,839 tie
cells of 107,696 um2 in run 30 (nearly all on the reset pins of flops
without a reset of their own, since every flop of the kit has one). Sharing
a tie cell among up to 8 neighbouring pins, the kit's fanout limit, would
save about 0.09 mm2 of cell area and no power, since a tie cell does not
switch. Every shared tie's wires would run on Metal2 and Metal3, the two
fullest layers: 57.2% and 55.8% of their capacity after run 30's global
route (release 1.0: 61.3% and 60.6%), against 21.3% and 16.2% on Metal4 and
Metal5. No
target of release 1.1 asks for the area, so the routing room is kept and
one tie cell a pin stays.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The outline was sized at 48% for the release 1.0 netlist and is the chip's
slot for the block, so release 1.1 keeps it. With fewer cells its starting
utilization falls to 47.43% (run 29, against 48.31%), and the area freed is
left as routing room. The floorplan check holds the outline to release
1.0's and fails only above 49%.
