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

The picture is the routed block of run 08 (`build/flow/finish.def`), drawn
by `flow/picture.tcl` at `PICTURE_RESOLUTION=0.5`: the eight line-buffer
SRAMs in two rows with their two channels, the two mesh SRAMs in the
north-west, and the logic of the north band.

## Release 1.0

Release 1.0 is commit `d0dfdee` (tag `release-1.0`), signed off by run 08.
A clean `make signoff` at commit `c9b1131` rebuilt the block to GDS and
passed every one of the project's own checks. On that build the sign-off
command gave **SIGNOFF PASS** with `--record` (30 checks passed, nothing
open), and commit `d0dfdee` adds only the recorded figures
(`runs/signoff.csv`). `signoff run --release` on the same build then
gave **SIGNOFF PASS** under the release bars (31 checks passed, nothing
open, the record compared, all nine faults caught). The command refuses `--record` and `--release` in one run,
which is why the two were run apart. `make handoff` from that build gives
the hand-off set, whose files, sizes and checksums are listed in the run
record (`runs/08-release-1.0.rst`). The abstract, the three Liberty
models, the scan chain description and the hand-off SDCs are also
committed in `handoff/`, and the sign-off checks that they equal what the
layout builds. Later commits must keep `make signoff` passing at this one.

The RTL was frozen at commit `6a642aa` and changed after it twice: for
three cases of a second reading of the plan (`6886af1`), and for a closure
review of the signed-off block (`eff17cb`, `716b317`), which added the
ROW_FRAMING status bit, made a frame strobe held across a core reset
release start no frame, shared one carry-save tree between the two
multipliers and renumbered the blend's kept carry bits.

## Targets and results

All figures are from run 08. Setup is at SS and hold at FF.

| Target | Specification | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 941 ps, setup met | +41.0 ps (func), +672.9 ps (shift) |
| Hold at FF | met | +9.0 ps (both modes; the flow repairs to 10 ps) |
| Ring clock | 5 ns, asynchronous | met (in the slack above) |
| Uncertainty | 28 ps setup, 8 ps hold | in the constraints; the sign-off's sdc check passes |
| Modes | functional and scan shift (100 MHz) | both signed in every corner; `scan_en` timed in shift |
| Port delays | 330 ps chain, 520 ps stream, 1.75 ns ring, 3 ns in shift | in the constraints; sdc check passes |
| Insertion delay at SS | at most 350 ps on both clocks | clk 335.5 ps (latest register), ring_clk 190.1 ps |
| Chain port registers | within 10 ps of the mean arrival | +7.8 ps at worst |
| Chain paths inside the block | under 250 ps (plan) | 227.3 ps in, 184.7 ps out |
| Vt mix | SLVT at most 28% of cells | 1.9% of 54,264 cells |
| Outline | h = 1.4 w, 52% starting utilization | 215.040 x 301.056 um, 51.4% at the floorplan |
| Pins | chain and ring in west, out east at equal offsets; the rest south | as planned (floorplan check) |
| Layers | M1 to M7, one third of M7 tracks free | 70 of 70 groups of 16 free tracks clean, nothing on M8/M9 |
| Static IR drop | 0.5% of the supply per rail (block share of 2%) | VDD 0.258%, VSS 0.209% (estimate: the SRAMs have typical-only views) |
| Throughput | at least 0.95 pixels per cycle over 32 lines | 0.999 |
| Chain pass-through | at most 6 cycles | 5 cycles on every unstalled blended pixel (bench assertion) |
| Cells | about 50,000 placed (estimate) | 47,193 after the clock tree and its repair, 54,264 routed (taps and fill aside); 36,884 synthesized; FIFO at 48 entries |
| Models against the block | within 10 ps at SS, TT, FF | 6.4 ps at SS, 4.8 ps at TT, 3.7 ps at FF |
| Abutted pair | setup at SS, hold at FF | models: setup 556.4 ps, hold 68.1 ps on the chain; flat: setup 577.5 ps, hold 57.2 ps |
| DRC and LVS | no error beyond a stock block's | DRC 0 violations, LVS 0 opens and shorts |

## Closed items

- Specification, arithmetic, interface and review table (`doc/`), with
  the architecture review, a second review of the specification, five
  cases of a second reading of the plan and the thirteen findings of a
  closure review of the signed-off block, each with its fix and covering
  test or run.
- Bit-exact reference model with its self-test (`make model`) and the
  vectors of nine cases (`tests/cases/`).
- Full-size RTL of every unit.
- Testbench written from the specification: 24 tests in the sign-off's
  twelve runs, the pair bench, mutants (29 of 30 and 20 of 20) and coverage
  (99.4% of lines, 98.6% of branches).
- Synthesis, floorplan, power grid, scan (seven `clk` chains of 1,558 or
  1,559 flops and one `ring_clk` chain of 597), placement, clock tree,
  routing, the clock ECO, hold repair of the routed block in both modes,
  fill and GDS, all from `make signoff`.
- The project's own checks, each with a `[[fault]]` entry that the
  sign-off plants to see it fail: scan shift against the scan chain
  description, four-state reset, floorplan and routed-layout checks,
  insertion delay, chain port registers and chain paths inside the block,
  views against the block at every corner, the hand-off SDCs against the
  project's, and the abutted pair through the models and flat with the
  block's own paths alone and inside the pair.
- Hand-off views from `make handoff`, and the released ones in `handoff/`.

## Open items

- The figures that pass through the SRAMs (their paths, power and IR drop)
  rest on the macros' typical-only views and are estimates. The fakeram
  macros have no layout, so DRC and LVS take them at their LEF pins.
- One drawn mutant survives (29 of 30 caught in run 07's sample): the
  reset term in a line-buffer capture gate's enable. It cannot be seen at
  the ports, since what the term loads in reset is always overwritten
  before the capture register is read (review table, closure review).
- The `clk` tree reaches its latest register at 335.5 ps against the
  350 ps limit. On this netlist the tree builder balanced to a deeper
  gated branch than in run 07 (297.7 ps).
- CI took 1,583 s (26 minutes) in a fresh clone at `5c5a8f8` with its checks
  side by side, against 32 minutes before and an aim of 20. The
  sign-off's three bench builds each compile one large file of the
  testbench, which sets the time, and the tests added since make that file
  larger: the sign-off's bench build took 40 minutes in run 08. CI was not
  timed again at the release commit.
- An event in the cycle of a STATUS clear cannot be told at the ports from
  one a cycle later, and the pass-through criterion assumes that the own
  path has no stall once its rows are in (review table).
- The plan's M7 clock trunk was not built as such; the tree builder routes
  the trunk on the clock layers M4 to M7, and the root buffer stands at the
  clock pin (plan, Clock tree).
- About 7,000 of the routed cells are hold buffers, most of them on scan
  paths and SRAM inputs.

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
`N passed, N failed`. It took 1,583 s in a fresh clone at commit `5c5a8f8`
(6 passed, 0 failed), against 1,950 s with the checks one after another.

`make signoff` rebuilds the block from a clean build to GDS (synthesis,
floorplan, power grid, scan, placement, clock tree, routing, the clock ECO
and hold repair of the routed block, fill), runs the project's own checks
of the routed block and the scan shift and four-state reset simulations,
builds the views and checks the hand-off SDCs against the project's, runs
the sign-off command, which compares the views with `handoff/`, and then
checks the views against the block and the abutted pair. `make handoff`
gathers the GDS, the abstract LEF, the SS, TT and FF Liberty models, the
netlist, the sign-off's parasitics, the hand-off SDCs and the scan chain
description in `build/handoff/` with a manifest, and `make release_views`
refreshes `handoff/`. Other targets: `make model`, `make vectors`,
`make bench`, `make pair`, `make synth`, `make place`, `make check_routed`,
`make scan_shift`, `make reset_x`, `make views`, `make check_views`,
`make check_pair`, `make check_handoff_sdc`, and `make release`, which runs
the sign-off with its release bars on the last build after `make signoff
SIGNOFF_FLAGS=--record`. `scripts/fifo_depth_sizes.sh`
lays the block out at chosen FIFO depths, and `scripts/exception_reach.tcl`
lists the endpoints that each timing exception reaches.

`build/` is meant to be a link to a folder outside the checkout (under
`/var/cache`), made by hand, so that clean runs and CI start empty.

## Tools

The project needs the installed sign-off command `signoff`, which is its
sign-off: only its SIGNOFF PASS is signed off. Synthesis, place and route,
simulation and equivalence run on the tools listed in `tools/README.rst`,
with OpenROAD for pictures and KLayout for the GDS. The ASAP7 kit and the
flow platform are taken from `$FLOW_HOME` at run time; nothing of the kit is
committed.
