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

The picture is the routed block of run 07 (`build/flow/finish.def`), drawn
by `flow/picture.tcl` at `PICTURE_RESOLUTION=0.5`: the eight line-buffer
SRAMs in two rows with their two channels, the two mesh SRAMs in the
north-west, and the logic of the north band.

## Status

Run 07, a clean `make signoff` at commit `3a74ea8`, ended in **SIGNOFF
PASS**, and every one of the project's own checks of the routed block, the
views and the abutted pair passed in the same run. The block is **signed
off** at that commit; `signoff/pending` is empty and removed.

The RTL was frozen at commit `6a642aa` and changed once since, for three
cases of a second reading of the plan (commit `6886af1`): a `row_restart`
output for the row source, `sof` cleared on held upstream pixels at a
frame start, and a core reset answered across the clock crossing. It
synthesizes to 36,781 cells with `PIXEL_FIFO_DEPTH` at 48, on the die of
215.040 x 301.056 um fixed at the freeze (70 groups of 48 M7 tracks wide,
1.4 times as high, 51.3% starting utilization).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 941 ps, setup met | +38.4 ps (func), +674.8 ps (shift) | 07 |
| Hold at FF | met | +5.3 ps | 07 |
| Ring clock | 5 ns, asynchronous | met (in the slack above) | 07 |
| Uncertainty | 28 ps setup, 8 ps hold | in the constraints; the sign-off's sdc check passes | 07 |
| Modes | functional and scan shift (100 MHz) | both signed in every corner | 07 |
| Port delays | 330 ps chain, 520 ps stream, 1.75 ns ring | in the constraints; sdc check passes | 07 |
| Insertion delay at SS | at most 350 ps on both clocks | clk 297.7 ps, ring_clk 185.6 ps | 07 |
| Chain port registers | within 10 ps of the mean arrival | -7.4 ps at worst | 07 |
| Chain paths inside the block | under 250 ps (plan) | 231.5 ps in, 190.9 ps out | 07 |
| Vt mix | SLVT at most 28% of cells | 2.0% of 52,934 cells (routed, fill and taps aside) | 07 |
| Outline | h = 1.4 w, 52% starting utilization | 215.040 x 301.056 um, 51.3% at the floorplan | 07 |
| Pins | chain and ring in west, out east at equal offsets; the rest south | as planned (floorplan check) | 07 |
| Layers | M1 to M7, one third of M7 tracks free | 70 of 70 groups of 16 free tracks clean, nothing on M8/M9 | 07 |
| Static IR drop | 0.5% of the supply per rail (block share of 2%) | VDD 0.334%, VSS 0.299% (estimate: the SRAMs have typical-only views) | 07 |
| Throughput | at least 0.95 pixels per cycle over 32 lines | 0.999 | 07 (bench) |
| Chain pass-through | at most 6 cycles | 5 cycles (bench assertion) | 07 (bench) |
| Cells | about 50,000 (estimate) | 36,781 after synthesis, FIFO at 48 entries | 07 |
| Models against the block | within 10 ps at SS, TT, FF | within 6.4 ps at every corner | 07 |
| Abutted pair | setup at SS, hold at FF | models: setup 550.9 ps, hold 76.6 ps on the chain; flat: setup 568.9 ps, hold 69.5 ps | 07 |
| DRC and LVS | no error beyond a stock block's | DRC 0 violations, LVS 0 opens and shorts | 07 |

## Closed items

- Specification, arithmetic, interface and review table (`doc/`), with a
  second review of the specification whose ten findings were fixed or
  stated as rules, and five cases of a second reading of the plan: three
  fixed in the RTL (row stream restart, `sof` at an early frame start,
  short core resets) and two that the design already handled (cut ring
  packets, rows passed by a jump of `base`), each with a test that was
  first run on the design as it stood.
- Bit-exact reference model with its self-test (`make model`) and the
  vectors of nine cases (`tests/cases/`).
- Full-size RTL of every unit, frozen at `6a642aa` and changed at
  `6886af1` for the review cases.
- Testbench written from the specification: 18 tests in the sign-off's
  twelve runs (all pass, 15 s together), the pair bench, mutants (29 of 30,
  20 of 20) and coverage (99.5% of lines, 98.6% of branches) in CI.
- Synthesis, floorplan, power grid, scan (seven `clk` chains of 1,557 or
  1,558 flops and one `ring_clk` chain of 594), placement, clock tree, routing,
  clock ECO, fill and GDS, all from `make signoff`; the layout holds the
  chain port paths to the plan's 250 ps.
- The project's own checks: scan shift through every chain and the
  four-state reset simulation on the RTL and every netlist, floorplan and
  routed-layout checks, insertion delay, chain port registers and chain
  paths inside the block, views against the block, the abutted pair through
  the models and flat.
- Hand-off views from `make handoff`: GDS, abstract LEF leaving the chip's
  M7 tracks open, Liberty at SS, TT and FF, netlist, parasitics,
  constraints and the scan chain description.

## Open items

- The figures that pass through the SRAMs (their paths, power and IR drop)
  rest on the macros' typical-only views and are estimates. The fakeram
  macros have no layout, so DRC and LVS take them at their LEF pins.
- Hold at FF is +5.3 ps (run 07, +9.6 ps in run 06). A block's internal
  hold paths can read 4 to 6 ps worse when a top is timed flat, and the
  pair check times only the paths between two instances.
- One drawn mutant of the sign-off's sample survives (29 of 30 caught): the
  reset term in a line-buffer capture gate's enable, which no sequence at
  the ports was found to show (run 04 record, survivor 10).
- Known weaknesses of the review-case tests (review table): the pair bench
  has no frame with a held `sof`; `base_jump` judges a row in progress from
  the source's beat count; few tests use a row source latency other than
  one cycle; the row stream's pulse check excuses frame starts within 8
  edges of a core reset; no test checks the credit count after a frame's
  last line moves `base`.
- The plan's M7 clock trunk was not built as such; the tree builder routes
  the trunk on the clock layers M4 to M7, and the root buffer stands at the
  clock pin (plan, Clock tree).
- The cell count is about 13,000 under the 50,000 estimate with the sizing
  parameter at the top of its range; no function was added to reach it
  (run 01).
- The duplicates check shows the carry-save multiplier code repeated
  between `perspective.sv` and `span_setup.sv`; it was left as written.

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

It runs the model's self-test, the sign-off's lock, design, bench, mutant
and coverage checks, the flow through global placement, the equivalence of
that netlist with the RTL, the early sign-off on the placed DEF and the
floorplan and scan check, and ends with a line `N passed, N failed`. It took
about 16 minutes in a fresh clone at commit `658df04`, and 32 minutes at
commit `f8ed904`, where the bench's build is longer (6 passed, 0 failed).

`make signoff` rebuilds the block from a clean build to GDS (synthesis,
floorplan, power grid, scan, placement, clock tree, routing, the clock ECO,
fill), runs the project's own checks of the routed block, the scan shift
and four-state reset simulations, then the sign-off command, then writes
the hand-off views and checks them and the abutted pair. `make handoff`
gathers the GDS, the abstract LEF, the SS, TT and FF Liberty models, the
netlist, the parasitics, the constraints and the scan chain description in
`build/handoff/`. Other targets: `make model`, `make vectors`, `make bench`,
`make pair`, `make synth`, `make place`, `make check_routed`,
`make scan_shift`, `make reset_x`, `make views`, `make check_views`,
`make check_pair`.

`build/` is meant to be a link to a folder outside the checkout (under
`/var/cache`), made by hand, so that clean runs and CI start empty.

## Tools

The project needs the installed sign-off command `signoff`, which is its
sign-off: only its SIGNOFF PASS is signed off. Synthesis, place and route,
simulation and equivalence run on the tools listed in `tools/README.rst`,
with OpenROAD for pictures and KLayout for the GDS. The ASAP7 kit and the
flow platform are taken from `$FLOW_HOME` at run time; nothing of the kit is
committed.
