Run 08: closure review and release 1.0
======================================

A clean ``make signoff`` at commit ``c9b1131``, started with
``SIGNOFF_FLAGS="--record --release"``. It rebuilt the block from
synthesis to GDS, ran the project's own checks and built the views, but
the sign-off command refused the two flags together (``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your
own``). The sign-off was then run on that same build, first with
``--record`` (``build/signoff/sulafat_comp``), whose figures commit
``d0dfdee`` records, and then with ``--release``
(``build/signoff/release``), which compares with them. Commit ``d0dfdee``
is release 1.0.

Since run 07 the RTL gained the ROW_FRAMING status bit, a frame strobe held
across a core reset release no longer starts a frame, one carry-save tree
serves both multipliers, and the blend's kept carry bits are numbered from
0. The flow repairs hold on the routed block in both modes and delays
``scan_en`` at its port, the shift mode times ``scan_en``, and the bench
gained the closure review's tests (review table, C1 to C13).

The sign-off command::

    PASS  rebuilt      7 of 7 items passed
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.040979 ns, u_bilinear_filter.fy_third[1] to u_bilinear_filter.pixel[15]
            hold/func/FF: 0.009047 ns, u_row_refill.input_last to u_row_refill.gen_skid[0].last
            setup/shift/SS: 0.6729 ns; hold/shift/FF: 0.009047 ns
    PASS  rtl          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            all: 96.667 % (at least 85), 29 of 30 caught
            control: 100 % (at least 70), 20 of 20 caught
            survivor 11 (all): rtl/line_buffer.sv:122, reset stuck at 0 in 'read_issued[bank] || reset'
    PASS  coverage     lines 99.445 %, branches 98.63 %
    PASS  power        total 103.2 mW on the run test=workload, mode func, corner TT
    PASS  ir           drop/VDD 0.25843 %, drop/VSS 0.20929 % (at most 0.5)
    PASS  drc          3 of 3 items passed (258 rules, on 137 of the die's 682 windows)
    PASS  lvs          7 of 7 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       6 of 6 items passed (3 more are planted only at a release)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sulafat_comp: 30 passed; not applicable: frozen, antenna, levels, record

The release run on the same build::

    PASS  rebuilt      7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  faults       9 of 9 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS sulafat_comp: 31 passed; not applicable: frozen, antenna, levels

Its figures equal the record run's.

The project's own checks of the same run::

    PASS: 0 of the floorplan and scan checks failed
    PASS: 0 of the routed checks failed
    ok    clk insertion delay 335.5 ps (361.0 ps with the late derate; mean 312.5, earliest 293.4; limit 350)
    ok    ring_clk insertion delay 190.1 ps (204.8 ps with the late derate; limit 350)
    ok    chain port registers within 10 ps of the mean arrival (worst +7.8 ps)
    ok    chain input paths within 250 ps inside the block (worst 227.3 ps)
    ok    chain output paths within 250 ps inside the block (worst 184.7 ps)
    scan_stitch, place, finish: scan shift pass
    reset both: pass (RTL and every netlist)
    PASS hand-off sdc func: 497 slacks compared, largest difference +0.001 ps, limit 0.1 ps
    PASS hand-off sdc shift: 343 slacks compared, largest difference +0.001 ps, limit 0.1 ps
    PASS model ports SS: 484 slacks compared, largest difference -6.38 ps, limit 10 ps
    PASS model ports TT: 484 slacks compared, largest difference -4.75 ps, limit 10 ps
    PASS model ports FF: 484 slacks compared, largest difference -3.72 ps, limit 10 ps
    PASS pair model setup SS: worst slack chain 556.4 ps, ready 530.7 ps, ring 4147.1 ps
    PASS pair model hold FF: worst slack chain 68.1 ps, ready 88.6 ps, ring 111.4 ps
    PASS pair flat setup SS: worst slack chain 577.5 ps, ready 544.2 ps, ring 4152.3 ps
    PASS pair flat hold FF: worst slack chain 57.2 ps, ready 84.7 ps, ring 101.8 ps
    PASS pair flat internal setup SS: worst slack u_west 33.1 ps, u_east 33.1 ps
    PASS pair flat internal hold FF: worst slack u_west 13.6 ps, u_east 13.6 ps
    PASS pair alone internal setup SS: worst slack u_block 33.1 ps
    PASS pair alone internal hold FF: worst slack u_block 13.6 ps
    PASS pair models at most 20.0 ps more optimistic than flat

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - cells after synthesis
     - 36,781
     - 36,884
   * - cells after the clock tree and repair / routed
     - not counted / 52,934
     - 47,193 / 54,264
   * - setup slack, func, SS
     - +38.4 ps
     - +41.0 ps
   * - hold slack, FF (func and shift)
     - +5.3 ps
     - +9.0 ps
   * - static IR drop, VDD / VSS (estimate)
     - 0.334% / 0.299%
     - 0.258% / 0.209%
   * - power, workload at TT (estimate)
     - 103.0 mW
     - 103.2 mW
   * - ``clk`` insertion, latest register at SS
     - 297.7 ps
     - 335.5 ps
   * - chain port registers from the mean arrival
     - -7.4 ps
     - +7.8 ps
   * - chain paths inside the block, in / out
     - 231.5 / 190.9 ps
     - 227.3 / 184.7 ps
   * - models against the block, SS / TT / FF
     - 6.4 ps / not recorded / not recorded
     - 6.4 / 4.8 / 3.7 ps

Hold
----

Run 07's worst hold endpoints at FF were all scan paths, a neighbour's
``QN`` straight into ``SI``, led by ``u_blend.chain_out_data[6]`` at
+5.3 ps, whose leaf the clock ECO had delayed by a ``BUFx2``. The routed
block had been repaired to 5 ps only, and hold repair after the clock ECO
ran only when the ECO inserted a buffer. The ECO stage now repairs hold on
extracted wires to 10 ps in every run, and a new ``scan_hold`` stage
repairs the routed block under the shift constraints.

Timing ``scan_en`` in the shift mode put its paths to the SE pins of the
latest leaves 5.7 ps inside the hold window after routing, and repair per
endpoint then buffered about 2,200 branches of its tree. The ``shift_hold``
stage now inserts one ``BUFx2`` behind the port, which gives the earliest
SE path 37.7 ps of hold before routing, and the ``scan_hold`` stage found
nothing left to repair.

The flat pair now reports the worst path inside each instance beside the
block alone (``make check_pair``, with the flow's extraction): setup 33.1 ps
at SS and hold 13.6 ps at FF, alone and in the pair alike. The 4 to 6 ps
that run 07 allowed for a flat top did not appear.

Pixel FIFO depth
----------------

``scripts/fifo_depth_sizes.sh 16 32 48`` laid out the RTL of commit
``716b317`` at each depth, from a copy with only the parameter changed, at
8 threads, and ran the workload on a bench built from the same copy:

.. list-table::
   :header-rows: 1

   * - Depth
     - Synthesized
     - After clock tree and repair
     - Routed
     - Setup (flow)
     - Hold (flow)
     - Pixels per cycle
   * - 16
     - 35,081
     - 45,011
     - 51,298
     - +16.9 ps
     - +13.3 ps
     - 0.999
   * - 32
     - 36,192
     - 47,017
     - 53,603
     - +25.9 ps
     - +13.6 ps
     - 0.999
   * - 48
     - 36,884
     - 47,193
     - 54,264
     - +33.0 ps
     - +11.3 ps
     - 0.999

The count after the clock tree and its repair is nearest the 50,000
estimate at 48 entries, which every depth's throughput allows, so the depth
stays at 48. The routed counts are 6,300 to 7,100 higher, mostly hold
buffers. The setup of the three layouts spreads by 16 ps, more than the
FIFO explains. Layouts of the RTL before and after two one-line changes
(the frame strobe's edge detector and the numbering of the blend's carry
bits) gave routed counts 2,800 apart, so the counts vary that much with
small changes of the netlist.

Exceptions
----------

``scripts/exception_reach.tcl`` on the routed netlist gives the endpoints
that each exception reaches, by mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Endpoints
     - What they are
   * - func
     - ``set_case_analysis 0 scan_en``
     - 11,625
     - every scan flop's SE pin and the SE side of its tree
   * - func
     - ``set_case_analysis 0 test_mode``
     - 1,095
     - clock gates' test enables and the reset bypass
   * - func
     - ``set_max_delay`` and ``set_false_path -hold``, ``ring_clk`` to ``clk``
     - 538 each
     - active configuration registers (254), mesh SRAM inputs (276), the
       core status bits under the clear mask (4) and four synchronizers
   * - func
     - ``set_max_delay`` and ``set_false_path -hold``, ``clk`` to ``ring_clk``
     - 8 each
     - the first stage of eight synchronizers
   * - func
     - ``set_max_delay`` and ``set_false_path -hold`` from ``rst_n`` and
       from ``ring_rst_n``
     - 2 each
     - each reset synchronizer's first stage and its test-mode bypass gate
   * - shift
     - ``set_case_analysis 1 test_mode``
     - 1,095
     - as in func
   * - shift
     - ``set_max_delay`` and ``set_false_path -hold``, ``ring_clk``
       registers to ``clk``
     - 284 each
     - mesh SRAM inputs (276), the core status bits (4) and four
       synchronizers
   * - shift
     - ``set_max_delay`` and ``set_false_path -hold``, ``clk`` registers
       to ``ring_clk``
     - 8 each
     - the first stage of eight synchronizers

Every endpoint is one that its reason names. The sign-off counted
15 exceptions over the two modes and 2,192 excepted endpoints (run 07: 12 and
2,184). In the shift mode the crossing exceptions now start at the
registers, so ``scan_en``, timed against ``clk``, keeps its budget and its
hold check into the ring domain, which the clock-to-clock form had taken
away.

Retimed registers
-----------------

Without the ``[[retimed]]`` entry the sign-off's register match failed on
an earlier layout of this RTL::

    FAIL  rtl          5 of 6 items passed
            fail registers: 44 of 11576 registers' next states differ from the RTL: u_blend.partial_carry[0][5], ...
            note: 20 registers of the final netlist have no partner: u_blend.partial_carry[0][10], ...

Synthesis keeps ``partial_carry`` and ``product`` with their names (its
register record lists ``u_blend/partial_carry[0][10] kept``), and moves no
bit between them. The reference numbers the bits of ``partial_carry
[14:5]`` from 0, so bits 5 to 9 met the wrong partners and bits 10 to 14
none. With the register declared ``[9:0]`` the check passed 7 of 7 on the
next layout, and the entry is gone.

Hand-off set
------------

``make handoff`` from this run's build:

    # file bytes sha256
    finish.v 14875907 7b53c643b56d6c045f6b80647c9a615f1c902d446ed64a78e65e9c2fbdefe2bf
    sdc/sulafat_comp_func.sdc 5933 fb1b87d0b2785819e429c87da054b940728306998575ba7f248f28815e167293
    sdc/sulafat_comp_shift.sdc 4878 6c02a9f72613119e965804f798f92316f89dd0bd5484041b8b5f6619b7912b09
    spef/FF.spef 77403499 0feeeb1a886f7a5992047bfa41af812ec19aceee6c4fded402746bb161ed41b9
    spef/SS.spef 77403499 0feeeb1a886f7a5992047bfa41af812ec19aceee6c4fded402746bb161ed41b9
    spef/TT.spef 77403499 0feeeb1a886f7a5992047bfa41af812ec19aceee6c4fded402746bb161ed41b9
    sulafat_comp.gds 92290528 3ac2183f3b99cd8fbdb644c138be6c6caa10780769ccc847c6c7be21e732214e
    sulafat_comp.lef 48212 78f077ec6b45c7071be2aa4beac37d24cc82947c1a693b6c30cbbe76a31edb2b
    sulafat_comp_FF.lib 662574 1b584acec4149250112576b44a7a34bd994693d03b525dc6cb3fb2a551fdcf94
    sulafat_comp_SS.lib 669504 e113c09de52da05a2426c6d0b1b10a2d279891b89e7133275c4ff17b764682d3
    sulafat_comp_TT.lib 667636 6c7e211fe86096596763bfa7f903cbf39431c420c462b9e256e8d63a61f9f7e3
    sulafat_comp_scan.txt 771647 93459e3384e0e4656937b204aff2200ebbfde2d9a4b1f705f798a602cd4d91cf

The three SPEF files are equal, since the kit has one set of RC rules for
every corner.

What was not checked
--------------------

The figures through the SRAMs rest on their typical-only views. The DRC
deck ran on 137 of the die's 682 windows, as the sign-off draws them. The
pair bench (both seeds pass) was run at commit ``b5e0207``, not in this
run. CI was not timed at this commit: a run in a fresh clone passed its
flow lane (global placement, equivalence, early sign-off, floorplan check)
and was stopped during the sign-off's bench builds to leave the machine to
this run. Its last full time is 1,583 s at ``5c5a8f8``, before the tests of
this run made the bench's build longer (40 minutes here).
