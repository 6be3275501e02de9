Run 05: frozen RTL and the rebuilt clock tree
=============================================

A clean ``make signoff`` at commit ``6a642aa``: the RTL frozen with the FIFO
at 48 entries, the outline fixed at 215.040 by 301.056 um, and the clock
tree of run 04's fix.

The project's own checks all passed on the routed block::

    ok    clk insertion delay 297.9 ps at u_row_refill.gen_queue[1].address[4]$_DFF_P_/CLK
          (320.3 ps with the late derate; mean 279.5, earliest 266.8; limit 350)
    ok    ring_clk insertion delay 194.5 ps (209.4 ps with the late derate; limit 350)
    ok    chain port registers within 10 ps of the mean arrival
          (worst -7.4 ps at u_blend.chain_in_ready$_DFF_P_/CLK)
    ok    core chains balanced within 10% [1556, 1557, 1556, 1557, 1556, 1557, 1557]
    ok    SLVT 1303 of 52211 cells (2.5%, 28% allowed)
    ok    starting utilization 51.3% of the core (52% planned)

The sign-off passed lock, size, placement, design, structure, grid, equiv,
parasitics, electrical, slack (36 of 36), corners, lvs, crossings,
constrained, clocks, exceptions, sdc, power, rtl, bench, routing, coverage,
macros and gatesim, and failed the static drop::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.61229 % (at most 0.5), 4.29 mV at clkbuf_leaf_2_clk (143.478, 179.55)
            fail drop/VSS: 0.614 % (at most 0.5), 4.3 mV at clkbuf_leaf_4_clk (71.658, 139.32)

The run was stopped at that point, before mutants, drc, goals and record had
finished, so that the fix could be rebuilt at once. Those checks were not
judged in this run.

Diagnosis
---------

Run 04 had dropped 0.421% and 0.453% on the same grid. The new tree uses
BUFx12f and BUFx16f only, and the worst points now sit at single clock
buffers in the two channels. A map of the drop on a 20 um grid, read from
the sign-off's ``ir/VDD.voltage.csv``, shows 1 to 1.5 mV over most of the
logic and isolated spots of 3.1 to 4.3 mV at ``clkbuf_leaf_2_clk``,
``clkbuf_4_1__f_clk`` and their neighbours. The largest currents of the
grid run from M7 through M6 and M5 (0.34, 0.23 and 0.16 mA on single
segments), and the cells reach M5 only through the via stacks where the
M5 straps cross their rails, every 2.7 um in the core grid against 1.35 um
over the macros.

Fix
---

The core grid's M5 straps go to a pitch of 1.35 um, as over the macros
(commit ``4b92d94``), so each cell has twice the via stacks to its rails at
half the distance. Run 06 rebuilds the block with it.
