Sulafat-COMP integration notes
==============================

``sulafat_comp`` is a hardened macro that composites one warped layer
onto a 1,024-column half of one eye's image. The chip places eight
instances as four chains of two. Within a chain the two instances abut,
the east edge of the first against the west edge of the second, and the
blended pixels and the configuration ring pass between them without chip
routing. The behaviour at the ports is specified in the interface
specification, and the sizes and budgets are derived in the plan.

Figures of the routed block are those of run 13, the sign-off of the
ECO'd block of release 1.2.1, unless a figure names another run.

Placement and abutment
----------------------

Both instances of a chain are placed unmirrored (``R0``), side by side.
Every west pin has its east partner at the same y offset and on the same
layer, so the pins of the two instances meet at the shared edge.

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - West pin of the second instance
     - East pin of the first instance
     - Direction of the signal
   * - ``chain_in_data[31:0]``
     - ``chain_out_data[31:0]``
     - west to east
   * - ``chain_in_valid``, ``chain_in_sof``, ``chain_in_eol``
     - ``chain_out_valid``, ``chain_out_sof``, ``chain_out_eol``
     - west to east
   * - ``chain_in_ready``
     - ``chain_out_ready``
     - east to west
   * - ``ring_in_data[7:0]``, ``ring_in_valid``
     - ``ring_out_data[7:0]``, ``ring_out_valid``
     - west to east

The chain input of the first instance and the chain output of the second
are routed by the chip, as are the ring ends and every south pin. The die
is 215.040 x 301.056 um, 70 groups of 48 M7 tracks (3.072 um) wide. Each instance's west edge must lie on a group boundary of the chip's
M7 track pattern, so that the free tracks of both instances line up with
the chip's routes.

The pins of run 13 are placed as follows, as in every run since the RTL
freeze. Offsets are to the pin centre from the die's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 22 10 18 50

   * - Pins
     - Layer
     - Pin size (um)
     - Offsets
   * - west and east edges, 45 pairs
     - M4
     - 0.192 x 0.024
     - y from 194.172 um at 0.384 um pitch, in the order
       ``data[0]`` to ``data[31]``, ``valid``, ``ready``, ``sof``,
       ``eol`` of the chain, then ``data[0]`` to ``data[7]`` and
       ``valid`` of the ring, which ends at 211.068 um.
   * - south edge, 157 pins
     - M5
     - 0.024 x 0.192
     - x from 13.932 um to 201.132 um at 1.2 um pitch, with ``clk`` at
       107.532 um, ``ring_clk`` at 25.932 um and ``row_restart`` at
       191.532 um.

Every chain and ring pin, and every other data pin, meets the block's own
port buffer in the row beside it, through about 0.15 fF of wire. An
abutted output therefore drives only its neighbour's buffer across the
shared edge. The roots of both clock trees also stand at their pins. The
port buffers are ``BUFx2`` or ``BUFx3`` cells, except on ``row_tuser`` and
``scan_in[4]``, which meet a ``BUFx6f``. These two pins read the most of
the inputs in the committed models, the clock pins aside (*Clocks*):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - ``row_tuser`` and ``scan_in[4]``
     - Every other input, at most
   * - SS
     - 1.337 and 1.336 fF
     - 0.798 fF (``scan_in[5]``)
   * - TT
     - 1.427 and 1.426 fF
     - 0.846 fF (``scan_in[5]``)
   * - FF
     - 1.567 and 1.566 fF
     - 0.921 fF (``scan_in[5]``)

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 32 12 16 14 26

   * - Ports
     - Clock
     - External delay (maximum)
     - Minimum delay
     - Environment
   * - chain in and out
     - ``clk``
     - 330 ps
     - 0
     - outputs load 3 fF
   * - ``row_*`` (``row_restart`` included), ``frame_start``
     - ``clk``
     - 520 ps
     - 0
     - outputs load 10 fF
   * - ring in and out
     - ``ring_clk``
     - 1,750 ps
     - 0
     - outputs load 3 fF
   * - scan ports in shift mode
     - both
     - 3,000 ps
     - 0
     - outputs load 10 fF
   * - ``scan_en`` in shift mode
     - ``clk``
     - 3,000 ps
     - 0
     - reaches every scan flop

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L``. The
delays count from the mean arrival of the clock inside the block. In the
hand-off SDCs they count from the clock pin, with each corner's own
arrival.

The 3 fF load on the abutted outputs is the specification's floor. The
neighbour's pin that each of them drives reads at most 0.87 fF in the
models at any corner (``ring_in_data[0]`` at FF), and ``make check_pair``
fails if an abutted output's load is less than the largest capacitance
of the pin it drives.

The external delay is the neighbour's share of a cycle. A chain port of
the block is constrained with 330 ps outside, which leaves
941 - 28 - 330 = 583 ps to the block's own side, and the neighbour's
constraint at the matching port leaves it the same 583 ps. A path across
the abutment has 913 ps for both sides together, so each side must
actually stay within the 330 ps that the other assumes. The block keeps
its chain pin-to-register and register-to-pin paths under 250 ps for
this reason (219.4 ps in and 231.7 ps out in run 13, by ``make
check_routed``), and the pair is timed flat and through the models. The
worst path out runs from the core reset synchronizer to
``chain_in_ready``. For the row stream the source, which is far away,
has 520 ps, and the block keeps 393 ps. On the ring the neighbour has 1,750 ps of the 5 ns cycle.

The minimum delays are zero, so the hold repair of each block covers the
path to and from its neighbour. The chain port registers are clocked
within 10 ps of the mean arrival to keep the pair's hold margin.

Two abutted instances meet these budgets. ``make check_pair`` times the
pair through the Liberty models and flat on the routed netlist, setup at
SS and hold at FF. The flat pair reads the block's parasitics for each
instance, and each link between them, like each clock pin, as one net made
of the two instances' port wires. The worst slacks of run 13 are:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Chain (ps)
     - Ready (ps)
     - Ring (ps)
   * - setup at SS, models
     - 558.6
     - 508.6
     - 4,127.3
   * - setup at SS, flat
     - 559.1
     - 510.1
     - 4,127.8
   * - hold at FF, models
     - 66.8
     - 86.4
     - 104.2
   * - hold at FF, flat
     - 66.8
     - 89.0
     - 104.2

The check fails where the models read more than 10 ps more optimistic
than flat. These slacks give the clock skew between the two instances of
a chain that the pair tolerates, taken where models and flat differ from
the tighter of the two. The chain paths run west to east and the ready
path east to west, and hold at FF binds in both directions. The east
instance's ``clk`` may arrive up to 66.8 ps after the west one's (chain
hold) or up to 86.4 ps before it (ready hold). The ring runs west to east
only, so the east ``ring_clk`` may arrive up to 104.2 ps after the west
one and far earlier. The chip's tree must keep the skew between the two
clock pins of a chain inside these bounds, less its own margin.

Timed flat, the paths inside each instance keep the block's own worst
slack: 34.4 ps of setup at SS and 6.3 ps of hold at FF both alone and in
the pair (``make check_pair``, on the sign-off's extraction), the same
as the sign-off's. A chip timed flat therefore reads the block's
internal hold as the block does.

Clocks
------

Both clocks are rising-edge only. ``clk`` runs at 0.941 ns in the
functional mode and ``ring_clk`` at 5.0 ns, and both shift at 10 ns. Each
clock pin reads 2.4 fF at SS, 2.6 fF at TT and 2.9 fF at FF, the input of
its root buffer beside the pin.

The Liberty models give each clock's insertion delay in the
``min_clock_tree_path`` and ``max_clock_tree_path`` tables of its pin.
A table is indexed by the transition at the clock pin and gives the delay
from a rising edge at the pin to the earliest (min) or the latest (max)
register clock pin of the block. The delays are nominal. They carry no
on-chip variation derate, which the chip applies with its own, and they
do not contain the chip's driver, whose delay into the pin capacitance the
chip's timing adds. The earliest register is timed with the cells'
smaller pin capacitances and the latest with the larger ones, so the two
differ even without derates. Only the ``cell_rise`` tables apply.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Corner
     - Model at 0 ps (ps)
     - Model at 40 ps (ps)
     - Block at 0 ps (ps)
   * - ``clk``
     - SS
     - 258.3 to 298.7
     - 269.1 to 309.4
     - 258.2 to 298.5
   * - ``clk``
     - TT
     - 196.0 to 226.2
     - 204.7 to 234.9
     - 195.9 to 226.0
   * - ``clk``
     - FF
     - 160.4 to 186.2
     - 167.3 to 193.0
     - 160.4 to 186.0
   * - ``ring_clk``
     - SS
     - 192.0 to 206.7
     - 202.6 to 217.3
     - 192.0 to 206.6
   * - ``ring_clk``
     - TT
     - 154.4 to 165.1
     - 163.1 to 173.7
     - 154.4 to 165.1
   * - ``ring_clk``
     - FF
     - 132.1 to 141.6
     - 138.9 to 148.4
     - 132.1 to 141.6

``make check_views`` measures the routed block in the same way, with the
transition set at the clock port, no driving cell and no derates, and
requires every table value at 0 ps and at 40 ps to lie within 10 ps of
the block's. The largest difference in run 13 is 0.19 ps. A
``BUFx4_ASAP7_75t_L`` driving the pin gives about 9 ps of transition at FF
and 16 ps at SS.

The specification's insertion limit of 350 ps at SS is checked in another
way (``make check_routed``). The block is timed under the functional
constraints, whose ``BUFx4_ASAP7_75t_L`` drives the clock port. Each
register's arrival is taken midway between its early and its late
arrival, which takes the derates out again, and the latest of the
clock's rising-edge registers and SRAM clock pins is reported, clock
gates aside. It reads 293.2 ps on ``clk`` and 203.4 ps on ``ring_clk`` in
run 13, as in runs 11 and 12, against the limit of 350 ps and the release target of 315 ps.
With the late derate the latest sinks read 318.6 ps and 218.7 ps,
inside 350 ps. In release 1.0.1 (run 09) ``clk`` read 335.8 ps, 14.2 ps
inside the limit, and 361.4 ps with the late derate, 11.4 ps over it.
The same check holds the skew, the latest less the earliest register or
SRAM clock pin, to 25 ps: 20.8 ps on ``clk`` and 7.6 ps on ``ring_clk``
in run 13 (20.7 ps in run 12, 20.8 ps in run 11, 42.1 ps on ``clk`` in
run 09). The timer's latency report
under the constraints reads 0.95 times the model's minimum and 1.05
times its maximum.

The two clocks are asynchronous, and the block synchronizes every
crossing. The chip's tree balances to the block's clock pins with the
models' insertion delays. Skew that the chip's tree leaves between the
clock pins of the two instances of a chain adds to the paths across the
abutment, and the chip times it with the models.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins.
Each is synchronized inside the block, so the chip may assert and release
them at any time relative to the clocks. Both must be asserted together
at power-up, because the shadow registers and the mesh word register
have no reset and take their first values from the ring. After
power-up, each reset may be used alone with the effects stated under
*Resets* in the interface specification.

An instance whose ring domain is in reset forwards nothing on the ring.
The ring of a chain therefore carries no packets while either instance's
``ring_rst_n`` is asserted.

Configuration ring
------------------

Each instance passes every ring byte one ``ring_clk`` cycle later and
decrements the hop count. In a chain of two the first (west) instance is
addressed by hop count 0 and the second by hop count 1. Where the chip
joins several chains into one ring, an instance's hop count is the
number of instances ahead of it. A register read returns its data in
the packet's own bytes, which leave the end of the ring one cycle per
instance after they entered.

After power-up the layer is disabled and the shadow registers hold no
defined value. The ring controller programs each instance in this order:

#. Keep ``ring_in_valid`` low until the edge at which the ring reset ends,
   the third ``ring_clk`` edge after ``ring_rst_n`` rises, since a packet
   that begins at that edge is dropped whole.
#. Write CONTROL with the layer disabled, then ROWS, LINES and the nine
   POSE entries.
#. Load the mesh, with 8 idle cycles after each mesh packet, and read
   STATUS to see that MESH_DROPPED and RESET_DROPPED are clear.
#. Write CONTROL with the layer enabled and send a commit.
#. The next ``frame_start`` takes the commit, and COMMIT_PENDING then
   reads 0.

For later frames the controller writes the changed registers and commits
again. A configuration write that arrives between a commit and its
acknowledge is dropped with WRITE_DROPPED, so the controller waits for
COMMIT_PENDING to fall before the next one.

Status and revision
-------------------

Release 1.2 adds two registers that the firmware reads over the ring.

REVISION (``0x21``) reads ``0x0102``, major revision 1 and minor revision
2, in releases 1.2 and 1.2.1, and release 1.1 reads 0 there. Release
1.2.1 changes only the ready pins during a core reset, which firmware
does not see. A controller that serves both releases
reads REVISION once after the ring reset and takes 0 for release 1.1.
A write to it is ignored. The sixteen bits come from tie cells, each with
a spare tie cell of the other value beside it, so that a later revision
can be set by a change of the metal layers alone.

CHAIN_STALL (STATUS bit 7) is set when the instance held its chain: with
the layer enabled, the blend held an upstream pixel in a cycle in which no
own-layer pixel was ready, once the frame's first own-layer pixel had been
ready (interface specification, *Chain stall*). The lead of a chain on
scanout rests on one pixel per cycle, so a bit that is set tells the
firmware which instance slowed its chain, for example because its row
stream fell behind. The own path of a warped layer within the limits of
*Layer configuration* delivers 1,024 pixels in 1,025 cycles, and fewer while its window fills in a frame's first
lines, so with the chain's first source sending a pixel in every cycle
from the frame start the bit is set in every frame while the throughput
stays within the specification's 0.95. The firmware therefore judges it
against the chain's own timing: it clears the bit with a STATUS write of
bit 7, which takes effect within 8 ``ring_clk`` cycles of the write's last
byte, and reads it again after the lines it watches. A read issued 8
``ring_clk`` cycles after an event shows it, and an event in the cycle of
the clear leaves the bit set.

Row stream source
-----------------

The row stream and ``frame_start`` come from a source outside the chain.
The source has these obligations:

- It sends rows in order from the active first row, one row of 256 beats
  for each ``row_credit`` pulse, with ``row_tlast`` on beat 255 and on no
  other beat. A row of another length sets ROW_FRAMING, and every later
  row of the frame lands shifted until the next ``row_restart``.
- It sets ``row_tuser`` on the first beat of the first row of each frame.
- At each ``row_restart`` pulse it drops every unused credit and any
  partial row, and begins again with the first row and ``row_tuser``. It
  reacts within 8 cycles of the pulse at the pin (``row_tready`` is low for
  those cycles). It uses no frame strobe of its own for the row stream.
- It raises ``row_tvalid`` without waiting for ``row_tready``, and a beat
  is transferred only at an edge where both are high.

``row_credit`` and ``row_restart`` are one-cycle pulses, and several
credits may come in consecutive cycles. A credit pulse sampled before the
``row_restart`` pulse belongs to the old frame, every later one to the new
frame, and the two never come in the same cycle. A source that sees both
through a pipeline keeps them in order, and its pipeline may be up to 8
cycles deep, counted from the edge at which ``row_restart`` is high at the
pin to the first edge at which the source's outputs follow it.

``frame_start`` is sampled on ``clk``, and a frame starts at its rising
edge. It reaches every instance of a chain, and the chain's first pixel
source, at the same ``clk`` edge: at a frame start each instance clears
``sof`` on the upstream pixels it holds, and a pixel moving between two
instances whose strobes differed could keep an old ``sof``. The first
pixel source clears ``sof`` on the pixels it holds at a frame start and
offers the new frame's first pixel at the third edge after the frame start
edge at the earliest.

Layer configuration
-------------------

The window holds 16 rows, and the software that computes the mesh and the
pose keeps every frame inside it:

- The first row is the lowest row that line 0 uses, less the guard rows.
  A first row far above the rows of line 0 makes line 0 read as
  transparent while the rows between are sent and discarded.
- The rows that one line spans, plus the rows by which the next line
  advances, plus the guard rows, must not exceed 14. The throughput
  figure of the plan needs that sum at 13 or less and the next line's
  advance at 4 rows or less. At 14 a line can wait for its last row, and
  a line that advances 5 rows needs 5 x 256 = 1,280 cycles of row stream
  for its 1,024 pixels, so a block fed at full rate then delivers about
  0.8 pixels per cycle at most.
- ``LINES`` equals the height of the upstream frame. With fewer lines the
  upstream pixels past the layer's last pixel wait for the next frame
  start.
- Each instance on a chain is addressed by its hop count, 0 for the first
  instance after the ring controller and 1 for the second. The controller
  leaves an idle cycle between packets and 8 idle cycles after a mesh
  write packet.

Routing and power
-----------------

The block uses M1 to M7. In every group of 48 M7 tracks (3.072 um at the
64 nm pitch), counted from the block's west edge, the first 16 tracks are
free for the chip's routes across the array, and the abstract LEF leaves
them open. M8 and M9 belong to the chip.

The supply pins are the block's M7 straps, which lie outside the free
tracks. The chip's grid on M8 and M9 connects to them.

The static drop limit of 2% per rail is shared between the levels. The
block is signed off at 0.5% measured from its M7 pins, and the chip's grid
must hold its own drop to the block's pins within 1.5%. The block's static
drop is 0.267% on VDD and 0.224% on VSS at its M7 pins (estimate).

On the workload at TT the block draws 101.36 mW (estimate), 1.6 W/mm2 on
average over the die. The ten SRAM macros draw most of it in their
25,153 um2, so they are the hot spots:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Macro
     - Count
     - Location
   * - ``fakeram7_256x256``
     - 8
     - line-buffer band, y from 20 to 190 um, full width
   * - ``fakeram_256x128``
     - 2
     - north-west corner

The power and the drop rest on the macros' typical-only views and are
estimates.

Test
----

Each instance has eight scan chains, ``scan_in[6:0]`` and
``scan_out[6:0]`` on ``clk`` and ``scan_in[7]`` and ``scan_out[7]`` on
``ring_clk``. The chains shift at up to 100 MHz with ``scan_en`` and
``test_mode`` both high. ``scan_en`` is timed as an input of ``clk`` in
the shift mode, with 3 ns outside, so it may switch between the shift and
capture cycles of a test at that budget. In a capture cycle the tester
pulses one domain's clock at a time. ``test_mode`` opens every clock gate and takes
each reset from its pin without the synchronizer. In functional operation
both are held low. The SRAMs are not in the chains.

Scan chain description
----------------------

The scan chain description (``sulafat_comp_scan.txt`` in the hand-off
set) gives the order and inversion of every chain, so that a pattern
tool can load the block and predict its unload. It is written from the
routed netlist and the layout's chain list, by tracing each chain from
``scan_out`` back to ``scan_in`` through the netlist, and it must agree
with the chain list in order and length. ``make scan_shift`` shifts
patterns through the netlists against this file, and also reads the
input of every stage after a random load, which proves the order and
each stage's inversion as well as the unload.

The file is plain text with one record a line and fields separated by
spaces. Lines that begin with ``#`` are comments. The first lines name
the generator and the layout database. The records are these:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Record
     - Meaning
   * - ``design NAME``
     - The block (``sulafat_comp``).
   * - ``chains N``
     - The number of chains that follow (8).
   * - ``enable PORT LEVEL``
     - The scan enable and its level while the chains shift
       (``scan_en 1``).
   * - ``hold PORT VALUE``
     - A port held at a fixed value for the whole test, from the shift
       mode's constraints (``test_mode 1``).
   * - ``chain I IN OUT CLOCK EDGE LENGTH``
     - Chain ``I`` from scan-in port ``IN`` to scan-out port ``OUT``,
       shifted on the ``rise`` or ``fall`` edge of the clock port
       ``CLOCK``, with ``LENGTH`` stages.
   * - ``K INSTANCE CELL INVERTED``
     - Stage ``K`` of the chain, counted from 1 at scan-in, with its
       instance and cell in the routed netlist. ``INVERTED`` is 1 where
       the value that this stage passes to the next stage, or to
       scan-out after the last stage, is the inverse of the value that
       entered at scan-in.
   * - ``end I``
     - The end of chain ``I``.

Instance names are those of the flat netlist without the escape
character, so a dot is part of the name and not a hierarchy separator.
The scan flops are ``SDFH`` cells, whose only output ``QN`` inverts.
Where no inverter stands between stages, ``INVERTED`` alternates from 1
at stage 1, and scan-out is inverted exactly when the chain's length is
odd. The bit at scan-in before shift edge ``m`` is held by stage ``k``
from edge ``m + k - 1`` on, and appears at scan-out after edge
``m + LENGTH - 1``, inverted where the last stage's ``INVERTED`` is 1.

Hand-off views
--------------

``make views`` builds the abstract LEF, the Liberty models, the scan chain
description and the hand-off SDCs from the routed block, and ``make
release_views`` copies them into ``handoff/`` of the repository, where the
sign-off compares them with the build. The models and the hand-off SDCs
are built on the sign-off's extraction of the routed block, which ``make
view_parasitics`` repeats from the routed DEF before the sign-off with the
same rules and via resistances, and which equals the sign-off's SPEF past
its header at every corner. ``make check_views`` compares each model's
port timing and clock insertion with the routed block's at its corner,
and ``make check_pair`` times two abutted instances through the models
and flat, both on those parasitics. After the sign-off, ``make
check_views_signoff`` and ``make check_pair_signoff`` repeat both with
the block on the sign-off's own parasitics, the ones that ship, and fail
when these are missing or older than the layout. ``make handoff``
gathers the set in ``build/handoff/`` with the sign-off's parasitics and
a manifest of sizes and checksums.

Release 1.0.1 built its models on the flow's own extraction, which reads
about 7% more wire capacitance than the sign-off's. Its models held the
10 ps bar against the block on the flow's extraction but not against the
block on the parasitics that shipped. The largest differences, model less
block, in ps:

.. list-table::
   :header-rows: 1
   :widths: 24 20 20 18 18

   * - Models built on
     - Block on
     - Ports SS / TT / FF
     - Insertion SS / TT / FF
     - Pair, ring setup and hold
   * - flow's extraction (release 1.0.1)
     - flow's extraction
     - -6.39 / -4.33 / -3.45
     - +0.15 / +0.17 / -0.02
     - -6.4, +0.0
   * - flow's extraction (release 1.0.1)
     - sign-off's extraction
     - -23.78 / -17.54 / -14.12
     - -7.75 / -6.99 / -7.64
     - -20.3, +3.0
   * - sign-off's extraction
     - flow's extraction
     - +15.98 / +12.00 / +9.93
     - +7.74 / +7.03 / +7.63
     - +7.5, -2.9
   * - sign-off's extraction
     - sign-off's extraction
     - -6.38 / -4.36 / -3.45
     - +0.55 / +0.18 / -0.03
     - -6.4, +0.1

The differences above 10 ps are on the ``ring_in_*`` inputs and
``row_tlast``. Release 1.1 therefore builds its models on the sign-off's
extraction. The comparisons use OpenSTA, the sign-off's timer, and the
figures of release 1.1 are under *Results*.

``make check_handoff_sdc`` times the routed block in both modes at SS, TT
and FF, under the project's constraints and under the hand-off file of
that mode and corner. It compares the worst setup and the worst hold
slack of every path group and every port, 497 slacks a corner in
``func`` and 341 in ``shift``, 2,514 in all, within 0.1 ps. In run 13 the
largest difference is 0.001 ps. A file used at another corner puts the
port budgets up to 118 ps off (release 1.0 block).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - GDS
     - The routed block with the SRAM macros merged.
   * - abstract LEF
     - Outline, pins, obstructions on M1 to M7 with the free M7 tracks
       left open, and the M7 supply pins.
   * - Liberty at SS, TT and FF
     - Port timing and clock insertion delay (*Clocks*). The port timing
       of each model is within 10 ps of the routed block's at its corner
       (6.3 ps at SS, 4.4 ps at TT and 3.6 ps at FF in run 13), and its
       insertion within 0.2 ps.
   * - scan chain description
     - Ports, clock, edge, length, cell order and the inversion at every
       stage of each of the eight chains (*Scan chain description*).
   * - SDC
     - The constraints of the modes ``func`` and ``shift`` at SS, TT and
       FF, one file per mode and corner (``sulafat_comp_func_SS.sdc`` to
       ``sulafat_comp_shift_FF.sdc``), with the port delays counted from
       the clock pins and nothing sourced. A file serves timing at its own
       corner only: its ``-max`` delays hold the late and its ``-min``
       delays the early arrival, at that corner, of the register nearest
       the clock's mean arrival. Timed on the routed block they give its
       own slacks within 0.001 ps at every corner.
   * - netlist
     - The routed Verilog netlist.
   * - SPEF
     - The sign-off's parasitics of the routed block, the ones the models
       are built on.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Target or plan
     - Result
   * - die size
     - fixed at RTL freeze
     - 215.040 x 301.056 um
   * - ``clk`` insertion delay at SS
     - at most 350 ps, release target 315 ps
     - 293.2 ps at the latest register, 318.6 ps with the late derate
       (``make check_routed``); 258.3 to 298.7 ps in the model at 0 ps
   * - ``clk`` skew at SS
     - at most 25 ps
     - 20.8 ps, SRAM clock pins included
   * - ``ring_clk`` insertion delay at SS
     - at most 350 ps
     - 203.4 ps at the latest register, 218.7 ps with the late derate;
       192.0 to 206.7 ps in the model
   * - pair setup through the models at SS
     - no violation, models within 10 ps of flat
     - chain slack 558.6 ps, flat 559.1 ps
   * - pair hold through the models at FF
     - no violation, models within 10 ps of flat
     - chain slack 66.8 ps, flat 66.8 ps
   * - model port timing against the routed block
     - within 10 ps
     - 6.3 ps at SS, 4.4 ps at TT, 3.6 ps at FF
   * - model clock insertion against the routed block
     - within 10 ps
     - 0.19 ps at worst
   * - hand-off SDCs against the project's constraints
     - every mode and corner
     - within 0.001 ps
   * - static IR drop in the block
     - at most 0.5%
     - 0.267% VDD, 0.224% VSS (estimate)
   * - power at TT on the workload
     - goal at most 101.44 mW
     - 101.36 mW, 17.41 mW of it in standard cells (estimate)
