Run 04: FIFO at 48 entries, bench passing, full sign-off
========================================================

A clean ``make signoff`` at commit ``2a4bec1`` (views scripts of
``06a7b82``), with ``PIXEL_FIFO_DEPTH`` at 48 and the testbench revised to
the ring framing of the interface specification.

Synthesis gave 36,695 cells. The floorplan, then still computed from the
synthesized area, grew to 70 groups of M7 tracks (215.040 by 301.056 um).

Sign-off
--------

Every check of the sign-off command passed on its own items. The verdict
was FAIL only because the pending rows of run 03 no longer had anything
under them::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    FAIL  bench        16 of 17 items passed
            fail pending/*: nothing fails under the pending row sulafat_comp:bench: remove the row
    FAIL  mutants      2 of 3 items passed
            all: 86.667 % (at least 85), 26 of 30 caught
            control: 95 % (at least 70), 19 of 20 caught
    FAIL  ir           2 of 3 items passed
            drop/VSS: 0.45329 % (at most 0.5), 3.17 mV at clkbuf_leaf_11_clk

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +76.0 ps
   * - hold slack, worst (shift, FF)
     - +5.7 ps
   * - power (workload, TT)
     - 102.6 mW, of which the macros 83.9 mW (estimate)
   * - static IR drop, VDD / VSS
     - 0.421% / 0.453% (estimate, limit 0.5%)
   * - coverage, lines / branches
     - 99.4% / 98.1%
   * - mutants, all / control
     - 26 of 30 / 19 of 20
   * - throughput (workload)
     - 0.999024 pixels per cycle

The views of the routed block passed their own checks: the three Liberty
models lie within 0.9 ps of the block at SS, TT and FF, and the abutted
pair meets setup at SS (chain 516.7 ps) and hold at FF (chain 78.7 ps)
through the models, and 521.4 ps and 80.1 ps timed flat.

What failed
-----------

The project's check of the routed clocks failed::

    FAIL  clk insertion delay 350.3 ps at u_row_refill.gen_queue[1].high[2]$_DFF_P_/CLK
          (375.9 ps with the late derate; mean 331.5, earliest 321.1; limit 350)
    FAIL  chain port registers within 10 ps of the mean arrival
          (worst +15.2 ps at u_blend.chain_out_valid$_DFF_P_/CLK)

Diagnosis: the first level of the tree was a BUFx8 driving a 280 um trunk
net (77.6 ps slew at its output), the trunk zigzagged from the pin to a
root buffer 110 um away in the west channel, and the clock ECO's fixed
BUFx4 pushed one chain port leaf from -12.2 ps to +15.2 ps. The refill's
clock gates were not the cause: swapping ICGx1 for larger gates made the
tree slower.

Fix: the tree is built from BUFx12f and BUFx16f only, and the root buffer
is moved beside the ``clk`` pin (commits ``45fa44a`` and ``e7833da``). On
the routed block the latest register moved from 350.3 to 297.9 ps, the
mean from 331.5 to 279.5 ps, and the worst chain port register from +15.2
to -7.4 ps, with setup +65.3 ps and hold +10.6 ps in the flow's own report.
The pending list was removed and the outline fixed for RTL freeze (run 05).

Survivors
---------

Four mutants of the draw survived (the bars allow for them) and one of the
control draw. Each gets a better test rather than a design change:
``register_crossing.sv:116`` (core reset seen by the ring),
``line_buffer.sv:122`` (reset in a capture gate's enable),
``reset_synchronizer.sv:16`` (the test-mode reset path),
``perspective.sv:68`` (one bit of a carry-save tree) and
``span_setup.sv:123`` (mesh reads on every step, which holds mesh writes
off longer).
