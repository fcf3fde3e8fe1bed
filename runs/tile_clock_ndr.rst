==========================================
Tile hold after global route: clock NDRs
==========================================

The tile's global route stage of the clean run (flow of commit 0705599,
the tree and global route that the signed tile of commit f0b38d8 keeps)
ended with hold at -4.7 ps at the fast corner, on scan links between
window registers, though its hold repair had reported +15.0 ps. The ECO
after routing found -2.1 ps on the extracted layout and repaired it to
+1.8 ps, with no margin for flat timing at the top.

What the tools said
===================

The tree builder gives every clock net a non-default rule (its default,
wider spacing on half the levels). In the global route stage the router
ran 58 extra congestion iterations and dropped the rule of 14 window clock
nets to relieve congestion, each with a warning such as::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_window\/_4741_

one of them in the first route (7 min 44 s), eleven during the hold
repair's incremental reroutes and two during the slew repair after it.
The whole stage took 52 minutes on 6 threads, beside other jobs.

The worst hold path, read again from the saved database in a session of
its own with both corners (as the stage loads them) and with the fast
corner alone, gives -4.7 ps both ways, so the figure is not an artifact
of the session::

    clkbuf_3_6__f_u_window/_4743_/Y  22.5 ps  launch, slot_edges[1704]
    clkbuf_3_6__f_u_window/_4756_/Y  51.0 ps  capture, slot_edges[809]
    launch clock 139.8 ps, capture clock 182.4 ps, slack -4.7 ps

The capture side's 51.0 ps is mostly the wire of
``clknet_0_u_window/_4756_``, from a window gate's first buffer to its
cluster buffers. That net kept its rule. Its global route has 94 guides
against 58 for the same net without the rule (M4 about 92 um against 72,
M5 43 against 32, and 11 um each on M2 and M3 against 5), and 31.6 fF
against 27.6 fF: with the wider spacing the router took it round the
congested window region. The dropped rules are the same congestion seen
from the other side. The tree builder balances on its placement estimate,
which knows nothing of the detour, and the hold repair then meets skews
that later reroutes change again.

Change
======

Commit 6f0e90f builds the tile's tree without non-default rules
(``-apply_ndr none``); nothing else changes. The top keeps its own rule on
the trunk, which is assigned by name and not by the tree builder.

Same placement and scan stitch as the clean run, tree and global route
run again at 4 threads (the clean run's ran at 6, beside other jobs; the
tree and global route gave the same figures at 3 and 4 threads in an
earlier run):

=========================  ==============  ==============
figure at global route     with the rule   without it
=========================  ==============  ==============
setup (slow)               +4.3 ps         +4.2 ps
hold (fast)                -4.7 ps         +14.2 ps
path above, capture clock  182.4 ps        156.3 ps
path above, slack          -4.7 ps         +16.2 ps
hold buffers               100             100
GRT-0273 warnings          14              0
extra congestion passes    58              4
first global route         7 min 44 s      37 s
stage                      52 min          3 min 32 s
overflow                   0               0
cells                      32,707          32,692
=========================  ==============  ==============

The launch clock of the path above is 133.9 ps without the rule against
139.8 ps with it. The tree's report at the end of the tree stage is the
same in both (it is made on the placement estimate).

Routed
======

The tile of commit 6f0e90f was then taken through detailed route, ECO and
views from that global route, by ``make gds-tile tile-views`` at the
stages' own thread counts (route 12), beside the top's hand-off views and
a CI run:

===========================  ====================  ====================
figure                       with the rule         without it
                             (release 1.0)
===========================  ====================  ====================
detailed route               3 h 6 min             24 min
first pass                   13,080 faults,        10,368 faults,
                             42 min                8.5 min
passes to 0 faults           9                     7
router CPU time              25 h 54 min           2 h 26 min
router peak memory           15.6 GB               7.3 GB
ECO, own extraction          hold -2.1 ps, two     hold +11.7 ps, setup
                             hold buffers          +8.7 ps, nothing to
                                                   repair
wire length                  223,018 um            219,538 um
===========================  ====================  ====================

The route of release 1.0 also ran beside other jobs, and an earlier tile
with the rule took 2 h 11 min on 12 threads alone; the router's CPU time,
which other jobs do not inflate, fell tenfold. Why the rule costs the
router that much was not traced.

``signoff run signoff/sce_tile.toml`` on that tile, into a folder of its
own, gives SIGNOFF PASS with 28 checks:

======================  ====================  ====================
sign-off figure         with the rule         without it
                        (release 1.0)
======================  ====================  ====================
setup, slow             +12.5 ps              +8.7 ps
hold, fast              +1.8 ps               +11.7 ps
power, busy window      2.232 mW              2.228 mW
clock power             1.213 mW              1.214 mW
clock-pin slew          38.4 ps               37.9 ps
port skew, slow         18.9 ps               21.3 ps
IR drop                 0.152%                0.151%
router faults, DRC      0, 0                  0, 0
======================  ====================  ====================

Its record check passed against runs/signoff.csv, which holds release
1.0's tile. The setup slack fell by 3.8 ps; the worst path is the same
decision-to-clipper cone as before (from
``u_decision/clip_entry[5]`` into ``u_clipper/overlap_y_c1``).

The top on this tile
====================

Release 1.1 builds the top on this tile (runs/clean_run.rst). Its
sign-off gives the top setup +42.1 ps and hold +3.7 ps, the latter on a
scan link of the top's own, and flat timing finds +11.7 ps of hold inside
the tiles and +9.8 ps across their boundary at the fast corner. The
tile's flops spread 71.0 ps in clock arrival by flat timing at the slow
corner, against 65.1 ps with the rule and the plan's 60 ps share; the
100 ps across all the tiles' flops holds at 87.4 ps. Clock nets without
the wider spacing carry more coupling capacitance, which the sign-off
timing sees through its extraction but not as crosstalk.
