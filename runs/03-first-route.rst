Run 03: first clock tree, routing and sign-off
==============================================

A clean ``make signoff`` at commit ``5f633f8``, FIFO at 32 entries: the
block was rebuilt from synthesis to GDS, and the sign-off command ran every
check in both modes at SS, TT and FF.

Stages
------

Setup is at SS and hold at FF. Up to global routing the figures rest on
placement estimates, and after it on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold (ps)
     - Other
   * - placement
     - +19.5 / 0
     -
     - 32,320 um2 of cells, 53%
   * - clock tree
     - +16.3 / 0
     - +8.0
     - estimated insertion 342 to 363 ps, which routing brings down
   * - global route
     - +70.4 / 0
     - +8.7
     - overflow 0, worst tile 112%, 0.8% of the die over 100%
   * - detailed route
     - +78.2 / 0
     - +5.4
     - router DRC 0
   * - clock ECO and fill
     - +78.0 / 0
     - +10.9
     - 33,504 um2, 55%, DRC 0
   * - sign-off
     - +84.4 / 0
     - +8.3
     - 51,091 placed cells, utilization 55.07%, wire 420 mm

The SRAM paths rest on the macros' typical-only views with a 10% derate,
so their figures are estimates.

Sign-off
--------

::

    PASS lock, placement, size, structure, grid, design, crossings, equiv, parasitics,
         electrical, slack (36/36), corners, lvs, macros, rtl, routing, exceptions,
         clocks, constrained, sdc, drc (0 violations, 82,611 stock markers)
    FAIL bench: BENCH ERROR workload: edge 2855: STATUS bit 5 is 1 after loading
         the mesh of workload, expected 0 (STATUS 0x020)
    SIGNOFF FAIL sulafat_comp (not signed off): 21 passed; failed: bench, coverage,
         mutants, gatesim, power, ir, goals, record

Every layout and timing check passed. The bench failed because the
testbench sent mesh packets back to back with gaps inside packets, which
the revised ring framing of the interface specification no longer allows;
the block dropped the second packet (MESH_DROPPED), as specified. Coverage,
mutants, gate-level simulation, power, IR drop and the throughput goal all
rest on the bench and could not be judged.

The project's own checks passed: ``clk`` insertion delay 331.7 ps at SS
(356.5 ps with the late derate applied) against 350 ps, ``ring_clk`` 194.5
ps, chain port registers within 8.6 ps of the mean, 69 of 69 free M7 track
groups clean, SLVT 1.5% of cells, and the scan shift and four-state reset
simulations on every netlist.

Diagnosis and fixes
-------------------

- The testbench now sends packets on consecutive cycles with idle cycles
  between them and 8 after each mesh packet, and tests a short packet and a
  ring reset in mid-packet (commit ``e624cab``). All twelve runs pass.
- The SRAM clock pins were first disconnected before the tree and hung on
  its leaves afterwards, as the plan suggests. The SRAMs then came about
  40 ps after the latest register and skew rose from 35 to 59 ps, so they
  stay ordinary sinks of the register tree.
- The macros lay off the M4 track grid, and the router reached none of
  their 4,718 pins until the floorplan moved each down by up to 36 nm.
- ``ring_rst_n`` missed hold into its synchronizer by 31 ps in shift mode,
  mended by a hold repair under the shift constraints.
