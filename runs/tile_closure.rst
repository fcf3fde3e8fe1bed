=====================================
The tile: slew, ECO and views
=====================================

This build of the tile (flow of commit 9ca369c, layout unchanged in
floorplan, placement and tree from commit 005a29d) takes three misses of
the first routed tile at their causes: 49 data pins over the slew limit,
no repair stage on the routed database, and Liberty views written without
wire parasitics.

Slew after routing
==================

The first routed tile failed sign-off's electrical check on 49 pins
(``position_side`` registers of the clipper at 0.399 to 0.415 ns and
``slot_edges`` of the window at 0.372 ns, against 0.32 ns). The flow
repaired slew only before global route, on placement estimates, and
detailed routing lengthened a few long nets beyond them.

Fix: slew and capacitance are repaired again on the global route's
parasitics, with a 20% margin for what detailed routing adds
(``repair_electrical_routed`` in flow/lib/route.tcl, called by the tile's
and the top's global-route stages). In this build it found 19 nets and
added 36 buffers; the stage ended at +11.4 ps of setup and 33,410 cells.

Detailed route
==============

On 12 threads, with the router's passes bounded at 20, the tile routed
with no fault in 2 hours 8 minutes (the first tile: about 3 hours on 9
threads). Faults after each pass and its time:

=====  ==========  ========
pass   faults      minutes
=====  ==========  ========
0      13,401      25
1      2,163       33
2      1,589       32
3      56          19
4      26          4
5      13          3
6      0           11
=====  ==========  ========

The first pass's faults are mostly M2 line-end keep-outs (3,210), M2 and
M3 rechecks (2,463 and 1,788) and shorts on M2 to M4, where the cells'
pins are reached; M5 carries 26 of the 226 mm of wire. That is the same
pattern as the first tile's first pass (13,369). The route's cause was not
changed in this build; its run time fell with the thread count.

ECO stage
=========

A scripted ECO runs on the routed database in four sessions
(flow/sce_tile/extract.tcl, eco_repair.tcl, eco_route.tcl, eco.tcl;
``make eco-tile``): extraction of the routed tile, repair of slew,
capacitance, setup and hold on those parasitics, routing of the changed
nets among the kept wires (held as special wires, from the DEF), and the
joined layout with fill, checked for router faults, antenna nets and open
nets. ``make selftest-eco`` removes one routed net's wire from the ECO's
layout and sees the check fail on it.

On this build the routed tile missed nothing at its own extraction:

==============================  ==============  ==============
figure (flow extraction)        routed tile     after the ECO
==============================  ==============  ==============
slew misses, slow and fast      0               0
worst slew slack                46.1 ps         46.1 ps
setup, slow                     +32.8 ps        +32.8 ps
hold                            +10.7 ps        +10.7 ps
cells changed                   --              0
==============================  ==============  ==============

The ECO first ran with margins (20% on slew and capacitance, 15 ps on
hold). It added one slew buffer and 20 hold buffers, and the routing of
their 42 nets and 39 kept nets over the changed cells among the held
wires went 915, 223, 83, 67, 63 and 63 faults over six passes, and was
stopped. A route of the same changes in the database, with every kept
wire the router's own, took 4 minutes for the first tenth of its first
pass on 12 threads and was stopped too. The ECO now repairs only what
misses (no margin); the global route's repair carries the margin against
sign-off's extraction. Routing changed nets among held wires is not
proven on a real change yet.

Views with parasitics
=====================

flow/sce_tile/views.tcl extracted the routed tile but never read the
result, so the timer used no wire parasitics, and the views' clock-tree
arcs were 146 to 224 ps where flat timing gave the tile's tree 196 to
308 ps. The views are now written after ``read_spef`` of the extraction.
Clock-tree path arcs of the new views (commit 737ca90 build):

==========  ==========  ==========
corner      earliest    latest
==========  ==========  ==========
slow        196.4 ps    307.5 ps
typical     147.2 ps    244.5 ps
fast        119.5 ps    208.6 ps
==========  ==========  ==========

The slow view now agrees with flat timing of the same tree (196 to 308 ps
from the tile's pin, run of commit 7aec848). The views' session reports
538 drivers without parasitics; which nets they are has not been read.

Sign-off
========

``signoff run signoff/sce_tile.toml --record -j 11`` on the ECO layout
(flow of commit 9ca369c; figures recorded in runs/signoff.csv) gave
SIGNOFF PASS: 27 checks pass, and frozen, macros, antenna, rebuilt,
levels, faults and record do not apply. A first run of the same layout
failed only because the pending row for ``electrical`` was still listed
(nothing failed under it); the row was removed and the run repeated.

======================================  ==============  ==============
figure (signoff run, tile)              first tile      this build
======================================  ==============  ==============
slew, worst pin, slow                   0.415 ns        0.274 ns
pins over 0.32 ns                       49              0
setup, func, slow                       +31.5 ps        +32.8 ps
hold                                    +12.0 ps        +11.5 ps
clock: mean arrival at slow             259.7 ps        259.1 ps
clock: skew                             97.0 ps         96.2 ps
clock: worst clock-pin slew, typical    (passed)        50.9 ps
port skew                               20.4 ps         20.7 ps
DRC markers judged (36 of 105 windows)  0               0
router faults, LVS                      0, pass         0, pass
IR drop, VDD                            0.244%          0.246%
power, busy window                      2.236 mW        2.238 mW
mutants, all and control                29/30, 18/20    29/30, 18/20
======================================  ==============  ==============

The tile's own tree is unchanged (skew 96.2 ps against its share of 60
ps); runs/tile_clock.rst has the cause and the next change.
