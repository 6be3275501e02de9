Run 02: first placement at 941 ps
=================================

Floorplan, power grid, scan swap, global placement, scan stitching and
placement with repair on the full RTL, with the FIFO at 32 entries, at
commit ``fac3c84`` and the flow scripts of ``67c15bf``.

The die is 211.968 by 296.755 um (69 groups of 48 M7 tracks wide, height
1.4 times the width). Standard cells of 5,966 um2, 799 um2 of expected scan
growth and 25,153 um2 of macros fill 51.8% of the core at the floorplan.

Placement met the clock with ideal clocks, 5% derates and the 10% derate on
the SRAMs::

    slack (ps)  from                                   to
      27.1      u_mesh_store.read_data_even[47]        scan_out[6]
      37.7      u_bilinear_filter.fx_first[2]          top[1][6]
      41.2      u_bilinear_filter.fx_first[2]          top[1][7]
      43.2      u_bilinear_filter.fy_third[2]          pixel[6]

WNS +27.1 ps, TNS 0, utilization 53% after repair, SLVT 2.6% of cells. The
worst functional paths are the filter's lerps (24 to 27 cells, arriving at
about 846 ps), and the worst of all is the end of scan chain 6 into its
520 ps output budget. The floorplan and scan check passed on the placed
DEF, and the stitched netlist was proved equal to the RTL.

Decision
--------

No RTL change was needed for placement timing, so the flow went on to the
clock tree and routing (run 03).
