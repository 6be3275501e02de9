# Sulafat-COMP

Sulafat-COMP is a mesh-warp layer compositor for an XR headset display
processor. Each instance warps one texture layer through a 33 x 61 lens mesh
and a late-latched 3x3 pose, filters it bilinearly from a 16-row line buffer
that a 128-bit AXI4-Stream refills, and blends it, premultiplied
source-over, onto the pixel stream of its upstream neighbour at one pixel
per cycle. It is hardened as one arrayable ASAP7 macro, `sulafat_comp`,
clocked at 1.0625 GHz (941 ps) at SS, with ten SRAM macros; the chip places
eight instances as four abutted chains of two.

![Routed block](doc/images/layout.png)

The picture is the routed block of run 09 (`build/flow/finish.def`), drawn
by `flow/picture.tcl` at `PICTURE_RESOLUTION=0.5`: the eight line-buffer
SRAMs in two rows with their two channels, the two mesh SRAMs in the
north-west, and the logic of the north band.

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
scan chain description and the six hand-off SDCs are also committed in
`handoff/`, and the sign-off checks that they equal what the layout
builds.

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

All figures are from run 09. Setup is at SS and hold at FF.

| Target | Specification | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 941 ps, setup met | +40.7 ps (func), +678.9 ps (shift) |
| Hold at FF | met | +10.1 ps (both modes; the flow repairs to 10 ps) |
| Ring clock | 5 ns, asynchronous | met (in the slack above) |
| Uncertainty | 28 ps setup, 8 ps hold | in the constraints; the sign-off's sdc check passes |
| Modes | functional and scan shift (100 MHz) | both signed in every corner; `scan_en` timed in shift |
| Port delays | 330 ps chain, 520 ps stream, 1.75 ns ring, 3 ns in shift | in the constraints; sdc check passes |
| Abutted output load | at least 3 fF | 3 fF; the neighbour's pin reads at most 0.87 fF |
| Insertion delay at SS | at most 350 ps on both clocks | clk 335.8 ps, ring_clk 192.1 ps (nominal arrival at the latest register with the constraints' driver, the derates taken out by the midpoint of early and late arrival), and 361.4 ps and 207.2 ps with the late derate |
| Chain port registers | within 10 ps of the mean arrival | +7.2 ps at worst |
| Chain paths inside the block | under 250 ps (plan) | 220.9 ps in, 177.9 ps out |
| Vt mix | SLVT at most 28% of cells | 4.3% of 54,542 cells (`make check_routed` in run 09's sign-off, `build/signoff/sulafat_comp/faults/clean-6d6d8992.log`, not in the run record) |
| Outline | h = 1.4 w, 52% starting utilization | 215.040 x 301.056 um, 51.4% at the floorplan |
| Pins | chain and ring in west, out east at equal offsets; the rest south | as planned (floorplan check) |
| Layers | M1 to M7, one third of M7 tracks free | 70 of 70 groups of 16 free tracks clean, nothing on M8/M9 |
| Static IR drop | 0.5% of the supply per rail (block share of 2%) | VDD 0.259%, VSS 0.211% (estimate: the SRAMs have typical-only views) |
| Throughput | at least 0.95 pixels per cycle over 32 lines | 0.999 |
| Chain pass-through | at most 6 cycles | 5 cycles on every unstalled blended pixel (bench assertion) |
| Cells | about 50,000 placed (estimate) | 47,286 after the clock tree and its repair, 54,542 routed (taps and fill aside), of them 13,971 hold buffers; FIFO at 48 entries |
| Synthesized cells | | 36,874 cells in the netlist, 36,865 without buffers and ties (sign-off's size check); synthesis's own log counts 36,884 with the 10 buffers it leaves to layout |
| Models against the block | within 10 ps at SS, TT, FF | ports 6.4, 4.3 and 3.5 ps; clock insertion 0.17 ps at worst |
| Hand-off SDCs | every mode and corner | within 0.001 ps of the project's constraints over 2,520 slacks |
| Abutted pair | setup at SS, hold at FF, models within 10 ps of flat | models: setup 558.4 ps, hold 65.1 ps on the chain; flat: 558.8 ps and 65.1 ps |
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
once more at each call, took most of each build. CI (`.ci/run`) took 184 s in a
fresh clone at the release commit `229c8b7`, 209 s at `e046952` and 169 s
at `d04edde`, against an aim of 20 minutes (1,583 s at `5c5a8f8` before
the change).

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
  1,559 flops and one `ring_clk` chain of 597), placement with the port
  buffers at their pins, clock tree, routing, the clock ECO, hold repair
  of the routed block in both modes, fill and GDS, all from
  `make signoff`.
- The project's own checks, each with a `[[fault]]` entry that the
  sign-off plants to see it fail: scan shift against the scan chain
  description, four-state reset, floorplan and routed-layout checks,
  insertion delay, chain port registers and chain paths inside the block,
  model ports and clock insertion against the block at every corner, the
  hand-off SDCs against the project's, the abutted pair through the models
  and flat with the models held within 10 ps of flat, and each abutted
  output's load against its neighbour's pin.
- Hand-off views from `make handoff`, and the released ones in `handoff/`.

## Open items

- The figures that pass through the SRAMs (their paths, power and IR drop)
  rest on the macros' typical-only views and are estimates. The fakeram
  macros have no layout, so DRC and LVS take them at their LEF pins.
- One drawn mutant survives (29 of 30 caught): the reset term in a
  line-buffer capture gate's enable. It cannot be seen at the ports, since
  what the term loads in reset is always overwritten before the capture
  register is read (review table, closure review).
- The `clk` tree reaches its latest register at 335.8 ps against the
  350 ps limit, taken midway between early and late arrival. With the
  late derate it reads 361.4 ps, 11.4 ps over the limit.
- 13,971 of the 54,542 routed cells are hold buffers: 6,719 added at the
  clock tree stage, 231 in the shift-mode stage, 3,167 at global route,
  1,810 at detailed route and 2,044 in the ECO (`scripts/hold_buffers.py`,
  run 09). About 8,300 of them stand ahead of scan inputs. A scan hop
  between two flops of one clock leaf needs none (5,236 of 5,238), while
  5,292 of the 6,148 hops between leaves carry one to three, because the
  chains are stitched by location before the tree is built. Reordering
  each chain by clock leaf after the tree would remove most of them. This
  was not done for 1.0.1.
- An event in the cycle of a STATUS clear cannot be told at the ports from
  one a cycle later, and the pass-through criterion assumes that the own
  path has no stall once its rows are in (review table).
- The plan's M7 clock trunk was not built as such; the tree builder routes
  the trunk on the clock layers M4 to M7, and the root buffer stands at the
  clock pin (plan, Clock tree).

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
and coverage checks beside the flow through global placement, then the
equivalence of that netlist with the RTL, the early sign-off on the placed
DEF and the floorplan and scan check side by side, and ends with a line
`N passed, N failed`. It took 184 s in a fresh clone at commit `229c8b7`
with an empty `HOME` (6 passed, 0 failed).

`make signoff` rebuilds the block from a clean build to GDS (synthesis,
floorplan, power grid, scan, placement, clock tree, routing, the clock ECO
and hold repair of the routed block, fill), runs the project's own checks
of the routed block, the scan shift and four-state reset simulations and
the pair bench, builds the views and checks the hand-off SDCs against the
project's, runs the sign-off command, which compares the views with
`handoff/`, and then checks the views against the block and the abutted
pair. It took 53 minutes in run 09 at 8 threads. `make handoff`
gathers the GDS, the abstract LEF, the SS, TT and FF Liberty models, the
netlist, the sign-off's parasitics, the hand-off SDCs and the scan chain
description in `build/handoff/` with a manifest, and `make release_views`
refreshes `handoff/`. Other targets: `make model`, `make vectors`,
`make bench`, `make pair`, `make synth`, `make place`, `make check_routed`,
`make scan_shift`, `make reset_x`, `make views`, `make check_views`,
`make check_pair`, `make check_neighbour_load`, `make check_handoff_sdc`,
and `make release`, which runs the sign-off with its release bars on the
last build after `make signoff SIGNOFF_FLAGS=--record`.
`scripts/fifo_depth_sizes.sh` lays the block out at chosen FIFO depths,
`scripts/exception_reach.tcl` lists the endpoints that each timing
exception reaches, and `scripts/hold_buffers.py` counts the hold buffers
of each layout stage.

`build/` is meant to be a link to a folder outside the checkout (under
`/var/cache`), made by hand, so that clean runs and CI start empty.

## Tools

The project needs the installed sign-off command `signoff`, which is its
sign-off: only its SIGNOFF PASS is signed off. Synthesis, place and route,
simulation and equivalence run on the tools listed in `tools/README.rst`,
with OpenROAD for pictures and KLayout for the GDS. The ASAP7 kit and the
flow platform are taken from `$FLOW_HOME` at run time; nothing of the kit is
committed.
