Sulafat-COMP interface
======================

Sulafat-COMP composites one warped layer onto the pixel stream of a 1,024-column
half of one eye's image. It is clocked by ``clk`` (the core, 941 ps) and
``ring_clk`` (the configuration ring, 5 ns), which are asynchronous. This
document states what is seen at the ports and in the registers, in enough
detail to verify the block from it. The arithmetic of the pixel path is in
*Datapath arithmetic* of the plan.

Ports
-----

Every input is captured by a register and every output is driven by a
register, except ``chain_out_ready``, which enables the chain output register
through one gate. All ports but the ring ports and ``ring_clk`` are in the
``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0625 GHz.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin.
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 200 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous at the pin.
   * - ``frame_start``
     - in
     - 1
     - Frame strobe. A frame starts at each ``clk`` edge at which it is high
       after being low at the edge before.
   * - ``chain_in_data``
     - in
     - 32
     - Upstream pixel, RGBA8 premultiplied, R in bits 7:0, A in bits 31:24.
   * - ``chain_in_valid``
     - in
     - 1
     - Upstream pixel valid.
   * - ``chain_in_ready``
     - out
     - 1
     - The block accepts an upstream pixel.
   * - ``chain_in_sof``
     - in
     - 1
     - The pixel is the first of a frame.
   * - ``chain_in_eol``
     - in
     - 1
     - The pixel is the last of a line.
   * - ``chain_out_data``
     - out
     - 32
     - Blended pixel.
   * - ``chain_out_valid``
     - out
     - 1
     - Blended pixel valid.
   * - ``chain_out_ready``
     - in
     - 1
     - The downstream instance accepts the pixel.
   * - ``chain_out_sof``, ``chain_out_eol``
     - out
     - 1
     - Markers of the upstream pixel that the output pixel came from.
   * - ``ring_in_data``
     - in
     - 8
     - Ring byte from the previous instance.
   * - ``ring_in_valid``
     - in
     - 1
     - Ring byte valid.
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - Ring byte to the next instance, one ``ring_clk`` cycle after it
       arrived.
   * - ``row_tdata``
     - in
     - 128
     - Texel row beat, four RGBA8 texels, lowest column in bits 31:0.
   * - ``row_tvalid``
     - in
     - 1
     - Beat valid.
   * - ``row_tready``
     - out
     - 1
     - The block accepts the beat.
   * - ``row_tlast``
     - in
     - 1
     - Last beat of a row (beat 255).
   * - ``row_tuser``
     - in
     - 1
     - First beat of the first row of a frame.
   * - ``row_credit``
     - out
     - 1
     - One-cycle pulse, one for each row that the source may send.
   * - ``row_restart``
     - out
     - 1
     - One-cycle pulse: the source drops what it owes and starts a new
       frame (see *Row stream*).
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable and test mode. Both low in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Scan chain inputs and outputs (see the scan chain description).

Valid and ready
~~~~~~~~~~~~~~~

On both pixel ports and on the row stream a transfer takes place at a
``clk`` edge at which valid and ready are both high. Ready has no latency at
the pins. The block never withdraws ``chain_out_valid`` or changes
``chain_out_data`` and its markers before a transfer. A sender may raise
valid without waiting for ready.

Each west port has its east partner at the same offset and on the same
layer (``chain_in_X`` with ``chain_out_X``, ``ring_in_X`` with
``ring_out_X``), so two instances connect by abutment.

Configuration ring
------------------

The ring is a byte-wide daisy chain on ``ring_clk``. Every instance passes
each valid byte from ``ring_in`` to ``ring_out`` one cycle later, so the
gaps between bytes are kept. The bytes of one packet are sent on
consecutive cycles, and packets are separated by at least one cycle with
``ring_in_valid`` low. A packet that ends early (a cycle with
``ring_in_valid`` low before its last byte) is discarded by its target. An
instance coming out of a ring reset forwards and decodes nothing until it
has seen a cycle with ``ring_in_valid`` low, so a packet cut by a reset
never reaches the next instance as a misaligned one. That cycle counts only
once the ring logic is out of reset. A packet whose first byte arrives at
the edge at which the ring reset ends (the third ``ring_clk`` edge after
``ring_rst_n`` rises) is therefore neither forwarded nor decoded by that
instance, and the next instance sees none of it. A packet whose first byte
arrives at the next edge, after an idle cycle at the edge at which the
reset ends, is taken as usual. The bytes of a cut
packet that an instance forwarded before its reset reach the next instance
as a short run, which that instance forwards and its target discards. Only
the cut packet is lost; the next packet is decoded by every instance.

Packets
~~~~~~~

The first byte of a packet is its hop count. An instance that receives hop
count 0 is the packet's target, and every instance forwards the hop count
less one (modulo 256). The second byte is the command, which fixes the
length of the packet. Multi-byte values are sent least significant byte
first.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Command
     - Name
     - Length
     - Bytes after the command
   * - ``0x01``
     - register write
     - 7
     - address, then data bits 7:0, 15:8, 23:16, 31:24
   * - ``0x02``
     - register read
     - 7
     - address, then four bytes that the target replaces with the register's
       value as they pass it, least significant first
   * - ``0x03``
     - mesh write
     - 20
     - word address (0 to 255), SRAM select (bit 0: 0 even grid rows,
       1 odd, bits 7:1 ignored), then the 128-bit word, bits 7:0 first
   * - ``0x04``
     - commit
     - 3
     - one byte, ignored
   * - other
     - none
     - 3
     - one byte, ignored; the packet is forwarded and has no effect

Registers
~~~~~~~~~

The configuration registers CONTROL, ROWS, LINES and POSE are shadow
registers in the ring domain, and a configuration write is a write to one
of them. They take effect at the first frame start after a commit (see
below). A read returns the shadow value. A write to an address that is not
listed is ignored, and a read of one returns 0. Writes to STATUS, REVISION
and unlisted addresses are not dropped between a commit and its
acknowledge and do not set WRITE_DROPPED.

.. list-table::
   :header-rows: 1
   :widths: 10 14 20 56

   * - Address
     - Name
     - Bits
     - Function
   * - ``0x00``
     - CONTROL
     - 0, 11:8
     - layer enable; guard rows (0 to 15) kept below the lowest row used
   * - ``0x01``
     - ROWS
     - 10:0, 26:16
     - first row and last row of the layer (0 to 2,047)
   * - ``0x02``
     - LINES
     - 10:0
     - output lines in a frame (1 to 1,920)
   * - ``0x08`` to ``0x10``
     - POSE
     - 23:0
     - pose matrix entries m00, m01, m02, m10, m11, m12, m20, m21, m22,
       signed, 20 fraction bits
   * - ``0x20``
     - STATUS
     - 9:0
     - status bits, below; a write clears each sticky bit written as 1
   * - ``0x21``
     - REVISION
     - 15:0
     - read only: major revision in bits 15:8, minor revision in bits 7:0;
       a write is ignored

Bits of a register that are not listed read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 8 24 12 56

   * - Bit
     - Name
     - Kind
     - Set when
   * - 0
     - TEXEL_MISS
     - sticky, core
     - a texel of an inside pixel read as transparent black by the rules of
       *Texel reads* (column, layer rows or window)
   * - 1
     - OUTSIDE
     - sticky, core
     - a pixel had Q zero or negative
   * - 2
     - MARKER_SLIP
     - sticky, core
     - the blend discarded an own-layer pixel or passed an upstream pixel
       unblended while the layer was enabled
   * - 3
     - WRITE_DROPPED
     - sticky, ring
     - a configuration write arrived between a commit and its acknowledge
   * - 4
     - RESET_DROPPED
     - sticky, ring
     - the last byte of a mesh write or a commit arrived while CORE_RESET
       was set, or a pending commit was abandoned because the core domain
       was reset
   * - 5
     - MESH_DROPPED
     - sticky, ring
     - the command byte of a mesh write arrived while the previous one was
       still pending, and CORE_RESET was clear at its last byte
   * - 6
     - ROW_FRAMING
     - sticky, core
     - a beat taken from the row stream had ``row_tlast`` on a beat other
       than beat 255 of its row, or beat 255 came without it (*Row framing*)
   * - 7
     - CHAIN_STALL
     - sticky, core
     - the blend held an upstream pixel while no own-layer pixel was ready
       (*Chain stall*)
   * - 8
     - COMMIT_PENDING
     - live
     - a commit has been received and not yet acknowledged
   * - 9
     - CORE_RESET
     - live
     - the core domain is in reset, as seen through its synchronizer

The core bits reach the ring through synchronizers, so they show in a read
issued at least 8 ``ring_clk`` cycles after the event. A read counts as
issued when its first byte arrives at the instance. A clear of a core bit
likewise takes effect within 8 ``ring_clk`` cycles after the last byte of
the write. An event in the cycle of a clear sets the bit.

REVISION reads ``0x0102`` in releases 1.2 and 1.2.1 (major 1, minor 2),
since the code has no third level. Release 1.1
reads 0 at this address, as at any address that is not listed. Each bit of
the code is driven by a tie cell of its own, with a tie cell of the
opposite value placed beside it, so that a later revision can be set by a
change of the metal layers alone.

Chain stall
~~~~~~~~~~~

CHAIN_STALL tells the firmware that this instance held up its chain, for
example because the row stream fell behind, since the lead of the chain on
scanout rests on one pixel per cycle. The event is a ``clk`` cycle in which
all of these hold:

- the layer is enabled (the active CONTROL bit 0),
- the frame's first own-layer pixel has been ready since the last frame
  start or core reset,
- the blend holds an upstream pixel, accepted at ``chain_in`` and not yet
  blended or passed,
- the downstream does not hold the blend, that is, the blend is not
  waiting with a pixel in ``chain_out`` that ``chain_out_ready`` has not
  taken and a second pixel in its elastic entry behind it,
- no own-layer pixel is ready for the blend.

These waits do not count: every wait before the frame's first own-layer
pixel is ready (the own path filling its window after a frame start or a
core reset, including old upstream pixels that wait to pass unblended),
waits for the downstream, cycles in which the blend holds no upstream
pixel, and every cycle while the layer is disabled. A pixel pair whose
``sof`` markers disagree sets MARKER_SLIP and not CHAIN_STALL. An upstream
pixel with ``sof`` that still waits once the rest of the own frame has
been discarded and the own frame is used up counts as a stall, and the
discarded pixels set MARKER_SLIP. The bit reaches the ring and clears like
the other core bits above.

The own path of a warped layer within the limits of *Throughput* delivers
1,024 pixels in 1,025 cycles in steady state, and fewer while its window is still filling after the
frame's first pixel. An upstream that offers a pixel in every cycle from
the start of the frame therefore sets CHAIN_STALL even with the row stream
at full rate, within the throughput of *Throughput*. An upstream that
starts its frame once the window is full and leaves an idle cycle in each
line is never held by an own path that keeps up, and the bit stays clear.
A row stream that falls behind sets it.

Commit and frame start
~~~~~~~~~~~~~~~~~~~~~~

A commit packet marks the shadow registers as pending. At the first frame
start after the commit has passed its synchronizer, the core copies every
shadow register into its active register in one cycle, and the ring side
clears COMMIT_PENDING when the acknowledge returns. A read issued 8
``ring_clk`` and 4 ``clk`` cycles or more after that frame start reads
COMMIT_PENDING as 0. A configuration write between the commit and the
clearing of COMMIT_PENDING is dropped and sets WRITE_DROPPED. A second
commit while one is pending has no further effect. A frame start without
a pending commit keeps the active values.

Mesh writes
~~~~~~~~~~~

A mesh write packet is assembled into one 128-bit word and written into the
addressed mesh SRAM as a whole word, since the SRAMs have no write mask. The
write waits while span setup reads the same SRAM. The ring controller leaves
at least 8 idle ``ring_clk`` cycles after each mesh write packet, which is
longer than the handshake takes. A mesh write packet whose command byte
arrives while the previous write is pending is dropped whole, leaves the
pending word intact and sets MESH_DROPPED. A mesh write and a commit are
judged at the packet's last byte against the core reset as the ring side
sees it (CORE_RESET). One whose last byte arrives while CORE_RESET is set
is dropped and sets only RESET_DROPPED. The mesh is meant to be loaded
while the layer is disabled. If it is written during a frame, a line set
up after the write uses the new word, and the order between a write and
the reads of the same line is free.

Row stream
----------

A texel row is 256 beats. Beat ``b`` holds texels ``4b`` to ``4b + 3``, and
texel ``x`` lies in lane ``x % 8`` of 256-bit word ``x / 8``, which is beats
``2w`` and ``2w + 1``. The block counts 256 beats to a row, and
``row_tlast`` must be high on beat 255 and low on every other beat.

The source sends rows in order, starting with the active first row, and
sends one row for each ``row_credit`` pulse. At each ``row_restart`` pulse
the source drops its unused credits and any partial row, and starts a new
frame: the next row it sends is the active first row, with ``row_tuser`` on
its first beat. The source needs no frame strobe of its own, so it does not
matter whether it would see ``frame_start`` before or after the block does.

The block pulses ``row_restart`` once after each frame start, at the third
``clk`` edge after the frame start edge, and never otherwise. ``row_tready``
is low at the edge at which ``row_restart`` is high and at the 7 edges
after it, and every beat transferred before that edge is discarded, so a
source that reacts to ``row_restart`` within 8 cycles sends nothing that
the block could take for the new frame's first row.

Credits
~~~~~~~

After a frame start the block issues credits until the number of rows
credited in the frame equals ``min(base + 16, last_row + 1) - first_row``,
at most one pulse a cycle, and again each time ``base`` moves. The first
frame therefore gets 16 credits, fewer where the last row is nearer, and
rows past the last row are never credited. Credits are issued whether or
not the layer is enabled. After a core reset no credit is issued until the
next frame start.

A credit pulse sampled before the edge at which ``row_restart`` is high
belongs to the old frame, and every one sampled after it to the new frame.
``row_credit`` is low at that edge. Credits are counted, never returned:
neither the retirement of a row nor the arrival of one issues or withholds
a credit, so a jump of ``base`` loses none and issues none twice.

Row framing
~~~~~~~~~~~

Every beat that the block takes is checked against its count. A beat
with ``row_tlast`` high that is not beat 255 of its row, or beat 255 with
``row_tlast`` low, sets ROW_FRAMING. Beats discarded while the block hunts
for ``row_tuser``, and beats flushed at a ``row_restart``, are not checked. The block does not realign on
``row_tlast``. It goes on counting 256 beats to a row, so after a short or
long row every later row of the frame is shifted and its texels are
wrong. The next ``row_restart`` or core reset realigns the stream on
``row_tuser``. A short row of ``n`` beats sets the bit at its last beat,
and a long row sets it at its beat 255 and again at the beat that carries
its ``row_tlast``.

Row acceptance
~~~~~~~~~~~~~~

The block numbers the rows it receives from the first row on. A row whose
number is below ``base`` when its first beat arrives is accepted and
discarded. A row is written into slot ``row % 16`` only after the row 16
below it has been retired. Until then ``row_tready`` stays low, so a stray
credit delays a row and never overwrites one. After ``row_restart``, and
after a core reset, the block accepts and discards beats until one with
``row_tuser``, which starts the first row.

A row is readable once it and every row before it have been received in
full; rows complete in order. A row whose first beat arrived inside the
window is received in full into its slot even if ``base`` passes it
before its last beat; it makes no row of the new window readable, since
those rows are numbered above it. A row of the new window that maps to
the same slot waits for the slot as above, and a texel of it stalls until
that row itself has been written in full.

Window and misses
-----------------

The window holds rows ``base`` to ``base + 15``. The rule by which ``base``
moves, and the rule by which a texel reads as transparent black, are in
*Datapath arithmetic* of the plan. A texel read as transparent black never
stalls. A texel of a row inside the window that has not yet been written in
full stalls the pixel until the row is complete.

Pixel path
----------

After a frame start with the layer enabled, the block produces
``lines * 1024`` own-layer pixels in raster order. The first carries
``sof`` and the last of each line ``eol``. With the layer disabled it
produces none. ``LINES`` must equal the number of lines of the upstream
frame: with fewer, the upstream pixels past the layer's last pixel wait
for the next frame start.

Blend and markers
~~~~~~~~~~~~~~~~~

The blend pairs each upstream pixel with the next own-layer pixel by
their ``sof`` markers and forwards the blended pixel with the upstream
pixel's ``sof`` and ``eol``. ``eol`` is not compared, and an upstream
``eol`` that does not line up with the own layer's sets no bit.

- An upstream pixel with ``sof`` waits for an own-layer pixel with ``sof``.
  Own-layer pixels ahead of it are discarded.
- While the next own-layer pixel has ``sof`` and the upstream pixel has
  not, the upstream pixel passes unblended.
- Each discarded own-layer pixel and each upstream pixel passed unblended
  sets MARKER_SLIP.
- With the layer disabled every upstream pixel passes unblended and the
  slip rules do not apply.

At a frame start the block clears ``sof`` on every upstream pixel that it
holds at the second edge after the frame start edge, including those it
accepts at that edge and the one waiting at ``chain_out``; this is the only
case in which a marker changes before a transfer. A pixel that leaves at
``chain_out`` at that edge leaves with its marker, and the downstream
instance clears it as it accepts it. An old pixel therefore never pairs
with the new frame's own ``sof``, and passes unblended ahead of it. The
chain's first source clears ``sof`` on the pixels that it holds in the same
way, may send or drop the rest of the old frame, and offers the new frame's
first pixel at the third edge after the frame start edge at the earliest. Every instance of a chain sees
``frame_start`` at the same edge (see the integration notes).

An upstream pixel accepted at edge ``t`` that meets no stall (its own-layer
pixel is waiting and ``chain_out_ready`` is high) is transferred at
``chain_out`` at edge ``t + 5``. The limit is ``t + 6``.

Frame start during a frame
~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame start while a frame is in progress ends it. The own-layer pipeline
and its FIFO are emptied, the window empties, and ``base`` takes the first
row that is active after that frame start. An upstream pixel that the
blend takes up to the second edge after the frame start edge (accepted at
``chain_in`` up to the first edge after it, with no stall) still pairs
with a waiting own-layer pixel of the ended frame. Later upstream pixels
of the old frame lose their ``sof`` (see *Blend and markers*) and pass
unblended once the new frame's first own-layer pixel is ready, and the new
frame's upstream ``sof`` pairs with the new frame's own ``sof``.

Throughput
----------

With the row stream sending at full rate, upstream pixels always valid and
``chain_out_ready`` always high, the block delivers at least 0.95 pixels
per cycle over 32 consecutive lines in steady state, for a warped layer
within the limits that *Layer configuration* in the integration notes
sets for this figure. The initial fill of the window after a frame start
is not counted. The figure holds for the pixel FIFO of 48 entries that the
block is built with (``PIXEL_FIFO_DEPTH``).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears the pixel pipeline, the window, the FIFO, the core status bits
       and the active registers, so the layer stays disabled until a commit
       and a frame start. While it is asserted ``chain_in_ready``,
       ``row_tready``, ``row_credit``, ``row_restart`` and ``chain_out_valid``
       are low, from the edges given below. After it the refill discards beats until one with
       ``row_tuser``. The ring keeps running, and ring writes to the core
       side are dropped with RESET_DROPPED until the ring side has seen the
       end of the core reset (see below).
   * - ``ring_rst_n`` alone
     - Clears the ring stage, the packet decoder, the ring status bits and
       the handshake control, and the ring forwards nothing while it is
       asserted. The shadow registers and the mesh word register keep their
       values, because the core can be copying them. The core keeps running
       on its active registers.
   * - either
     - Returns both ends of every handshake between the domains to idle. A
       commit pending when the ring is reset is lost, and a mesh write in
       progress is either completed or dropped whole.

A core reset that the core sees, however short, is seen by the ring side.
The core end of the crossing raises a reset level that stays up until the
ring side has answered it through a synchronizer, and the core end of the
crossing (not the rest of the core) stays in reset until that answer has
been withdrawn again, so it accepts no request from before the reset. It
leaves reset at most 8 ``ring_clk`` and 8 ``clk`` cycles after the core
reset begins, or 4 of each after it ends, whichever is later, and the
ring side takes every mesh write and commit whose last byte arrives later
than the same bound. The ring side cancels a pending commit when it sees
the level, with RESET_DROPPED, and shows the level as CORE_RESET. A ring
reset lasts at least two ``ring_clk`` cycles inside the block, which the
core side always sees, and the ring side takes no new request until the
core's end of that handshake is idle. Two core resets closer together than
the answer's round trip (about 4 ``ring_clk`` cycles) are seen by the ring
side as one.

Each reset pin passes a two-flop synchronizer without an asynchronous
clear, so a pulse on the pin must span at least one edge of its clock to be
seen. A reset takes effect from the third edge of its clock after the pin
falls at the latest, and ends at the third edge after the pin rises. These
counts hold for a pin change that meets the synchronizer's setup and hold
times, and one that does not may shift either edge by one. "While it is
asserted" in the table above counts from those edges. No port accepts a
transfer while the logic behind it is in reset. An access in the first
cycle after a reset ends is accepted by the rules above.

The core outputs are low at these edges of a core reset:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Outputs
     - Low at every edge
   * - ``chain_in_ready``, ``row_tready``
     - from the edge at which the reset takes effect to the edge at which
       it ends, both included
   * - ``chain_out_valid``, ``row_credit``, ``row_restart``
     - from the edge after the one at which the reset takes effect to the
       edge at which it ends, both included

The first beat or upstream pixel is therefore taken at the edge after the
one at which the reset ends at the earliest. At the edge at which the
reset takes effect the downstream may still take a pixel, and a credit or
restart pulse may still be sampled.

``frame_start`` is sampled from the edge at which the core reset ends. A
strobe that is first seen high at that edge starts a frame, and one that is
already high at the last edge of the reset, and stays high while the reset
ends, does not. The next rising edge does. Both resets must be asserted together at power-up, because the shadow
registers have no reset.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - fetch read and refill write on one bank in one cycle
     - The read wins and the write waits in the refill write buffer. When
       the buffer is full the write wins, the fetch stalls one cycle, and
       ``row_tready`` stays low until a word has been written.
   * - refill write into a slot whose words the fetch holds
     - Every held word of that slot is cleared, so no stale word is read.
   * - fetch of a row inside the window that has not arrived
     - The fetch stalls until the row's last word is written.
   * - mesh write and span setup read on one mesh SRAM
     - The read wins and the write waits in its handshake register.
   * - configuration write and commit
     - Writes before the commit are copied; writes after it and before the
       acknowledge are dropped with WRITE_DROPPED.
   * - commit and frame start close together
     - Counted from the commit packet's last byte, a frame start at least
       2 ``ring_clk`` and 4 ``clk`` cycles after it takes the commit, one
       before it does not, and one between may do either. A frame start
       that does not take the commit leaves it for the next one.
   * - upstream ``sof`` and own-layer ``sof`` out of step
     - The marker rules of *Blend and markers*.
   * - frame start and a row in progress
     - Beats up to the edge of ``row_restart`` are discarded, the partial
       row with them, and so are later beats up to the next one with
       ``row_tuser``.
