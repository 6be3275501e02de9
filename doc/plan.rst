=================
Sulafat-COMP plan
=================

Sulafat-COMP is a layer compositor. It warps one layer through a lens mesh
and a head pose, filters it bilinearly and blends it over a pixel stream
that arrives from a neighbouring instance. It is hardened as one macro,
``sulafat_comp``, in ASAP7 at 941 ps (1.0625 GHz) at the SS corner, with
36,695 standard cells after synthesis (run 04) and ten SRAM macros. What
is seen at its ports and registers is specified in the interface
specification.

Context
=======

The block sits in the display processor of an XR headset with one
2,048 by 1,920 panel per eye, refreshed at 120 Hz. Each instance
composites one layer onto one 1,024-column half of one eye's image. The
chip places eight instances as four chains of two, and each instance hands
its blended pixels to the next one by abutment.

One half of an eye needs 1,024 x 1,920 x 120 = 235.9 million pixels per
second. One pixel per cycle at 1.0625 GHz is 4.50 times that rate. The
compositor runs this far ahead of scanout so that the pose can be latched
as late as possible before a frame is shown.

Units and pipeline
==================

Every unit is one module in its own file. SRAMs, clock gates and
synchronizers are reached only through the wrappers ``sram_256x256``,
``sram_256x128``, ``clock_gate``, ``synchronizer`` and
``reset_synchronizer``. The configuration unit of the core is the module
``layer_context`` (instance ``u_context``), because ``context`` is a
reserved word in SystemVerilog.

The cell counts are the estimates made before design and those of the
first synthesis, with the pixel FIFO at 32 entries (run 01).

.. list-table::
   :header-rows: 1
   :widths: 18 8 50 12 12

   * - Module
     - Domain
     - Function
     - Cells, estimate
     - Cells, run 01
   * - ``ring_interface``
     - ring
     - Ring stage from ``ring_in`` to ``ring_out``, packet decode by hop
       count, read data inserted in passing, configuration and pose
       shadow registers, assembly of 128-bit mesh words.
     - 3,000
     - 1,649
   * - ``register_crossing``
     - both
     - Commit of the shadow registers at ``frame_start``, the one-word
       mesh write handshake, the status snapshot back to the ring and the
       core reset level, held until the ring side answers it.
     - 1,500
     - 81
   * - ``layer_context``
     - core
     - Active configuration and pose, loaded from the shadows at a frame
       start that follows a commit.
     - 1,500
     - 514
   * - ``mesh_store``
     - core
     - Two 256x128 SRAMs, one for even and one for odd grid rows.
     - 500
     - 554
   * - ``span_setup``
     - core
     - For each 32-pixel span, reads the bracketing vertices of both grid
       rows, interpolates them to the line, applies the pose and derives
       the end points of U, V and Q. Double-buffered, one span in 32
       cycles or less.
     - 7,000
     - 3,533
   * - ``perspective``
     - core
     - Steps U, V and Q, normalizes Q, looks up the reciprocal seed, makes
       one Newton-Raphson step and forms the texel coordinates. One pixel
       per cycle in about 12 stages.
     - 12,000
     - 10,713
   * - ``texel_fetch``
     - core
     - Window check, bank and address of the four texels, held-word tags,
       bank requests, texel extraction and merge.
     - 9,000
     - 7,155
   * - ``line_buffer``
     - core
     - Eight 256x256 SRAM banks, read and write arbitration and a 256-bit
       read capture register for each bank.
     - 3,000
     - 2,417
   * - ``row_refill``
     - core
     - Stream receiver with its skid buffer, two beats to one 256-bit
       word, a write buffer of a few words, row slot state,
       ``row_credit`` and ``row_restart``.
     - 2,500
     - 2,807
   * - ``bilinear_filter``
     - core
     - Three lerps for each channel in about 4 stages.
     - 4,500
     - 2,330
   * - ``pixel_fifo``
     - core
     - Own-layer pixels with their markers, ``PIXEL_FIFO_DEPTH`` entries.
     - 3,000
     - 1,831
   * - ``blend``
     - core
     - Chain input register and skid buffer, source-over blend, marker
       alignment and the chain output register.
     - 2,500
     - 1,707
   * - top level
     -
     - The reset synchronizers and the top level's own logic.
     -
     - 626
   * - total
     -
     -
     - 50,000
     - 35,917

The estimate also counted about 9,000 flip-flops before scan, and the
first synthesis gave 10,959. Span setup shares one multiplier over the end
points of a line and needs about half the cells planned.
The estimate counts placed cells. ``PIXEL_FIFO_DEPTH`` accepts 16 to 48
and is set to bring the count placed through the clock tree and its repair
nearest 50,000, among the depths that keep the throughput. The block was
laid out at 16, 32 and 48 entries (run 08), and the workload gave 0.999
pixels per cycle at each, since the FIFO only evens out the own path
against the chain:

.. list-table::
   :header-rows: 1

   * - Depth
     - Synthesized
     - After the clock tree and repair
     - Routed
   * - 16
     - 35,081
     - 45,011
     - 51,298
   * - 32
     - 36,192
     - 47,017
     - 53,603
   * - 48
     - 36,884
     - 47,193
     - 54,264

The depth is 48, whose 47,193 cells after the clock tree lie nearest the
estimate. Routing and its repairs added 6,300 to 7,100 cells at every
depth in run 08, most of them hold buffers, which the estimate did not
count. Since the scan chains are stitched again by clock leaf and hold is
repaired with the kit's hold cells, the routed block of run 11 holds
43,120 cells (taps and fill aside), of them 2,602 hold buffers, 254 of
these ahead of scan inputs (13,971 and 8,743 in run 09). No function is
added to close the gap. The locked ceiling is 100,000 cells.

The own-layer path runs from span setup through the perspective stage,
the fetch and the filter into the pixel FIFO. It runs ahead of the blend
by up to the FIFO's depth, and its latency does not count against the
chain. The upstream pixel takes 5 cycles from ``chain_in`` to
``chain_out`` when nothing stalls, against a limit of 6 cycles that the
chip's scanout latency sets.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work on the upstream pixel
   * - 1
     - Chain input register.
   * - 2
     - Partial products of ``dst * (255 - src.A)``.
   * - 3
     - Product.
   * - 4
     - Division by 255 with rounding, and the add of the source.
   * - 5
     - Chain output register.

The skid buffer adds no cycle while it is empty. A disabled layer passes
the upstream pixel through the same five registers.

No stage holds more than one multiplier's partial-product tree or one
carry-propagate adder wider than about 24 bits, and no stage is planned
at more than 750 ps of logic and wire at SS (see `Budgets`_). The
reciprocal, the coordinate multiplies and the SRAM read paths are
expected to be the critical paths.

.. include:: arithmetic.rst

Release 1.2 change
==================

Release 1.2 adds STATUS bit 7 (CHAIN_STALL) and the REVISION register
(interface specification, *Registers* and *Chain stall*). It is made as an
ECO on the routed block of release 1.1, whose RTL, constraints and layout
scripts are kept unchanged so that the block can be built again. The RTL,
model and testbench change is a patch in ``eco/``, which make applies to
a copy of the sources.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Change
   * - ``blend``
     - ``own_started`` is set when the frame's first own-layer pixel is
       ready and cleared with the markers at a frame start or reset. The
       registered event ``event_chain_stall`` is the AND of the active
       enable, ``own_started``, a held upstream pixel, an output stage
       that can advance, and no own-layer pixel.
   * - ``register_crossing``
     - The core status, its clear mask and its synchronizers grow from four
       to five bits. Bit 4 takes the chain stall event and clears as the
       others do.
   * - ``ring_interface``
     - STATUS bit 7 reads core status bit 4, and a STATUS write of bit 7
       clears it. Address ``0x21`` reads the revision code, whose sixteen
       bits come from ``tie_cell`` wrappers.
   * - ``tie_cell``
     - A wrapper around the kit's tie-high or tie-low cell, so that each
       revision bit stays a cell of its own through synthesis and layout.

The change adds six registers, three on ``clk`` and three on
``ring_clk``, and no path of the stage budget: the stall event is two
gate levels behind registers of the blend and the pixel FIFO, and the read
data of the ring has 5 ns. The ECO places the new cells in place of fill
beside the logic they join, hangs each new register on the clock leaf of
its neighbour and puts it into that leaf's scan chain, and routes only
the changed nets (run 12).

Release 1.2.1 change
====================

Release 1.2.1 makes both ready pins low from the edge at which a core
reset takes effect (interface specification, *Resets*). Each ready
register is cleared by the synchronized core reset only at that edge, so
it would still accept a transfer there. Each pin is therefore the AND of
its ready register and the inverted output of the second flop of the core
reset synchronizer, which is set one edge earlier. The synchronizer's
first flop drives nothing but the second, the pins keep no path from an
input, and the blend and the refill still use their registers unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Change
   * - ``reset_synchronizer``
     - A second output gives the synchronized reset without the scan
       bypass.
   * - ``sulafat_comp``
     - ``chain_in_ready`` and ``row_tready`` are gated by that output of
       the core reset synchronizer.

The change is made in the same ECO as release 1.2 on the routed block of
release 1.1. The NOR gate of the inverted ready register and the
synchronized reset drives the west output buffer of ``chain_in_ready``,
and the OR gate of the same two drives the inverter that leads
``row_tready`` to its south pin. Each gate has a buffer of its own beside
the synchronizer, so that the long wire to the south gate stays off the
chain port's path. That path must stay within the 250 ps that
`Budgets`_ allows a chain port path inside the block, and the
synchronizer's flop joins the east chain port registers, whose clock
must arrive within 10 ps of the mean. In run 13 the path reads 231.7 ps
and the flop's clock 5.9 ps before the mean.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 26 8 20 46

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeram7_256x256``
     - 8
     - 33.25 x 84.0
     - Line buffer banks.
   * - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
     - Mesh store, even and odd grid rows.

The macros cover 8 x 2,793 + 2 x 1,404.5 = 25,153 um2. Both kinds have
only a typical Liberty view. Timing through them therefore carries a 10%
derate in both directions, and every figure that rests on them is an
estimate.

Line buffer
-----------

The line buffer holds the 16 layer rows ``base`` to ``base + 15``. Sixteen
rows of 1,024 RGBA8 texels are 524,288 bits, which is exactly the capacity
of the eight 256x256 macros. The mapping is:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Value
   * - slot of row ``r``
     - ``r % 16``
   * - word and lane of texel ``x``
     - word ``x / 8``, lane ``x % 8``
   * - bank
     - ``(r % 4) * 2 + word % 2``
   * - address in the bank
     - ``(slot / 4) * 64 + word / 2``

The two rows of a bilinear quad differ in ``r % 4``, and the two columns
lie in one word or in two words of opposite parity. A quad therefore reads
at most four banks and never two words of one bank. Each bank's read capture
register keeps its last word with a tag of slot and word, and the fetch
reads a bank only when the quad needs a word that is not held. At a
magnification near one a new word is needed every 8 pixels in each row,
alternating in parity, and each bank is read about once every 16 pixels.

Read data is valid in the cycle after the read and is captured in that
cycle, because the macro's output is undefined after a cycle without a
read. The capture register is gated and loads only after a read.

A row of 256 beats makes 128 words, 64 in each of the two banks of its
row class. At full rate the refill writes one word every two cycles,
alternating between those two banks, and a row takes 256 cycles. At a
magnification near one the window advances about one row for each output
line of 1,024 cycles, so the refill can deliver rows four times as fast as
they are used. During a row's refill each of its two banks is written in
one cycle of four and read in about one of sixteen, which leaves about two
thirds of its cycles idle. Averaged over a line the refill takes 128 of
the 8 x 1,024 bank cycles. A conflict is therefore rare, and the refill
write buffer absorbs it because the read wins (see *Order where requests
meet* in the interface specification).

Sixteen rows is the window because it fills the eight macros, and
because an ordinary rotation touches 7 to 12 rows in one output line.
The rest holds the row below for the bilinear pair, the guard rows, and
the rows that the refill brings in ahead of the next lines.

Mesh store
----------

The mesh of 61 grid rows of 33 vertices is split by grid row parity. The
even SRAM holds 31 rows and the odd one 30, with vertex
``n = (r / 2) * 33 + k`` at word ``n / 4`` and lane ``n % 4``. The
largest address used is word 255. Span setup reads both SRAMs in the same
cycle to get the bracketing grid rows. Ring mesh writes are whole words,
because the macros have no write mask.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 18 28

   * - Clock
     - Domain
     - Period in ``func``
     - Period in ``shift``
     - Uncertainty (setup, hold)
   * - ``clk``
     - everything but the ring
     - 0.941 ns
     - 10 ns
     - 28 ps, 8 ps
   * - ``ring_clk``
     - ring interface and the ring side of the crossings
     - 5.0 ns
     - 10 ns
     - 28 ps, 8 ps

The two clocks are asynchronous. Mode ``func`` holds ``scan_en`` and
``test_mode`` at 0. Mode ``shift`` holds ``test_mode`` at 1 and times
``scan_en`` as an input of ``clk`` with 3 ns outside. Setup is signed
off at SS (0.63 V, 100 C) and hold at SS and FF, with extracted
parasitics and 5% on-chip variation.

Every signal from one clock domain to the other passes a two-flop
synchronizer or is held stable while a synchronized request or
acknowledge is in flight. The shadow registers are copied by the core
only after the commit has passed its synchronizer, and the mesh word
register is read by the core only after the write request has passed
its synchronizer. The ring side changes neither while the copy is
pending.

Reset
=====

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low and asynchronous at the pin. Each passes a
two-flop ``reset_synchronizer`` in its own domain, whose output resets
that domain synchronously. In test mode the synchronizer is bypassed, so
that the scan test controls the reset from its pin. What a reset of one
domain alone does is specified under *Resets* in the interface
specification.

The shadow registers and the mesh word register have no reset, because
the core may be copying them when the ring is reset. Both resets must
therefore be asserted together at power-up.

Test and clock gating
=====================

The design has full scan. Every flip-flop is replaced by an SDFH scan
flip-flop of the LVT library after the floorplan, and the chains are
stitched by location after the first global placement. Once the clock
tree stands, they are stitched again by clock leaf: the leaves are taken
from the latest to the earliest arrival at FF in bands of 3 ps, each band
and each leaf's flip-flops in nearest-first order, and the sequence is
cut into the seven ``clk`` chains. A scan hop then either stays in its
leaf or goes to a leaf that the clock reaches no later than 3 ps after
it, which the flip-flop's own clock-to-output covers. Stitched by
location alone, 5,292 of the 6,148 hops between leaves needed one to
three hold buffers (run 09). The SDFH output
is inverted, and the polarity of shifted data changes at every
flip-flop of a chain. The scan chain description gives the inversion
count of each chain.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Contents
   * - 0 to 6
     - ``clk``
     - The core domain's flip-flops, balanced within 10% of each other
       (1,556 or 1,557 each, run 04).
   * - 7
     - ``ring_clk``
     - The ring domain's flip-flops (594, run 04).

No chain crosses between clocks. The SRAMs are not in the chains. Scan
shift runs at 100 MHz in mode ``shift``, with 3.0 ns of input and output
delay on the scan ports.

Clock gates are ICG cells of the LVT library behind ``clock_gate``. They
gate the read capture registers, the pipeline stages that hold on a
stall, and the registers that load at ``frame_start``. The test enable
of every gate is ``scan_en | test_mode``, which opens all gates while
the chains shift. The enable of every gate includes its domain's reset,
so that a synchronous reset reaches registers whose gate is otherwise
closed.

Floorplan
=========

Outline
-------

The outline is a rectangle whose height is 1.4 times its width. Its width
is a whole number of groups of 48 M7 tracks, 3.072 um each at the 64 nm
M7 pitch, so that the free M7 tracks repeat identically across abutted
instances. The core keeps a margin for the pins of 1.944 um at the west
and east edges and 2.16 um at the south and north edges.

The width is the smallest number of groups at which the synthesized
cells, their growth at the scan swap and the macros fill at most 52% of
the core. It was computed from the synthesis of the frozen RTL and is
fixed in the floorplan script at 70 groups:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - standard cells after synthesis
     - 6,170.4 um2 (run 04)
   * - growth at the scan swap, SDFH over DFFHQN
     - 837.6 um2 (run 04)
   * - macros
     - 25,153 um2
   * - total
     - 32,161 um2
   * - die, 70 groups wide
     - 215.040 x 301.056 um, 64,739 um2 (0.065 mm2)
   * - core
     - 62,651.6 um2 (run 04)
   * - utilization at the floorplan
     - 32,161 / 62,651.6 = 51.3%
   * - utilization at 69 groups
     - 52.9% by the same formula, over the target
   * - utilization at sign-off
     - 54.0% (run 04)

The cell area at the floorplan is only an estimate of the finished block,
which adds port and repair buffers, the clock tree and hold cells. Runs 02
and 03, with the pixel FIFO at 32 entries, had an outline of 69 groups
(211.968 x 296.755 um).

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Region
     - y (um)
     - Contents
   * - south strip
     - 0 to 20
     - South pins, stream input registers, refill word assembly and write
       buffer, credit logic, reset synchronizers and the clock entry.
   * - line-buffer band
     - 20 to 190
     - The eight ``fakeram7_256x256`` in two rows of four, with two
       vertical channels of 39.07 um between them.
   * - north band
     - 190 to 301
     - Filter, pixel FIFO and blend just above the channels. Chain and
       ring pins, the ring interface, the layer context and the register
       crossing in its south part. Span setup and perspective in the
       middle. The two ``fakeram_256x128`` in the north-west corner.

Each macro row is four macros wide (4 x 33.25 = 133 um) and stands between
the core edges, which lie 211.14 um apart. It leaves two channels of
(211.14 - 133) / 2 = 39.07 um (run 04). From west to east a row holds a macro
flush with the west core edge, the left channel, two macros back to back
at the centre, the right channel, and a macro flush with the east core
edge. The left channel serves row classes 0 and 1 (banks 0 to 3) and the
right channel classes 2 and 3 (banks 4 to 7), one class in each macro
row. Even words lie west of a channel and odd words east of it.

Each channel holds its banks' address and control registers, the read
capture registers and the extraction to two texels for each bank, so
that 64 bits per bank leave the channel instead of 256. The texel stream
rises from the channels into the filter, and the upstream pixel crosses
the north band's south part from west to east beside it. The refill's
256-bit write word is one shared register in the south strip whose nets
fan out to all eight banks. The hold delay that the macros' 50 ps hold
requirement needs is then added once for each bit, not once for each
bank.

Macro orientation
-----------------

Both macro kinds have their pins on M4 along one long side, with the
clock pin at one end of it. Every macro faces the logic that serves it:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Macro
     - Orientation
     - Pins face
   * - line buffer, west of a channel
     - ``MY``
     - east, into the channel
   * - line buffer, east of a channel
     - ``R0``
     - west, into the channel
   * - mesh store (both)
     - ``R180``
     - east, with the clock pins at their south ends

The two centre macros of each row stand back to back. The mesh macros are
turned so that their clock pins lie nearest the clock trunk.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Ports
   * - west
     - ``chain_in_*`` (36 pins) and ``ring_in_*`` (9 pins), just above the
       line-buffer band.
   * - east
     - ``chain_out_*`` and ``ring_out_*``, at the same offsets and on the
       same layers as their west partners.
   * - south
     - ``row_*``, ``frame_start``, ``clk``, ``ring_clk``, ``rst_n``,
       ``ring_rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and
       ``scan_out`` (156 pins), with ``clk`` at the centre.

Each west pin has its east partner at the same y offset and on the same
layer, so that two instances connect by abutment without routing. The
pairs are ``chain_in_X`` with ``chain_out_X`` and ``ring_in_X`` with
``ring_out_X``.

Routing layers and free tracks
------------------------------

The block routes signals and clocks on M1 to M7. One third of the M7
tracks is left to the chip for routes across the array. In every group of
48 M7 tracks, counted from the die's west edge, the first 16 carry no
wire of the block, and the abstract LEF leaves them open. M8 and M9
belong to the chip.

Power grid
----------

The grid has M1 and M2 rails along the cell rows, M5 and M6 straps, and
M7 straps that are the block's supply pins. The M7 straps lie outside the
free tracks. The straps are dense over the line buffer, whose macros
block M1 to M4 and dissipate most of the power.

Clock tree
----------

The ``clk`` tree serves 10,917 sinks: 10,907 flip-flops, 10,223 of them
behind the 121 clock gates of the netlist and their copies, and the ten
SRAM clock pins. Its latency and skew are set by the gated branches,
because the tree builder balances every sink against the slowest branch
below a gate. The tree is built by ``flow/cts.tcl`` with
``flow/clock_gates.tcl``, ``flow/clock_leaves.tcl`` and
``flow/scan_order.tcl``, and finished on the routed block by the clock ECO
of ``flow/eco.tcl``. The ``ring_clk`` tree serves the 597 flip-flops of
the ring interface and the ring side of the crossings, has no clock gate,
and is built and sized in the same steps.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Level
     - Cells
     - Reason
   * - root
     - ``BUFx16f`` beside the pin on the south edge
     - The root drives the trunk itself, so the chip's driver sees
       about 2 fF at the pin and no wire.
   * - trunk and branches
     - The builder's ``BUFx16f`` and ``BUFx12f``, routed on M4 to M7.
       The tree sizing makes some of them ``BUFx4`` to ``BUFx8``.
     - The trunk runs north from the pin between the centre bank columns
       and branches east and west in the channels. Smaller cells in the
       builder's list drove the 280 um trunk with slews near 100 ps.
   * - clock gates
     - ``ICGx1``, one copy for each 60 um part of a wide gate's
       registers
     - A gate stands among its registers, so the tree below it is one or
       two levels deep.
   * - leaves
     - ``BUFx12f`` from the builder, made ``BUFx4``, ``BUFx6f`` or
       ``BUFx8`` by the tree sizing where slew and timing allow. The
       clock ECO makes early leaf drivers smaller still, down to
       ``BUFx2``, or puts a buffer ahead of their sinks.
     - Most clusters need far less drive than the builder's leaf cell,
       and the leaves held 2.8 of the tree's 3.8 mW in trial E5
       (run 10).

All tree cells are LVT. An SLVT tree took 40 ps off the latency, which
the targets did not need, and cost 0.3 mW more in the tree (run 10).
Before routing, the flow estimates clock wires with the RC of M5. The
plan's M7 trunk over the centre macros was not built as a trunk of its
own, and was not tried in release 1.1. The builder routes the trunk and
the other upper levels on M4 to M7, outside the M7 tracks that the block
keeps free, and the latency target is met without a trunk of its own.

The builder uses ``BUFx12f`` and ``BUFx16f`` alone, with ``BUFx16f`` at
the root and ``BUFx12f`` on each cluster of sinks, no inverters, a slew
aim of 60 ps and a skew bound of 20 ps. With ``BUFx4`` and ``BUFx8`` in
its list, a ``BUFx8`` drove the trunk with a slew of 100 ps, and the
latest register came at 350 ps when routed. At a slew aim of 75 ps the
levels differed by up to 15 ps, and the routed skew was 42.7 ps against
27.8 ps at 60 ps (run 10). After the tree is built, the root buffer of
each clock is moved beside its pin.

The row refill's clock gates each feed 128 to 268 registers that lie
between the line-buffer columns they write, over about 120 x 140 um.
With one gate each, the tree below it took four levels, and these
registers were the latest of the clock by about 10 ps. A gate that feeds
16 registers or more, spread over more than 60 um, is therefore copied
before the tree is built, once for each part of a grid of at most 60 um
that holds eight or more of its registers. Smaller parts join the
nearest large one, the gate keeps the part nearest to it, and each copy
is placed among its own registers. Every copy takes the gate's enable,
test enable and clock, so the function is that of the single gate. The
perspective stages and the texel fetch queue get one copy each, the row
refill's gates one or two, 23 copies in all. A grid of 40 um gave 48
copies and a wider spread (run 10).

Once the tree stands, every buffer of it is made as small as its loads
allow, the leaves first and then the buffers above them. A buffer that
is still a ``BUFx12f`` or ``BUFx16f`` takes the first of ``BUFx4``,
``BUFx6f`` and ``BUFx8`` at which the slew at the pins it drives stays
within 60 ps at SS, and no register or SRAM clock pin below it comes
within 8 ps of the clock's latest sink as it stood before the sizing.
For a buffer above the leaves, the pins it drives are the inputs of the
next buffers, so its slew is checked there and not at the registers
further down. The tree is then balanced again within 20 ps. In run 11
the sizing made 418 buffers smaller: 377 became ``BUFx6f``, 25
``BUFx8`` and 16 ``BUFx4``.

The SRAM clock pins are ordinary sinks of the register tree and count in
the skew. When they were taken off before the tree and joined to its
leaves afterwards, they were clocked about 40 ps after the latest
register, and the skew rose from 35 to 59 ps (run 03).

Routing spreads the sinks by a few ps more than the builder's estimate.
The clock ECO therefore times the routed block on the flow's extraction
at SS, with each arrival taken midway between the early and the late
edge, and takes every leaf whose earliest sink comes more than 19 ps
before the latest sink of ``clk``, SRAM clock pins included. No change
may bring a sink later than 1 ps before the latest sink, a leaf of chain
port registers must stay within 7 ps after the mean arrival, and no
change may take the slew at a sink past 78 ps at SS. Each such leaf's
driver is first made smaller, one size at a time from its own size down
to ``BUFx2``, until its sinks are lifted past the window, which also
saves power. The sizes stop at the first one that takes a sink past the
slew bound. Where no smaller driver lands the leaf inside the window,
the smallest buffer that does is put ahead of the leaf's sinks, or else
the one that lifts it most. Each leaf is tried on its own with the rest
of the tree unchanged, and the chosen changes are then made together,
legalized and routed again. In run 11, 99 leaves had a sink before the
window. Their drivers became ``BUFx4`` on 77 leaves, ``BUFx8`` on 15 and
``BUFx2`` on 2, and five leaves took a buffer ahead of their sinks
(three ``BUFx12f``, one ``BUFx6f`` and one ``BUFx3``). The 6 ps between
the window and the skew target cover the routing of these changes and
the hold repair after them, which moved sinks by up to 3 ps in the
trials (run 10).

The sign-off limits the clock pin slew to 60 ps at TT. The same pins
read 1.39 times as much at SS as at TT on this block, so the ECO's
78 ps at SS stands for about 56 ps at TT. The first release build of
1.1, whose ECO had no slew bound, failed the sign-off's clock check on
33 register clock pins at up to 66.7 ps at TT, behind leaf drivers that
the ECO had made ``BUFx4`` (run 10).

Scan chains are stitched again once the tree stands (*Test and clock
gating*), so that a scan hop between leaves goes from a later to an
earlier leaf and needs no hold buffer.

The routed tree of run 11 holds 588 buffers, 110 above the leaves and
478 leaves. The leaves drive a median of 21 sinks and at most 64. The
budget of the tree at SS, taken at the nominal arrival with the
constraints' driver at the pin (midway between the early and the late
edge), and the figures of run 11, are:

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Figure
     - Budget
     - Run 11
   * - ``clk`` insertion, nominal, latest register or SRAM clock pin
     - 315 ps (release target)
     - 293.2 ps
   * - ``clk`` insertion with the late derate
     - 350 ps (specification)
     - 318.6 ps
   * - ``ring_clk`` insertion, nominal and with the late derate
     - 315 ps and 350 ps
     - 203.4 ps and 218.7 ps
   * - ``clk`` skew, latest less earliest sink, SRAM clock pins included
     - 25 ps, of which the clock ECO's window takes 19 ps
     - 20.8 ps
   * - ``clk`` latency and skew by the sign-off's own measure
     - 315 ps and 25 ps (goals)
     - 283.1 ps and 23.2 ps
   * - slew at the sinks, estimated, as the builder and the tree sizing
       aim
     - 60 ps at SS
     - 59.8 ps, estimated after the sizing and balancing
   * - slew at the sinks after a clock ECO change, flow's extraction
     - 78 ps at SS
     - 79.9 ps once the changes were routed, on 70 pins over 78 ps
   * - clock pin slew at TT, the sign-off's extraction
     - 60 ps (sign-off)
     - 53.5 ps

The latest ``clk`` sink of run 11 is a register of the row refill's
queue, below a copy of its clock gate. Its nominal arrival builds up as
follows on the flow's extraction, against 272.4 ps at the earliest sink:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part of the path
     - Delay
     - Arrival
   * - pin and root (``BUFx16f``)
     - 25.9 ps
     - 25.9 ps
   * - four levels above the gate (``BUFx12f``, ``BUFx12f``,
       ``BUFx16f``, ``BUFx12f``)
     - 188.0 ps
     - 213.9 ps
   * - clock gate copy
     - 33.8 ps
     - 247.7 ps
   * - one ``BUFx16f`` below the gate, and the wire to the register
     - 45.5 ps
     - 293.2 ps

The chain port registers on the west and east edges are clocked within
10 ps of the tree's mean arrival, so that the abutted pair keeps its hold
margin. After the leaf changes the clock ECO can delay a leaf that clocks
a chain port register more than 8 ps before the mean, by a buffer ahead
of the leaf's driver or ahead of the port registers alone. Run 11 needed
none, and its chain port registers lay between 5.7 ps before and 2.6 ps
after the mean.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 24 18 30 28

   * - Item
     - Budget
     - Derivation
     - Result
   * - stage logic and wire at SS
     - 750 ps
     - See `Stage budget`_.
     - setup slack +76.0 ps at SS (run 04)
   * - SRAM read to capture
     - 240 ps clock to output
     - 218 ps typical, with the 10% derate of the typical-only view.
     - included in the setup slack, estimate
   * - chain port, inside the block
     - under 250 ps
     - See `Port budgets`_.
     - pair setup slack +516.7 ps at SS through the models (run 04)
   * - chain pass-through
     - 5 cycles
     - Limit 6 cycles.
     - at least 5 in every bench run, at most 6 when unstalled
   * - throughput
     - at least 0.95 pixels per cycle
     - 32 lines in steady state, see `Throughput`_.
     - 0.999 pixels per cycle (run 04)
   * - ``clk`` insertion delay at SS
     - about 280 ps
     - Limit 350 ps on both clocks, see `Insertion delay`_.
     - 350.3 ps (run 04), 297.9 ps with the fixed tree
   * - static IR drop in the block
     - 0.5% per rail
     - See `IR drop`_.
     - 0.421% VDD, 0.453% VSS (run 04, estimate)
   * - SLVT cells
     - at most 28%
     - LVT is the base library.
     - 1.5% of cells (run 03)
   * - cells
     - at most 100,000
     - Locked ceiling, against the estimate of about 50,000.
     - 36,695 after synthesis (run 04)

Stage budget
------------

Of the 941 ps period, the setup uncertainty takes 28 ps, the SDFH
clock-to-output about 89 ps derated and the setup time 25 ps, which leaves
799 ps. Clock path variation takes about 10 ps of that, because the 5%
derate acts in opposite directions on the roughly 95 ps of gate and leaf
that neighbouring launch and capture flops do not share. The late derate
of 5% on logic and wire divides the remaining 789 ps by 1.05, which gives
751 ps. The plan uses 750 ps.

SRAM read to capture
--------------------

The macro's clock-to-output is 218 ps in its typical view and is taken as
240 ps with the 10% derate. The capture register stands within about
30 um of the macro's output pins, and the path to it holds no logic, so
most of the remaining period is margin for the uncertain macro timing.
Extraction of texels from the captured word is the next stage.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Ports
     - Clock period
     - External delay
     - Left inside (period less uncertainty and external delay)
   * - chain in and out
     - 941 ps
     - 330 ps
     - 583 ps
   * - row stream, ``row_credit``, ``row_restart``, ``frame_start``
     - 941 ps
     - 520 ps
     - 393 ps
   * - ring in and out
     - 5,000 ps
     - 1,750 ps
     - 3,222 ps
   * - every port in ``shift``
     - 10,000 ps
     - 3,000 ps
     - 6,972 ps

The delays are taken from the clock's mean arrival inside the block. The
minimum delays are zero, which makes the block's own hold repair cover
the path from or to the abutted neighbour.

A chain port's constraint leaves 583 ps inside the block, and the same
583 ps is the most that the neighbour's constraint allows on its side of
the abutment. A path across the abutment has only 913 ps for both sides
together, so the constraints alone do not close the pair. The block
therefore keeps every chain pin-to-register and register-to-pin path
under 250 ps, well within the 330 ps that the neighbour's constraint
assumes for it. The pair is checked flat and through the models.

Throughput
----------

The block sustains at least 0.95 pixels per cycle over 32 consecutive
lines in steady state. 32 lines are 32,768 pixels, which at 0.95 may
take 34,493 cycles, which leaves 1,725 cycles spare. Filling the empty window
at a frame start takes 7 to 12 rows of 256 cycles for an ordinary
rotation, that is 1,792 to 3,072 cycles, more than the whole spare. The
fill is therefore excluded from the figure and reported on its own. The
figure holds for the layer limits that the integration notes give under
*Layer configuration*.

Insertion delay
---------------

The limit is 350 ps at SS on both clocks. The plan budgeted about 280 ps
for ``clk``, split into 75 ps for a trunk on M7 from the south strip to
the north band, 110 ps for the branches in the north band and the
channels, and 95 ps for the clock gate and the leaf. The mesh SRAM clock
pins in the north-west corner were expected to be the farthest sinks,
about 386 um of route from the clock pin without the ``R180``
orientation.

The routed ``clk`` tree measured as follows at SS. The arrival is taken
midway between the early and the late edge, and the offset of the chain
port registers is their arrival less the mean.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 03
     - Run 04
     - Run 04, fixed tree
   * - latest register
     - 331.7 ps
     - 350.3 ps
     - 297.9 ps
   * - mean arrival
     -
     - 331.5 ps
     - 279.5 ps
   * - worst chain port register against the mean
     - within 8.6 ps
     - +15.2 ps
     - -7.4 ps

In run 04 the first level of the tree was a ``BUFx8`` that drove the
280 um trunk with a slew of 77.6 ps at its output, and the tree builder
had put the root buffer 110 um from the pin in the west channel. The latest
sink was a refill register, not a mesh SRAM. The last column is the tree
as it was fixed after run 04, with its root beside the pin and
``BUFx12f`` and ``BUFx16f`` alone, measured on the routed block by the
flow's own report. The tree of release 1.1 and its figures of run 11 are
under `Clock tree`_. The Liberty model
of run 04 gives 288.6 to 340.2 ps from its ``clk`` pin at SS, and
186.1 to 206.0 ps from its ``ring_clk`` pin.

IR drop
-------

The static drop limit of 2% per rail is shared between the levels
because their drops add. The block takes 0.5%, measured from its M7
supply pins, and the chip's M8 and M9 grid takes 1.5%. The split was set
from an estimate of about 80 mW in 0.063 mm2, 1.3 W/mm2 on average and
about 2.1 W/mm2 over the line buffer. A chip grid on M8 and M9 needs about
1.1% at that density even when fed well, while a block grid with dense M5
and M6 straps over the macros drops about 0.3%.

The block drew 102.6 mW at TT on the workload, of which the macros drew
83.9 mW, and its static drop was 0.421% on VDD and 0.453% on VSS (run 04).
That is 1.6 W/mm2 on average over the die, above the 1.3 W/mm2 from which
the split was set.

Estimates
---------

The power, the IR drop, the SRAM read path and every timing figure that
passes through a macro rest on the macros' typical-only views and are
estimates. The cell area at the floorplan estimates the finished block's
(see `Outline`_).

Timing exceptions
=================

Every exception in the constraints carries a written reason, and no data
path is declared false. The exceptions are:

- In ``func`` each reset pin is bounded by a maximum delay of one core
  period to its reset synchronizer and has no hold check, because it is
  asynchronous at the pin and reaches only that synchronizer. In
  ``shift`` each reset pin is timed as an input of its own clock, since
  there it drives its domain's resets straight.
- Paths between ``clk`` and ``ring_clk`` are bounded by a maximum delay
  of one core period (0.941 ns). Their data is held stable while its
  request passes a two-flop synchronizer, and one core period is
  enough.
- ``test_mode`` is held at 0 in ``func``, which removes the reset bypass
  and the test paths of the clock gates. ``scan_en`` is held at 0 in
  ``func`` for sign-off, and the layout leaves it free so that shift
  paths also get hold repair.
- In ``shift`` ``test_mode`` is held at 1. ``scan_en`` is not held but
  timed as an input of ``clk`` with 3 ns outside, because it switches
  between the shift and capture cycles of a test.

No multicycle path is planned.
