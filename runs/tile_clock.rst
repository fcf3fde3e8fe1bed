=====================================
The tile's own clock tree
=====================================

The plan gives the tile 260 ps of insertion and 60 ps of skew inside it.
Flat timing of the routed levels (commit 7aec848 with the tile of commit
005a29d) put the tile's own tree at 196 to 308 ps from its pin, a spread
of 105 ps. This record reads why, at global route, where the question can
be settled in minutes.

What the tree builder sees and what the route gives
===================================================

The tile's tree is built by the tree builder on placement parasitics, with
clock wires estimated on M5. At global route, with the same tree, the
arrivals at the tile's 7,053 register clock pins spread more than twice as
wide. Arrivals at the slow corner from ``core_clk``, with the driving cell
of the tile's constraints (build of commit b2c1eb6, cts and grt stages;
the global-route figures from a session that loads the stage's tree and
routes it with the stage's layer settings):

==================================  ===============  ===============  ==========
parasitics                          earliest         latest           spread
==================================  ===============  ===============  ==========
placement (tree builder's view)     240.6 ps         304.2 ps         63.6 ps
global route                        274.9 ps         427.4 ps         152.5 ps
global route, 1st to 99th pctile    281.4 ps         400.8 ps         119.4 ps
==================================  ===============  ===============  ==========

The latest registers are the window's ``slot_edges``; the earliest are
ungated registers of the clipper. The latest path, read at global route::

    delaybuf_13_core_clk (BUFx12)          156.9 ps, its net 40 fF, slew 200 ps at the loads
    clkbuf_leaf_8_core_clk (BUFx8)         285.1 ps
    u_window/_7108_ (ICGx1_ASAP7_75t_R)    322.9 ps
    clkbuf_0_u_window/_4760_ (BUFx12)      363.6 ps, its net 37 fF, slew 154 ps at the loads
    clkbuf_3_5__f_u_window/_4760_          472.1 ps
    slot_edges[501] clock pin              474.7 ps

Each window slot has one clock gate for 77 registers (one enable each),
and those registers lie across most of the tile. Below each gate the tree
builder makes a subtree whose first net, from the gate's first buffer to
eight cluster buffers, has 23 to 25 fF of wire at the placement estimate
and 25 to 49 fF at global route (M4 and M5 guides of 100 to 230 um). The
40 heaviest clock nets at global route are 32 of these window subtree
roots; the other eight are the tree builder's delay buffer net above
them, a ``core_clk`` branch net, and subtree roots and leaves of the
clipper and the control points. The global router also dropped the
tree's non-default rule on several of them to relieve congestion
(GRT-0273). The gate that drives each subtree is the kit's weakest
(ICGx1, RVT), behind a BUFx8 leaf.

Stronger clock gates
====================

One change was tried at the tree and global route: every clock gate of
the tile swapped from ``ICGx1_ASAP7_75t_R`` to ``ICGx2_ASAP7_75t_L`` (152
gates) before the tree is built, as the top's SRAM and tile gates
already are. Same placement, same settings otherwise:

==================================  ===============  ===============
figure                              ICGx1, RVT       ICGx2, LVT
==================================  ===============  ===============
arrivals, placement estimate        240.6 to 304.2   228.7 to 283.4
arrivals, global route              274.9 to 427.4   243.9 to 322.6
spread, global route                152.5 ps         78.6 ps
spread, 1st to 99th pctile          119.4 ps         65.6 ps
hold buffers, tree and route        991 + 585        880 + 165
setup at global route               +11.4 ps         +10.1 ps
hold at global route (fast)         -7.6 ps          +13.5 ps
cells at global route               33,410           32,818
==================================  ===============  ===============

The stronger gate halves the spread at global route and takes 105 ps off
the latest arrival, with fewer cells. It does not yet bring the spread
within 60 ps: the window's subtrees still span most of the tile, which
wants the gates cloned by region or the window's registers kept near
their gate.

This tile build keeps the ICGx1 gates. Its detailed route had been
running for an hour when the result came in, and the tile that this
build signs off has to rebuild from the committed flow. The change goes
into the next tile build, with its routed flat figures.

Stronger gates in a full tile build
===================================

The swap was then put into the tile's tree stage (every ``ICGx1_ASAP7_75t_R``
to ``ICGx2_ASAP7_75t_L`` ahead of the tree builder) and the tile was built
again from the committed scan stage, on a branch of commit 706bc23. This
build is not the signed tile and its flow change is not committed yet,
because the tile's ECO, views, sign-off and the top on its views did not
run in the same session.

==================================  ===============  ===============
figure, global route, slow corner   signed tile      ICGx2 build
==================================  ===============  ===============
earliest register                   274.9 ps         250.0 ps
latest register                     427.4 ps         316.5 ps
spread                              152.5 ps         66.5 ps
spread, 1st to 99th pctile          119.4 ps         42.5 ps
setup at global route               +11.4 ps         +9.2 ps
hold at global route (fast)         -7.6 ps          +13.6 ps
cells at global route               33,410           32,796
==================================  ===============  ===============

The latest registers are still window slots (``slot_edges[1358]`` to
``[1367]`` at 316 ps), one subtree of one gate. The detailed route on 12
threads ended with no fault after eight passes (12,518, 1,838, 1,436, 59,
21, 9, 9 and 0) in 2 hours 13 minutes, about the time of the signed
tile's route. Flat timing of this tile inside a top was not measured.

The signed ICGx2 tile
=====================

The swap is now in the committed flow (commit 55ede64). The tile's
layout through detailed route is the build above: its stage keys match
the committed flow, so the stage runner took it as up to date, and the
stages after it ran on main (``make eco-tile gds-tile tile-views``). The
ECO stage found nothing to repair (setup +35.1 ps, hold +10.8 ps on the
flow's extraction, no pin over the slew or capacitance limit).

Clock-tree path arcs of the tile's Liberty views, read from the files:

==========  ======================  ======================
corner      signed tile (9ca369c)   ICGx2 tile (55ede64)
==========  ======================  ======================
slow        196.4 to 307.5 ps       185.4 to 266.8 ps
typical     147.2 to 244.5 ps       140.4 to 198.6 ps
fast        119.5 to 208.6 ps       113.7 to 162.1 ps
==========  ======================  ======================

``signoff run signoff/sce_tile.toml --record`` on this layout gave SIGNOFF
PASS with 27 checks (figures in runs/signoff.csv):

==================================  ===============  ===============
figure, sign-off                    signed tile      ICGx2 tile
==================================  ===============  ===============
clock skew, slow                    96.2 ps          48.6 ps
mean clock arrival, slow            259.1 ps         234.5 ps
clock-pin slew                      50.9 ps          49.5 ps
setup, slow                         +32.8 ps         +35.1 ps
hold, fast                          +11.5 ps         +13.4 ps
power, busy window                  2.238 mW         2.249 mW
clock power                         1.218 mW         1.230 mW
cells after the ECO                 33,410           32,796
==================================  ===============  ===============

``make check-utilization`` on the ECO layout gives 58.6% (59.0% on the
signed tile of 9ca369c), within a point of the plan's 58%.

The tile's skew is now within its 60 ps share and its mean arrival
within the 260 ps share; the latest arc of the slow view (266.8 ps) is
6.8 ps over the share.
