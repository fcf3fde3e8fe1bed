=====================================
Clock distribution of the top
=====================================

The first routed top missed the clock limits by a wide margin. Flat timing
gave 770.6 ps of insertion to the latest tile flop against the cap of
595 ps, and 312.2 ps of skew across the tiles against 100 ps. The top's
tree needed 4,912 hold buffers after it was built, and sign-off failed its
clocks check on the ``fabric_clk`` port registers and on the clock slew at
the reset synchronizers.

Cause
=====

The eight tile gates (``g_tile_gate[k].u_gate.u_clock_gate.u_icg``, ICGx1)
were placed by the placer next to their enable logic, near the middle of
the spine, and each drove the wire to its tile's clock pin alone. Tile 0's
gate sat 212 um from its pin. The flat path to a tile 0 flop shows it::

    199.1  323.5 ^ g_tile_gate[0].u_gate.u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    148.7  472.2 ^ u_tile_0/clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)

At the placed top the tile 0 pin saw 440 ps of slew, and the tile's own
root buffer took 149 ps on that edge. The pin arrivals then depended on
where each gate happened to land, which gave the spread across tiles.

Fix
===

The top's clock is now built from the floorplan, as the plan's clocking
section describes:

* Each tile gate is an LVT ICGx2 fixed in the first row beside its tile's
  pin before global placement (flow/sce/place.tcl).
* The gates come off ``core_clk`` while the tree builder makes the top's
  own trees, and hang on a hand-built H-tree afterwards: a BUFx12 at the
  pin, a root for each half at the centre, a branch buffer between two
  columns and a column buffer feeding the north and south gate
  (flow/sce/cts.tcl, flow/sce/clock.tcl).
* The top's own core_clk flops are aimed at the tile pin plus the middle
  of the tile's own insertion, read from the clock-tree path arcs of the
  tile's slow view, with delay buffers on the earlier side.
* The SRAM wrappers' gates are LVT ICGx2 too. With ICGx1 the SRAM clock pin
  was the latest sink, and the tree builder padded every other branch up
  to it with 64 delay buffers. It now inserts 32.

Two trunk layouts were tried before this one. A single root driving both
halves took 146 ps on that stage, and a repeater in the middle of each half
added a stage of 60 ps, which put the tile pins at 345 ps at global route.
Twice the width and spacing on the trunk would lower its resistance, but
neither the placed nor the global-route estimate sees the width, so the
top's tree would be balanced against a trunk that is faster than the
flow thinks. It was left out.

Results
=======

Placed estimate and global route of the top at the slow corner (runs
top_cts_trunk and top_grt_trunk, commit be75586), against the first routed
top and its flat timing (runs top_route_tile_core55_interim_views and
flat timing of commit c35c532):

==========================================  ================  ==================
figure                                       before            after
==========================================  ================  ==================
tile pin arrival at slow, over the 8 tiles   (not read)        309 to 334 ps
tile pin slew, worst, after the tree         440 ps (tile 0)   22 ps
latest tile flop with the 5% derate          770.6 ps (flat)   586 ps (estimate)
top core_clk flops, mean arrival             (not read)        500 ps
hold buffers after the tree                  4,912             2,228
==========================================  ================  ==================

The "after" figures come from the global route with the tile's view for
the tile's own tree, so they are estimates until the routed top is timed
flat.

The west half of the trunk reaches its pins 25 ps after the east half at
global route, where every pin was within 2 ps in the placed estimate. The
cause has not been read. The tile's own skew (97 ps at its sign-off, 78 ps
in its view) is unchanged by this work and stays over its share of 60 ps,
so the skew across the tiles is bounded by it.

The flow's own worst setup slack after the tree, -596.3 ps, is a path from
``fabric_rst_n`` through the reset synchronizer's scan bypass to
``m_axis_tvalid``. The flow leaves ``scan_mode`` free so that repair times
the shift paths, which also opens this mux. Sign-off holds ``scan_mode`` at
0 in the functional mode, where the path does not exist.

After detailed routing
======================

Detailed routing of the top took 85 minutes on 10 threads and ended with
no fault (iterations 0 to 4: 5,580, 517, 208, 8 and 0 faults). The first
top took 167 minutes on 6 threads and kept two faults at the stacked
SRAMs, which now stand 0.24 um apart.

Sign-off of the routed top and flat timing on its parasitics, with the
routed tile of commit 005a29d (signoff run of commit 7aec848, make
flat-timing):

==========================================  ================  ==================
figure                                       first top         trunk
==========================================  ================  ==================
latest tile flop, flat, slow, derated        770.6 ps          631.8 ps
tile insertion, spread over the 8 tiles      564 to 771 ps     581 to 632 ps
skew across the tiles, flat                  312.2 ps          155.9 ps
skew inside one tile, flat                   105.5 ps          105.2 ps
fabric_clk port registers about their mean   130 ps            pass
clock slew, worst clock pin (typical)        120 ps            76.7 ps (7 pins)
setup, sign-off                              -8.3 ps           met
hold func fast, sign-off                     -47.3 ps          -8.6 ps
hold shift slow, sign-off                    -50.6 ps          -30.4 ps
setup between tile and top, flat, slow       +31.6 ps          -37.0 ps
hold between tile and top, flat, fast        -6.3 ps           -50.9 ps
==========================================  ================  ==================

Three things keep the tiles over the cap and split the flat and the
sign-off views of the boundary:

* The two halves of the trunk differ after routing. Tiles 2, 3, 6 and 7
  (east) reach 581 ps and tiles 0, 1, 4 and 5 (west) 629 to 632 ps. The
  east half's gate clock arrives at 214 ps flat. The west half's wires
  pass over and around the background SRAMs between the branch and the
  column buffers, which the placed estimate did not see. This was read
  from the arrivals only, and the west path itself has not been read.
* The tile's Liberty views were written without wire parasitics
  (flow/sce_tile/views.tcl extracts but never reads the result back), so
  their clock-tree arcs give 146 to 224 ps where the tile's tree spans 196
  to 308 ps on its sign-off parasitics. The top's registers were aimed at
  the view's middle, about 65 ps early, and sign-off, which times the top
  through the same views, sees none of it. Flat timing does: the worst
  boundary setup path runs from ``core_up`` at the top (clock at 422 ps)
  into a clock gate of tile 7's clipper (clock at 361 ps).
* The tile's own tree spreads 105 ps flat, over its share of 60 ps.

The fixes go together in the next build: the tile's views on its
extracted parasitics, the trunk's west half balanced against the east (or
kept off the SRAMs), and a tile tree within its share.

Trunk stages at global route
============================

The plan gives the top 270 ps from the ``core_clk`` port to a tile pin.
Each stage of the trunk was read at global route, at the slow corner, on
the top's tree rebuilt against interim tile views written from the tile's
global route (so that the top could be judged while the tile was routed;
those views put the tile's own tree at 202 to 333 ps). Arrivals at each
buffer's input, in ps, with the input slew:

==========================  ====================  =====================  ====================
point                       trunk of a7c738e      one net, pin to        trunk of 5eeb39a
                                                  both branches
==========================  ====================  =====================  ====================
half roots (centre)         71.9 (slew 119.5)     (none)                 65.3 (slew 90.3)
branch buffers              163.8 E, 168.7 W      186.9 W, 199.2 E       148.3 E, 154.3 W
column buffers              238.1 to 245.1        285.3 to 301.9         221.7 to 230.1
tile pins                   312.5 to 319.4        359.6 to 376.8         296.1 to 304.3
==========================  ====================  =====================  ====================

* In the trunk of commit a7c738e the top's own tree and the trunk hung on
  one buffer at the pin, and the half roots saw 119.5 ps of slew at global
  route (215 ps in the tree builder's estimate).
* One net from a buffer at the pin to both branch buffers, to save the
  half roots' stage, had 76 fF of wire at global route; the branch
  buffers saw 449 and 484 ps of slew, and the tile pins came 60 ps later.
  It was dropped.
* Commit 5eeb39a gives the top's own tree and the trunk a buffer each at
  the pin, and makes the half roots BUFx24. The tile pins see the clock
  15 ps earlier, at 296 to 304 ps.

The trunk is still 26 to 34 ps over the top's share of 270 ps, and its
west half arrives 8 ps after the east at global route (the west root's
run to its branch buffer is the slower one, 43 against 36 ps). The
distances set the stages: about 66 um down the channel, 155 um along each
half, 77 um to a column and the run to each gate, so that four buffers
and the gate stand between the pin and a tile. The rest of the cap has to
come from inside the tile (see runs/tile_clock.rst, where stronger clock
gates take 105 ps off the tile's latest register at global route).

The top on the signed tile's views
==================================

With the views of the signed tile (slow view: the tile's tree 196.4 to
307.5 ps), the top was rebuilt through global route (trunk of commit
5eeb39a, global route of commit 7582426; runs top_cts_trunk_pin_buffers
and top_grt_full_reroute). The tree stage aimed the top's own registers at
the tile pin plus 251.9 ps and needed three delay buffers ahead of them;
it inserted 2,298 hold buffers. At global route, slow corner, in ps:

==============================  ==========================
point                           arrival
==============================  ==========================
half roots, in                  65.2 (slew 90)
branch buffers, in              137.6 east, 154.7 west
column buffers, in              206.3 to 231.0
tile pins, east (2, 3, 6, 7)    280.5 to 281.1
tile pins, west (0, 1, 4, 5)    300.6 to 305.3
top's core_clk flops, mean      576.1
==============================  ==========================

The west half now arrives 20 to 25 ps after the east. It starts on the
run from the west root to its branch buffer, which takes 42.8 ps against
24.8 ps on the east and hands on 131 ps of slew against 80 ps; the branch
buffer turns the slew into another 8 ps. The latest tile flop at this estimate is
305.3 + 307.5 = 613 ps, 643 ps with the late derate, against the cap of
595 ps.

The global route stage's own worst setup path across the boundary runs
from ``core_up`` (clock at 575.1 ps) into ``u_tile_3/core_rst_n``, whose
net carries 46.6 fF and reaches the pin with 276 ps of slew; it misses by
33.6 ps against the tile's view, and four more such paths miss by 12 to
23 ps. The flow's -577.1 ps is the scan bypass path from ``fabric_rst_n``
described above. The top was not routed in this build.

A detailed route of this top was started on 10 threads and stopped after
its first pass (5,666 faults, against 5,580 for the top of commit
7aec848), since it could not finish and be signed off within this build.

Trunk layers and the aim of the top's flops
===========================================

The guides of the saved global route show why the west half was late. The
router may use M4 to M7 for clock nets that drive no register, and it put
104 of the west root's 157 um and 99 of the west branch's 156 um on M4,
while the east root's run went entirely on M6. The same tree, routed with
those nets on M6 and M7 only, brings the eight tile pins within 5 ps of
each other, and 25 to 35 ps earlier on the west (run top_grt_clock_m6).

That alone made the boundary worse, because the top's own trees got faster
too. The paths that missed were all into the tiles: ``core_up`` into
``core_rst_n`` (the tile's view asks 354 ps of setup there, its reset
fanout) and the broadcast bus, whose flops launch 545 ps into the period
and cross the spine through five buffers. The paths out of the tiles kept
185 ps or more, and hold into the tiles kept 44 ps at the slow corner. So
the tree stage now aims the top's flops at the tile's earliest flops (tile
pin plus 196.4 ps from the slow view) instead of their middle, which takes
two of the three delay buffers out.

Arrivals below are read on each saved global route at the slow corner,
with the 5% late derate; worst setup is for the ``core_clk`` group, since
the flow's worst path is the scan bypass path above in every run.

===============================  ===============  ===============  ===============  ===============
figure                           M4, middle       M6, middle       M4, earliest     M6, earliest
===============================  ===============  ===============  ===============  ===============
tile pins                        298.7 to 312.7   273.4 to 277.3   298.3 to 323.9   273.0 to 278.0
top's core_clk flops, mean       580.0            548.4            528.5            496.4
hold buffers at global route     131              249              1                119
worst setup, core_clk            -33.6            -39.6            -21.2            -11.4
worst setup, into a tile         -33.6            -39.6            -1.3             -11.4
===============================  ===============  ===============  ===============  ===============

The first column is the build of commit 7582426 (run
top_grt_full_reroute); the other three are runs top_grt_clock_m6,
top_grt_aim_earliest_m4 and top_grt_aim_earliest_m6. A second setup
repair after the last full global route (run top_grt_clock_m6_setup_again)
made the boundary worse, -55.0 ps on the broadcast bus, because each full
route after a repair moves other nets again, so it was not kept.

Commit 3d010f6 takes both changes. Its remaining misses at global route
are core_rst_n of tiles 0 and 4 (-11.4 and -9.7 ps), one broadcast bit
(-6.8 ps) and four clock gate enables of the top's own logic (-0.1 to
-3.9 ps).

Leaf buffers far from their registers
=====================================

The same global route gives the job feeder's ``sequence_tile`` and
``sequence_head`` registers 134 to 138 ps of clock slew at the typical
corner (the limit is 60 ps; the top of commit 7aec848 had 76.7 ps on
these pins at sign-off). Their leaf buffer stands at (158, 111) and the
seven registers at x = 233 to 251 um, 90 um away on the lower layers::

    Net clknet_2_2__leaf__14573_
     Wire capacitance: 19.1
     clkbuf_2_2__f__14573_/Y output (BUFx12_ASAP7_75t_L) (158, 111)
     u_job_feeder.sequence_head[28]$_DFF_P_/CLK input (SDFHx1_ASAP7_75t_R) (233, 105)
     u_job_feeder.sequence_tile[0]$_DFF_P_/CLK input (SDFHx1_ASAP7_75t_R) (251, 105)

The tree builder leaves each leaf buffer at its point of the H-tree. On
the top's sparse gated branches that point can be far from the few
registers the leaf drives, and 24 leaf buffers stood more than 20 um from
their registers' centre, up to 90 um. The tree stage now moves those
buffers, with their dummy loads, to the centre (commit 10a3674, run
top_grt_leaf_moves). That left 7 pins at 65 to 80 ps, in two patterns:
tile-gate enable registers on nets that also feed leaf buffers, 45 to
70 um from the driver, and leaves whose registers sit in two groups about
100 um apart (``reorder_tag`` at x = 234 um and two job feeder registers
at x = 133 um). Commit 202172c gives every register or gate still more
than 40 um from its clock buffer a local BUFx4 beside it, shared with its
neighbours within 20 um: 28 buffers (run top_grt_local_buffers).

At global route, slow corner for arrivals and setup, typical corner for
slew:

===================================  ================  ================  ================
figure                               commit 3d010f6    leaf moves        local buffers
===================================  ================  ================  ================
tile pins                            273.0 to 278.0    276.8 to 278.4    273.0 to 276.7
top's core_clk flops, mean           496.4             496.6             500.4
clock-pin slew, worst (typical)      138.1             79.8              42.5
clock pins over 60 ps                11                7                 0
worst setup, core_clk                -11.4             +0.2              -14.0
hold buffers, tree and global route  2,272 and 119     2,259 and 125     2,295 and 76
===================================  ================  ================  ================

The local buffers cost 14 ps of setup on the broadcast bus into tile 7
and 7 ps on the dispatch registers, which the detailed route and
extraction have given back before (20 to 45 ps at this level). The top is
routed from this build.

The routed top
==============

The top was routed from this build through ``make route-top`` on 10
threads in 76 minutes (4,578 s). The router's passes left 5,281, 522,
317 and 0 faults; the first pass's faults are again mostly M2 line-end
keep-outs, rechecks and shorts (1,179, 1,253 and 411 on M2) in the spine.
A first start of the same route ran outside make, where the flow's
default of 4 threads applied, and it was stopped after its first pass
(the same 5,281 faults, in 52 minutes against 25), since the route's
result must come from its pinned thread count.

Its sign-off run, ``signoff run signoff/sce.toml --record``, gave SIGNOFF
FAIL with 25 checks passed. Two checks are open: slack, with setup met
everywhere (+20.2 ps) and one scan link 0.5 ps short of hold at the fast
corner, and the mutant draw (24 of 30). The clock and levels checks passed
every item and failed only on their stale pending rows, which were then
removed. The clock check's figures: port skew 44.8 ps, worst clock-pin
slew 43.8 ps, skew 93.0 ps, mean arrival 421.1 ps at the slow corner.

==============================  ====================  ====================
figure                          commit 7aec848        commit 202172c
==============================  ====================  ====================
worst setup                     +27.6 ps              +20.2 ps
worst hold                      -30.4 ps (shift)      -0.5 ps (fast)
clock-pin slew, worst           76.7 ps (7 pins)      43.8 ps
port skew                       48.0 ps               44.8 ps
IR drop                         1.025%                1.025%
power, busy window              61.57 mW              61.71 mW
==============================  ====================  ====================

The missing 0.5 ps is a direct QN to SI link between two gated branches
that differ by 61 ps at the fast corner. The flow repairs hold last at
global route with a 20 ps margin, where this link read as met, and the top
has no ECO stage yet to add a buffer on the routed database.

Flat timing of the routed top with its eight tiles (``make flat-timing``
on the two sign-off runs, func sessions; the shift sessions were still
running when this record was written):

====================================  ==================  ==================
figure, func                          commit 7aec848      commit 202172c
====================================  ==================  ==================
setup, tile boundary (slow)           -37.0 ps (28)       -5.1 ps (1)
hold, tile boundary (fast)            -50.9 ps            +2.3 ps
insertion to tile flops (slow)        581 to 632 ps       564.7 to 595.8 ps
skew across the tiles                 155.9 ps            135.2 ps
skew inside each tile                 105.2 ps            104.0 ps
====================================  ==================  ==================

The west tiles (0, 1, 4 and 5) now reach 594.0 to 595.8 ps against the
cap of 595 ps, and the east ones 564.7 to 565.1 ps, so the routed trunk
still gives the west half about 30 ps more than global route showed. The
tiles' own trees are the rest of the skew.

Why the west tiles are late once routed
=======================================

Flat timing of the routed top puts tiles 0, 1, 4 and 5 (the west half)
about 30 ps after tiles 2, 3, 6 and 7, where global route had them within
4 ps. The trunk's arrivals at the slow corner, read on sign-off's SS
parasitics of the routed top (commit 202172c), show where it comes from:

=========================  ==========  ==========
point                      west        east
=========================  ==========  ==========
half root output           85.9 ps     86.2 ps
branch buffer input        113.9 ps    103.3 ps
branch buffer input slew   87.4 ps     55.4 ps
branch buffer output       166.8 ps    147.0 ps
column buffer inputs       177 to 180  153
tile clock pins            242.7 to    213.4 to
                           244.6 ps    213.8 ps
=========================  ==========  ==========

Both halves run on M6 for the same 155 um, yet the west branch net has
26.5 fF of wire against the east's 15.1 fF, and the root nets differ the
same way. The trunk's nets are made by the flow's own script and carry no
non-default rule (the tree builder's 270 nets do), so the router packed
signal wires next to the west runs, and the added coupling is the
difference. The fix is a rule of double width and spacing on M6 and M7
for every trunk net, assigned in the top's tree stage. It was tried only
as far as the tree stage (the rule is created and assigned without
error) and is not committed yet; it goes in with the next top build,
together with the tile's stronger gates.

Top on the ICGx2 tile, trunk at double width and spacing
========================================================

The top was built again from its scan stage against the ICGx2 tile, with
the trunk's rule of double width and spacing on M6 and M7 (flow of commit
bb4d087). The tree stage inserted 2,106 hold buffers and global route 200
more; detailed route on 10 threads ended with no fault after 86 minutes
(5,748 faults after the first pass, 553, 225, then 8 and 0). The ECO stage
added one buffer for a hold miss of -1.3 ps and rerouted two nets.

The trunk's arrivals at the slow corner, on sign-off's SS parasitics of
this layout, against the same read of the routed top of commit 202172c:

=========================  ===================  ===================
point                      202172c              bb4d087
=========================  ===================  ===================
branch buffer input, west  113.9 ps             106.4 ps
branch buffer input, east  103.3 ps             102.0 ps
west branch wire           26.5 fF              18.0 fF
east branch wire           15.1 fF              15.4 fF
tile pins, west            242.7 to 244.6 ps    221.9 to 223.6 ps
tile pins, east            213.4 to 213.8 ps    211.2 to 211.4 ps
=========================  ===================  ===================

The west tiles are now 12 ps after the east ones, within the 40 ps share
between tile pins, and every pin is inside the trunk's 270 ps share.

``make flat-timing`` on the sign-off run of this layout passes in all four
sessions. In func at the slow corner:

==================================  ===============  ===============
figure                              202172c          bb4d087
==================================  ===============  ===============
insertion to tile flops             564.7 to 595.8   498.0 to 510.5
skew inside each tile               104.0 ps         52.7 ps
skew across the tiles               135.2 ps         65.2 ps
setup at the tile boundary          -5.1 ps          +12.5 ps
setup, worst                        -5.1 ps          +12.5 ps
hold at the tile boundary (fast)    +2.3 ps          +15.6 ps
hold, worst (fast)                  -0.5 ps          +8.6 ps
==================================  ===============  ===============

``signoff run signoff/sce.toml --record`` on this layout gave SIGNOFF
FAIL: 27 checks pass, mutants stays open on its pending row, and DRC
fails on 18 markers of two rules that stock blocks never break:

::

    fail rule/M6.W.3: 16 of 'M6 vertical width may not be an even integer
      multiple of its minimum width' at (389.68, 114.26) in sce, ...
    fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer
      multiple of its minimum width' at (299.86, 114.54) in sce, ...

The M6 markers sit on the east branch net where it climbs to M6 at
x = 389 um, y = 114 um, and the M7 ones on the trunk's run at x = 300 um,
so the double width is illegal in ASAP7 on these layers. Otherwise the
run gives setup +37.2 ps at slow and hold +8.6 ps at fast in both modes,
port skew 62.4 ps, clock-pin slew 33.9 ps, IR drop 1.025%, and 0 router
faults.

The rule now doubles the spacing only (commit 346ade6), which still keeps
signal wires off the trunk's tracks. The top built with it gives hold
+13.6 ps at global route. Detailed route on 10 threads ended with no
fault after 91 minutes (5,568 faults after the first pass), and the ECO
stage found nothing to repair (hold +7.7 ps on the flow's extraction).
On that extraction the tile pins see the clock at 209.6 to 222.1 ps.
``make scan-shift scan-shift-cases`` passes on it (8 chains, 4 bad cases).
Its sign-off run and flat timing ran afterwards (below).

Sign-off and flat timing of the spacing-only trunk
==================================================

``signoff run signoff/sce.toml --record`` on the top of commit 346ade6
gives SIGNOFF OPEN: 28 checks pass, DRC among them with no marker, and
only mutants stays open on its pending row. Setup is +23.9 ps at the
slow corner (a collector register into a clock gate of the top), hold
+7.7 ps at the fast corner, port skew 58.5 ps, clock-pin slew 36.1 ps,
IR drop 1.025% and power 61.76 mW. The run took 125 minutes on 8 jobs.

``make flat-timing`` on it fails in func at the slow corner, on the tile
boundary:

==================================  ===============  ===============
figure, func                        bb4d087          346ade6
==================================  ===============  ===============
insertion to tile flops (slow)      498.0 to 510.5   496.4 to 509.0
skew inside each tile               52.7 ps          52.7 ps
skew across the tiles               65.2 ps          65.3 ps
setup at the tile boundary          +12.5 ps         -7.6 ps (2)
setup inside the tiles              (not read)       +35.1 ps
setup in the top                    +37.2 ps         +23.9 ps
hold, worst (fast)                  +8.6 ps          +7.7 ps
hold at the tile boundary (fast)    +15.6 ps         +15.8 ps
==================================  ===============  ===============

The two misses run from ``core_up`` at the top into clock gates of tile
3's clipper. The flat path::

    445.7 ^ core_up$_DFF_P_/CLK
    689.9 ^ place6860/Y (BUFx12f_ASAP7_75t_L)
    849.1 ^ u_tile_3/hold3246/Y (BUFx2_ASAP7_75t_R)
   1257.0 v u_tile_3/u_clipper/_24062_/ENA (ICGx2_ASAP7_75t_L)
   1249.4   data required time (gate clock at 1337.0, setup 57.6)
     -7.6   slack (VIOLATED)

The same path timed at the top through the tile's slow view, as sign-off
times it, keeps +67.2 ps: the view's setup arc on ``core_rst_n`` is
327.6 ps, where the flat path takes about 402 ps from the pin to the gate
against the gate's clock. Two things make the difference:

* The view was written with no slew at the tile's inputs, and its checks
  are scalars. The top delivers 258 ps of slew to tile 3's
  ``core_rst_n`` (a long run from ``place6860``), and 20 to 305 ps to the
  tiles' inputs in all: 7 pins under 20 ps, 540 at 20 to 80 ps, 365 over
  80 ps. Written again at 258 ps, the arc grows by 53 ps.
* write_timing_model leaves out the tile SDC's 5% derates, which the
  flat timing applies to every cell inside the tile, and the top's timer
  never derates a view's checks. That is about 22 ps more on this path.

The east trunk now reaches tile 3's pin at about 198 ps against 211 ps
in bb4d087, which takes about 13 ps from this path by itself; whether it
is the whole change from +12.5 ps was not read. Sign-off passes the path
either way, through the view.

The views stage now writes each input's setup and hold as a table over the
input's transition (0 to 320 ps), measured with the tile's timer under
its SDC's derates, and each path from an input to an output as a table
over transition and load (commit 2bbebcc). The measurement without
derates is held to the model's own values: on the signed tile's slow
corner 2,280 of them agree within 0.05 ps. Read at the top on the same
layout, the new slow view gives:

=========================================  =============  =============  =============
path, func slow                            old view       new view       flat
=========================================  =============  =============  =============
core_up into tile 3 (258 ps at the pin)    +67.2 ps       -15.8 ps       -7.6 ps
core_up into tile 0 (47 ps at the pin)     +99.0 ps       +54.9 ps       (not read)
=========================================  =============  =============  =============

The new view errs by 8.2 ps on the safe side on this path. The top has
not been routed on the new views yet, so the repair of the two paths at
the top is still to be seen.

The top on the new views, through global route
==============================================

The top was placed, given its tree and globally routed again on the new
views of the same signed tile (FLOW_THREADS of 4; the views' key brings
placement back). At the slow corner, in the flow's own report:

==========================================  ==================  ==================
figure                                      views, no limit     views, 160 ps cap
                                            (commit 2bbebcc)    (commit fa0c078)
==========================================  ==================  ==================
hold buffers from the tree stage            2,116               1,928
worst path into a tile                      -34.5 ps            -50.7 ps
  its tile pin's slew                       379.9 ps            55.4 ps
  start and end                             broadcast_data[5]   broadcast_data[19]
                                            to tile 3           to tile 7
next four into tiles                        -30.1 to -16.5 ps   -39.6 to -28.2 ps
hold, worst                                 19.2 ps             7.9 ps
cells                                       21,591              21,817
==========================================  ==================  ==================

Without a limit at the tile pins the top's repair left tile 3's broadcast
pins at 380 ps of slew, beyond the tables' 320 ps. With the 160 ps cap
placement repaired 301 slew misses with 1,872 buffers, and the slews at the
pins fell, but the broadcast bus now reaches tile 7 through ten buffers:
the bus register launches at 468.2 ps (the tree aims the top's flops at
the tile's earliest flops), the data path takes 819.6 ps, and the tile's
setup at 55 ps of slew is -24.1 ps where the old view gave -59.1 ps (15.6
ps from the derates, the rest from the slew). The repair at global route
did not recover it. The old view hid about 35 ps on every such path, so
the broadcast bus has less room than the signed top's sign-off showed.

These runs were not routed. What they point at for the next build: the
bus's launch (an earlier clock for the broadcast registers, if hold into
the tiles allows it: flat hold at the boundary was +15.8 ps at the fast
corner on the signed top, but the new views' hold arcs grew by about
15 ps with the derates, and that room was not read), and its distribution
across the spine (ten buffers to the far tile).

