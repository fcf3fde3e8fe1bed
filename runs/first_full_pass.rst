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

Before detailed routing
=======================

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

Detailed routing of that build did not finish. The tile was then rebuilt
with its core at 55% and both levels were routed to the end (the sections
above).

The tile's core at 55%
=====================

Sized at the planned 58%, the tile grew to 61.6% with the tree and hold
repair (57.6% placed), and the utilization check allows 55 to 61%. The core
is now sized at 55% of the synthesized area, which made the die 145.152 by
66.420 um (was 141.264 by 64.800). Runs ``tile_*_core55`` in ``runs.csv``:

==============================  ============  ============
tile                            core at 58%   core at 55%
==============================  ============  ============
utilization placed              57.6%         54.6%
utilization at global route     61.6%         59.0%
cells at global route           32,888        33,374
setup WNS at global route       +1.4 ps       +9.9 ps
hold WNS at global route        -8.0 ps       -7.6 ps
global route usage M2 / M3      66.3 / 63.3%  66.0 / 62.3%
global route time               8 min 47 s    1 min 10 s
==============================  ============  ============

Detailed routing
================

Both levels were routed to the end for the first time, the tile with 9
threads and the top with 6, side by side (commit 005a29d). The detailed
router's passes, with the faults left after each:

==========  =====================  =====================
pass        tile                   top
==========  =====================  =====================
0           13,369 (27 min)        6,181 (41 min)
1           2,103 (38 min)         445 (50 min)
2           1,421 (36 min)         203 (17 min)
3           85 (25 min)            22 (9 min)
4 to 7      33, 21, 9, 9           4, 4, 2, 2
==========  =====================  =====================

The top then spent 45 minutes on the two faults it could not mend, until
the router's last pass (3 hours 2 minutes in all)::

    violation type: Metal Spacing
        srcs: inst:u_shot_buf.u_bank_1.u_ram net:u_shot_buf.u_bank_0.ram_read_data\[0\]
        bbox = (47.3680, 114.4800) - (47.3920, 114.5280) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_out_buf.u_ring_1.u_ram net:u_out_buf.u_ring_0.ram_read_data\[0\]
        bbox = (350.7840, 114.4800) - (350.8080, 114.5280) on Layer M4

Both lie where two stacked SRAMs abut (the channel check gives 0.000 um
between each pair): the lowest read-data pin of the upper memory is routed
on M4 against the lower memory's obstruction. The floorplan needs a gap
between stacked SRAMs. The router's passes after the fourth bought
nothing at the top, so the number of passes wants a bound.

Sign-off of the tile
====================

``signoff run signoff/sce_tile.toml`` on the routed tile (commit 005a29d
for the layout, the run in ``build/signoff/sce_tile``) passed 25 checks
and failed two::

    FAIL  electrical   7 of 13 items passed, 247 s
          fail slew/func/SS: 49 pins over; worst u_clipper/position_side[10]$_DFF_P_/D 0.4149 ns (at most 0.32)
    ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for sce_tile: run once with --record, and commit it

The slew misses are the data pins of 24 ``position_side`` registers of the
clipper (0.399 to 0.415 ns) and of ``slot_edges`` registers in the window
(0.372 ns), nearly the same at the fast corner, so wire resistance sets
them. The flow repairs slew only before global route, with its own
estimates, and nothing repaired the routed tile. A second full run with
``--record`` wrote ``runs/signoff.csv``.

======================================  ==============================
figure (signoff run, tile)              value
======================================  ==============================
setup slack, func, slow                 +31.5 ps
hold slack, func, fast                  +12.0 ps
mean clock arrival, slow                259.7 ps
clock skew                              97.0 ps
port skew (at most 50 ps)               20.4 ps
clock slew, typical (at most 60 ps)     51.5 ps
utilization                             59.3%
cells placed                            33,374
router faults, DRC (36 of 105 windows)  0, 0
power on the busy window                2.236 mW (clock 1.218 mW)
leakage                                 0.018 mW
static IR drop                          0.244% (1.71 mV)
mutants                                 29 of 30, 18 of 20 in control
======================================  ==============================

The clocks check passed on the tree, the clock slew and the port
registers' skew about the mean arrival; it bounds neither insertion nor
skew. With a mean arrival of 259.7 ps and 97 ps of skew, the latest flops
lie well past the plan's 260 ps share of insertion, and the skew misses
its 60 ps share.

Sign-off of the top
===================

``signoff run signoff/sce.toml`` on the routed top (layout of commit
005a29d, the tile's routed views and GDS) ran every check. The top's tree
and its repairs had run on the tile's views from an earlier global route,
so its boundary timing was first judged here. What failed, in the tool's
words::

    FAIL  structure    fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": m_axis_tuser[0]
    FAIL  gatesim      fail synth/test=workload: fails from seed1, seed3, ones: %Error: sce_job_ctrl.sv:302: Assertion failed in sce_tb.dut.u_u_tile_1.u_job_ctrl: results closer than 16 cycles
    FAIL  crossings    fail unlisted/func: 1307 crossings with no [[crossing]] entry
    FAIL  electrical   fail slew/func/SS: 5168 pins over; worst u_egress.out_data[35]$_DFF_P_/SE 256.3 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -0.008334 ns; fail hold/func/FF: -0.047291 ns, 101 of 11563 endpoints
    FAIL  clocks       fail port_skew/func/SS/fabric_clk: 0.13011 ns (at most 0.1); fail slew/func/TT: 119.96 ps (at most 60)
    OPEN  mutants      24 of 30 caught (pending)

Three of them were mended after the run and checked by runs of their own:

* ``m_axis_tuser[0]`` is 0 by the interface (the egress stream has only
  kinds 0 and 2), and is now listed as a constant output with that reason.
* The gate-level runs stopped at 1 ns, before any reset had reached the
  tiles: started from random or all-ones flops, a tile's reset register
  read 1 and the assertions in the tile judged random state. The bench now
  turns the design's assertions on only once its power-on reset has acted
  (commit 3033f74). ``signoff run --only gatesim`` then passed 24 of 24
  (``build/signoff/gatesim_top``).
* The top's configuration listed no crossing. It now lists the FIFO
  pointers, the reset synchronizers, the core-up flag, the FIFO words and
  the scan input into the tiles, and ``--only crossings`` passed 9 of 9.

The run also passed 20 checks, among them DRC (0 markers), LVS, IR (1.03%
static drop), power (61.2 mW, 58.0 mW of it in macros: the tiles at their
own run's 2.236 mW each and the SRAMs), sdc, constrained and exceptions;
``routing`` failed on the two router faults above. ``make check-power`` on
the six power runs gave standard-cell power at idle 9.59% and with two
tiles 32.23% of full load (at most 15 and 40%).

The rest stays open with a row each in ``signoff/pending``: the slew of the
unbuffered ``scan_en`` net (one BUFx4 drives the SE pins of 4,996 scan
flops), hold at the tile boundary, the ``fabric_clk`` port registers'
spread and the reset synchronizers' clock slew, and ``levels``, since the
tile is not signed off.

Flat timing
===========

``make flat-timing`` read both levels' final netlists and sign-off
extractions, with the eight tiles flat, in both modes at both corners:

==========  ==========  ===========  ==========================================
session     setup WNS   hold WNS     notes
==========  ==========  ===========  ==========================================
func slow   -8.3 ps     +27.8 ps     setup: the top's one path; tiles +31.5 ps
func fast   +451.0 ps   -6.3 ps      21 endpoints at the tile boundary
shift slow  +138.4 ps   -73.6 ps     8 endpoints, 4 of them at the boundary
shift fast  +544.2 ps   -40.3 ps     29 endpoints
==========  ==========  ===========  ==========================================

Flat, hold at the tile boundary in func is 6.3 ps short where the top's
run through the tile's Liberty view gives 47.3 ps: the views and the flat
netlist disagree by about 40 ps at the boundary. The tiles' flops see 564
to 771 ps of insertion from the top's clock pin (at most 595) and 105 ps of
skew within each tile, 312 ps across all eight (at most 100). The SRAM read
paths keep +503 ps of setup slack with the read at 330 ps (review finding
R10; estimates, typical-only SRAM views).
