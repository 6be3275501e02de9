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

The picture is the routed block of run 05 (`build/flow/finish.def`), drawn
by `flow/picture.tcl` at `PICTURE_RESOLUTION=0.5`: the eight line-buffer
SRAMs in two rows with their two channels, the two mesh SRAMs in the
north-west, and the logic of the north band.

## Status

Run 06, a clean `make signoff` at commit `c783a91`, ended in **SIGNOFF
PASS**. The block is **not yet signed off** as a whole, because one of the
project's own checks failed in that run: a chain port register was clocked
21.0 ps after the mean arrival, against the plan's 10 ps. The clock ECO that
answers it (commit `4426887`) gives +7.7 ps when rerun on run 06's routed
database, but no full sign-off has run on it yet. That is the one open item
in `signoff/pending`.

The RTL is frozen at commit `6a642aa`: 36,695 cells after synthesis with
`PIXEL_FIFO_DEPTH` at 48, a die of 215.040 x 301.056 um (70 groups of 48 M7
tracks wide, 1.4 times as high, 51.3% starting utilization), from runs 04
and 05. Since the freeze the RTL has not changed; later commits touched the
power grid, the clock ECO, the testbench and the documents.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 941 ps, setup met | +36.8 ps (func), +660.9 ps (shift) | 06 |
| Hold at FF | met | +9.6 ps | 06 |
| Ring clock | 5 ns, asynchronous | met (in the slack above) | 06 |
| Uncertainty | 28 ps setup, 8 ps hold | in the constraints; the sign-off's sdc check passes | 06 |
| Modes | functional and scan shift (100 MHz) | both signed in every corner | 06 |
| Port delays | 330 ps chain, 520 ps stream, 1.75 ns ring | in the constraints; sdc check passes | 06 |
| Insertion delay at SS | at most 350 ps on both clocks | clk 325.5 ps, ring_clk 207.5 ps | 06 |
| Chain port registers | within 10 ps of the mean arrival | +21.0 ps (miss); +7.7 ps with the ECO of `4426887` on run 06's routed database | 06 |
| Vt mix | SLVT at most 28% of cells | 2.2% of 51,733 cells (routed, fill and taps aside) | 06 |
| Outline | h = 1.4 w, 52% starting utilization | 215.040 x 301.056 um, 51.3% at the floorplan | 06 |
| Pins | chain and ring in west, out east at equal offsets; the rest south | as planned (floorplan check) | 06 |
| Layers | M1 to M7, one third of M7 tracks free | 70 of 70 groups of 16 free tracks clean, nothing on M8/M9 | 06 |
| Static IR drop | 0.5% of the supply per rail (block share of 2%) | VDD 0.301%, VSS 0.248% (estimate: the SRAMs have typical-only views) | 06 |
| Throughput | at least 0.95 pixels per cycle over 32 lines | 0.999 | 06 (bench) |
| Chain pass-through | at most 6 cycles | 5 cycles (bench assertion) | 06 (bench) |
| Cells | about 50,000 (estimate) | 36,695 after synthesis, FIFO at 48 entries | 06 |
| Models against the block | within 10 ps at SS, TT, FF | within 1.2 ps at every corner | 06 |
| Abutted pair through the models | setup at SS, hold at FF | models: setup 528.3 ps, hold 78.3 ps on the chain; flat: setup 530.3 ps | 06 |
| DRC and LVS | no error beyond a stock block's | DRC 0 violations, LVS 0 opens and shorts | 06 |

## Closed items

- Specification, arithmetic, interface and review table (`doc/`), with a
  second review of the specification whose ten findings were fixed or
  stated as rules.
- Bit-exact reference model with its self-test (`make model`) and the
  vectors of eight cases (`tests/cases/`).
- Full-size RTL of every unit, frozen at `6a642aa`.
- Testbench of twelve runs written from the specification (all pass,
  8 s together), the pair bench, mutants (29 of 30, 20 of 20) and
  coverage (99.4% of lines, 98.5% of branches) in CI.
- Synthesis, floorplan, power grid, scan (seven `clk` chains of 1,556 or
  1,557 flops and one `ring_clk` chain of 594), placement, clock tree,
  routing, clock ECO, fill and GDS, all from `make signoff`.
- The project's own checks: scan shift through every chain and the
  four-state reset simulation on the RTL and every netlist, floorplan and
  routed-layout checks, insertion delay, views against the block, the
  abutted pair through the models and flat.
- Hand-off views from `make handoff`: GDS, abstract LEF leaving the chip's
  M7 tracks open, Liberty at SS, TT and FF, netlist, parasitics,
  constraints and the scan chain description.

## Open items

- Chain port register skew: +21.0 ps in run 06 against 10 ps; the ECO of
  `4426887` is checked only from the ECO stage on (run 06 record).
- The figures that pass through the SRAMs (their paths, power and IR drop)
  rest on the macros' typical-only views and are estimates. The fakeram
  macros have no layout, so DRC and LVS take them at their LEF pins.
- One drawn mutant of the sign-off's sample survives (29 of 30 caught): the
  reset term in a line-buffer capture gate's enable, which no sequence at
  the ports was found to show (run 04 record, survivor 10).
- The plan's M7 clock trunk was not built as such; the tree builder routes
  the trunk on the clock layers M4 to M7, and the root buffer stands at the
  clock pin (plan, Clock tree).
- The cell count is about 13,000 under the 50,000 estimate with the sizing
  parameter at the top of its range; no function was added to reach it
  (run 01).
- The chain pin-to-register budget of 250 ps is stated in the plan but not
  checked by a script; the abutted pair is timed through the models and
  flat instead.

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
about 16 minutes in a fresh clone.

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
