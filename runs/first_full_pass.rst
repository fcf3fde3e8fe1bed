=====================================
First pass to GDS: scan, trees, route
=====================================

Both levels went from their placed databases through scan stitching, the
clock trees, global and detailed routing, fill and GDS in this pass, with
the flow stages in ``flow/lib`` (``scan.tcl``, ``cts.tcl``, ``route.tcl``,
``gds.tcl``). Each run below decided something. Figures are at the slow
corner for setup and the fast corner for hold, with placement or global
route parasitics as the stage gives them, and the top's figures rest on the
typical-only SRAM views, so they are estimates.

Scan chains ordered by leaf clock net
=====================================

The tile's four chains were first stitched by location alone, a sweep of
3 um columns through four bands of 1,763 flops. After the tree, 3,672
endpoints failed hold and repair added 4,943 buffers, nearly all on the
``QN`` to ``SI`` hops, because neighbouring flops hang on different leaf
nets up to 111 ps apart. The chains are now put in order again once the
tree is built, leaf net by leaf net, and hold needs repair only where a
chain passes from one leaf net to the next (about 250 to 400 a chain).

==============================  ==========  ==========
tile after the tree              by place    by leaf
==============================  ==========  ==========
hold endpoints failing           3,672       462
hold buffers                     4,943       779
cells                            36,811      32,638
utilization                      65.0%       61.5%
setup WNS                        +31.7 ps    +41.6 ps
==============================  ==========  ==========

Detailed routing of the tile on M2 to M5
========================================

With the stock adjustment of 0.25 on every layer the global route used
M2 at 58% and M5 at 6%, and the detailed router ended its first pass after
38 minutes with 17,929 faults, most of them on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Short                0   1531     84   1007     26    431     14     18
    eolKeepOut           0   4284      0    856      0    743      0     48

The run was stopped. Adjustments of 0.5, 0.45, 0.3 and 0.2 on M2 to M5,
and a placement density of 0.60 instead of 0.64, moved wiring up (M4 51%,
M5 22% of the remaining tracks, no overflow), and the first pass then had
about 6,800 faults at 80%.

The clock of the top
====================

The first top tree ran with the tiles' views from placement, whose
``core_clk`` pin carried 329.5 fF of unbuffered flop load. The tree builder
then padded every top path to the tiles' insertion with 1,342 delay
buffers, and latencies reached 2.7 to 3.8 ns. With views from the routed
tile the pin is 7.9 fF.

The tile gates now take an early branch from the root net and the tree
builder ignores the tiles' insertion. Behind a chain of nine delay buffers
the top's registers were 490 ps later than the tiles' (1,008 ps at a leaf
of the job feeder), because the top's own tree of 643 sinks along the
655 um spine is already four levels deep. One buffer at the centre of the
late loads replaced the chain.

The top's worst setup path was then ``fabric_rst_n`` to ``m_axis_tvalid``
(-605 ps): the reset's assertion crossed the die from the west pin to the
east port within the port's own 1,000 ps budget. Only the synchronizers'
release is now timed (their clear-to-output arcs are disabled in the func
SDC). The path stays in the flow's own reports at about -580 ps, because
the flow leaves ``scan_mode`` free and the reset bypass of scan mode is
then live; sign-off holds ``scan_mode`` at 0 in func.

Clock gates in shift
====================

The shift simulation failed every chain at both levels. The clock gates
that Yosys infers from flop enables had their ``SE`` tied low, so with
``scan_mode`` high 152 gates of the tile and 122 of the top's 136 stayed
shut. The floorplan stage now puts every gate's ``SE`` on ``scan_mode`` and
removes the ties. This rebuilt both levels from the floorplan.

Clock wires
===========

With the clock allowed on M3, one leaf net under a gate of the window took
206 ps at the fast corner after global route (58.5 fF on its driver), and
hold failed by 72 ps on the scan path that it captured. The clock now keeps
to M4 and up at both levels, but that did not cure it: the next global
route failed hold by 101 ps on the same kind of path (a ``slot_edges`` scan
hop in the window, capture clock at 321 ps against 147 ps at launch), and
repair after global route added only two buffers and stopped with
RSZ-0064. The window's gated registers span most of the tile's width, so
the subtrees below its gates carry long wires. The rebuild below, with a
new placement, came to -8.0 ps at global route, and the miss stays open
for gates split by location or an ECO on the routed tile.

Fill
====

Both detailed routes of the tile started with decap and filler cells in
every gap, as the first flow placed them before routing. The kit's decaps
block M1 inside the cell, and the second route's first pass again took 38
minutes and left 14,606 faults::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Recheck             24   2543      0   1874      0    733      0    185
    eolKeepOut           0   3168      0    363      0    739      0     81

Fill now follows detailed routing and uses fillers only, which carry
nothing but the rails. The next route, with fill after it, went at the same
pace (5,733 faults at 70% of its first pass, 60% after 16 minutes) and was
stopped for the rebuild below, so fill was not the cause. The top's route
of this pass still had decaps in place.

Scan outputs in func
====================

An early sign-off of the top on its global route failed ``sdc``: the
scan outputs had a func bound of 5,000 ps, and the locked limit allows no
``set_max_delay`` over 1,000 ps. A tile's last chain flop reaches the
top's west edge only through the vote, about 1,500 ps away. Every chain
now leaves its level through an AND with ``scan_en``, so ``scan_out`` is
low outside shift as the RTL drives it. The tiles' views keep their
``scan_out`` arcs for shift, so the func SDC cuts the paths to the top's
``scan_out[3:0]`` and ``scan_mismatch``, and the testbench asserts both low
whenever ``scan_en`` is low. ``signoff run --early`` then passed ``sdc``,
``constrained`` and ``exceptions`` on both levels' global-route databases.

Where the pass stopped
======================

Both levels were rebuilt from the floorplan with the gates' test enable and
the scan output gates (commit dcd1e4f). The top ran against the tile's
views from the first tile's global route.

==============================  ============  ============
stage                           tile          top
==============================  ============  ============
cells placed                    30,310        17,615
hold endpoints after the tree   538           2,473
hold buffers after the tree     970           4,912
cells after the tree            32,660        23,795
setup WNS at global route       +1.4 ps       -32.5 ps
hold WNS at global route        -8.0 ps       +19.9 ps
overflow at global route        0             0
utilization                     61.8%         60.7%
==============================  ============  ============

The tile's tree has 207 to 304 ps of insertion (97 ps of skew) at the slow
corner with the late derate and placement parasitics, against its share of
260 and 60 ps. The top's core_clk tree reaches the tile pins at 171 to
461 ps, and its fabric_clk tree has 265 ps of skew. The top's three
failing setup endpoints start at the background read-bank register. The
flow's own -462 ps path through the reset bypass is the one described
above, which sign-off does not time in func. In ``runs.csv`` the top's WNS
is that path's; its core_clk group is at -32.5 ps.

Detailed routing did not finish in the time left, so there is no GDS and
no full sign-off run. Nothing of ``make signoff``, the tile's routed views,
flat timing, the IR split, the power ratios or the SRAM report at 330 ps
from routed parasitics was run. The scan shift simulation ran on the
global-route netlists of both levels (below).
