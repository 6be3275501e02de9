Run 11: release 1.1
===================

A clean ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at
commit ``7e9b031``, with ``build/`` linked to an empty folder, at 8
threads. It rebuilt the block from synthesis to GDS, ran the project's own
checks and the pair bench, built the views and ran the sign-off command,
whose figures commit ``e91b3e3`` records, and then compared the models
and the pair with the block on the views' and on the sign-off's own
parasitics. The RTL is that of release 1.0.1. The clock tree, the scan
order and the hold repair are those decided in run 10.

An earlier ``make signoff`` of commit ``5b103b1`` failed the sign-off's
clock check on 33 register clock pins at up to 66.7 ps of slew at TT
against 60 ps, behind leaf drivers that the clock ECO had made smaller.
It was stopped there, the ECO was bounded to 78 ps at SS (run 10), and
the views were built again before this run.

The sign-off command::

    PASS  rebuilt      11 of 11 items passed
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.034498 ns, u_texel_fetch.decision_y[1] to u_texel_fetch.u_decision_gate.u_cell/ENA
            hold/func/FF: 0.006206 ns, u_row_refill.write_data[132] to u_line_buffer.u_bank_5.u_macro/wd_in[132]
            setup/shift/SS: 0.57373 ns; hold/shift/FF: 0.006206 ns
    PASS  clocks       16 of 16 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            all: 96.667 % (at least 85), 29 of 30 caught
            control: 100 % (at least 70), 20 of 20 caught
    PASS  coverage     lines 99.445 %, branches 98.63 %
    PASS  power        101.3 mW on the run test=workload, mode func, corner TT
    PASS  ir           0.26671 % VDD, 0.22429 % VSS (at most 0.5)
    PASS  drc          3 of 3 items passed (258 rules)
    PASS  lvs          7 of 7 items passed (0 shorts)
    PASS  goals        4 of 4 items passed
            power_mw: 101.35 (at most 101.44)
    PASS  faults       8 of 8 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sulafat_comp: 30 passed; not applicable: frozen, antenna, levels, record

The project's own checks of the same build::

    FIGURE insertion_delay_clk_ps 293.2
    FIGURE insertion_delay_late_clk_ps 318.6
    FIGURE skew_clk_ps 20.8
    FIGURE insertion_delay_ring_clk_ps 203.4
    FIGURE insertion_delay_late_ring_clk_ps 218.7
    FIGURE skew_ring_clk_ps 7.6
    FIGURE chain_port_skew_ps -5.7
    FIGURE chain_input_inside_ps 219.9
    FIGURE chain_output_inside_ps 188.4
    PASS: 0 of the clock checks failed
    PASS model ports SS: 484 slacks compared, largest difference -6.29 ps (ring_in_valid setup)
    PASS model ports TT: 484 slacks compared, largest difference -4.38 ps (ring_in_valid setup)
    PASS model ports FF: 484 slacks compared, largest difference -3.62 ps (chain_out_ready hold)
    PASS model insertion FF: 8 values compared, largest difference +0.19 ps (clk max at 0 ps)
    PASS hand-off sdc func SS: 497 slacks compared, largest difference -0.001 ps
    PASS hand-off sdc shift FF: 341 slacks compared, largest difference +0.001 ps

Scan shift passed on the stitched, placed and routed netlists, each
against its own chain description, and the four-state reset runs and
the pair bench (seeds 1 and 2) passed. After the
sign-off, the models and the pair were compared again with the block on
the sign-off's own parasitics and gave the same figures (ports within
6.29, 4.38 and 3.62 ps, insertion within 0.19 ps, the pair's models
within 10 ps of flat). ``make signoff`` exited 0 after 60 minutes.

Release run
-----------

``make release`` at ``633aba1``, which adds the documents and this
record, on the same build, in 35 minutes::

    PASS  rebuilt      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       14 of 14 items passed
            clock_skew_wide: 'FAIL  clk skew'
            clock_insertion_late: 'FAIL  clk insertion delay'
            model_setup_arc_late: 'FAIL model ports TT'
            model_insertion_late: 'FAIL model insertion FF'
            model_hold_optimistic: 'FAIL pair models at most 10.0 ps more optimistic than flat'
    PASS  record       20 of 20 items passed
    SIGNOFF PASS sulafat_comp: 31 passed; not applicable: frozen, antenna, levels

Its figures equal the record run's. Commit ``633aba1`` is release 1.1.
CI (``.ci/run``) passed there in a fresh clone with an empty ``HOME`` in
192 s, 6 passed and 0 failed, while the release run went on beside it.

Hold buffers
------------

By stage (``scripts/hold_buffers.py``) and, on the routed netlist, by
what each chain of them feeds:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Run 09
     - Run 11
   * - clock tree
     - 6,719
     - 975
   * - shift-mode hold
     - 231
     - 251
   * - global route
     - 3,167
     - 1,113
   * - detailed route
     - 1,810
     - 0
   * - clock ECO and routed hold repair
     - 2,044
     - 263
   * - all
     - 13,971
     - 2,602

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Feeds
     - Run 09
     - Run 11
   * - a port, or from a port
     - 877
     - 392
   * - a scan input
     - 8,743
     - 254
   * - an SRAM pin
     - 672
     - 396
   * - other data
     - 3,679
     - 1,560

Of run 11's, 2,467 are the kit's hold cells (``HB1xp67`` to ``HB4xp67``)
and 135 ``BUFx2`` or ``BUFx4``. The clock tree holds 583 buffers and
the ECO's 5, and 144 clock gates, 23 of them copies.

Power
-----

``make power_parts`` on the sign-off's per-instance table, against run
09's:

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Part
     - Cells, 09
     - Cells, 11
     - Run 09 (mW)
     - Run 11 (mW)
     - Change (mW)
   * - clock tree buffers
     - 683
     - 588
     - 4.03
     - 3.08
     - -0.95
   * - clock gates
     - 121
     - 144
     - 0.12
     - 0.13
     - +0.01
   * - registers
     - 11,504
     - 11,504
     - 7.58
     - 7.61
     - +0.03
   * - hold buffers
     - 13,971
     - 2,602
     - 1.22
     - 0.22
     - -0.99
   * - other buffers
     - 1,969
     - 1,983
     - 1.17
     - 1.18
     - +0.02
   * - other logic
     - 26,294
     - 26,299
     - 5.20
     - 5.11
     - -0.09
   * - leakage
     -
     -
     - 0.10
     - 0.07
     - -0.02
   * - standard cells
     - 54,542
     - 43,120
     - 19.40
     - 17.41
     - -2.00

The sign-off's total is 101.35 mW: 17.41 mW of standard cells, 29.94 mW
of the SRAMs' own Liberty and the specification's 54 mW for the SRAMs.
The registers' row holds their clock pins' internal power, which the
table does not split off.

Hand-off
--------

``make handoff`` on the same build rebuilt nothing and gathered::

    # file bytes sha256"; find . -type f ! -name 'manifest.*' | sed 's|^\./||' | LC_ALL=C sort | \
    	while read -r file; do echo "$file $(stat -c %s "$file") $(sha256sum "$file" | cut -d ' ' -f 1)"; done; } \
    	> manifest.new && mv manifest.new manifest.txt
    cat build/handoff/manifest.txt
    # file bytes sha256
    finish.v 13924953 3eb4e857a8d0c947651bbea544cda678e6870733f6723eb8a8684f8b92bed12e
    sdc/sulafat_comp_func_FF.sdc 6110 52a23a6d7feb8b5340f4402cb11a9b10995714907d74cef32aa8f5bdc17b32b4
    sdc/sulafat_comp_func_SS.sdc 6094 a5756bf57cec99515da8a0689a36902ba8c93572a4f8c719ac3038dce2a867a5
    sdc/sulafat_comp_func_TT.sdc 6106 df7be2924c33f917d20d4bba4108ae81c84917ba59faa410c2a4e10fe562c90b
    sdc/sulafat_comp_shift_FF.sdc 4841 d00607dae58f4189434269fde8097371b931cfe93847b0e92b4201b604307a96
    sdc/sulafat_comp_shift_SS.sdc 4805 f4952195f52c820ca86ab5e91cad79589cac71344bb644b5d36e3a3464c90271
    sdc/sulafat_comp_shift_TT.sdc 4808 4bd82ebc59227155f20c10b2e89a08658e0b3f5932e98dbb994b66094e020349
    spef/FF.spef 70508935 591f3f5afd481765ea02c5672aeabed7cfb6e0337a5e31736189585a108bcef1
    spef/SS.spef 70508935 591f3f5afd481765ea02c5672aeabed7cfb6e0337a5e31736189585a108bcef1
    spef/TT.spef 70508935 591f3f5afd481765ea02c5672aeabed7cfb6e0337a5e31736189585a108bcef1
    sulafat_comp.gds 87641320 591dbc9699c7192687f280a1963ed4d2cf045c396cfe89666bf341de537088dd
    sulafat_comp.lef 48212 78f077ec6b45c7071be2aa4beac37d24cc82947c1a693b6c30cbbe76a31edb2b
    sulafat_comp_FF.lib 645357 6de4dee4cb1bc7ef5c2968a78acc3d9d8ba31ae9680e482283b3bd2e46272c7b
    sulafat_comp_SS.lib 659485 420174c71a1050fda1e84e1b2a50191afe22d1754633840090378a59105dc1ad
    sulafat_comp_TT.lib 654151 866a3410b0450b16a2be0a26d067f4307c25edd8a8e37f13e3d59f3eab41067f
    sulafat_comp_scan.txt 771651 fca29e6a002611ce87e7d54c571a1ce0e4199028fa4e9bf3bfa99df203ebfe86

The three SPEF files are one extraction, as the sign-off's are at every
corner.
