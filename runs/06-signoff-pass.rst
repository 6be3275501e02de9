Run 06: SIGNOFF PASS on the frozen RTL
======================================

A clean ``make signoff`` at commit ``c783a91``: the frozen RTL, the core
grid's M5 straps at 1.35 um, and the testbench with the tests that answer
run 04's surviving mutants.

The sign-off command passed every check::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 0.30129 % (at most 0.5), 2.11 mV at clkbuf_leaf_18_clk
            drop/VSS 0.248 % (at most 0.5), 1.74 mV at clkbuf_leaf_3_clk
    PASS  mutants      2 of 2 items passed
            all: 96.667 % (at least 85), 29 of 30 caught
            control: 100 % (at least 70), 20 of 20 caught
    PASS  coverage     lines 99.435 %, branches 98.457 %
    PASS  drc          0 violations
    PASS  lvs          0 opens, 0 shorts
    SIGNOFF PASS sulafat_comp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 06
   * - setup slack, func, SS
     - +76.0 ps
     - +36.8 ps
   * - hold slack, FF (func and shift)
     - +5.7 ps
     - +9.6 ps
   * - static IR drop, VDD / VSS (estimate)
     - 0.421% / 0.453%
     - 0.301% / 0.248%
   * - power, workload at TT (estimate)
     - 102.6 mW
     - 102.7 mW
   * - ``clk`` insertion, latest register at SS
     - 350.3 ps
     - 325.5 ps
   * - mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 29 of 30 / 20 of 20
   * - placed cells, utilization
     - 52,693, 54.0%
     - 51,733, 53.9%

The denser M5 straps took the drop from 0.614% (run 05) to 0.301%. They
also took routing room: the flow's own report gave +65.3 ps of setup for
the same tree on the previous grid (the trial of run 04's fix) and +30.8 ps
here, which the sign-off reads as +36.8 ps.

What failed
-----------

The project's clock check failed on the chain port registers::

    ok    clk insertion delay 325.5 ps at u_pixel_fifo.stored[3]$_DFF_P_/CLK (limit 350)
    ok    ring_clk insertion delay 207.5 ps (limit 350)
    FAIL  chain port registers within 10 ps of the mean arrival
          (worst +21.0 ps at u_blend.chain_out_valid$_DFF_P_/CLK)

The sign-off's own port skew bar for ASAP7 (5% of the period or 30 ps)
passed at 23.4 ps, but the plan's target is 10 ps. The clock ECO had put a
fixed BUFx4 ahead of ``clknet_leaf_31_clk``, which stood at -9.0 ps, and
moved it to +21.0 ps. The delay that one buffer adds ranges from 15 to
30 ps with the leaf's driver and load.

Fix
---

The ECO now tries seven buffer sizes at two places for each early leaf,
times each on the extracted block with the new short nets estimated from
placement (within 0.7 ps of the routed result), and keeps the choice
nearest the mean, only if every port register of the leaf stays within
8 ps (commit ``4426887``). Rerun from run 06's routed database through the
ECO and fill stages, the worst chain port register is +7.7 ps, setup
+30.8 ps and hold +10.0 ps in the flow's report, and ``make check_routed``
passes. The full sign-off has not been rerun on that database.
