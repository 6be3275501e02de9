Run 10: clock tree and hold recovery trials
===========================================

Trial layouts of release 1.0.1's netlist, each from synthesis or from the
placed database to the filled block, at 4 to 8 threads, with the clock
check of ``make check_routed`` on the flow's extraction. The sign-off
command ran ``--only power,slack`` on the trials marked so, which gives
the workload's power at TT and the worst setup at SS and hold at FF on
its own extraction. None of these builds is a release build, and the
RTL did not change. Release 1.0.1 (run 09) is the reference.

The clock figures are the nominal arrival at SS at the latest register or
SRAM clock pin, the same with the late derate, and the skew, the latest
less the earliest sink, SRAM clock pins included. The power columns are
the clock tree buffers and the standard cells, by ``scripts/power_parts.py``
or the same grouping of the sign-off's per-instance table. Hold buffers
are counted on the routed netlist by ``scripts/hold_buffers.py``.

Trials A to D and V1 to V8 ran with a fault in the first version of the
scan restitch, which left the scan output buffers of eight chains on the
old last flops and, where those buffers also fed logic, broke it. The
sign-off's workload failed on trial C's netlist for it, so these trials
have no power figure. The fault was mended before trial E1, whose netlist
the sign-off proved equal to the synthesized one. The clock and hold
figures of A to D rest on the same trees and are quoted as such.

Decisions
---------

.. list-table::
   :header-rows: 1
   :widths: 22 30 9 9 7 9 9 9 8 8

   * - Trial
     - Change
     - Insertion (ps)
     - Late (ps)
     - Skew (ps)
     - Tree power (mW)
     - Cells power (mW)
     - Hold buffers
     - Setup (ps)
     - Hold (ps)
   * - run 09
     - release 1.0.1
     - 335.8
     - 361.4
     - 42.1
     - 4.03
     - 19.40
     - 13,971
     - +40.7
     - +10.1
   * - A
     - scan chains stitched again by clock leaf after the tree
     - 339.9
     -
     - 46.6
     -
     -
     - 6,278
     - +33.0 flow
     - +10.1 flow
   * - B
     - A, and the kit's hold cells free for hold repair
     - 339.1
     -
     -
     -
     -
     - 5,173
     - +21.7 flow
     - +10.1 flow
   * - C
     - B, with an SLVT tree
     - 267.7
     - 289.2
     - 42.7
     -
     -
     - 3,937
     - +26.6 flow
     - +12.5 flow
   * - D
     - C, hold margins 0 ps on estimates and 3 ps on extracted wires
     - 267.9
     - 289.4
     - 42.8
     -
     -
     - 3,279
     - +34.2 flow
     - +5.5 flow
   * - V6
     - C, slew aim 60 ps in place of 75 ps
     - 289.0
     - 311.7
     - 27.8
     -
     -
     - 6,417
     - +24.7 flow
     - +12.7 flow
   * - E1
     - D and V6, wide clock gates copied by 60 um region
     - 252.6
     - 274.4
     - 24.1
     - 4.06
     - 18.44
     - 3,357
     - +49.1
     - +6.0
   * - E5
     - E1 with an LVT tree
     - 292.3
     - 317.0
     - 24.0
     - 3.78
     - 18.06
     - 2,788
     - +45.7
     - +4.0
   * - E12
     - E5, leaves resized to the smallest buffer that keeps 60 ps and
       stays 2 ps clear of the latest sink
     - 297.0
     - 320.6
     - 26.9
     - 3.19
     - 17.49
     - 2,617
     - +32.8
     - +4.0
   * - E17
     - E12 with an 8 ps clearance, setup margin 25 ps on extracted
       wires, and a routed ECO that puts the fastest fitting buffer ahead
       of every leaf more than 21 ps before the latest sink
     - 295.4
     - 320.9
     - 22.9
     - 3.76
     - 18.09
     - 2,799
     - +38.2
     - +9.6
   * - E18
     - E17 with the smallest fitting buffer in the ECO
     - 295.7
     - 320.9
     - 23.2
     -
     - 17.85
     - 2,907
     - +38.2
     - +9.6
   * - E19
     - E18, the ECO first makes an early leaf's own driver smaller
     - 296.1
     - 320.9
     - 23.7
     - 3.16
     - 17.49
     - 2,828
     - +38.1
     - +9.6
   * - E20
     - E19, every buffer of the tree resized as the leaves are, leaves
       first
     - 294.7
     - 319.1
     - 25.2
     -
     -
     -
     -
     -
   * - E21
     - E20 with the ECO's window at 19 ps in place of 21 ps
     - 295.3
     - 319.7
     - 22.9
     - 3.08
     - 17.41
     - 2,602
     - +34.5
     - +6.2

"flow" marks the flow's own figure after fill, where the sign-off did
not run. In E17 the tree's power includes the 83 ECO buffers (0.83 mW),
which took over the leaves' switching from the leaf drivers.

What each step gained
---------------------

Scan order (A). Stitched by location before the tree, 5,292 of the 6,148
scan hops between clock leaves carried one to three hold buffers, 8,743
in all (run 09). Taken again from the latest leaf to the earliest in
3 ps bands, each hop either stays in its leaf or goes to one clocked no
later than 3 ps after it, and 464 hold buffers were left ahead of scan
inputs. The chains keep their lengths within one flop.

Hold cells and margins (B, D). The kit's hold cells (``HB1xp67`` to
``HB4xp67``) give the 50 ps that an SRAM input asks at FF in fewer cells
than ``BUFx2`` and ``BUFx4``; they are freed for hold repair alone. The
margins come from timing the same endpoints at each stage and on the
sign-off's extraction of the final block (trial E1): the placement
estimate read hold a median 11 ps below the sign-off on the endpoints it
repaired, and the flow's extraction of the routed block read it at most
4.25 ps above the sign-off, on 8,865 endpoints within 20 ps. Hold is
therefore repaired without margin on estimates and with 4 ps on extracted
wires. The sign-off's hold at FF stayed between +4.0 and +9.6 ps.

SLVT against LVT (C, E5). An SLVT tree took 70 ps off the latency and
shrank every branch difference in proportion. Once the gate copies had
brought the skew within target, the LVT tree of E5 met 315 ps with
23 ps to spare and cost 0.28 mW less in its buffers than the SLVT tree of
E1, so the release tree is LVT.

Slew aim and gate copies (V6, E1). At a 75 ps aim the builder's levels
differed by up to 15 ps and the routed skew was 42.7 ps. At 60 ps it was
27.8 ps (V6), with 100 more buffers. The latest registers were then those
of the row refill's gates, each with 128 to 268 registers over about
120 x 140 um and four levels below the gate. Copying each gate whose
registers span more than 60 um, one copy among the registers of each
part, cut the tree to 496 buffers and the skew to 24.1 ps (E1).

Leaf sizes (E12). The builder's leaves are all ``BUFx12f``, and the
leaves held 2.8 of the tree's 3.8 mW (E5). Resizing each to the smallest
buffer that keeps 60 ps of slew at its sinks took the tree to 3.19 mW and
the standard cells to 17.49 mW, but left the routed skew at 26.9 ps.

Routed leaf ECO (E17 to E19). Routing spread the sinks 3 to 6 ps beyond
the builder's estimate. The clock ECO now lifts every leaf more than
21 ps before the latest sink, never moving the latest. With the fastest
fitting buffer the skew was 22.9 ps but the 83 buffers cost 0.83 mW
(E17); the smallest fitting buffer cost less (E18); making the early
leaf's own driver smaller does the same and saves power (E19, 83 drivers
resized, 2 buffers), which brought the standard cells to 17.49 mW, 6 uW
under the target.

Upper tree buffers (E20, E21). Many buffers above the leaves feed a few
others over a short wire. Resizing every tree buffer, leaves first, made
418 of them smaller. The routing of the ECO's changes and the hold repair
after them moved sinks by up to 3 ps, which took the skew to 25.2 ps with
the ECO's window at 21 ps (E20). At 19 ps the skew is 22.9 ps and the
standard cells take 17.41 mW (E21). E21's sources are those of release
1.1 but one, and a clean build of them at 8 threads gave the same clock
figures and hold buffer count as E21 (2,602).

Clock slew. The first ``make signoff`` of these sources failed the
sign-off's clock check: 33 register clock pins read up to 66.7 ps at TT
against 60 ps, behind leaf drivers that the ECO had made ``BUFx4``. The
flow's checks had looked at arrival alone, and the same pins read
93.0 ps at SS, 1.39 times the TT figure. The ECO now takes no change that
brings a sink past 78 ps at SS. On the clean build of the mended sources
it made 94 drivers smaller and put in 5 buffers, the skew read 20.8 ps
and the insertion 293.2 ps, and the sign-off's clock, slack and power
checks passed (16 of 16, 36 of 36, 101.35 mW).

Tries that were not kept
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Trial
     - Result
   * - V1, ``-no_timing``
     - skew 47.8 ps, latency 294.3 ps
   * - V2, ``-max_skew 10``
     - the same tree as at 20 ps: the builder kept 41 ps back for
       routing either way
   * - V3, the routed tree evened out again by the router's own command
     - skew 42.7 to 39.5 ps
   * - V4, the builder's own copies of every gate
     - 432 copies, estimated latency 307 to 337 ps, and the clock ECO
       failed on a renamed leaf
   * - V5, ``-max_skew 55``
     - skew 61.9 ps
   * - V8, slew aim 50 ps
     - skew 33.9 ps, 690 buffers
   * - E3, slew aim 75 ps with gate copies (SLVT)
     - skew 20.4 ps with 490 buffers, but the tree took 4.25 mW
   * - E4, ``BUFx6f`` as the builder's leaf cell
     - 800 buffers, skew 32.5 ps
   * - E8, clusters of up to 48 sinks
     - skew 34.4 ps, 661 buffers
   * - E9, power recovery at the tree stage
     - the repair took itself back (no area saved)
   * - E10, ``BUFx6f`` and ``BUFx8`` in the builder's list
     - mostly ``BUFx12f`` still, latency 311.8 ps, skew 25.8 ps
   * - E13, leaves resized on the routed block toward the middle
     - skew 30.6 ps: the latest sinks stood under ``BUFx16f`` drivers
       at the top of the list
   * - E15, gate copies on a 40 um grid
     - 48 copies, skew 38.6 ps
   * - power recovery on extracted wires (E6, E7)
     - no change: the flow's setup slack was under the 1% of the period
       above the margin that the command asks before it recovers
