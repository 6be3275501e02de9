Run 13: release 1.2.1
=====================

A clean ``make signoff SIGNOFF_FLAGS=--record`` at commit ``0187041`` on a
replaced machine, with ``build/`` linked to an empty folder, at 8
threads. It rebuilt release 1.1's block from synthesis to GDS, ran its
own checks and its sign-off, applied the patches of release 1.2.1 to a
copy of the sources, ran the ECO on release 1.1's routed database, ran
the own checks on the ECO'd block, and last the ECO'd block's sign-off.
``make signoff`` exited 0 after 79 minutes. The views of the new block
were copied into ``handoff/`` during the run, before the ECO'd block's
sign-off compared them, and committed as ``5e3e532``; its figures are
recorded by the commit that adds this record.

The bug
-------

A core reset takes effect at the third ``clk`` edge after ``rst_n``
falls, when the second flop of the reset synchronizer has been set for
one cycle. ``chain_in_ready`` and ``row_tready`` came from registers that
this reset clears, so they fell only at the edge after it: at the edge at
which the reset took effect both pins were still high, and an upstream
pixel and a row beat were handed over into logic that was being cleared.
The bench judged a core reset only from the fourth edge, so no check saw
it.

The testbench patch (commit ``ebc4b8c``) judges both readies and every
input transfer from the third edge after the fall to the third after the
rise, and the cleared outputs from the fourth, and offers a pixel and a
beat at the third edge in the reset runs and the pair bench. On release
1.2's RTL the ECO configuration's bench check, run alone
(``--only lock,design,bench``), gave::

    OPEN  bench        7 of 16 items passed, 37 s
            fail run/test=core_reset_short_reset_core_first_held_frame: BENCH FAIL, after:
                 BENCH ERROR rows: edge 5317: row beat accepted while the core is in reset
            fail run/test=slips_chain_stall: BENCH FAIL, after:
                 BENCH ERROR chain: edge 32563: chain_in_ready high while the core is in reset
            ... (nine runs in all, the power-up reset between the parts of each chained run
                 being judged too)
    SIGNOFF PARTIAL sulafat_comp_eco (not signed off): 2 passed; open: bench

``make pair`` on a copy of release 1.2's sources with the new bench
failed both seeds at the third edge of resets of 12, 3, 2 and 1 edges, on
both instances' readies and on the link between them.
``tb/pending`` carried the three rows of the failure (bench, gatesim and
mutants) until the mend.

The mend
--------

The reset synchronizer gains an output of the synchronized reset without
the scan bypass, the inverted output of its second flop, and each ready
pin is its register ANDed with its inverse. That flop is set one edge
before the ready registers are cleared, so both pins are low from the
edge at which the reset takes effect. The first flop still drives only
the second, and neither pin has a path from an input. In ``func`` the new
output equals the reset that the core sees, so pins and logic enter reset
at the same edge.

The ECO's netlist stage adds four cells to the cells of release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Cell
     - Type
     - Connection
   * - ``u_core_reset_sync.eco_sync_reset_west``
     - ``BUFx4_ASAP7_75t_L``
     - second flop's ``QN`` to the NOR gate
   * - ``u_core_reset_sync.eco_sync_reset_south``
     - ``BUFx4_ASAP7_75t_L``
     - second flop's ``QN`` to the OR gate
   * - ``eco_chain_in_ready_gate``
     - ``NOR2x2_ASAP7_75t_L``
     - inverted ready register and the reset, into the west output buffer
       ``output5985`` (its ``A`` pin moved)
   * - ``eco_row_tready_gate``
     - ``OR2x2_ASAP7_75t_L``
     - inverted ready register and the reset, into ``rebuffer2302``, the
       inverter that drives the south pin (its ``A`` pin moved)

The west output buffer is ``dont_touch``. The netlist stage lifts that
for the one reconnection and sets it again. The first ECO had one buffer
for both gates, and ``make eco_check_routed`` failed::

    FAIL  chain output paths within 250 ps inside the block (worst 269.5 ps, slack 313.5 ps, to chain_in_ready)

That buffer sat 26 um south of the synchronizer, at the centre of its
loads, and drove both the west gate and the 130 um wire to the south
gate (72 ps). With a buffer for each gate the path reads 231.7 ps, and
the synchronizer's flop, now an east chain port register, is clocked
5.9 ps before the mean arrival. The review of the change (review table,
G1 to G5) found the same budget from the plan alone.

The ECO placed the four cells in fill beside their loads (124 fill and
decap cells taken against 118 in release 1.2), routed 104 nets again
(96), and needed no hold buffer. Its repair report::

    hold margin 8.5 ps, setup margin 5.2 ps over the target of 30 ps
    worst setup through a new cell 43.80 ps at u_core_reset_sync.eco_sync_reset_south/Y
    worst ECO endpoint setup at SS 26.59 ps at u_texel_fetch.u_decision_gate.u_cell/ENA
    worst ECO endpoint hold at FF 11.64 ps at u_ring_interface.write_data[4]$_DFFE_PP_/SI
    hold buffers inserted 0

The margins are larger than release 1.2's (6.7 and 2.0 ps) because the
endpoints behind the synchronizer's output are the whole core reset
tree. The worst ECO endpoint is release 1.1's worst path, which does not
pass through the new cells (26.63 ps in release 1.1 on the flow's
extraction, 34.4 ps at sign-off). The new worst output path at SS is the
synchronizer to ``row_tready``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Port slack, func (ps)
     - Release 1.2
     - Release 1.2.1
   * - ``chain_in_ready`` setup at SS
     - 430.2
     - 382.7
   * - ``row_tready`` setup at SS
     - 190.9
     - 76.0
   * - ``chain_in_ready`` hold at FF
     - 66.7
     - 68.4
   * - ``row_tready`` hold at FF
     - 84.9
     - 108.6

Against release 1.2
-------------------

The finished DEF of release 1.2, from ``make eco`` at ``c8968d7`` in a
second worktree on this machine (sha256 ``97a58c4292fc…``, as in run 12),
was compared with this run's (sha256 ``bea4e9e7ca27…``) component by
component and net by net, by a short script that was not committed:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Difference
     - Count
   * - cells added
     - 4, the cells above
   * - fill and decap cells removed
     - 6
   * - cells moved or resized
     - 0
   * - nets added
     - 4
   * - nets routed otherwise
     - 43: the 4 nets whose pins changed, 36 of release 1.2's own ECO
       nets, which the same pass routes again, and 3 nets that neither
       ECO touched (``_4368_``, ``u_register_crossing._006_``,
       ``u_ring_interface._0322_``), moved by the router

The sign-off's ``[frozen]`` check against release 1.1 counts 52 cells
added (48 in release 1.2) and 118 nets routed again (110), against the
ECO's own 104; the 14 more are the router's neighbours, as in run 12.

Sign-offs
---------

Release 1.1's block, in the background::

    PASS  slack        36 of 36 items passed, 134 s
            setup/func/SS : 0.034498 ns, u_texel_fetch.decision_y[1] to u_texel_fetch.u_decision_gate.u_cell/ENA
            hold/func/FF : 0.006206 ns, u_row_refill.write_data[132] to u_line_buffer.u_bank_5.u_macro/wd_in[132]
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       9 of 9 items passed, 102 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sulafat_comp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures equal run 12's. The ECO'd block::

    PASS  rebuilt      11 of 11 items passed, 0 s
    PASS  size         cells: 36951 cells, buffers and ties aside; synth_cells 36976
    PASS  slack        36 of 36 items passed, 127 s
            setup/func/SS : 0.034416 ns, u_texel_fetch.decision_y[1] to u_texel_fetch.u_decision_gate.u_cell/ENA
            output_setup/func/SS : 0.074554 ns, u_core_reset_sync.stage[1]$_DFF_P_/QN to row_tready
            hold/func/FF : 0.006254 ns, u_row_refill.write_data[132] to u_line_buffer.u_bank_5.u_macro/wd_in[132]
            setup/shift/SS : 0.57373 ns; hold/shift/FF : 0.006254 ns
    PASS  equiv        6 of 6 items passed, 149 s
            registers : 11510 of 11510 registers' next states proved equal to the synthesised netlist
    PASS  crossings    10 of 10 items passed, 153 s
    PASS  frozen       ports, pins, pin_order, outline, placement: 0 changes
    PASS  bench        16 of 16 items passed, 204 s
    PASS  rtl          7 of 7 items passed, 670 s
            outputs : 48 of 48 outputs proved equal to the RTL
    PASS  gatesim      24 of 24 items passed, 862 s
    PASS  power        101.4 mW on the run test=workload, mode func, corner TT
    PASS  ir           0.26671 % VDD, 0.22429 % VSS (at most 0.5)
    PASS  drc          3 of 3 items passed, 1178 s
    PASS  lvs          0 shorts, 0 of 48582 nets open
    PASS  coverage     lines 99.452 %, branches 98.656 %
    PASS  mutants      all 29 of 30 caught, control 20 of 20 caught
    PASS  goals        10 of 10 items passed, 0 s
            power_mw: 101.36 (at most 101.44)
            setup_slack_func_SS_ns: 0.034416 (at least 0.03)
            placed_cells: 43188 (at most 50000)
            clock_latency_ns: 0.28312 (at most 0.315)
            clock_skew_ns: 0.023103 (at most 0.025)
            cells_added: 52 (at most 150)
            cells_moved: 0 (at most 0)
            note: cells_removed = 0, cells_resized = 0, nets_rerouted = 118, with no bound
    PASS  faults       5 of 5 items passed, 40 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sulafat_comp_eco: 31 passed; not applicable: antenna, levels, record

The mutants' survivor is release 1.1's line-buffer capture gate term.
The sign-off's draw did not land in the new gates. The hand-made
mutants of ``make eco_mutants`` on this build:

::

    mutant own_sof_held: survives (12 of 12 runs pass)
    mutant own_started_never_set: caught (2 of 12 runs fail)
    mutant chain_in_ready_ungated: caught (9 of 12 runs fail)
    mutant row_tready_ungated: caught (9 of 12 runs fail)

Either pin without its gate fails the same nine runs as release 1.2's
RTL. ``own_sof_held`` is release 1.2's listed survivor (review table,
E5), so the target still fails on it.

The project's own checks of the ECO'd block::

    FIGURE slvt_pct 3.2
    FIGURE insertion_delay_clk_ps 293.2
    FIGURE insertion_delay_late_clk_ps 318.6
    FIGURE skew_clk_ps 20.8
    FIGURE insertion_delay_ring_clk_ps 203.4
    FIGURE insertion_delay_late_ring_clk_ps 218.7
    FIGURE skew_ring_clk_ps 7.6
    ok    chain port registers within 10 ps of the mean arrival (worst -5.9 ps at u_core_reset_sync.stage[1]$_DFF_P_/CLK)
    FIGURE chain_input_inside_ps 219.4
    FIGURE chain_output_inside_ps 231.7
    PASS hold buffers in build/eco/flow/finish.v: 2,602, target at most 6,985
    finish: scan shift pass, 8 chains of 1558 1559 1560 1558 1558 1558 1559 600 stages
    reset both: pass, pixels out 288, credits 48, restarts 3, ring bytes out 351
    pair seed=1: BENCH PASS
    pair seed=2: BENCH PASS
    PASS hand-off sdc, six modes and corners: 2,514 slacks, largest difference 0.001 ps
    PASS model ports SS: 484 slacks compared, largest difference -6.30 ps (ring_in_valid setup)
    PASS model ports TT: 484 slacks compared, largest difference -4.39 ps (ring_in_valid setup)
    PASS model ports FF: 484 slacks compared, largest difference -3.63 ps (chain_out_ready hold)
    PASS model insertion FF: 8 values compared, largest difference +0.19 ps (clk max at 0 ps)
    PASS pair model setup SS: worst slack chain 558.6 ps, ready 508.6 ps, ring 4127.5 ps
    PASS pair model hold FF: worst slack chain 66.8 ps, ready 86.4 ps, ring 104.2 ps
    PASS pair flat setup SS: worst slack chain 559.1 ps, ready 510.1 ps, ring 4128.0 ps
    PASS pair flat hold FF: worst slack chain 66.8 ps, ready 89.0 ps, ring 104.2 ps
    PASS pair models at most 10.0 ps more optimistic than flat
    PASS neighbour load: 135 links compared, largest neighbour pin 0.869 fF
    PASS standard-cell power 17.41 mW, target at most 17.5 mW

The pair's ready path now starts at the east instance's reset
synchronizer: its setup slack fell from 558.7 to 508.6 ps through the
models, and its hold rose from 85.7 to 86.4 ps. The models and the pair
gave the same figures on the sign-off's own parasitics
(``make eco_check_views_signoff`` and ``make eco_check_pair_signoff``).

The layout picture in the README and ``doc/images/eco_cells.png``
(``make eco_picture``, the ECO's cells of both releases marked) are of
this run's block.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2 (run 12)
     - Release 1.2.1 (run 13)
   * - readies at the edge at which a core reset takes effect
     - high, a pixel and a beat taken
     - low
   * - setup at SS, func
     - +34.45 ps
     - +34.42 ps
   * - hold at FF (estimate, SRAM write data pin)
     - +6.21 ps
     - +6.25 ps
   * - chain paths inside the block, in and out
     - 219.4 and 188.4 ps
     - 219.4 and 231.7 ps
   * - chain port registers against the mean
     - -5.4 ps
     - -5.9 ps
   * - ``clk`` skew (own check, sign-off)
     - 20.7 and 23.2 ps
     - 20.8 and 23.1 ps
   * - routed standard cells
     - 43,184
     - 43,188
   * - sign-off power (estimate)
     - 101.355 mW
     - 101.355 mW
   * - cells added (sign-off), nets routed again (sign-off, ECO)
     - 48; 110, 96
     - 52; 118, 104

Release run
-----------

``make release`` at ``9420ade`` on the same build, the two configurations
side by side at 7 cores each, in 29 minutes::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       16 of 16 items passed, 412 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sulafat_comp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       9 of 9 items passed, 375 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sulafat_comp_eco: 32 passed; not applicable: antenna, levels

Both configurations passed under the release bars with nothing open,
every fault caught and this run's record compared. The commits after
``0187041`` that the release run read change the views in ``handoff/``
(``5e3e532``, which the record run already compared), documents and the
record. Commit ``d94397a``, which adds this section and the README's
release text, is release 1.2.1. CI (``.ci/run``) passed there in a fresh
clone with an empty ``HOME`` in 185 s, 7 passed and 0 failed.

Last, a clean ``make signoff`` (without ``--record``) in a fresh clone at
``fd34605``, with ``build/`` linked to an empty folder, at 8 threads,
exited 0 after 87 minutes: SIGNOFF PASS for release 1.1's block (29
passed, the record compared 20 of 20) and for the ECO'd block (31 passed,
record 20 of 20), every own check passed on both, and both finished DEFs
had the same sha256 as in this record's run (``7f7fabce5a2d…``, as in
run 12, and ``bea4e9e7ca27…``). The clone lay outside the folder that
holds the locked limits, so the sign-off's lock check read N/A there; it
passed in the record run and in the release run.

Hand-off
--------

``make handoff`` on the same build rebuilt nothing and gathered the
ECO'd block's set::

    # file bytes sha256
    finish.v 13934048 358c9daa7f1af1185cecb2259b4aaacd533839c0f621513c72aaf0bacc6a9768
    sdc/sulafat_comp_func_FF.sdc 6105 4c8feb90df11d7d8f7a5236848b076756c6f7992a7e54b70122a1b6672c30ae7
    sdc/sulafat_comp_func_SS.sdc 6095 48c741f90821f6da9ae2eb7bbd11c6eacad9c0903398b2fd260c771ce531076b
    sdc/sulafat_comp_func_TT.sdc 6101 c4d5eb71a3f4a1244f617a9645191709c8c77d9bac499f7be29ea5acb8eab169
    sdc/sulafat_comp_shift_FF.sdc 4810 48fc8e6ebc13fe953d0a189b74c86ecb49210c3394e28a270b86e94abeede986
    sdc/sulafat_comp_shift_SS.sdc 4805 2d29d389e9143ae285303ae59c8cc340e228c6e6f1366168d0c67dc307eb388b
    sdc/sulafat_comp_shift_TT.sdc 4807 c4aa512445f06f891bac7185e8e12680c06d42465cb08a882f2b416140bb0a5d
    spef/FF.spef 70630897 73c785f0391432ce58f37b721003e672e591022f4e63a694f45b8080923abfa7
    spef/SS.spef 70630897 73c785f0391432ce58f37b721003e672e591022f4e63a694f45b8080923abfa7
    spef/TT.spef 70630897 73c785f0391432ce58f37b721003e672e591022f4e63a694f45b8080923abfa7
    sulafat_comp.gds 87747726 5ade4bf5e347f83ddb995e731b32984c97f8abf5b3b1f1bd8a09d20ed1085c21
    sulafat_comp.lef 48212 78f077ec6b45c7071be2aa4beac37d24cc82947c1a693b6c30cbbe76a31edb2b
    sulafat_comp_FF.lib 645299 4621e221003f721f2372521afce2b9150dcb44554e1025718f1f33bd347001ec
    sulafat_comp_SS.lib 659228 87b62ffd363e5b8b7a44c6078a5934f7483a7f645d1170c321d6dcee478f1de1
    sulafat_comp_TT.lib 654055 4c14fc7493a0ad73f517e08d7e4a7e7ad44660c601e13155cb54ebd345ea3ed3
    sulafat_comp_scan.txt 772096 c37d905c7aac65c89632623137daefb72f0d16628205f7a873e4b78d25c914d6

The abstract and the scan chain description equal release 1.2's (same
sha256 as run 12's manifest), since the change moved no pin and added no
register. The models and hand-off SDCs differ from release 1.2's by the
new arcs of the two readies and by the reference register that each SDC
counts its port delays from. The sign-off's ``rebuilt`` check found the
views in ``handoff/`` equal to these (11 of 11). The ECO'd finished DEF
has sha256 ``bea4e9e7ca27…``.

Not run or not checked
----------------------

- The bench changes the reset pins between clock edges only, so a pin
  change inside the synchronizer's setup or hold window, which may shift
  the edges by one (interface specification, *Resets*), is not simulated.
- Reset lengths of 4, 5, 7, 9 and 11 edges are not given, nor resets
  closer together than three edges. The judgement at the edge at which
  the reset ends never failed on release 1.2, whose ready registers are
  already low there.
- In the pair bench no pixel is on the link at the third edge, so only
  the east instance's ready level is judged there, not a transfer.
- The metal-only revision change was not made: REVISION reads ``0x0102``
  in release 1.2.1 as in 1.2.
- The comparison with release 1.2's DEF is not a committed check.
