Run 07: SIGNOFF PASS with the review cases fixed
================================================

A clean ``SIGNOFF_FLAGS=--record make signoff`` at commit ``3a74ea8``. The
RTL changed for three cases of a second reading of the plan (see the review
table): the block pulses ``row_restart`` for the row source and holds
``row_tready`` low for 8 edges after it, clears ``sof`` on the upstream
pixels it holds at a frame start, and holds the core end of the clock
crossing in reset until the ring side has answered a core reset. The bench
gained five tests for the cases, which share runs with the old tests to
stay within the sign-off's twelve runs. The layout stages now hold the
chain port paths to the plan's 250 ps inside the block; the reports and
the sign-off keep the 330 ps of the specification.

The sign-off command passed every check::

    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 0.33414 % (at most 0.5), 2.34 mV at clkbuf_leaf_1_clk
            drop/VSS 0.29929 % (at most 0.5), 2.1 mV at clkbuf_leaf_0_clk
    PASS  mutants      2 of 2 items passed
            all: 96.667 % (at least 85), 29 of 30 caught
            control: 100 % (at least 70), 20 of 20 caught
    PASS  coverage     lines 99.459 %, branches 98.615 %
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS sulafat_comp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks of the routed block passed as well::

    ok    clk insertion delay 297.7 ps (322.5 ps with the late derate; limit 350)
    ok    ring_clk insertion delay 185.6 ps (limit 350)
    ok    chain port registers within 10 ps of the mean arrival (worst -7.4 ps)
    ok    chain input paths within 250 ps inside the block (worst 231.5 ps)
    ok    chain output paths within 250 ps inside the block (worst 190.9 ps)
    PASS model ports SS: 482 slacks compared, largest difference -6.39 ps, limit 10 ps
    PASS pair flat setup SS: worst slack chain 568.9 ps, ready 541.9 ps
    PASS pair flat hold FF: worst slack chain 69.5 ps, ready 86.9 ps

The scan shift through all eight chains and the four-state reset
simulation passed on the RTL and on every netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - cells after synthesis
     - 36,695
     - 36,781
   * - setup slack, func, SS
     - +36.8 ps
     - +38.4 ps
   * - hold slack, FF (func and shift)
     - +9.6 ps
     - +5.3 ps
   * - static IR drop, VDD / VSS (estimate)
     - 0.301% / 0.248%
     - 0.334% / 0.299%
   * - power, workload at TT (estimate)
     - 102.7 mW
     - 103.0 mW
   * - chain port registers from the mean arrival
     - +21.0 ps
     - -7.4 ps
   * - chain paths inside the block, in / out
     - 256.2 / not checked
     - 231.5 / 190.9 ps
   * - placed cells, utilization
     - 51,733, 53.9%
     - 52,934, 54.0%

Chain port paths
----------------

The new part of ``scripts/check_clocks.tcl`` derives each chain path's
share inside the block from its setup slack (583 ps less the slack). On run
06's routed database it failed at 256.2 ps, and on the first layout of this
RTL at 289.9 ps in and 265.7 ps out. The input path ran from
``chain_out_ready`` through the input buffer, a hold buffer and an OR3x1
to the enable of the output register's clock gate, which sits about 110 ps
ahead of the mean arrival and needs 46 ps of setup; the output path
inverted ``chain_in_ready`` through a fanout of four and two rebuffering
inverters. With the layout constraints at 941 - 28 - 250 = 663 ps outside,
repair took both paths under the budget and setup at finish stayed at
+30.8 ps in the flow's report.

What was not checked
--------------------

Hold at FF fell from +9.6 to +5.3 ps. Inside a chip top, timed flat, a
block's internal hold paths can read 4 to 6 ps worse than alone, and the
pair check times only the paths between the two instances, so the block's
internal hold margin at a top is not shown. The DRC deck ran on 137 of the die's
682 windows, as the sign-off draws them. The figures through the SRAMs
remain estimates on their typical-only views.
