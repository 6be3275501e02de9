Sulafat-COMP design review
==========================

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each worked
concrete cases through it for one kind of fault: limits, errors and mode
changes (L), ordinary operation (O), and budgets (B). Only faults shown by
a failing case were reported. The plan was changed for every finding, and
the specification describes the design after these changes.

Review of the architecture
--------------------------

Bench runs are the testbench's runs, listed in ``tb/runs.txt`` and run by
``make bench`` and in every sign-off. All of them passed in run 04. Flow
checks are named by their script or sign-off check, with the runs that
recorded them.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - serious
     - Ready was registered at both ends of the chain link. When the
       downstream instance stalls, the upstream one sees ready a cycle
       late, loses one pixel and sends the next one twice.
     - A transfer needs valid and ready at one edge, with no ready latency
       at the pins. The sender advances its output register on the
       ``chain_out_ready`` pin through one gate. A receiver with a
       registered ready has a two-entry skid buffer. ``row_tready``
       follows the same rule.
     - Bench run ``stalls`` with seeds 1 and 2 (random stalls on
       ``chain_out_ready`` and ``row_tvalid``, pixel count and order
       checked) and the pair bench (``make pair``) with random stalls on
       both sides.
   * - L2
     - serious
     - The active configuration registers are clocked only at a committed
       frame start, so a core reset in mid-frame left the old
       configuration in place. A stalled output stage kept
       ``chain_out_valid`` high during reset.
     - The enable of every clock gate includes its domain's reset.
     - Bench run ``core_reset`` during a full downstream stall, and the
       four-state reset simulation of the gated groups (``make reset_x``,
       passed in run 03).
   * - L3
     - serious
     - Rows carry no frame boundary. An early frame start or a core reset
       left partial rows and spare credits behind, later rows landed in
       the wrong slots, and a stray credit overwrote a slot still in use.
     - At a frame start and after a reset the refill drops the partial
       word and discards beats up to ``row_tuser``. A row is accepted only
       into a retired slot, and ``row_tready`` stays low until then. The
       source drops unused credits and partial rows at its own frame
       start.
     - Bench runs ``early_frame`` (frame start in mid-row with credits
       outstanding) and ``core_reset`` (reset in mid-row).
   * - L4
     - serious
     - When every row used by a line lies above the window, no row is
       fetched and none is retired. The window never moves again and the
       rest of the frame is black.
     - Rows are retired by the lowest row computed for the line's valid
       pixels, inside the window or not. A credited row that arrives below
       ``base`` is accepted and discarded. Its credit is not issued again,
       since credits are counted against ``base`` and never returned (R4).
     - Bench run ``row_jump``, whose rows jump by more than 16 between
       lines.
   * - L5
     - serious
     - A ring reset cleared the pose shadows while a commit was pending,
       and a frame start two cycles later copied zeros or a mix of old and
       cleared bits.
     - A ring reset clears only the ring stage, the decoder and the
       handshake control. The shadow registers and the mesh word keep
       their values.
     - Bench run ``ring_reset`` with a frame start in each of the four
       core cycles after the reset.
   * - O1
     - serious
     - Filling the empty window at a frame start takes 7 to 12 rows of 256
       cycles for an ordinary rotation. That is more than the 1,725 spare
       cycles that 0.95 pixels per cycle allows over 32 lines.
     - Throughput is measured over 32 consecutive lines in steady state
       after the initial fill. The fill is reported on its own.
     - Bench run ``workload``, which prints ``FIGURE pixels_per_cycle``
       and the fill cycles. Status: 0.999 pixels per cycle (run 04).
   * - O2
     - serious
     - The fault of L1, found in ordinary operation. Back-pressure on the
       chain link loses a pixel and repeats the next.
     - As L1.
     - Bench run ``stalls`` with seeds 1 and 2, and the pair bench.
   * - O3
     - serious
     - At a frame start that commits a new first row, the window base took
       the old active value, so the whole frame was read four rows off.
     - The window, the refill row count and the credits take the first
       row committed at that same edge.
     - Bench run ``commit``, which changes the first row between frames.
   * - O4
     - minor
     - A mesh word holds vertices of two grid rows and the macros have no
       write mask, so a load in grid row order overwrote neighbouring
       vertices.
     - Ring mesh writes are whole 128-bit words addressed by SRAM and
       word.
     - Bench run ``ring``, which loads the mesh and checks it through the
       span setup results.
   * - O5
     - minor
     - Rows past the bottom of the layer were waited for, so a source with
       fewer rows hung the chain.
     - A configured last row. Rows outside the first and last rows read
       as transparent black, never stall and are not credited.
     - Bench run ``misses``, whose second case has the bottom edge of the
       layer in view.
   * - B1
     - serious
     - The farthest ``clk`` sinks, the mesh SRAM clock pins in the
       north-west corner, lay about 386 um from the clock pin. That gave
       about 347 ps of insertion delay against the 350 ps limit, and more
       with the platform's clock RC.
     - Mesh macros turned ``R180`` with their clock pins at the south
       end, the layer context and crossing registers moved south, an M7 trunk
       over the centre macros, a segment budget of about 280 ps, and clock
       RC from the layers that the tree uses.
     - ``scripts/check_clocks.tcl`` in ``make check_routed``, at SS on
       both clocks (runs 03 and 04). Status: 331.7 ps in run 03, and
       350.3 ps in run 04, over the limit. The M7 trunk was not built as
       such. The rebuilt tree gave 297.9 ps in the flow's own report
       (run 04).
   * - B2
     - serious
     - With a 1.0% share the chip's M8 and M9 grid gets less than the
       about 1.1% that it needs at 1.3 W/mm2, while the block needs only
       about 0.3%.
     - The block's limit is 0.5% and the chip grid's 1.5%. The
       integration notes state the split and the macro hot spots.
     - The sign-off's ``ir`` check at 0.5% (run 04). Status: 0.421% on
       VDD and 0.453% on VSS, an estimate.
   * - B3
     - serious
     - The stage budget of 800 ps left out the 5% derate on logic and the
       clock path variation, which leave about 750 ps. The blend's single
       multiply stage did not fit.
     - Stage budget 750 ps. The blend multiply is split into partial
       products and product, and the division by 255 is merged with the
       add, which keeps the pass-through at 5 cycles.
     - Placement timing at SS (run 02), and the pass-through check in
       every bench run. Status: setup slack +27.1 ps after placement
       (run 02) and +76.0 ps at sign-off (run 04).
   * - B4
     - minor
     - A minimum chain port delay of 330 ps would hide a hold failure of
       the abutted pair at FF, and the chain port registers could be
       clocked up to 47 ps apart.
     - Minimum port delays of zero or less, and chain port registers
       clocked within 10 ps of the mean arrival.
     - ``make check_pair``, hold at FF flat and through the models, with
       the models held to the block by ``make check_views`` (run 04), and
       the chain port registers in ``scripts/check_clocks.tcl``.

Review of the specification
---------------------------

A second review was given only the requirements and the specification
(this plan, the datapath arithmetic and the interface specification). Its
findings are listed with the same columns. Where the fix is a rule that the
integrator or the software must keep, the rule is stated in the interface
specification or the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - A ring reset of one instance in the middle of a 20-byte mesh packet
       cut the packet. Packets could have gaps and had no start marker, so
       the next instance took the following packet's bytes as mesh data,
       and the reset instance read a data byte as a hop count.
     - Packets are sent on consecutive cycles and separated by an idle
       cycle. A short packet is discarded. An instance leaving a ring
       reset forwards and decodes nothing until it sees an idle cycle.
     - Bench run ``ring_reset`` (reset in mid-packet, next packet
       decoded) and the pair bench.
   * - S2
     - minor
     - The reciprocal after one Newton-Raphson step is always slightly low
       (worst relative error 2^-17.95), so an exact texel position such as
       the identity mapping comes out 1/256 texel low.
     - None. The requirements fix the method (seed table and one step)
       and the truncation of the reference model. The bias is at most one
       step of the 8 fraction bits and is stated in *Datapath arithmetic*.
     - The model's self-test prints the worst error. Every bench run
       compares pixels with the model.
   * - S3
     - minor
     - The window starts at the first row. A pose that maps line 0 more
       than about 14 rows below the first row reads line 0 as transparent
       and waits while the rows between are sent and discarded.
     - The software sets the first row to the lowest row that line 0 uses
       less the guard rows. The rule is in the integration notes.
     - Bench run ``row_jump`` shows the recovery.
   * - S4
     - serious
     - The guard rows and the rows that one line spans were not bounded
       together. With a large guard the top rows of a line fall above the
       window and read black, and with a small margin every line waits
       for a row.
     - The rows that a line spans, plus the rows that the next line
       advances, plus the guard must not exceed 14, and 13 for full
       throughput. The envelope is stated in the integration notes, and
       the throughput figure holds within it.
     - Bench run ``workload`` (within the envelope, no misses).
   * - S5
     - serious
     - Credits around a frame start were not defined by cycle, so a source
       could count an old credit as a new one and run a row ahead, or drop
       a new one and starve the frame's last row.
     - A pulse sampled at or before the frame start edge belongs to the
       old frame. ``row_credit`` stays low after that edge until the new
       frame has begun.
     - Bench run ``early_frame``, whose row source counts credits by this
       rule.
   * - S6
     - serious
     - If the pipeline behind the chain output stalled on a registered
       copy of ``chain_out_ready``, a pixel was overwritten when ready
       fell; a combinational stall would need the pin to reach hundreds
       of enables.
     - An elastic buffer ahead of the output register, so that the pin
       reaches only the output register's enable.
     - Bench run ``stalls`` and the pair bench.
   * - S7
     - serious
     - With ``LINES`` below the upstream frame's height, upstream pixels
       past the layer's last pixel waited for the next frame start and the
       chain stopped.
     - ``LINES`` must equal the upstream frame's height. The rule is in
       the interface specification.
     - None in the bench; a configuration rule.
   * - S8
     - serious
     - A core reset abandoned a pending commit without any trace.
     - A pending commit abandoned by a core reset, and a commit or mesh
       write that arrives during one, set RESET_DROPPED. A pending mesh
       write is completed after the reset.
     - Bench run ``core_reset``.
   * - S9
     - minor
     - Back-to-back mesh packets at full ring rate arrive before the
       previous write's handshake has returned.
     - Packets are assembled apart from the pending word and handed over
       at their last byte. The controller leaves 8 idle cycles after each
       mesh packet.
     - Bench run ``ring``.
   * - S10
     - minor
     - Outcomes where events meet were not stated: a frame start held
       across a reset release, a status event in the cycle of its clear,
       a STATUS write during a pending commit, credits while disabled.
     - Each outcome is stated once in the interface specification.
     - Tests ``held_frame``, ``status_commit``, ``clear_event`` and
       ``disabled_credits`` (C6).

Cases from a second review of the plan
--------------------------------------

A later reading of the plan raised five cases, none of them run at the
time. Each now has a bench run, which was first run on the design as it
stood at commit ``5bcc35c`` (the frozen RTL, with the bench making its own
``row_restart`` where the run needs one) and then on the changed design.
All 18 tests and both seeds of the pair bench passed at commit
``dfc40a5``. The sign-off allows twelve runs, so related tests now share a
run, each after a fresh power-up (``core_reset:short_reset``, for
example), and the twelve runs of ``tb/runs.txt`` pass at commit
``3a74ea8``.

.. list-table::
   :header-rows: 1
   :widths: 6 12 30 30 22

   * - Id
     - Outcome
     - Case
     - Fix
     - Covered by
   * - R1
     - fixed
     - The source restarted the row stream on its own view of
       ``frame_start``. Seen 20 cycles after the block, it dropped the
       new frame's 16 credits and the frame hung; seen 20 cycles before,
       it sent the new first row on an old credit, the block took it as
       an old row and then waited for ``row_tuser`` forever. Both hung on
       the old design.
     - The block pulses ``row_restart`` at the third edge after a frame
       start and holds ``row_tready`` low for 8 edges from it; the source
       restarts on that pulse alone. Credits before it belong to the old
       frame.
     - Test ``row_restart`` (cuts inside the credit burst and after a
       ``base`` move, source latencies 1, 5 and 8) and ``early_frame``
       with a latency of 8.
   * - R2
     - fixed
     - An upstream ``sof`` waiting at the blend through an early frame
       start paired with the new frame's own ``sof``; the next upstream
       ``sof`` then discarded the own frame, and every later frame was
       lost on the old design.
     - At a frame start the block clears ``sof`` on every upstream pixel
       it holds, the one at ``chain_out`` included, and the chain's first
       source does the same and offers the new frame from the third edge.
     - Test ``early_sof`` (sof at, before and behind the frame start edge,
       held at ``chain_out``); ``slips`` now expects old pixels to pass
       unblended.
   * - R3
     - already handled
     - A ring reset in mid-packet could leave the next instance counting
       the cut packet's bytes into the next packet, and the reset one
       decoding a payload byte as a hop count.
     - The specification already ended every packet at an idle cycle and
       kept a reset instance silent until one; the old design passed.
       The rule for the cut bytes downstream is now stated.
     - Test ``ring_cut`` (release at 8 points inside packets whose payload
       decodes as writes or commits) and a cut phase of the pair bench.
   * - R4
     - already handled
     - A row half received when ``base`` jumps past it fills a slot that
       belongs to a row of the new window, which could then be read
       early, and credits could be lost or doubled.
     - Rows are readable only in order and credits are counted, never
       returned, so the old design passed; both rules are now stated.
     - Test ``base_jump`` (new vector case, a row in progress at the jump
       at five row rates, exactly 56 credits in the frame).
   * - R5
     - fixed
     - A core reset shorter than a ``ring_clk`` cycle could pass the ring
       side unseen, so a pending commit survived it and enabled the
       layer at the next frame start. On the old design 8 of 16
       three-cycle pulses and all four one-cycle pulses were missed.
     - The core end of the crossing holds a reset level until the ring
       side answers it, and stays in reset until the answer is withdrawn.
     - Test ``short_reset`` (16 pulses of 3 cycles over a ``ring_clk``
       period and 4 of 1 cycle, each with a commit pending).

The weaknesses of these runs that were known at the time are closed by
the closure review below. The pair bench has two frames with a held
``sof``. ``base_jump`` judges a row in progress at the pins. Row source
latencies of 1 to 8 cycles are spread over the stall, early-frame and
restart runs. The row source checks ``row_restart`` at every edge from the
reset pin. The credit count is checked against each line's bound and,
from the base after the last line that the vectors now carry, exactly at
the end of the frame.

Closure review of the signed-off block
--------------------------------------

The block signed off in run 07 was read again as a chip team reads a block
at hand-off, against its margins, its cell count, the claims of the review
table and the reasons of its exceptions. Each finding was worked through
the RTL and the testbench by hand and confirmed before it was fixed. The
tests that were added were each seen to fail once on the fault they target,
planted in a copy of the RTL or the bench. The changes to the RTL after the
freeze (commit ``eff17cb``, and ``partial_carry`` in the blend) are made
for this review.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - Hold at FF was +5.3 ps in run 07, under the flow's own 8 ps. The
       worst endpoints were scan paths from a neighbour's ``QN`` straight
       into ``SI``, most of all under a leaf that the clock ECO had
       delayed. The routed block was repaired to 5 ps only.
     - The ECO stage repairs hold on extracted wires to 10 ps whether or
       not it inserts a buffer, and a new stage repairs the routed block
       under the shift constraints.
     - Sign-off hold at FF, run 08.
   * - C2
     - serious
     - ``scan_en`` was held constant in both modes, so its tree to every
       scan flop was timed in none. Once timed, per-endpoint repair of
       its hold took about 2,000 buffers after routing.
     - ``scan_en`` is an input of the core clock in shift mode, with the
       mode's 3 ns budget, and the crossing bounds of that mode start at
       the registers. One delay buffer at the port gives every SE path
       30 ps of hold before routing.
     - Sign-off slack in shift mode, run 08.
   * - C3
     - minor
     - The cell count was compared with the estimate after synthesis
       (36,781), while the estimate counts placed cells (52,934 at 48
       entries in run 07). ``PIXEL_FIFO_DEPTH`` had been set on the wrong
       count.
     - The block was laid out at 16, 32 and 48 entries, and the depth
       is chosen by the count after the clock tree and its repair among
       those that keep the throughput. It stays at 48 (47,193 cells).
     - Run 08, sizing table.
   * - C4
     - minor
     - No test sent a ring byte in the first cycle after a ring reset, and
       the ring agent expected bytes 1 onward of such a packet at
       ``ring_out``.
     - The interface specification states that a packet whose first byte
       arrives at the edge at which the reset ends is dropped whole, and
       one at the next edge is taken. The agent follows it.
     - Test ``ring_first`` (resets of 1, 2, 3 and 6 edges, four kinds of
       packet at each edge).
   * - C5
     - minor
     - The L5 test raised ``frame_start`` 1 to 4 ``clk`` cycles after
       ``ring_rst_n`` fell, 10 to 15 ns before the reset reaches the ring
       logic, so the window in which a commit is withdrawn was never hit.
     - Frame starts swept from 13 edges before to 20 after the reset's
       third ``ring_clk`` edge, with the old configuration required once
       the core has seen the request fall.
     - Test ``ring_reset``.
   * - C6
     - serious
     - S10 claimed coverage that the runs did not give. Worked by hand, a
       frame strobe that rose at the last edge of a core reset and stayed
       high started a frame, which the specification forbids. The row
       source also excused ``row_restart`` checks within 8 edges of a core
       reset.
     - The edge detector counts a sample taken in reset as high (RTL).
       The four cases of S10 have tests with exact outcomes, and the row
       source judges ``row_restart`` from the reset pin at every edge.
     - Tests ``held_frame``, ``status_commit``, ``clear_event``,
       ``disabled_credits`` and ``core_first``.
   * - C7
     - minor
     - The 6-cycle pass-through was asserted only on pixels marked strict,
       the first 24 after a long hold, so a steady-state blended pixel
       taking 7 cycles passed.
     - Every blended pixel whose own pixel was waiting and whose output
       saw no stall is held to 6 cycles in the workload and stall runs,
       and the pixels after the hold to exactly 5.
     - Chain checker (32,198 pixels counted in ``workload``); an extra
       pipeline stage fails it.
   * - C8
     - minor
     - ``row_tlast`` was unread, so a row of the wrong length shifted
       every later row of the frame and nothing showed it.
     - STATUS bit 6, ROW_FRAMING, is set when ``row_tlast`` disagrees with
       beat 255 (*Row framing*). The block does not realign on it.
     - Test ``row_framing`` (rows of 100 and 296 beats).
   * - C9
     - minor
     - The ``[[retimed]]`` entry for the blend's carry and product
       registers said that synthesis moves bits between them. Synthesis
       keeps them and their names. Without the entry the sign-off's
       register match failed on 44 of them, because the equivalence
       reference numbers the bits of ``partial_carry [14:5]`` from 0 and
       synthesis keeps the declared numbers.
     - ``partial_carry`` is declared ``[9:0]`` with the same function,
       and the entry is gone.
     - Sign-off check ``rtl``, run 08.
   * - C10
     - minor
     - The mesh crossing's reason said the SRAMs take the word in the
       cycle the synchronized request starts. ``mesh_store`` waits for a
       cycle without a read.
     - The reason states what the RTL does.
     - Sign-off check ``crossings``.
   * - C11
     - minor
     - The review table's L4 said that a credit is issued again, which
       contradicts R4 and the RTL.
     - L4 corrected.
     - Test ``base_jump``.
   * - C12
     - minor
     - The carry-save reduction was written twice, in ``perspective.sv``
       and ``span_setup.sv``.
     - One module, ``carry_save_tree``, used by both. The synthesized
       netlist is byte-identical.
     - Equivalence check, sign-off checks ``equiv`` and ``rtl``.
   * - C13
     - minor
     - Two layout scripts called the router's own commands by name.
     - They are procedures in the tools folder's hooks.
     - Every layout run.

These weaknesses remain. The reset term of a line-buffer capture gate's
enable is not observable at the ports: the capture register is read only
by the fetch's extraction register, which loads only for a pixel fired
after the reset, and such a pixel's bank is read, and the capture loaded
again, before extraction samples it. The mutant that removes the term
survives, and test ``capture_reset`` passes with and without it. An event
in the cycle of a STATUS clear cannot be told from one a cycle later at
the ports, since the clear takes effect at a time that is only bounded.
The pass-through criterion assumes that the own path has no stall once
its rows are in, which the ports alone cannot show.


Hand-off review of release 1.0
------------------------------

Release 1.0 was read again as a chip team reads a block before it takes
it: its documents, constraints, views and run records, and one
``make signoff`` from a fresh clone. Each finding was reproduced on the
release 1.0 build before it was fixed, and each new check was seen to fail
on the bad input it targets. The RTL did not change.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - serious
     - ``make signoff`` from a fresh clone failed: the sign-off's
       coverage, mutant and gate-level builds of the testbench each ran
       past the 60-minute limit. The simulator inlined every test task
       into the one coroutine that dispatches the runs, a 10.9 MB C++
       file that took one compiler process 41 to 45 minutes.
     - The test sequences are methods of a class in the testbench, which
       compile as separate functions. Every run prints the same lines as
       before.
     - Run 09: the sign-off's bench builds took 1.6 to 6.8 minutes
       beside its other checks, coverage and mutants unchanged.
   * - H2
     - serious
     - The flat pair dropped the wires of every link and of both clock
       pins: the block's SPEF, read under an instance path, gives a port
       net's parasitics to the net inside the instance, and the timer
       reads them on the top net. Flat chain hold read 10.9 ps under the
       models, and the pair check's bar had been raised to 20 ps.
     - Each link and each shared clock is written as one top-level net
       from the two instances' port nets. The bar is 10 ps again.
     - ``make check_pair``: the models within 0.4 ps of flat on the
       release 1.0 block. Fault ``model_hold_optimistic``.
   * - H3
     - major
     - The abutted input pins read 3.4 to 6.2 fF, over the 3 fF load
       that the outputs are timed with, because placement had left the
       port buffers up to 50 um inside the block. Hold repair also split
       port nets ahead of the buffer, and the ``ring_clk`` pin read
       13 fF with its root 100 um away.
     - Port buffers and both clock roots stand beside their pins, and the
       port nets are kept from repair. Each abutted output's load is held
       at or above the neighbour's pin in every model.
     - ``make check_pair`` (neighbour load), fault
       ``neighbour_pin_heavy``.
   * - H4
     - major
     - The models' clock insertion was quoted beside block figures of
       another kind (derated, or with the port's driver), so they
       seemed to disagree by up to 21 ps, and nothing compared them.
     - ``make check_views`` measures the block as the model states
       insertion and compares both clocks at every corner. The
       integration notes define the figures.
     - ``make check_views``, fault ``model_insertion_late``.
   * - H5
     - major
     - The hand-off SDCs held one set of port delays per mode, resolved
       at the SS late and FF early arrivals, so a chip timing setup at
       FF or hold at SS got budgets up to 118 ps off. Only SS setup and
       FF hold were compared.
     - One file per mode and corner, each with its corner's arrivals.
       Setup and hold are compared in both modes at SS, TT and FF.
     - ``make check_handoff_sdc``, fault ``handoff_output_delay_late``.
   * - H6
     - minor
     - The insertion delay check had no fault entry.
     - Fault ``clock_insertion_late``.
     - Release run of 1.0.1.
   * - H7
     - minor
     - The README named a tag that the repository lacks, counted about
       7,000 hold buffers where the routed block holds 13,773, and gave
       three synthesized cell counts without their steps. Run 08 did not
       run the pair bench, and CI was not timed at the release.
     - The release is named by its commit, hold buffers are counted by
       stage (``scripts/hold_buffers.py``), each cell count names its
       step, and ``make signoff`` runs the pair bench.
     - Run 09 and its record.

Review of release 1.0.1
-----------------------

Release 1.0.1 was read again, documents and views against its clean
build, before the clock tree and hold work of release 1.1. Each finding
was reproduced on the release 1.0.1 build. The RTL did not change.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - The models were built on the flow's own extraction, which reads
       about 7% more wire capacitance than the sign-off's, and the
       hand-off ships the sign-off's. Against the block on the shipped
       parasitics the models' ports missed by up to 23.8 ps at SS
       (``ring_in_*``, ``row_tlast``), over the 10 ps bar.
     - The models are built on the sign-off's extraction, repeated from
       the routed DEF before the sign-off, and the models and the pair
       are compared again with the block on the sign-off's own
       parasitics after it.
     - ``make check_views_signoff``, ``make check_pair_signoff``; the
       integration notes give both comparisons.
   * - P2
     - major
     - The README called the insertion figure "with the port's driver
       and derates", but the check takes the midpoint of early and late
       arrival, which removes the derates. With the late derate ``clk``
       read 361.4 ps, 11.4 ps over the limit.
     - The figure is defined as the nominal arrival, and the late-derated
       figure stands beside it. The clock check holds both, the nominal
       one to the release target of 315 ps.
     - ``make check_routed``, faults ``clock_insertion_late`` and
       ``clock_skew_wide``.
   * - P3
     - minor
     - Figures without a run behind them: every bench build under two
       minutes, build times of 41 to 48 minutes in run 08, an SLVT share
       of 4.3%, and every input pin under 1 fF where two read 1.34 to
       1.57 fF.
     - Each figure is replaced by the recorded one, with its record.
     - README and integration notes.
   * - P4
     - minor
     - The tools' README said that the simulator runs the testbench,
       while the bench and the pair bench build with Verilator and the
       view, pair and hand-off SDC timing runs on OpenSTA.
     - The README names the tool of every step. The testbench in the
       simulator and the view timing in the layout tool were tried and
       kept where they were, for the reasons in the log excerpts.
     - ``tools/README.rst``, ``tools/log_excerpts.rst``.

Review of release 1.1
---------------------

Release 1.1 was read again against its build, its scripts and its run
records before the ECO of release 1.2. Each finding was reproduced on the
release 1.1 build. The RTL, constraints and flow of release 1.1 are
locked, so the fixes are measurements, checks, documents and open items,
and a change of margin in the flow waits for a later base release.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Q1
     - major
     - The hold margin of 4 ps on extracted wires came from trial E1, an
       SLVT tree without leaf sizing, and the README called it the largest
       amount by which the flow's extraction reads hold above the
       sign-off's. The 0 ps at the clock tree and at global route rested
       on no measurement. On release 1.1's block the routed repair read up
       to 4.59 ps above the sign-off on endpoints within 20 ps of zero
       (3.91 ps on register paths). SRAM write data did not read 35 ps
       worse on extracted wires: global route had padded 1,287 narrow
       endpoints with 1,098 hold buffers, and detailed routing read
       +7.06 ps and added none.
     - ``make hold_margins`` times each repair stage on the parasitics
       it used and the final block on the sign-off's extraction, endpoint
       by endpoint, and prints per stage how many endpoints the stage read
       higher and by how much. The documents quote its figures. The
       margins of the locked flow are an open item.
     - ``make hold_margins`` on release 1.1's build and in the release
       run of 1.2.
   * - Q2
     - major
     - Nothing failed on release 1.1's targets of at most 6,985 hold
       buffers and 17.5 mW of standard-cell power. The hold buffer count
       and ``make power_parts`` printed their figures and passed whatever
       they were.
     - Both scripts take the target as an option with the release value,
       print a line ``PASS`` or ``FAIL`` that names it, and exit 1 over
       it. Fault ``hold_buffers_over_target`` adds 4,400 hold buffers to
       the routed DEF, and fault ``standard_cell_power_over_target`` adds
       0.2 mW to the clock root in the sign-off's power table.
     - ``scripts/hold_buffers.py``, ``make power_parts``, both faults in
       the release run of 1.2.
   * - Q3
     - minor
     - The plan described a tree that the scripts do not build: about 370
       leaves made smaller, where every tree buffer is sized, leaves
       first, down to ``BUFx4`` (418 buffers in run 11), and a routed ECO
       that puts buffers ahead of leaves more than 21 ps early, where it
       uses a 19 ps window, makes drivers smaller first, down to
       ``BUFx2``, and bounds the sink slew at 78 ps at SS. The FIFO sizing
       quoted run 09's hold buffers.
     - The plan's *Clock tree* is written again from the scripts, with
       the budget of insertion, skew and slew and run 11's figures, and
       the FIFO sizing quotes run 11's 2,602 hold buffers.
     - The plan, *Clock tree*.
   * - Q4
     - minor
     - The clock ECO tries each early leaf alone and makes all its changes
       together, times a buffer ahead of sinks on the router's own
       estimate of the new nets, routes the whole parent net of a resized
       driver again, and does not time its changes after they are routed.
       On run 11's block 70 clock pins read up to 79.9 ps at SS behind
       drivers that it made ``BUFx4``, over its 78 ps bound. The tree
       sizing checks a smaller upper buffer's slew only at the pins it
       drives.
     - Listed as open items, since the flow of release 1.1 is locked.
       The sign-off read 53.5 ps of clock slew at TT and 23.2 ps of skew
       in run 11, within 60 ps and 25 ps.
     - README, *Open items*; the sign-off's clock check and skew goal in
       the release run of 1.2.
   * - Q5
     - minor
     - Figures in the README had no record in run 11: the SLVT share of
       3.2%, the pair slacks of 558.5, 558.9 and 67.1 ps, the 2,514
       slacks of the hand-off SDC comparison, and the hold buffer and
       power part tables, which equal trial E21 from before the slew
       bound of commit ``8408ed4``. Run again on release 1.1's build, each
       came out as quoted.
     - Each is recorded from the release run of 1.2, for the base block
       and for the ECO'd block.
     - Release run of 1.2 and its record.
   * - Q6
     - major
     - Release targets that nothing failed on: setup at least +30 ps,
       at most 6,985 hold buffers, at most 50,000 routed standard cells
       and at most 17.5 mW of standard-cell power.
     - Goals for the functional setup slack at SS and the routed cell
       count in both sign-off configurations, and the targets of the two
       scripts (Q2).
     - The sign-off's goals check, the release run of 1.2.
   * - Q7
     - minor
     - The hold of +6.2 ps at FF ends at an SRAM write data pin, whose
       hold time comes from the macro's typical-only view, yet it was
       quoted as a measured figure.
     - The figure is marked an estimate, as every figure that passes
       through the SRAMs.
     - README, *Targets and results*.
   * - Q8
     - minor
     - Release 1.1's architecture changes had no review row: the copies
       of wide clock gates, the scan chains stitched again by clock leaf,
       and the clock tree by level.
     - Each is reviewed with the check that covers it: the gate copies
       keep the gate's enable, test enable and clock and run in the
       sign-off's gate-level runs, the chains are shifted on the routed
       netlist against their description, and the tree stands in the
       plan with its budget.
     - ``make scan_shift``, ``make check_routed``, the sign-off's
       gate-level and clock checks in the release run of 1.2.

Review of the release 1.2 change
--------------------------------

The change of release 1.2 (CHAIN_STALL and REVISION) was worked through
against the interface specification, the RTL patch and the bench before
the ECO, case by case at the blend's frame start, reset and stall
conditions. Each finding below was reproduced in a bench run.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - major
     - A rule that looked only at whether the held upstream pixel carried
       ``sof`` counted old upstream pixels as a stall after a frame
       start, while they wait for the new frame's first own-layer pixel
       to pass unblended.
     - ``own_started`` in the blend: a wait counts only once the frame's
       first own-layer pixel has been ready, and the register is cleared
       with the markers at a frame start or reset.
     - Bench test ``own_ahead`` (old pixels waiting for a new frame's
       first own pixel, with the previous own ``sof`` in the FIFO).
   * - E2
     - minor
     - With an upstream that offers a pixel in every cycle from the frame
       start, the rule sets CHAIN_STALL in every warped frame: 1,295
       held cycles while the window fills after the first pixel, then one
       a line, within the throughput of 0.95.
     - The rule is kept as specified. The interface specification and the
       integration notes state it, and the firmware clears the bit and
       reads it again over the lines it watches.
     - Bench tests ``chain_stall`` (set) and ``own_ahead`` (an upstream
       that starts behind a full window and leaves an idle cycle a line
       keeps it clear).
   * - E3
     - major
     - Constant revision bits are folded into the read logic by synthesis
       and leave no cell that a change of the metal layers alone could
       rewire.
     - Each bit is a ``tie_cell`` wrapper around the kit's tie cell, kept
       as an instance, and the ECO places a tie cell of the other value
       beside each one.
     - The ECO's netlist stage (16 ties and 16 spares), bench test
       ``ring`` (REVISION reads ``0x0102`` and ignores writes).
   * - E4
     - minor
     - A core reset of one cycle during a stall must clear the sticky bit,
       as it clears the other core bits.
     - The crossing's status register is cleared by the core reset, bit 4
       as the others.
     - Bench test ``chain_stall``.
   * - E5
     - minor
     - The ``own_sof`` term of ``own_started``'s set condition cannot be
       seen at the ports: the pixel FIFO is emptied at a frame start, so
       the first own-layer pixel of a frame always carries ``sof``. A
       mutant that holds the term at 1 survives the bench.
     - None; the term keeps the rule as specified if the FIFO's emptying
       changes. Listed as an open item.
     - ``make eco_mutants`` in run 12: the mutant survives all twelve
       runs of the patched bench, and a mutant that never sets
       ``own_started`` fails two of them. The sign-off's draw of run 12
       did not land in the new logic.


Review of the release 1.2.1 change
----------------------------------

The change of release 1.2.1 (both ready pins gated by the core reset
synchronizer) was reviewed from the requirements, the plan and the
interface specification's *Resets* by a reviewer who had no part in it,
case by case at the edges of long resets and of pulses of one and two
edges, in both modes, at the abutted neighbour and at the port budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - major
     - The synchronizer's second flop now launches ``chain_in_ready``, so
       its path to the west pin must stay within the plan's 250 ps for a
       chain port path inside the block, and its clock within 10 ps of
       the mean arrival. A buffer shared with the long wire to the south
       gate put the path at 269.5 ps.
     - Each gate has a buffer of its own beside the synchronizer.
     - ``make eco_check_routed``: chain output paths 231.7 ps inside the
       block, the flop among the east chain port registers within 10 ps
       (run 13).
   * - G2
     - minor
     - ``chain_out_valid``, ``row_credit`` and ``row_restart`` are
       registers cleared at the edge at which the reset takes effect, so
       they may still be high there, and the downstream may take a pixel
       at that edge.
     - None in the logic. The interface specification gives each reset
       output the edges from which it is low, these three from the edge
       after.
     - Bench and pair bench: the cleared outputs are judged from the
       fourth edge after the pin falls to the third after it rises.
   * - G3
     - minor
     - The plan did not say which signal gives the inverted ready at the
       NOR gate, since the chain pin's output buffer does not invert.
     - The plan names the ready register's inverted output.
     - The sign-off's equivalence of the ECO'd netlist with the patched
       RTL, and its gate-level bench.
   * - G4
     - minor
     - A pin change inside the first flop's setup or hold window can
       shift the edge at which a reset takes effect or ends by one, which
       the edge counts of *Resets* did not allow.
     - *Resets* states its counts for a pin change that meets the
       synchronizer's setup and hold, and allows one edge either way
       otherwise.
     - None: the bench changes the pins between edges only (listed in the
       run record).
   * - G5
     - minor
     - "Registered" no longer describes the ready pins. Each is a gate of
       two registers and can pulse between edges when a reset begins.
     - *Resets* gives the edges at which each output is low, and the plan
       describes the gate. Receivers sample at the edges only.
     - The sign-off's setup and hold of the port paths.

The reviewer advised against a second copy of the synchronizer's second
flop beside the west pin: if the first flop resolved late, the two could
disagree for one edge. The change takes both pins and the domain's reset
from one flop.
