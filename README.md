# Sulafat-COMP

Sulafat-COMP is a mesh-warp layer compositor for an XR headset display
processor. Each instance warps one texture layer through a 33 x 61 lens mesh
and a late-latched 3x3 pose, filters it bilinearly from a 16-row line buffer
that a 128-bit AXI4-Stream refills, and blends it, premultiplied
source-over, onto the pixel stream of its upstream neighbour at one pixel
per cycle. It is hardened as one arrayable ASAP7 macro, `sulafat_comp`,
clocked at 1.0625 GHz (941 ps) at SS, with ten SRAM macros; the chip places
eight instances as four abutted chains of two. Release 1.2 adds a chain
stall status bit and a revision register, as an ECO on the routed block of
release 1.1, and release 1.2.1 keeps both ready pins low from the edge at
which a core reset takes effect, in the same ECO.

![Routed block](doc/images/layout.png)

The picture is the ECO'd block of run 13 (`build/eco/flow/finish.def`),
drawn by `flow/picture.tcl` at `PICTURE_RESOLUTION=0.5`: the eight
line-buffer SRAMs in two rows with their two channels, the two mesh SRAMs in
the north-west, and the logic of the north band. `doc/images/eco_cells.png`
(`make eco_picture`, run 13) marks the ECO's cells.

## Release 1.2.1

Release 1.2.1 mends the core reset at the two ready pins. In release 1.2,
`chain_in_ready` and `row_tready` were registers cleared by the core
reset, so at the edge at which a reset takes effect both were still high
and an upstream pixel and a row beat were taken into logic in reset.
Each pin is now its register ANDed with the inverse of the core reset
synchronizer's second flop, which is set one edge earlier, so both are
low from that edge to the edge at which the reset ends (interface
specification, *Resets*, which also gives those edges for
`chain_out_valid`, `row_credit` and `row_restart`). The gates join the ECO
of release 1.2 on release 1.1's routed block: four cells written by name,
no cell of release 1.1 or 1.2 moved or resized (run record, *Against
release 1.2*). The testbench patch judges both readies and every input
transfer from the third edge after `rst_n` falls to the third after it
rises, in the block bench and the pair bench. On release 1.2's RTL it
fails nine of the twelve runs and both pair seeds at that edge, and with
the mend every run passes. REVISION still reads `0x0102`.

A clean `make signoff SIGNOFF_FLAGS=--record` at commit `0187041` on a
replaced machine (run 13, 79 minutes) rebuilt release 1.1's block, ran
the ECO with the mend on it, passed every one of the project's own checks
on both blocks, and the sign-off command gave **SIGNOFF PASS** for both
configurations (29 and 31 checks passed, nothing open). Commit `9420ade`
records their figures. `make release` at `9420ade` on the same build then
gave **SIGNOFF PASS** under the release bars for both (30 and 32 checks
passed, nothing open, all 16 and 9 faults caught, the records compared,
29 minutes side by side). The block that ships is the ECO'd one:
`handoff/` holds its views, which the ECO's configuration compares, and
`make handoff` gathers its GDS, netlist, parasitics and views (run record,
*Hand-off*). Release 1.2.1 is commit `d94397a`, where CI passed in a
fresh clone with an empty `HOME` in 185 s (7 passed, 0 failed). A last
clean `make signoff` in a fresh clone at `fd34605` passed both sign-offs
again with the records compared and the same layouts (run record,
*Release run*).

| Target | Release 1.2 (run 12) | Release 1.2.1 (run 13) |
|---|---|---|
| No transfer accepted while the logic behind a port is in reset | readies high at the edge at which a core reset takes effect | met (bench, pair bench, gate-level bench) |
| Setup at SS (func), at least +30 ps | +34.45 ps | +34.42 ps |
| Setup at SS (shift) | +573.7 ps | +573.7 ps |
| Hold at FF, both modes (estimate, at an SRAM write data pin) | +6.21 ps | +6.25 ps |
| `clk` insertion at SS, nominal and late-derated, at most 315 and 350 ps | 293.2 and 318.6 ps | 293.2 and 318.6 ps |
| `ring_clk` insertion at SS, nominal and late-derated | 203.4 and 218.7 ps | 203.4 and 218.7 ps |
| `clk` skew at SS, SRAM clock pins included, at most 25 ps | 20.7 ps | 20.8 ps |
| Sign-off's clock latency and skew, goals at most 315 and 25 ps | 283.1 and 23.2 ps | 283.1 and 23.1 ps |
| Chain port registers, within 10 ps of the mean arrival | -5.4 ps | -5.9 ps (the reset synchronizer's second flop) |
| Chain paths inside the block, under 250 ps, in and out | 219.4 and 188.4 ps | 219.4 and 231.7 ps |
| Hold buffers, at most 6,985 | 2,602 | 2,602 |
| Routed standard cells (taps, fill and decaps aside), at most 50,000 | 43,184 | 43,188 |
| Standard-cell power of the workload at TT, at most 17.5 mW (estimate) | 17.41 mW | 17.41 mW |
| Sign-off power, goal at most 101.44 mW (estimate) | 101.355 mW | 101.355 mW |
| SLVT share, at most 28% | 3.2% | 3.2% |
| Static IR drop, at most 0.5% per rail (estimate) | 0.267% and 0.224% | 0.267% and 0.224% |
| Throughput, at least 0.95 pixels per cycle | 0.999 | 0.999 |
| Models against the block at SS, TT and FF, within 10 ps | 6.3, 4.4 and 3.6 ps | 6.3, 4.4 and 3.6 ps |
| Hand-off SDCs against the project's constraints | within 0.001 ps over 2,514 slacks | within 0.001 ps over 2,514 slacks |
| Abutted pair, models (setup at SS, hold at FF) and flat | 558.6 and 66.8 ps; flat 559.0 and 66.8 ps | 558.6 and 66.8 ps; flat 559.1 and 66.8 ps |
| Mutants and coverage | 29 of 30, 20 of 20; 99.5% and 98.7% | 29 of 30, 20 of 20; 99.5% and 98.7% |
| DRC and LVS | 0 and 0 | 0 and 0 |
| ECO against release 1.1: cells added, at most 150; cells moved, 0 | 48; 0 | 52; 0 |

## Release 1.2

Release 1.2 is commit `02d3241`, signed off by run 12. It adds STATUS
bit 7 (CHAIN_STALL), which tells the firmware that the instance held up
its chain, and the read-only REVISION register at `0x21` (`0x0102`),
as a functional ECO on the routed block of release 1.1. Release 1.1's
RTL, constraints and layout scripts are unchanged, so `make` still
builds its block. The RTL, model and bench change is a patch in `eco/`
that make applies to a copy under `build/eco/src`, and the ECO's layout
stages (`eco/*.tcl`) run on release 1.1's routed database in
`build/eco/flow`. The ECO has its own sign-off configuration,
`signoff/sulafat_comp_eco.toml`, with the same locked limits, a
`[frozen]` table that starts from release 1.1's routed DEF and keeps its
ports, pins, pin order, outline and placement, and goals of at most 150
added cells and no moved cell.

A clean `make signoff SIGNOFF_FLAGS=--record` in a fresh clone at commit
`4ed75f6` rebuilt release 1.1's block, ran the ECO on it, passed every
one of the project's own checks on both blocks, and the sign-off command
gave **SIGNOFF PASS** for both configurations (29 and
31 checks passed, nothing open). Commit `523d78c` records
their figures. `make release` at commit `7a0ef55` on the same build then
gave **SIGNOFF PASS** under the release bars for both (30 and 32 checks
passed, nothing open, all 16 and 9 faults caught, the records compared,
42 minutes side by side). A first `make release` had failed one fault in
each configuration, the new standard-cell power fault, whose copy of the
project lacked the sign-off's power table; `7a0ef55` keeps that table
under `build/power` (run record, *Release run*). The commits after
`7a0ef55` change documents only. A last clean `make signoff` at the
final commit `ef38ac9` passed both sign-offs again with the records
compared and the same layouts (run record, *Release run*). The block that
shipped was the ECO'd one, whose views `handoff/` held at that commit.
Release 1.2.1 replaces them, and release 1.2's block stays reproducible
at its commit.

| Target | Release 1.1 (run 11) | Release 1.2 (run 12) |
|---|---|---|
| Setup at SS (func), at least +30 ps | +34.5 ps | +34.5 ps (+34.45) |
| Setup at SS (shift) | +573.7 ps | +573.7 ps |
| Hold at FF, both modes (estimate, at an SRAM write data pin) | +6.2 ps | +6.2 ps |
| `clk` insertion at SS, nominal, at most 315 ps | 293.2 ps | 293.2 ps |
| `clk` insertion at SS, late-derated, at most 350 ps | 318.6 ps | 318.6 ps |
| `ring_clk` insertion at SS, nominal and late-derated | 203.4 and 218.7 ps | 203.4 and 218.7 ps |
| `clk` skew at SS, SRAM clock pins included, at most 25 ps | 20.8 ps | 20.7 ps |
| Sign-off's clock latency and skew, goals at most 315 and 25 ps | 283.1 and 23.2 ps | 283.1 and 23.2 ps |
| Clock pin slew at TT, at most 60 ps | 53.5 ps | 53.5 ps |
| Chain port registers, within 10 ps of the mean arrival | -5.7 ps | -5.4 ps |
| Chain paths inside the block, under 250 ps | 219.9 and 188.4 ps | 219.4 and 188.4 ps |
| Hold buffers, at most 6,985 | 2,602 | 2,602 |
| Routed standard cells (taps, fill and decaps aside), at most 50,000 | 43,120 | 43,184 |
| Standard-cell power of the workload at TT, at most 17.5 mW (estimate) | 17.41 mW | 17.41 mW |
| Sign-off power, goal at most 101.44 mW (estimate) | 101.35 mW | 101.35 mW (+0.008) |
| SLVT share, at most 28% | 3.2% | 3.2% |
| Static IR drop, at most 0.5% per rail (estimate) | 0.267% and 0.224% | 0.267% and 0.224% |
| Throughput, at least 0.95 pixels per cycle | 0.999 | 0.999 |
| Chain pass-through, at most 6 cycles | 5 | 5 |
| Models against the block at SS, TT and FF, within 10 ps | 6.3, 4.4 and 3.6 ps | 6.3, 4.4 and 3.6 ps |
| Hand-off SDCs against the project's constraints | within 0.001 ps over 2,514 slacks | within 0.001 ps over 2,514 slacks |
| Abutted pair, models (setup at SS, hold at FF) and flat | 558.5 and 67.1 ps; flat 558.9 and 67.1 ps | 558.6 and 66.8 ps; flat 559.0 and 66.8 ps |
| Mutants and coverage | 29 of 30, 20 of 20; 99.4% and 98.6% | 29 of 30, 20 of 20; 99.5% and 98.7% |
| DRC and LVS | 0 and 0 | 0 and 0 |
| Outline, pins, layers | as frozen | unchanged (frozen check) |
| ECO: cells added, at most 150; cells moved, 0 | | 48 by the sign-off's count (65 with the spare ties and one fill cell); 0 moved |

The release 1.1 column is run 11's record, and the hold buffer, power,
SLVT, pair and hand-off SDC figures of release 1.1 were measured again on
the base block of run 12 with the same result. Every target of the
specification and of release 1.1 is met on the ECO'd block, and the
figures that pass through the SRAMs remain estimates.

Against release 1.1, release 1.2 changes:

- STATUS bit 7, CHAIN_STALL, and REVISION (`0x0102`) at `0x21`, in the
  RTL patch `eco/rtl.patch` (blend, register crossing, ring interface and
  a `tie_cell` wrapper) and the bench and model patch
  `eco/bench.patch` (new tests in the existing twelve runs).
- The ECO (`eco/*.tcl`): 6 scan registers, 26 gates and 16 revision tie
  cells written by name, with a spare tie of the other value beside each,
  placed in the room of 118 fill and decap cells, each register on the
  clock leaf of its neighbour and in that leaf's place in its scan chain,
  and 96 nets routed again. No cell of release 1.1 moved or changed size,
  and no hold buffer was needed (run 12).
- Goals in both sign-off configurations for release 1.1's targets that
  the sign-off measures (setup, routed cells, clock latency and skew),
  and the hold buffer and power scripts fail over their targets, each
  with a fault.
- The corrections of a review of release 1.1 (review table, *Review of
  release 1.1*): the hold margins measured stage by stage
  (`make hold_margins`), the plan's clock tree as the scripts build it,
  and the open weaknesses of the locked flow below.

## Release 1.1

Release 1.1 is commit `633aba1`, signed off by run 11. It recovers power and area in the
clock tree and the hold repair of release 1.0.1, with the same RTL,
outline, pins and layers. A clean `make signoff SIGNOFF_FLAGS=--record`
in a fresh clone at commit `7e9b031` rebuilt the block to GDS, passed
every one of the project's own checks and the pair bench, and the
sign-off command gave **SIGNOFF PASS** (30 checks passed, nothing open).
Commit `e91b3e3` records its figures (`runs/signoff.csv`). `make
release` at `633aba1` on the same build then gave **SIGNOFF PASS** under
the release bars (31 checks passed, nothing open, the record compared, all
fourteen faults caught, 35 minutes). The commits after `7e9b031` change
documents and run records only. `make handoff`
from that build gives the hand-off set, whose files, sizes and checksums
are listed in the run record (`runs/11-release-1.1.rst`), and the views
in `handoff/` at commit `633aba1` equal what its layout builds. The trials behind each
decision are in `runs/10-clock-tree-and-hold.rst`.

| Target of release 1.1 | Release 1.0.1 (run 09) | Release 1.1 (run 11) |
|---|---|---|
| `clk` insertion at SS, nominal, at most 315 ps | 335.8 ps | 293.2 ps |
| `clk` insertion at SS, late-derated, at most 350 ps | 361.4 ps | 318.6 ps |
| `ring_clk` insertion, nominal and late-derated | 192.1 and 207.2 ps | 203.4 and 218.7 ps |
| `clk` skew at SS, SRAM clock pins included, at most 25 ps | 42.1 ps | 20.8 ps |
| Hold buffers, at most 6,985 | 13,971 | 2,602 |
| Routed standard cells (taps, fill and decaps aside), at most 50,000 | 54,542 | 43,120 |
| Standard-cell power of the workload at TT, at most 17.5 mW | 19.40 mW | 17.41 mW |
| Sign-off power, goal at most 101.44 mW | 103.35 mW | 101.35 mW |
| Setup at SS (func), at least +30 ps | +40.7 ps | +34.5 ps |
| Hold at FF, both modes (estimate, at an SRAM write data pin) | +10.1 ps | +6.2 ps |
| SLVT share, at most 28% | 4.3% | 3.2% |
| Pair, models, views, hand-off SDCs, IR, DRC, LVS, own checks | pass | pass |

The power is the sign-off's figure less the SRAMs' own Liberty power
(29.94 mW) and the specification's 54 mW for the SRAMs, split by
`make power_parts` from the sign-off's per-instance table:

| Part | Cells 1.0.1 | Cells 1.1 | 1.0.1 (mW) | 1.1 (mW) |
|---|---|---|---|---|
| clock tree buffers | 683 | 588 | 4.03 | 3.08 |
| clock gates | 121 | 144 | 0.12 | 0.13 |
| registers | 11,504 | 11,504 | 7.58 | 7.61 |
| hold buffers | 13,971 | 2,602 | 1.22 | 0.22 |
| other buffers | 1,969 | 1,983 | 1.17 | 1.18 |
| other logic | 26,294 | 26,299 | 5.20 | 5.11 |
| leakage | | | 0.10 | 0.07 |
| standard cells | 54,542 | 43,120 | 19.40 | 17.41 |

A register's row holds its own clock pin's internal power, since the
table has one figure for each instance. Timed once with every register
input but the clock held still, on release 1.0.1's build, the registers'
internal power was 4.54 mW of 6.76 mW, which puts the register clock pins
at about 4.5 mW. The charge of the clock pins' capacitance is in the
clock tree's row.

Against release 1.0.1 release 1.1 changes:

- Scan chains are stitched again once the clock tree stands, from the
  latest clock leaf to the earliest, so a scan hop needs no hold buffer
  (8,743 hold buffers ahead of scan inputs in run 09, 254 in run 11).
- The clock tree is LVT at a 60 ps slew aim. Clock gates whose registers
  span more than 60 um are copied among their registers (23 copies), and
  every tree buffer takes the smallest size that keeps 60 ps of slew and
  stays 8 ps clear of the latest sink. On the routed block the clock ECO
  makes the drivers of early leaves smaller, or puts a buffer ahead of
  them, to hold the skew within 25 ps without moving the latest sink.
- Hold is repaired with the kit's hold cells, without margin on the
  estimates and with 4 ps on extracted wires. The 4 ps came from trial E1
  of run 10. On release 1.1's block the flow's extraction read hold up to
  3.91 ps above the sign-off's on register paths within 20 ps of zero,
  and up to 4.59 ps on chain port paths, and the estimates at the clock
  tree and at global route up to 6.56 ps (`make hold_margins`, run 12).
  The setup margin on extracted wires is 25 ps, since the flow reads
  setup 7 to 9 ps below the sign-off.
- The models and hand-off SDCs are built on the sign-off's extraction,
  and `make signoff` compares the models and the pair with the block on
  the sign-off's own parasitics too. Release 1.0.1's models missed the
  block on the parasitics that shipped by up to 23.8 ps (integration
  notes, *Hand-off views*).
- The clock check also holds the nominal insertion to 315 ps, the
  late-derated one to 350 ps and the skew, SRAM clock pins included, to
  25 ps; fault `clock_skew_wide` plants a late register. A goal holds the
  sign-off's power at 101.44 mW.
- Review findings P1 to P4 on release 1.0.1 (review table) are fixed.

## Release 1.0.1

Release 1.0.1 is commit `229c8b7`, signed off by run 09. A clean
`make signoff SIGNOFF_FLAGS=--record` in a fresh clone at commit
`d04edde` rebuilt the block to GDS, passed every one of the project's own
checks and the pair bench, and the sign-off command gave **SIGNOFF PASS**
(30 checks passed, nothing open). Commit `e046952` records its figures
(`runs/signoff.csv`), and the commits up to `229c8b7` add the documents of
the run and one more release fault (`model_hold_optimistic`), nothing
that the layout or the views read. `make release` at `229c8b7` on the
same build then gave **SIGNOFF PASS** under the release bars (31 checks passed, nothing
open, the record compared, all thirteen faults caught). The command
refuses `--record` and `--release` in one run, which is why the two are
run apart. `make handoff` from that build gives the hand-off set, whose
files, sizes and checksums are listed in the run record
(`runs/09-release-1.0.1.rst`). The abstract, the three Liberty models, the
scan chain description and the six hand-off SDCs were also committed in
`handoff/` at that commit, and the sign-off checked that they equal what
the layout builds.

Release 1.0.1 changes no RTL. Against release 1.0 (commit `d0dfdee`,
run 08) it changes:

- The testbench's test sequences are methods of a class, so the sign-off's
  bench builds take 1.6 to 6.8 minutes beside its other checks (17 s alone)
  instead of 41 to 45 minutes (run 09's record), which had run past the
  60-minute limit from a fresh clone. Every run, check and
  figure of the bench is unchanged.
- The flat pair now carries the wires of each link and clock pin, which it
  had dropped. The models then agree with flat on hold within 0.4 ps on
  the release 1.0 block and exactly on run 09's, and the pair check's bar
  is back at 10 ps.
- The port buffers and both clock roots stand beside their pins. Each
  abutted input pin reads under 1 fF (was up to 6.2 fF), and the pair
  check holds each abutted output's load at or above its neighbour's pin.
- `make check_views` compares the models' clock insertion with the block,
  measured the same way, and the integration notes define it.
- The hand-off SDCs are one per mode and corner, and are compared with the
  project's constraints in both modes at SS, TT and FF.
- New faults for the insertion delay check, the neighbour load check, the
  model's insertion and a model optimistic on hold; `make signoff` runs
  the pair bench.

The review table's section *Hand-off review of release 1.0* lists each
finding with its fix. The RTL was frozen at commit `6a642aa` and changed
after it twice: for three cases of a second reading of the plan
(`6886af1`), and for a closure review of the signed-off block (`eff17cb`,
`716b317`).

## Targets and results

All figures are of the ECO'd block of release 1.2.1 in run 13. Setup is
at SS and hold at FF.

| Target | Specification | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 941 ps, setup met | +34.4 ps (func), +573.7 ps (shift) |
| Hold at FF | met | +6.3 ps in both modes (estimate: the worst endpoint is an SRAM write data pin, whose hold time comes from the typical-only view) |
| Ring clock | 5 ns, asynchronous | met (in the slack above) |
| Uncertainty | 28 ps setup, 8 ps hold | in the constraints; the sign-off's sdc check passes |
| Modes | functional and scan shift (100 MHz) | both signed in every corner; `scan_en` timed in shift |
| Port delays | 330 ps chain, 520 ps stream, 1.75 ns ring, 3 ns in shift | in the constraints; sdc check passes |
| Abutted output load | at least 3 fF | 3 fF; the neighbour's pin reads at most 0.87 fF |
| Insertion delay at SS | at most 350 ps on both clocks | clk 293.2 ps, ring_clk 203.4 ps (nominal arrival at the latest register or SRAM clock pin with the constraints' driver, the derates taken out by the midpoint of early and late arrival); 318.6 ps and 218.7 ps with the late derate |
| Skew at SS | 25 ps (release 1.1) | clk 20.8 ps, ring_clk 7.6 ps, SRAM clock pins included; the sign-off's own figure 23.1 ps |
| Chain port registers | within 10 ps of the mean arrival | -5.9 ps at worst |
| Chain paths inside the block | under 250 ps (plan) | 219.4 ps in, 231.7 ps out (from the core reset synchronizer to `chain_in_ready`) |
| Vt mix | SLVT at most 28% of cells | 3.2% of 43,188 cells (`make eco_check_routed`) |
| Outline | h = 1.4 w, 52% starting utilization | 215.040 x 301.056 um, 51.4% at the floorplan |
| Pins | chain and ring in west, out east at equal offsets; the rest south | as planned (floorplan check) |
| Layers | M1 to M7, one third of M7 tracks free | 70 of 70 groups of 16 free tracks clean, nothing on M8/M9 |
| Static IR drop | 0.5% of the supply per rail (block share of 2%) | 0.267% on VDD, 0.224% on VSS (estimate: the SRAMs have typical-only views) |
| Power of the workload at TT | goal 101.44 mW (release 1.1) | 101.36 mW, 17.41 mW of it in standard cells (estimate: SRAM power from the specification and typical-only views) |
| Throughput | at least 0.95 pixels per cycle over 32 lines | 0.999 |
| Chain pass-through | at most 6 cycles | 5 cycles on every unstalled blended pixel (bench assertion) |
| Cells | about 50,000 placed (estimate) | 43,188 routed (taps and fill aside), of them 2,602 hold buffers and 588 clock tree buffers; FIFO at 48 entries |
| Synthesized cells | | 36,976 cells in the netlist of the patched RTL, 36,951 without buffers and ties (sign-off's size check); 36,874 and 36,865 for release 1.1 |
| Models against the block | within 10 ps at SS, TT, FF | ports within 6.30 ps at SS, 4.39 ps at TT and 3.63 ps at FF, clock insertion within 0.19 ps, on the models' and on the sign-off's parasitics |
| Hand-off SDCs | every mode and corner | within 0.001 ps of the project's constraints over 2,514 slacks |
| Abutted pair | setup at SS, hold at FF, models within 10 ps of flat | chain setup 558.6 ps at SS and hold 66.8 ps at FF through the models, 559.1 and 66.8 ps flat; the models within 2.6 ps of flat |
| DRC and LVS | no error beyond a stock block's | DRC 0 violations, LVS 0 opens and shorts |

## Bench builds and CI

The sign-off builds the testbench with Verilator for its checks. In run 09,
beside the sign-off's other checks, the builds took (verilate and
compile):

| Build | Run 09 |
|---|---|
| bench | 2.5 minutes |
| coverage | 1.6 minutes |
| mutants | 1.7 minutes |
| activity for power | 3.6 minutes |
| gate-level, synthesized netlist | 3.1 minutes |
| gate-level, routed netlist | 6.8 minutes |

Alone at 4 threads the bench builds in 17 s. Run 09's record gives 41 to
45 minutes for each of run 08's builds, and run 08's record 40 minutes for
its bench build. In run 08 one C++ file of 10.9 MB, which held every test
once more at each call, took most of each build. CI (`.ci/run`) took 185 s in a
fresh clone at release 1.2.1's commit `d94397a`, with an empty `HOME` (7
passed, 0 failed; the ECO configuration's design and bench checks are the
seventh), 237 s at release 1.2's commit `02d3241`, 192 s at release 1.1's commit `633aba1` and 184 s at release
1.0.1's commit `229c8b7`, against an aim of 20 minutes (1,583 s at
`5c5a8f8` before the change).

## Closed items

- Specification, arithmetic, interface and review table (`doc/`), with
  the architecture review, a second review of the specification, five
  cases of a second reading of the plan, the thirteen findings of a
  closure review of the signed-off block and the seven of a hand-off
  review of release 1.0, each with its fix and covering test or run.
- Bit-exact reference model with its self-test (`make model`) and the
  vectors of nine cases (`tests/cases/`).
- Full-size RTL of every unit.
- Testbench written from the specification: 24 tests in the sign-off's
  twelve runs, the pair bench, mutants (29 of 30 and 20 of 20) and coverage
  (99.4% of lines, 98.6% of branches).
- Synthesis, floorplan, power grid, scan (seven `clk` chains of 1,558 or
  1,559 flops and one `ring_clk` chain of 597 in release 1.1; 1,558 to
  1,560 and 600 on the ECO'd block), placement with the port
  buffers at their pins, clock tree, routing, the clock ECO, hold repair
  of the routed block in both modes, fill and GDS, all from
  `make signoff`.
- The project's own checks, each with a `[[fault]]` entry that the
  sign-off plants to see it fail: scan shift against the scan chain
  description, four-state reset, floorplan and routed-layout checks,
  insertion delay and skew, chain port registers and chain paths inside the block,
  model ports and clock insertion against the block at every corner, the
  hand-off SDCs against the project's, the abutted pair through the models
  and flat with the models held within 10 ps of flat, and each abutted
  output's load against its neighbour's pin.
- Hand-off views from `make handoff`, and the released ones in `handoff/`,
  with the models built on the sign-off's extraction and compared with the
  block on both the models' and the sign-off's own parasitics.
- Release 1.1's clock tree and hold recovery: the targets above, the
  clock check's skew and release targets, the power goal and
  `make power_parts`.
- Release 1.2: CHAIN_STALL and REVISION as an ECO on the routed block of
  release 1.1, with the RTL, model and bench patch in `eco/`, the ECO's
  layout stages, its own sign-off configuration with a `[frozen]` table,
  the ECO'd block's own checks and views, and `handoff/` of the ECO'd
  block.
- Release 1.2.1: both ready pins low from the edge at which a core reset
  takes effect, the bench's reset window from that edge in the block and
  pair benches, the gates in the same ECO, the review of the change
  (review table, G1 to G5), and the edges at which each reset output is
  low in the interface specification.
- The corrections of the review of release 1.1 (review table, Q1 to Q8):
  hold margins measured by stage, goals and script targets for the
  release targets, the plan's clock tree, and the figures of run 11
  recorded again from run 12.

## Open items

- The figures that pass through the SRAMs (their paths, power and IR drop)
  rest on the macros' typical-only views and are estimates. The fakeram
  macros have no layout, so DRC and LVS take them at their LEF pins.
- One drawn mutant survives (29 of 30 caught): the reset term in a
  line-buffer capture gate's enable. It cannot be seen at the ports, since
  what the term loads in reset is always overwritten before the capture
  register is read (review table, closure review). In the new logic, the
  `own_sof` term of the blend's `own_started` cannot be seen at the ports
  either, since the first own-layer pixel of a frame always carries `sof`;
  the sign-off's draw did not land on it, and a hand-made mutant of it
  survives the bench (`make eco_mutants`, which fails on it; review
  table, E5). Its other three mutants, `own_started` never set and either
  ready pin without its reset gate, are caught.
- With an upstream that offers a pixel in every cycle from the frame
  start, CHAIN_STALL is set in every frame of a warped layer, by the
  window fill after the frame's first pixel and one held cycle a line, as
  the interface specification states it (review table, E2).
- Standard-cell power is 17.41 mW against 17.5 mW, 0.09 mW in hand. The
  sign-off's table gives one figure for each instance, so the registers'
  clock pin power is not split off in `make power_parts`; it was measured
  once on release 1.0.1's build (about 4.5 mW).
- The hold margins of the base flow are those of release 1.1, which is
  locked: none on the estimates at the clock tree and at global route,
  and 4 ps on extracted wires. On release 1.1's block the flow's
  extraction read hold up to 3.91 ps above the sign-off's on register
  paths within 20 ps of zero and up to 4.59 ps on chain port paths, where
  the router's timer reads port hold up to 5.3 ps above the sign-off's on
  the same parasitics, and the estimates up to 6.56 ps above it
  (`make hold_margins`, run 12). A change of margin waits for a later
  base release. Hold at FF is +6.3 ps on the ECO'd block (+6.2 ps on
  release 1.1's), into an SRAM write data pin.
- The skew of 20.8 ps rests on the clock ECO of the routed block, which
  made 94 early leaf drivers smaller and put 5 buffers ahead of early
  leaves. The tree builder's own tree, routed, spread the sinks by 23 to
  27 ps in the trials (run 10). Weaknesses of that clock ECO, which stays
  as it is in the locked flow: it tries each early leaf on its own and
  then makes all its changes together; it times a buffer tried ahead of a
  leaf's sinks on the router's own estimate of the new nets, since the
  extraction it read has no wire for them; it routes again the whole
  parent net of a resized driver and its leaf net; and it does not time
  its changes again once they are routed, so 70 register clock pins read
  78.0 to 79.9 ps of slew at SS on the flow's extraction, over its own
  bound of 78 ps, behind drivers that it made `BUFx4`. The sign-off read
  53.5 ps at TT, within its 60 ps, and 23.1 ps of skew on the ECO'd
  block.
- The tree sizing (`flow/clock_leaves.tcl`) checks the slew of a smaller
  buffer above the leaves at the inputs of the buffers it drives, and not
  at the registers below them.
- The sign-off's `[frozen]` check does not count fill: it reports no
  removed cell where the ECO took the room of 124 fill and decap cells
  (listed in `build/eco/flow/eco_removed.tsv`), and 52 added cells where
  the ECO added 69 (the 16 spare ties and one fill cell aside). It counts
  118 nets routed again where the ECO routed 104 again. Three of the
  others are nets that neither ECO touched and the router moved (run 13,
  *Against release 1.2*); the rest were not traced.
- The reset window of the bench is met at every edge, but the bench
  changes the reset pins between clock edges only, so the shift of one
  edge that a pin change inside the synchronizer's setup or hold window
  may cause is not simulated. Resets of 4, 5, 7, 9 and 11 edges and
  resets closer together than three edges are not given, and in the pair
  bench no pixel is on the link at the edge at which a reset takes effect
  (run 13, *Not run or not checked*).
- An event in the cycle of a STATUS clear cannot be told at the ports from
  one a cycle later, and the pass-through criterion assumes that the own
  path has no stall once its rows are in (review table).
- The plan's M7 clock trunk was not built and not tried; the tree builder
  routes the trunk on the clock layers M4 to M7, and the root buffer
  stands at the clock pin (plan, *Clock tree*).

## Documents

- `doc/plan.rst`: the specification of the block (units, memories, clocks,
  reset, test, floorplan, budgets), with the datapath arithmetic.
- `doc/interface.rst`: ports, ring packets, registers and every rule where
  requests meet, written to verify from.
- `doc/integration.rst`: notes for the chip team (abutment, budgets, clocks,
  power, software obligations, hand-off views).
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/index.rst`: the table of runs and a record of each run that decided
  something; `runs/signoff.csv` holds the recorded sign-off figures.
- `tools/README.rst`: the tools, their versions and which step each runs.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test and the sign-off's lock, design, bench, mutant
and coverage checks of both configurations (the ECO's on the patched
sources) beside the flow through global placement, then the
equivalence of that netlist with the RTL, the early sign-off on the placed
DEF and the floorplan and scan check side by side, and ends with a line
`N passed, N failed`. It took 185 s in a fresh clone at release 1.2.1's
commit `d94397a` with an empty `HOME` (7 passed, 0 failed), 237 s at
release 1.2's commit `02d3241` and 192 s at release 1.1's commit
`633aba1` (6 passed, 0 failed).

`make signoff` rebuilds release 1.1's block from a clean build to GDS
(synthesis, floorplan, power grid, scan, placement, clock tree, routing,
the clock ECO and hold repair of the routed block, fill), runs the
project's own checks of the routed block, the scan shift and four-state
reset simulations and the pair bench, and builds the views and checks the
hand-off SDCs against the project's. It then runs release 1.1's sign-off
and the checks of its views against the block and the abutted pair, and
beside them the ECO of release 1.2.1: the patches applied to a copy of
the sources, the patched RTL synthesized, the ECO's layout stages on release
1.1's routed database (`make eco`), and the same own checks on the ECO'd
block. Last it runs the ECO'd block's sign-off, which compares its views
with `handoff/`, and the checks of those views. It took 79 minutes in
run 13 at 8 threads (118 in run 12 on another machine). `make handoff`
gathers the ECO'd block's GDS, abstract LEF, SS, TT and FF Liberty models, netlist, sign-off
parasitics, hand-off SDCs and scan chain description in `build/handoff/`
with a manifest, and `make eco_release_views` refreshes `handoff/`. Other
targets: `make model`, `make vectors`, `make bench`, `make pair`,
`make synth`, `make place`, `make check_routed`, `make hold_buffers`,
`make scan_shift`, `make reset_x`, `make views`, `make check_views`,
`make check_pair`, `make check_neighbour_load`, `make check_handoff_sdc`,
`make view_parasitics`, `make check_views_signoff`,
`make check_pair_signoff`, each of these with the prefix `eco_` for the
ECO'd block (`make eco_check_routed` and so on), `make eco_source`,
`make eco_synth`, `make eco_gds`, `make eco_picture`, `make eco_cone`
(the cells that a change taken from the patched synthesis would replace),
`make eco_mutants` (hand-made mutants of the new logic), `make hold_margins`,
and `make release`, which runs both sign-offs with their release bars on
the last build after `make signoff SIGNOFF_FLAGS=--record`.
`scripts/fifo_depth_sizes.sh` lays the block out at chosen FIFO depths,
`scripts/exception_reach.tcl` lists the endpoints that each timing
exception reaches, `scripts/hold_buffers.py` counts the hold buffers of
each layout stage, sorts those of the routed netlist by what they feed
(`--netlist`) and fails over 6,985, `make power_parts` splits the
power of the sign-off's table that `make power_table` keeps under
`build/power` (both run by `make signoff`) into parts and fails over
17.5 mW of standard cells, and
`make hold_margins` compares the hold that each repair stage read with
the final block on the sign-off's extraction.

`build/` is meant to be a link to a folder outside the checkout (under
`/var/cache`), made by hand, so that clean runs and CI start empty.

## Tools

The project needs the installed sign-off command `signoff`, which is its
sign-off: only its SIGNOFF PASS is signed off. Synthesis, place and route,
simulation and equivalence run on the tools listed in `tools/README.rst`,
with OpenROAD for pictures and KLayout for the GDS. The ASAP7 kit and the
flow platform are taken from `$FLOW_HOME` at run time; nothing of the kit is
committed.
