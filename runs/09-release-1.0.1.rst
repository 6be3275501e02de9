Run 09: hand-off review and release 1.0.1
=========================================

A clean ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at commit
``d04edde``, with ``build/`` linked to an empty folder, at 8 threads. It
rebuilt the block from synthesis to GDS, ran the project's own checks and
the pair bench, built the views and ran the sign-off command, whose
figures commit ``e046952`` records. ``make handoff`` gathered the hand-off
set, and ``make release`` ran the sign-off with its release bars on the
same build, first at ``e046952`` and again at ``229c8b7``, which adds the
documents and the release fault ``model_hold_optimistic``. Commit
``229c8b7`` is release 1.0.1. ``make signoff`` took 53 minutes and each
release run 40.

Since run 08 the RTL is unchanged. The testbench's sequences became class
methods, the port buffers and both clock roots moved to their pins, the
flat pair gained the wires of its links, the models' insertion is compared
with the block, and the hand-off SDCs are one per mode and corner (review
table, H1 to H7).

The sign-off command::

    PASS  rebuilt      11 of 11 items passed
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.040666 ns, u_bilinear_filter.fy_third[2] to u_bilinear_filter.pixel[31]
            hold/func/FF: 0.010126 ns, u_row_refill.gen_queue[1].low[56] to u_row_refill.write_data[64]/SI
            setup/shift/SS: 0.67885 ns; hold/shift/FF: 0.010126 ns
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            all: 96.667 % (at least 85), 29 of 30 caught
            control: 100 % (at least 70), 20 of 20 caught
            survivor 11 (all): rtl/line_buffer.sv:122, reset stuck at 0 in 'read_issued[bank] || reset'
    PASS  coverage     lines 99.445 %, branches 98.63 %
    PASS  power        103.3 mW on the run test=workload, mode func, corner TT
    PASS  ir           0.25943 % VDD, 0.211 % VSS (at most 0.5)
    PASS  drc          3 of 3 items passed (258 rules, on 137 of the die's 682 windows)
    PASS  lvs          7 of 7 items passed (0 shorts, 0 of 59950 nets open)
    PASS  faults       7 of 7 items passed (5 more are planted only at a release)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sulafat_comp: 30 passed; not applicable: frozen, antenna, levels, record

The release run at ``229c8b7`` on the same build::

    PASS  rebuilt      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  faults       13 of 13 items passed
            clock_insertion_late: 'FAIL  clk insertion delay'
            neighbour_pin_heavy: 'FAIL neighbour load'
            handoff_output_delay_late: 'FAIL hand-off sdc func FF'
            model_insertion_late: 'FAIL model insertion FF'
            model_hold_optimistic: 'FAIL pair models at most 10.0 ps more optimistic than flat'
            chain_output_off_clock_tree: 'FAIL pair flat hold FF'
    PASS  record       20 of 20 items passed
    SIGNOFF PASS sulafat_comp: 31 passed; not applicable: frozen, antenna, levels

Its figures equal the record run's. The release run at ``e046952``, before
``model_hold_optimistic`` was added, gave the same with 12 of 12 faults.

The project's own checks of the same run::

    PASS: 0 of the floorplan and scan checks failed
    PASS: 0 of the routed checks failed
    ok    clk insertion delay 335.8 ps (361.4 ps with the late derate; mean 312.9, earliest 293.7; limit 350)
    ok    ring_clk insertion delay 192.1 ps (207.2 ps with the late derate; mean 190.2, earliest 184.3; limit 350)
    ok    chain port registers within 10 ps of the mean arrival (worst +7.2 ps)
    ok    chain input paths within 250 ps inside the block (worst 220.9 ps)
    ok    chain output paths within 250 ps inside the block (worst 177.9 ps)
    scan_stitch, place, finish: scan shift pass
    reset both: pass (RTL and every netlist)
    pair seed=1: BENCH PASS
    pair seed=2: BENCH PASS
    PASS hand-off sdc func SS, TT, FF: 497 slacks compared each, largest difference 0.001 ps, limit 0.1 ps
    PASS hand-off sdc shift SS, TT, FF: 343 slacks compared each, largest difference 0.001 ps, limit 0.1 ps
    PASS model ports SS: 484 slacks compared, largest difference -6.39 ps (ring_in_valid setup), limit 10 ps
    PASS model insertion SS: 8 values compared, largest difference +0.15 ps (clk max at 0 ps), limit 10 ps
    PASS model ports TT: 484 slacks compared, largest difference -4.33 ps (ring_in_valid setup), limit 10 ps
    PASS model insertion TT: 8 values compared, largest difference +0.17 ps (clk min at 0 ps), limit 10 ps
    PASS model ports FF: 484 slacks compared, largest difference -3.45 ps (ring_in_valid setup), limit 10 ps
    PASS model insertion FF: 8 values compared, largest difference -0.02 ps (clk min at 0 ps), limit 10 ps
    PASS pair model setup SS: worst slack chain 558.4 ps, ready 549.8 ps, ring 4160.5 ps
    PASS pair model hold FF: worst slack chain 65.1 ps, ready 83.9 ps, ring 104.6 ps
    PASS pair flat setup SS: worst slack chain 558.8 ps, ready 550.0 ps, ring 4166.9 ps
    PASS pair flat hold FF: worst slack chain 65.1 ps, ready 83.9 ps, ring 104.6 ps
    PASS pair flat internal hold FF: worst slack u_west 12.9 ps, u_east 12.9 ps
    PASS pair alone internal hold FF: worst slack u_block 12.9 ps
    PASS pair models at most 10.0 ps more optimistic than flat
    PASS neighbour load: 135 links compared, largest neighbour pin 0.868 fF (ring_in_data[0] in sulafat_comp_FF.lib)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - setup slack, func, SS
     - +41.0 ps
     - +40.7 ps
   * - hold slack, FF (func and shift)
     - +9.0 ps
     - +10.1 ps
   * - cells after the clock tree and repair / routed
     - 47,193 / 54,264
     - 47,286 / 54,542
   * - hold buffers in the routed block
     - 13,773
     - 13,971
   * - static IR drop, VDD / VSS (estimate)
     - 0.258% / 0.209%
     - 0.259% / 0.211%
   * - power, workload at TT (estimate)
     - 103.2 mW
     - 103.3 mW
   * - ``clk`` / ``ring_clk`` insertion, latest register at SS
     - 335.5 / 190.1 ps
     - 335.8 / 192.1 ps
   * - ``ring_clk`` pin capacitance at SS
     - 13.1 fF
     - 2.4 fF
   * - largest abutted input pin capacitance
     - 6.2 fF
     - 0.87 fF
   * - chain paths inside the block, in / out
     - 227.3 / 184.7 ps
     - 220.9 / 177.9 ps
   * - pair chain hold at FF, models / flat
     - 68.1 / 57.2 ps (flat without the link wires)
     - 65.1 / 65.1 ps
   * - pair chain setup at SS, models / flat
     - 556.4 / 577.5 ps (flat without the link wires)
     - 558.4 / 558.8 ps
   * - slowest bench build of the sign-off
     - 45 minutes
     - 7 minutes
   * - CI in a fresh clone
     - 1,583 s (at ``5c5a8f8``)
     - 184 s (at ``229c8b7``)

Bench builds
------------

From a fresh clone on another machine, ``make signoff`` at ``4dd5ef9``
had failed coverage, mutants and gate-level simulation, each with its
build past the sign-off's 60-minute limit. Verilated with the sign-off's
own options, the testbench's top module was one C++ file of 10.9 MB,
136,948 of whose 137,216 lines were a single function: the coroutine of
the ``initial`` block that dispatches the runs. The simulator inlines a
module task at every call, nested calls included, so every test and
support task was copied again at each call (400 copies of one ring read's error
branch, 256 of ``read_status``). Run 08's own bench builds had taken 41 to
45 minutes each on this machine.

The run tasks and the tasks they call are now methods of a class inside the
testbench module, which the simulator compiles as separate functions.
Apart from the class wrapper and the dispatch task renamed ``run``, the
lines are unchanged, and every run prints the same lines as before. The
C++ is now 4.4 MB and its largest file 0.67 MB. In this run, beside the
sign-off's other checks, the builds took from their command to their
last log (verilate and compile): bench 2.5 minutes, coverage 1.6,
mutants 1.7, activity 3.6, gate-level 3.1 on the synthesized netlist and
6.8 on the routed one. Alone at 4 threads, the bench build takes 17 s.
CI (``.ci/run``) passed in 169 s in a fresh clone at ``d04edde`` with an
empty ``HOME`` (6 passed, 0 failed), the sign-off's bench, coverage and
mutant checks in 149 s of it, in 209 s at ``e046952`` and in 184 s at
the release commit ``229c8b7``.

Pair and port wires
-------------------

On the release 1.0 block the pair read chain hold 10.9 ps and ring hold
9.6 ps more optimistic through the models than flat, and commit
``c9b1131`` had raised the pair check's bar to 20 ps. Timing one instance
as its model and the other flat put the difference at the receiving side,
and the path reports showed why: in the flat pair every link, and both
clock pins, timed as bare pin capacitance. The block's SPEF, read under
an instance path, gives a port net's parasitics to the net inside the
instance, while the timer looks a driver's parasitics up on the top net
above it. ``views/link_spef.py`` now writes each link as one top-level net
made of the two port nets, and each clock from both instances' clock port
nets. With those wires the release 1.0 block read within 0.4 ps between
models and flat on chain and ring hold, and within 1 ps on setup, where
flat had read 21 ps optimistic. The bar is 10 ps again, and the fault
``model_hold_optimistic``, which lowers every chain input's hold
constraint in the FF model by 20 ps, fails it.

The same reports showed 40 to 50 um of wire between each abutted input
pin and its port buffer, since placement had pulled the buffers toward
their loads, and hold buffers inserted on the port nets ahead of them. The
pins read 3.4 to 6.2 fF, over the 3 fF load that the outputs are timed
with. The clock tree stage now moves every port buffer into the row beside
its pin, holds it there and keeps its port net from repair, and places the
``ring_clk`` root at its pin as the ``clk`` root was. Each port net is now
about 0.15 fF of wire, and ``check_pair`` holds every abutted output's
load at or above the neighbour pin it drives at every corner. That check
failed on the release 1.0 models and fails on the fault
``neighbour_pin_heavy``.

Clock insertion and the hand-off SDCs
-------------------------------------

The models' ``ring_clk`` insertion (153.7 to 169.4 ps at SS in release
1.0) differed from the block's 190.1 ps by definition: the models hold
nominal delays from the pin without a driver, while the insertion check
adds the constraints' ``BUFx4`` into the pin (25 ps into the old 13 fF
pin) and takes the midpoint of early and late arrival, and the timer's
latency report under the constraints is derated (0.95 and 1.05 times the
model). ``check_views`` now measures the block as the model states it and
compares both clocks at every corner, at 0 and 40 ps: 0.17 ps at worst.
The fault ``model_insertion_late`` moves ``clk``'s maximum in the FF model
by 20 ps, which the port comparison alone had passed.

The release 1.0 hand-off SDCs, each used at the corners it was not
resolved for, put port budgets up to 97 ps off at SS, 75 ps at TT and
118 ps at FF. They are now one file per mode and corner, and the
comparison covers setup and hold in both modes at every corner.

Hold buffers
------------

``scripts/hold_buffers.py`` counts the instances that hold repair names in
each stage's database:

.. list-table::
   :header-rows: 1

   * - Stage
     - Added
     - Total
   * - clock tree and its repair
     - 6,719
     - 6,719
   * - shift-mode hold (``shift_hold``)
     - 231
     - 6,950
   * - global route
     - 3,167
     - 10,117
   * - detailed route
     - 1,810
     - 11,927
   * - ECO
     - 2,044
     - 13,971
   * - shift-mode hold on the routed block (``scan_hold``) and finish
     - 0
     - 13,971

They are 9,559 ``BUFx2`` and 4,412 ``BUFx4``, a quarter of the 54,542
routed cells. Traced to the pins they feed, about 8,300 stand ahead of
scan inputs and about 3,800 ahead of data inputs, most of those in the
row refill, texel fetch and perspective units. Of the 11,386 scan hops
from a ``QN`` to the next ``SI``, the 5,238 within one clock leaf carry
no hold buffer but two, while 5,292 of the 6,148 hops between leaves carry
one to three. The chains are stitched by location before the tree is
built, so a hop often joins two leaves whose arrivals differ. Ordering
each chain by clock leaf after the tree would remove most of the scan
hold buffers; it was not done in this release.

Cell counts
-----------

The three synthesized counts of the same netlist come from three steps.
Synthesis's own log counts 36,884 cells, with the 10 buffers that it
leaves to layout on high-fanout nets. The netlist holds 36,874 cells,
which the sign-off records as ``synth_cells``, and its size check counts
36,865 without buffers and ties. After the clock tree and its repair the
block has 47,286 cells and routed 54,542, taps and fill aside
(``scripts/cell_mix.py``).

Hand-off set
------------

``make handoff`` on this build, in ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - sha256
   * - ``finish.v``
     - 14,896,122
     - ``447323881711a15e76a52bc88da4fc9d147a382422a9cf1da877bdfa9f75c991``
   * - ``sdc/sulafat_comp_func_FF.sdc``
     - 6,099
     - ``00abe498ffaff429cc20283c983c2776ca7c145fd125ae789e742fa9049cff81``
   * - ``sdc/sulafat_comp_func_SS.sdc``
     - 6,101
     - ``acaaaec06666bbdcf8c09e435b2d36b9e00d5582b4d7f06b11d7ecd289f08d84``
   * - ``sdc/sulafat_comp_func_TT.sdc``
     - 6,101
     - ``94c94179d2aa053261e68430d92f6b754d512c077dd63a73e9fab237c3445c23``
   * - ``sdc/sulafat_comp_shift_FF.sdc``
     - 4,808
     - ``c31740ef1b0c4ee8a7dae88574b5f6c78ca0a54ebe1cfc4694934e18b618e30e``
   * - ``sdc/sulafat_comp_shift_SS.sdc``
     - 4,807
     - ``607001f87328c256b8ba92e98481ba2469c48fbe4e08e9dc5ccd28d6263d9aa3``
   * - ``sdc/sulafat_comp_shift_TT.sdc``
     - 4,814
     - ``158b9bf8c8e3b397a50e188366d95e6542e8b632f5e073a0549fc179c9c35c6f``
   * - ``spef/SS.spef``, ``spef/TT.spef``, ``spef/FF.spef``
     - 77,395,441 each
     - ``66f946704caf886a2db9c24381bd78ba0f805a3cc812afa118c5e068b95361e8``
   * - ``sulafat_comp.gds``
     - 92,229,866
     - ``28a4abcc07f42b14c01073f80095c03dae747a0e926522de994b21b22a618d29``
   * - ``sulafat_comp.lef``
     - 48,212
     - ``78f077ec6b45c7071be2aa4beac37d24cc82947c1a693b6c30cbbe76a31edb2b``
   * - ``sulafat_comp_FF.lib``
     - 640,182
     - ``51b51d87d2c392d3c89da6638f2957e0cd4c36ba4ac1e804f98a00b4a852468c``
   * - ``sulafat_comp_SS.lib``
     - 645,621
     - ``33c445913c24bd94b0809038a370ae521185f4703237066a5e576561ae345aa4``
   * - ``sulafat_comp_TT.lib``
     - 645,516
     - ``9fc715e629dde2bb112e14965ceba45b5e6ed4c3123d083e3fd102c5254b92ec``
   * - ``sulafat_comp_scan.txt``
     - 771,647
     - ``93459e3384e0e4656937b204aff2200ebbfde2d9a4b1f705f798a602cd4d91cf``

The three SPEF files are the sign-off's one extraction, since the kit has
one set of RC rules for the slow and the fast corner. The views in
``handoff/`` were made by ``make release_views`` on a build of the same
sources, and the sign-off's ``rebuilt`` check found them equal to this
run's.

Not run or not checked
----------------------

The sign-off's DRC ran on 137 of the die's 682 windows, as its bars set.
Paths, power and drop through the SRAMs rest on their typical-only views.
The scan chains were not reordered by clock leaf (*Hold buffers*).
