Run 12: release 1.2
===================

A clean ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at
commit ``4ed75f6``, with ``build/`` linked to an empty folder, at 8
threads. It rebuilt release 1.1's block from synthesis to GDS with the
locked RTL, constraints and layout scripts, ran the project's own checks,
the pair bench and the views on it, and ran release 1.1's sign-off in the
background. Beside that it applied the patch of release 1.2 to a copy of
the sources, synthesized the patched RTL, ran the ECO on release 1.1's
routed database (``make eco``), and ran the same own checks, the pair
bench and the views on the ECO'd block. Last it ran the ECO'd block's
sign-off and compared the models and the pair of both blocks with the
block on the sign-off's own parasitics. Commit ``523d78c`` records the
figures of both sign-offs. ``make signoff`` exited 0 after 118
minutes. The later commits up to the release change documents and
records, add two scripts that the run does not use (``make eco_cone`` and
``make eco_mutants``, both run on this build below), and move the table
that the power parts read, after the first release run (*Release run*).

Release 1.1's block
-------------------

Its sign-off (``signoff/sulafat_comp.toml``), in the background::

    PASS  slack        36 of 36 items passed, 208 s
            setup/func/SS: 0.034498 ns, u_texel_fetch.decision_y[1] to u_texel_fetch.u_decision_gate.u_cell/ENA
            hold/func/FF: 0.006206 ns, u_row_refill.write_data[132] to u_line_buffer.u_bank_5.u_macro/wd_in[132]
            setup/shift/SS: 0.57373 ns; hold/shift/FF: 0.006206 ns
    PASS  clocks       16 of 16 items passed, 586 s
            slew/func/TT: 53.541 ps (at most 60), u_bilinear_filter.pixel[14]/CLK; 0 of 11504 pins over
    PASS  ir           0.26671 % VDD, 0.22429 % VSS (at most 0.5)
    PASS  mutants      all 29 of 30 caught, control 20 of 20 caught
    PASS  coverage     lines 99.445 %, branches 98.63 %
    PASS  goals        8 of 8 items passed, 0 s
            power_mw: 101.35 (at most 101.44)
            setup_slack_func_SS_ns: 0.034498 (at least 0.03)
            placed_cells: 43120 (at most 50000)
            clock_latency_ns: 0.28309 (at most 0.315)
            clock_skew_ns: 0.023181 (at most 0.025)
    PASS  faults       9 of 9 items passed, 155 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sulafat_comp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Since release 1.2 its configuration lists no ``[[rebuilt]]`` views, as
``handoff/`` holds the ECO'd block's, so it reads 29 passed where run 11
read 30. Every figure equals run 11's. The project's own checks of the
same block::

    FIGURE slvt_pct 3.2                  (SLVT 1399 of 43120 cells)
    FIGURE insertion_delay_clk_ps 293.2
    FIGURE insertion_delay_late_clk_ps 318.6
    FIGURE skew_clk_ps 20.8
    FIGURE insertion_delay_ring_clk_ps 203.4
    FIGURE insertion_delay_late_ring_clk_ps 218.7
    FIGURE skew_ring_clk_ps 7.6
    FIGURE chain_port_skew_ps -5.7
    FIGURE chain_input_inside_ps 219.9
    FIGURE chain_output_inside_ps 188.4
    PASS hold buffers in build/flow/finish.v: 2,602, target at most 6,985
    PASS hand-off sdc func SS: 497 slacks compared, largest difference -0.001 ps
    PASS hand-off sdc shift FF: 341 slacks compared, largest difference +0.001 ps
    PASS model ports SS: 484 slacks compared, largest difference -6.29 ps (ring_in_valid setup)
    PASS model ports TT: 484 slacks compared, largest difference -4.38 ps (ring_in_valid setup)
    PASS model ports FF: 484 slacks compared, largest difference -3.62 ps (chain_out_ready hold)
    PASS model insertion FF: 8 values compared, largest difference +0.19 ps (clk max at 0 ps)
    PASS pair model setup SS: worst slack chain 558.5 ps, ready 559.2 ps, ring 4160.4 ps
    PASS pair model hold FF: worst slack chain 67.1 ps, ready 85.5 ps, ring 103.9 ps
    PASS pair flat setup SS: worst slack chain 558.9 ps, ready 559.5 ps, ring 4166.9 ps
    PASS pair flat hold FF: worst slack chain 67.1 ps, ready 88.1 ps, ring 103.9 ps
    PASS pair models at most 10.0 ps more optimistic than flat
    PASS neighbour load: 135 links compared, largest neighbour pin 0.869 fF

The six hand-off SDC comparisons passed with 497 slacks in each ``func``
corner and 341 in each ``shift`` corner, 2,514 in all, none over
0.001 ps. Scan shift passed on the stitched, placed and routed netlists,
and the four-state reset runs and the pair bench (seeds 1 and 2) passed.
After the sign-off, ``make check_views_signoff`` and
``make check_pair_signoff`` compared the models and the pair with the
block on the sign-off's own parasitics and gave the same figures (ports
within 6.29, 4.38 and 3.62 ps, insertion within 0.19 ps, pair slacks as
above, models within 6.5 ps of flat).

ECO'd block
-----------

Its sign-off (``signoff/sulafat_comp_eco.toml``)::

    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  size         2 of 2 items passed, 65 s
            cells: 36926 cells (at most 1.5e+05), buffers and ties aside; synth_cells 36951, registers 11510
    PASS  equiv        6 of 6 items passed, 185 s
    PASS  slack        36 of 36 items passed, 204 s
            setup/func/SS: 0.034452 ns, u_texel_fetch.decision_y[1] to u_texel_fetch.u_decision_gate.u_cell/ENA
            hold/func/FF: 0.006206 ns, u_row_refill.write_data[132] to u_line_buffer.u_bank_5.u_macro/wd_in[132]
            setup/shift/SS: 0.57373 ns; hold/shift/FF: 0.006206 ns
    PASS  frozen       5 of 5 items passed, 212 s
            ports, pins, pin_order, outline, placement: 0 changes
    PASS  clocks       16 of 16 items passed, 743 s
    PASS  rtl          7 of 7 items passed, 926 s
    PASS  power        101.4 mW on the run test=workload, mode func, corner TT
    PASS  coverage     lines 99.452 %, branches 98.656 %
    PASS  ir           0.26671 % VDD, 0.22429 % VSS (at most 0.5)
    PASS  gatesim      24 of 24 items passed, 1603 s
    PASS  drc          3 of 3 items passed, 2050 s
    PASS  mutants      all 29 of 30 caught, control 20 of 20 caught
    PASS  goals        10 of 10 items passed, 0 s
            power_mw: 101.35 (at most 101.44)
            setup_slack_func_SS_ns: 0.034452 (at least 0.03)
            placed_cells: 43184 (at most 50000)
            clock_latency_ns: 0.28311 (at most 0.315)
            clock_skew_ns: 0.02315 (at most 0.025)
            cells_added: 48 (at most 150)
            cells_moved: 0 (at most 0)
            note: cells_removed = 0, with no bound
            note: cells_resized = 0, with no bound
            note: nets_rerouted = 110, with no bound
    PASS  faults       5 of 5 items passed, 59 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sulafat_comp_eco: 31 passed; not applicable: antenna, levels, record

The equivalence proved the ECO'd netlist against the synthesis of the
patched RTL, and the rtl check compared it with the patched RTL itself
(its note: 202 of 37,136 compare points rest on 20,000 random cycles,
where release 1.1's run reads 203 of 37,118). The
sign-off's power is 101.355 mW, 0.008 mW above release 1.1's, and the
mutants' one survivor is release 1.1's (a line buffer capture gate's
reset term); the draw did not land in the new logic, whose own hand-made
mutants ``make eco_mutants`` runs on this build::

    mutant own_sof_held: survives (12 of 12 runs pass)
    mutant own_started_never_set: caught (2 of 12 runs fail)

The survivor is the ``own_sof`` term that the ports cannot show (review
table, E5), a listed miss.

The project's own checks of the ECO'd block::

    FIGURE slvt_pct 3.2                  (SLVT 1399 of 43184 cells)
    FIGURE insertion_delay_clk_ps 293.2
    FIGURE insertion_delay_late_clk_ps 318.6
    FIGURE skew_clk_ps 20.7
    FIGURE insertion_delay_ring_clk_ps 203.4
    FIGURE insertion_delay_late_ring_clk_ps 218.7
    FIGURE skew_ring_clk_ps 7.6
    FIGURE chain_port_skew_ps -5.4
    FIGURE chain_input_inside_ps 219.4
    FIGURE chain_output_inside_ps 188.4
    PASS hold buffers in build/eco/flow/finish.v: 2,602, target at most 6,985
    finish: scan shift pass (log build/eco/tests/scan/finish.log)
    reset both: pass, pixels out 288, credits 48, restarts 3, ring bytes out 351
    pair seed=1: BENCH PASS
    pair seed=2: BENCH PASS
    PASS hand-off sdc func SS: 497 slacks compared, largest difference +0.001 ps
    PASS hand-off sdc shift FF: 341 slacks compared, largest difference +0.001 ps
    PASS model ports SS: 484 slacks compared, largest difference -6.30 ps (ring_in_valid setup)
    PASS model ports TT: 484 slacks compared, largest difference -4.39 ps (ring_in_valid setup)
    PASS model ports FF: 484 slacks compared, largest difference -3.62 ps (chain_out_ready hold)
    PASS model insertion FF: 8 values compared, largest difference +0.19 ps (clk max at 0 ps)
    PASS pair model setup SS: worst slack chain 558.6 ps, ready 558.7 ps, ring 4127.3 ps
    PASS pair model hold FF: worst slack chain 66.8 ps, ready 85.7 ps, ring 104.4 ps
    PASS pair flat setup SS: worst slack chain 559.0 ps, ready 559.0 ps, ring 4127.8 ps
    PASS pair flat hold FF: worst slack chain 66.8 ps, ready 88.3 ps, ring 104.4 ps
    PASS pair models at most 10.0 ps more optimistic than flat
    PASS neighbour load: 135 links compared, largest neighbour pin 0.869 fF

The six hand-off SDC comparisons passed, 2,514 slacks none over
0.001 ps. The scan chain description of the ECO'd block, from its routed
netlist and chain order, holds 11,510 registers (release 1.1: 11,504),
and the shift ran on the routed netlist against it; the reset runs ran
on the patched RTL and the routed netlist. ``make eco_check_views_signoff``
and ``make eco_check_pair_signoff`` on the sign-off's own parasitics gave
the same figures as above (ports within 6.30, 4.39 and 3.62 ps, insertion
within 0.19 ps, the pair's models within 2.6 ps of flat). Against
release 1.1's block the pair's ``ring_clk`` setup slack reads 4,127.3 ps
(4,160.4 ps) and its chain hold 66.8 ps (67.1 ps); the paths behind these
two changes were not traced.

The netlist change
------------------

``eco/netlist.tcl`` writes the change cell by cell, by name, on release
1.1's routed database (``build/flow/finish.odb``). The new registers take
the names that the synthesis of the patched RTL gives them, so that the
sign-off's equivalence pairs them by name, and the stage stops if one of
them is not a register of that synthesis. Every changed net is checked
for one driver and at least one load before anything is placed.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Part
     - Cells
     - What
   * - blend
     - 6
     - ``own_started`` and ``event_chain_stall`` (``SDFHx1``), the set
       term of ``own_started`` (``AOI221x1``), the held upstream pixel
       (``NAND3x1``), enable and start (``NOR2x1``) and the stall term
       (``AND5x1``)
   * - register crossing
     - 10
     - core status bit 4, its two synchronizer stages and its clear mask
       bit (four ``SDFHx1``), the status next state (``OA331x1``), the
       kept status (``AND2x2``), the clear mask's next state
       (``OAI22x1``) and three inverters
   * - ring interface
     - 16
     - the clear request on bit 7 (``AND2x2``, one pin moved), the
       REVISION address and lane decode (five ``AND4x1``/``AND5x1``),
       STATUS bit 7 on the read data (``AO21x1``, one inverter) and an
       ``AO221x1`` ahead of each of the eight read data registers (their
       D pins moved)
   * - revision ties
     - 32
     - a ``TIEHIx1`` or ``TIELOx1`` for each of the sixteen bits of
       ``0x0102``, and the opposite tie beside each as a spare

That is 64 cells (6 registers, 26 gates, 16 ties, 16 spare ties) and
nine moved pins on 91 nets. The place stage adds one fill cell where a
gap was left, so the ECO's own count is 65 cells added.

The other way, a change taken from the synthesis of the patched RTL,
changes far more. ``make eco_cone`` compares release 1.1's synthesis with
the patched one cell by cell, a cell counting as unchanged where its
function, its connections and the whole cone of logic ahead of it up to
registers and ports are the same, sizes, buffers and inverter pairs
aside. On this build::

    eco cone: base 36884 cells, patched 36961 cells, 15346 in common
    eco cone: 21538 cells only in the base (removed), 21615 only in the patched netlist (added)
    eco cone: unit u_blend: base 1747, patched 1762, removed 1032, added 1047
    eco cone: unit u_register_crossing: base 98, patched 106, removed 22, added 30
    eco cone: unit u_ring_interface: base 1685, patched 1744, removed 1441, added 1500
    eco cone: unit u_perspective: base 10653, patched 10650, removed 6657, added 6654

The synthesis is not incremental: the reset bypass at the top, for one,
comes out as a ``NAND2`` where release 1.1 has an ``AO21``, and every
cone that reads it differs. In the three changed units alone such an ECO
would remove 2,495 cells of release 1.1 and add 2,577,
against 64 cells added and none removed by name. The ECO therefore
writes the change by name.

Placement and scan
------------------

``eco/place.tcl`` removes the fill and decap cells under each new cell,
places the new cells in the order of how many placed neighbours they
have, each as near as the free sites allow to the centre of the pins it
joins, and lays fill in what is left. The log, for the registers::

    eco: u_blend.own_started$_DFFE_PP_ at 127.926 214.920, 2.1 um from its aim, on 3 fill cells
    eco: u_blend.event_chain_stall$_DFF_P_ at 129.114 213.300, 4.7 um from its aim, on 3 fill cells
    eco: u_register_crossing.core_status[4]$_DFF_P_ at 109.728 227.340, 1.3 um from its aim, on 3 fill cells
    eco: u_register_crossing.g_status_sync[4].u_status_sync.stage[0]$_DFF_P_ at 108.972 233.010, 8.2 um from its aim, on 3 fill cells
    eco: u_register_crossing.g_status_sync[4].u_status_sync.stage[1]$_DFF_P_ at 104.166 233.010, 8.5 um from its aim, on 3 fill cells
    eco: u_register_crossing.ring_clear_mask[4]$_DFFE_PP_ at 109.836 228.150, 0.6 um from its aim, on 2 fill cells
    eco: 64 cells placed on 118 fill cells, 1 fill cells laid in what was left

Each new register hangs on the clock leaf and the scan enable of the
register of its own clock beside it (``clknet_leaf_33_clk`` for the two
blend registers, ``clknet_leaf_37_clk`` for core status bit 4,
``clknet_leaf_10_ring_clk`` for the three ``ring_clk`` registers), and
joins that leaf's scan chain at its place in the chain's order::

    eco: u_blend.own_started$_DFFE_PP_ joins chain 2 before u_blend.event_marker_slip$_DFF_P_ (4.5 um more wire)
    eco: u_blend.event_chain_stall$_DFF_P_ joins chain 2 before u_blend.own_started$_DFFE_PP_ (2.4 um more wire)
    eco: u_register_crossing.core_status[4]$_DFF_P_ joins chain 1 before u_register_crossing.u_reset_answer_sync.stage[0]$_DFF_P_ (0.0 um more wire)
    eco: u_register_crossing.g_status_sync[4].u_status_sync.stage[0]$_DFF_P_ joins chain 7 before u_ring_interface.shadow_last_row[6]$_DFFE_PP_ (3.2 um more wire)
    eco: u_register_crossing.g_status_sync[4].u_status_sync.stage[1]$_DFF_P_ joins chain 7 before u_ring_interface.shadow_first_row[4]$_DFFE_PP_ (4.8 um more wire)
    eco: u_register_crossing.ring_clear_mask[4]$_DFFE_PP_ joins chain 7 before u_register_crossing.u_commit_done_sync.stage[0]$_DFF_P_ (0.0 um more wire)

The scan chain description and ``handoff/sulafat_comp_scan.txt`` follow
(``clk`` chain 1 from 1,558 registers to 1,559, chain 2 from 1,558 to
1,560, and the ``ring_clk`` chain from 597 to 600), and scan shift passes on the ECO'd
netlist against it. The clock pins of the three leaves read 39.2 ps
(``clk``, leaf 33), 31.5 ps (``clk``, leaf 37) and 42.7 ps
(``ring_clk``, leaf 10) of slew at SS on the flow's extraction.

Repair on extracted wires
-------------------------

``eco/repair.tcl`` times the 2,053 endpoints behind the ECO's nets and
clock leaves on the ECO's own extraction and on the sign-off's
extraction rules, endpoint by endpoint, and takes as margins the largest
amounts by which the ECO's extraction reads an endpoint above the
sign-off's (``build/eco/flow/reports/eco_extraction_margins.txt``)::

    endpoint                                  hold_flow hold_sign    diff setup_flow setup_sign    diff
    u_row_refill.row_credit$_DFF_P_/D            101.31     94.65    6.66    246.84    259.99  -13.15
    u_blend.input_sof$_DFFE_PP_/D                 28.84     30.70   -1.86    362.42    360.44    1.98
    u_texel_fetch.u_decision_gate.u_cell/ENA     115.85    114.97    0.88     26.64     32.27   -5.63
    largest difference, flow above sign-off: hold 6.66 ps, setup 1.98 ps

and then::

    eco: hold margin 6.7 ps, setup margin 2.0 ps over the target of 30 ps
    eco: hold round 1, 0 endpoints below 6.7 ps
    eco: worst setup through a new cell 434.82 ps at u_register_crossing.eco_status_next_4/Y
    eco: worst ECO endpoint setup at SS 26.64 ps at u_texel_fetch.u_decision_gate.u_cell/ENA
    eco: worst ECO endpoint hold at FF 11.42 ps at u_ring_interface.write_data[4]$_DFFE_PP_/SI
    eco: hold buffers inserted 0
    eco: ECO endpoint under the target and its margin: u_texel_fetch.u_decision_gate.u_cell/ENA 26.64 ps, release 1.1 26.63 ps

The one endpoint under the setup target and its margin on the flow's
extraction is release 1.1's own worst path, 0.01 ps from its slack
before the ECO; the sign-off reads it at +34.45 ps, as in release 1.1.
No hold cell was needed, so the ECO adds no hold buffer: the new scan
hops are short and sit on one leaf, and the new logic paths end in
registers of the ring clock's 5 ns cycle or in the blend's registers
behind two gate levels. The hold margin of 6.7 ps is above release 1.1's
differences measured stage by stage (*Hold margins of release 1.1*).

Routing and finish
------------------

``eco/route.tcl`` routes the 96 nets whose pins changed or moved (48 of
them had wires, which were removed), all others as they were, and the
router ended with no violation. ``eco/finish.tcl`` fills, connects the
supplies and writes the database, the DEF, the netlist and the GDS::

    eco: cells and fill cover all 2328458 row sites
    eco: cells added 65: 1 fill, 26 logic, 6 registers, 16 spare ties, 16 ties
    eco: cells removed 118 (fill, listed in eco_removed.tsv)
    eco: cells resized 0, cells moved 0
    eco: nets routed again 96 on M2 M3 M4 M5 M6 M7
    eco: func worst slack max 26.64
    eco: func worst slack min 8.34
    eco: shift worst slack max 569.79

The removed cells are 89 fill cells and 29 decaps (``DECAPx1`` to
``DECAPx10``); the one fill cell laid again is counted among the added. ``make eco`` repeats the
layout exactly: the finished DEF had the same sha256 in every run of it.

The sign-off's ``[frozen]`` figures, against the ECO's own count:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Sign-off
     - The ECO's own count
   * - ``cells_added``
     - 48 (goal at most 150)
     - 65: 6 registers, 26 gates, 16 ties, 16 spare ties and 1 fill
       cell; 48 is that less the spare ties, whose outputs are open, and
       the fill cell
   * - ``cells_removed``
     - 0
     - 118 fill and decap cells (``build/eco/flow/eco_removed.tsv``)
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0 (goal 0)
     - 0
   * - ``nets_rerouted``
     - 110
     - 96 nets whose wires the ECO removed and routed again, on M2 to
       M7; how the sign-off comes to 14 more was not looked into

The ``[frozen]`` check kept ports, pins, pin order, outline and
placement with no change. Since the sign-off counts no removed fill,
nothing is named under ``except``.

Metal-only change of the revision
---------------------------------

Each bit of REVISION has its tie cell and, beside it, a tie of the other
value whose output is open (``u_ring_interface.g_revision[N].u_tie`` and
``.u_spare``). A later change of the revision is then a change of the
metal layers alone: for each bit that changes, the net
``u_ring_interface.revision_code[N]`` moves from the used tie's output to
the spare's, the two short nets are routed again, and no base layer
changes. The spares stand 1.2 to 5.9 um from their ties.

Hold margins of release 1.1
---------------------------

``make hold_margins`` on this build times each repair stage of release
1.1's flow on the parasitics that stage used, and the final block on the
sign-off's extraction, endpoint by endpoint, and prints how far each stage
read hold above the final block::

    hold at FF in func, each stage's own reading against the final block in OpenSTA on build/views/parasitics/FF.spef (25,320 endpoints, worst +6.21 ps)
    difference: stage slack less final slack; above: endpoints with a positive difference; 20 ps: the stage's slack within 20 ps of zero; unchanged: no cell of the final path added or resized after the stage; registers: neither end at a port
    stage         endpoints                  compared   above  largest     p99  endpoint of the largest
    cts           all                          25,320  17,574  +122.94  +54.41  u_line_buffer.u_bank_2.u_macro/wd_in[13]
    cts           20 ps                         9,321   6,432    +6.56   +2.20  u_blend.input_word[13]$_DFF_P_/D
    cts           20 ps, unchanged              6,671   5,492    +5.51   +2.05  u_span_setup.line_x[19]$_DFF_P_/SI
    cts           20 ps, unchanged, registers    6,670   5,492    +5.51   +2.05  u_span_setup.line_x[19]$_DFF_P_/SI
    cts           worst -3.19 ps at the stage; 0 of its endpoints have no check on the final block, 0 of the final block's none at the stage
    shift_hold    all                          25,320  17,667  +122.94  +54.93  u_line_buffer.u_bank_2.u_macro/wd_in[13]
    shift_hold    20 ps                         9,086   6,455    +6.56   +2.23  u_blend.input_word[13]$_DFF_P_/D
    shift_hold    20 ps, unchanged              6,699   5,511    +5.51   +2.08  u_span_setup.line_x[19]$_DFF_P_/SI
    shift_hold    20 ps, unchanged, registers    6,698   5,511    +5.51   +2.08  u_span_setup.line_x[19]$_DFF_P_/SI
    shift_hold    worst +6.57 ps at the stage; 0 of its endpoints have no check on the final block, 0 of the final block's none at the stage
    global_route  all                          25,320  15,898   +86.78  +25.74  u_line_buffer.u_bank_2.u_macro/wd_in[54]
    global_route  20 ps                         8,447   6,247    +5.28   +2.19  u_blend.input_word[23]$_DFF_P_/D
    global_route  20 ps, unchanged              6,859   5,311    +5.23   +2.04  u_texel_fetch.gen_queue[4].value[38]$_DFF_P_/SI
    global_route  20 ps, unchanged, registers    6,841   5,306    +5.23   +1.99  u_texel_fetch.gen_queue[4].value[38]$_DFF_P_/SI
    global_route  worst +7.61 ps at the stage; 0 of its endpoints have no check on the final block, 0 of the final block's none at the stage
    route         all                          25,320  18,127   +13.27   +8.80  u_line_buffer.u_bank_7.u_macro/ce_in
    route         20 ps                         8,434   7,779    +6.36   +1.30  u_blend.input_word[19]$_DFF_P_/D
    route         20 ps, unchanged              6,800   6,728    +3.91   +1.16  u_row_refill.gen_skid[0].last$_DFF_P_/SI
    route         20 ps, unchanged, registers    6,782   6,716    +3.91   +1.15  u_row_refill.gen_skid[0].last$_DFF_P_/SI
    route         worst +7.06 ps at the stage; 0 of its endpoints have no check on the final block, 0 of the final block's none at the stage
    eco           all                          25,320  20,713    +9.23   +4.68  u_row_refill.input_last$_DFF_P_/D
    eco           20 ps                         8,191   8,094    +4.59   +1.23  u_blend.input_word[23]$_DFF_P_/D
    eco           20 ps, unchanged              8,191   8,094    +4.59   +1.23  u_blend.input_word[23]$_DFF_P_/D
    eco           20 ps, unchanged, registers    8,172   8,075    +3.91   +1.21  u_row_refill.gen_skid[0].last$_DFF_P_/SI
    eco           worst +8.28 ps at the stage; 0 of its endpoints have no check on the final block, 0 of the final block's none at the stage
    scan_hold     all                          25,320  20,713    +9.23   +4.68  u_row_refill.input_last$_DFF_P_/D
    scan_hold     20 ps                         8,191   8,094    +4.59   +1.23  u_blend.input_word[23]$_DFF_P_/D
    scan_hold     20 ps, unchanged              8,191   8,094    +4.59   +1.23  u_blend.input_word[23]$_DFF_P_/D
    scan_hold     20 ps, unchanged, registers    8,172   8,075    +3.91   +1.21  u_row_refill.gen_skid[0].last$_DFF_P_/SI
    scan_hold     worst +8.28 ps at the stage; 0 of its endpoints have no check on the final block, 0 of the final block's none at the stage

On register paths within 20 ps of zero whose final path kept every cell,
the routed repair stages read hold at most 3.91 ps above the sign-off's
extraction, below their margin of 4 ps; with the chain ports, 4.59 ps,
where the router's timer reads port hold up to 5.3 ps above the
sign-off's on the same parasitics. The estimates at the clock tree and at
global route, repaired without margin, read up to 6.56 and 5.28 ps above.
With both sides on the flow's own extraction of the routed block
(``make hold_margins HOLD_MARGIN_SPEF=build/flow/eco.spef
HOLD_MARGIN_STAGES=eco``), what is left is the difference between the
router's timer and the sign-off's::

    hold at FF in func, each stage's own reading against the final block in OpenSTA on build/flow/eco.spef (25,320 endpoints, worst +8.36 ps)
    stage         endpoints                  compared   above  largest     p99  endpoint of the largest
    eco           all                          25,320  11,665    +5.29   +0.14  u_blend.input_word[25]$_DFF_P_/D
    eco           20 ps                         8,191   4,114    +5.28   +0.02  u_blend.input_word[17]$_DFF_P_/D
    eco           20 ps, unchanged              8,191   4,114    +5.28   +0.02  u_blend.input_word[17]$_DFF_P_/D
    eco           20 ps, unchanged, registers    8,172   4,104    +0.11   +0.02  u_row_refill.gen_queue[2].low[124]$_DFF_P_/SI
    eco           worst +8.28 ps at the stage; 0 of its endpoints have no check on the final block, 0 of the final block's none at the stage

Run 10's 4.25 ps came from trial E1. These figures equal those measured
on release 1.1's build before this run.

Hold buffers
------------

By stage, on release 1.1's block (``scripts/hold_buffers.py``)::

    stage            added   total
    cts                975     975
    shift_hold         251    1226
    global_route      1113    2339
    route                0    2339
    eco                263    2602
    finish               0    2602
    PASS hold buffers in finish: 2,602, target at most 6,985

and on the routed netlists, by what they feed, the same on both blocks::

    hold buffers of build/flow/finish.v by what they feed: 392 port, 254 scan, 396 sram, 1560 data, 2602 in all
    hold buffers of build/eco/flow/finish.v by what they feed: 392 port, 254 scan, 396 sram, 1560 data, 2602 in all

Of these, 2,467 are the kit's hold cells (1,856 ``HB1xp67``, 283
``HB2xp67``, 190 ``HB3xp67``, 138 ``HB4xp67``) and 135 ``BUFx2`` or
``BUFx4``. These equal run 11's figures.

Power
-----

``make power_parts`` and ``make eco_power_parts`` on each sign-off's
per-instance table (as ``make signoff`` ran them, on the tables under
``build/signoff``; run again on the kept copies under ``build/power``
after the first release run below, with the same figures):

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Part
     - Cells, 1.1
     - Cells, 1.2
     - Release 1.1 (mW)
     - Release 1.2 (mW)
     - Change (mW)
   * - clock tree buffers
     - 588
     - 588
     - 3.08
     - 3.08
     - 0.00
   * - clock gates
     - 144
     - 144
     - 0.13
     - 0.13
     - 0.00
   * - registers
     - 11,504
     - 11,510
     - 7.61
     - 7.62
     - +0.01
   * - hold buffers
     - 2,602
     - 2,602
     - 0.22
     - 0.22
     - 0.00
   * - other buffers
     - 1,983
     - 1,983
     - 1.18
     - 1.18
     - 0.00
   * - other logic
     - 26,299
     - 26,357
     - 5.11
     - 5.11
     - 0.00
   * - leakage
     -
     -
     - 0.07
     - 0.07
     - 0.00
   * - standard cells
     - 43,120
     - 43,184
     - 17.41
     - 17.41
     - 0.00

Both print ``PASS standard-cell power 17.41 mW, target at most 17.5 mW``.
The sign-off's totals are 101.347 and 101.355 mW. Release 1.1's column
equals run 11's table. The "other logic" row of release 1.2 holds the 58
new gates and ties (26 gates, 16 ties and 16 spare ties).

Release run
-----------

The first ``make release``, at ``523d78c`` on the same build, ran the two
configurations side by side at 7 cores each and failed both on one
release fault each::

    ERROR faults       15 of 16 items passed, 550 s
            error standard_cell_power_over_target: the command fails without the fault: make[1]: *** [Makefile:80: power_parts] Error 1
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL sulafat_comp (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

    ERROR faults       8 of 9 items passed, 492 s
            error eco_standard_cell_power_over_target: the command fails without the fault: make[2]: *** [Makefile:80: power_parts] Error 1
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL sulafat_comp_eco (not signed off): 31 passed; failed: faults; not applicable: antenna, levels

Every other check and fault passed, and both records compared 20 of 20.
The clean run of each power fault stopped at::

    FAIL power parts: cannot read the power table build/signoff/sulafat_comp/power/instances.tsv: No such file or directory

The copy of the project that the sign-off made for the fault had no
table under ``build/signoff``, though the fault's ``needs`` named it.
These two faults, added with the corrections of release 1.1, had not
run under the release bars before. Commit ``7a0ef55`` keeps the
sign-off's table and report under ``build/power`` (``make power_table``
and ``make eco_power_table``, which ``make signoff`` now runs before the
power parts) and points both faults and ``make power_parts`` there. On
this build the two targets were run by hand, ``make power_parts`` and
``make eco_power_parts`` gave the figures above again, and the fault's
change (0.2 mW more on the clock root) made ``make power_parts`` print
``FAIL standard-cell power 17.61 mW, target at most 17.5 mW``.

The second ``make release``, at ``7a0ef55`` on the same build after
``make power_table`` and ``make eco_power_table``, in 42 minutes::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       16 of 16 items passed, 586 s
            hold_buffers_over_target: the command exited with 1 and printed 'FAIL hold buffers in finish'
            standard_cell_power_over_target: the command exited with 2 and printed 'FAIL standard-cell power'
            model_hold_optimistic: the command exited with 2 and printed 'FAIL pair models at most 10.0 ps more optimistic than flat'
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sulafat_comp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       9 of 9 items passed, 551 s
            eco_hold_buffers_over_target: the command exited with 1 and printed 'FAIL hold buffers in finish'
            eco_standard_cell_power_over_target: the command exited with 2 and printed 'FAIL standard-cell power'
            eco_model_hold_optimistic: the command exited with 2 and printed 'FAIL pair models at most 10.0 ps more optimistic than flat'
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sulafat_comp_eco: 32 passed; not applicable: antenna, levels

Both configurations passed under the release bars with nothing open,
every fault caught (16 for release 1.1's block, 9 for the ECO'd block)
and the record of run 12 compared. Their figures equal the record run's.
The commits after ``7a0ef55`` change documents only. Commit ``02d3241``,
which adds this record and the README's section, is release 1.2. CI
(``.ci/run``) passed there in a fresh clone with an empty ``HOME`` in
237 s, 7 passed and 0 failed.

Last, a clean ``make signoff`` (without ``--record``) in a fresh clone at
``ef38ac9``, the last commit, with ``build/`` linked to an empty folder at
8 threads, exited 0 after 112 minutes: SIGNOFF PASS for release 1.1's
block (30 passed, the record compared 20 of 20) and for the ECO'd block
(32 passed, record 20 of 20), every own check passed on both, the power
parts read the kept tables, and both finished DEFs had the same sha256 as
in this record's run (``7f7fabce5a2d…`` and ``97a58c4292fc…``).

Hand-off
--------

``make handoff`` on the same build rebuilt nothing and gathered the
ECO'd block's set::

    # file bytes sha256
    finish.v 13933634 466a25355f581eeb7ec8c64c53920998b680036f51c5619c68e91adbd1943797
    sdc/sulafat_comp_func_FF.sdc 6105 1ebe016a709bfba7ddf902c702a13ce8d3f8f2826418f87b1d9eab4ed2a24510
    sdc/sulafat_comp_func_SS.sdc 6088 7b7fee1e33653d646acfe4e505f9f26c383217690821fc81dcf5b601086b21ae
    sdc/sulafat_comp_func_TT.sdc 6097 358e33787c72d6d46c7545acd3969cea5c1112afb2655627c1544e5220cc9e12
    sdc/sulafat_comp_shift_FF.sdc 4817 b4fac0697a8a3b5c28c76071522fe7738c9487e97e8cabdf52a0a1972d0894be
    sdc/sulafat_comp_shift_SS.sdc 4806 ca895c58c2e868bd9d1c9a308083f1240946b1ef781660db245f0b9a3cb5f6cc
    sdc/sulafat_comp_shift_TT.sdc 4812 76590d0f002d5c676d1c4bbfc12a9787526bea8fdeded6f39f9abf23c578714f
    spef/FF.spef 70622298 28ef21a0a6ede3e692d43073b8290369f957dcbccd92a3ffdcb051fd360c035b
    spef/SS.spef 70622298 28ef21a0a6ede3e692d43073b8290369f957dcbccd92a3ffdcb051fd360c035b
    spef/TT.spef 70622298 28ef21a0a6ede3e692d43073b8290369f957dcbccd92a3ffdcb051fd360c035b
    sulafat_comp.gds 87740868 7e1f41ef0f05e5bc325e462f77c315d681720f666aa44f15c0cefada7ff4939d
    sulafat_comp.lef 48212 78f077ec6b45c7071be2aa4beac37d24cc82947c1a693b6c30cbbe76a31edb2b
    sulafat_comp_FF.lib 645510 c4876c0e1aeb921e66a29da1d6471ee4e93487690f645b96c9d6074285905b9d
    sulafat_comp_SS.lib 659607 555b68049141998246f94b1263daa6b84d9cdfe9b4861de0899465bdb49d5481
    sulafat_comp_TT.lib 654670 4c144c13174726bc55e1b0d5a42e866298199cc4963dc29b23ee7804ceebb9a7
    sulafat_comp_scan.txt 772096 c37d905c7aac65c89632623137daefb72f0d16628205f7a873e4b78d25c914d6

The abstract equals release 1.1's (same sha256 as run 11's manifest), as
the ECO changed no pin, outline or obstruction. The three SPEF files are
one extraction, as the sign-off's are at every corner. The sign-off's
``rebuilt`` check found the views in ``handoff/`` equal to these
(11 of 11). The ECO'd finished DEF has sha256 ``97a58c4292fc…``, as in
every earlier run of ``make eco``.

Not run or not checked
----------------------

- Release 1.1's views were not committed again: ``handoff/`` holds the
  ECO'd block's, and release 1.1's stay reproducible at its commit.
- The fakeram macros have no layout and typical-only views: hold at the
  SRAM write data pin, power and IR drop stay estimates.
- The sign-off's ``[frozen]`` check does not count fill and decap cells,
  so it gives no removed cell; the ECO's own list gives 118.
- The metal-only revision change was not carried out; the spares are
  placed and open.
