=====================================
ECO routing: a held wire in the way
=====================================

In the clean run of commit 0705599 the tile's ECO found hold short by
2.1 ps on its own extraction and added two hold buffers. Its routing
stage then held 32,274 nets as special wires, routed the 4 changed nets
and the 3 kept nets over the new cells again, and stopped on one router
fault that ten passes did not mend::

    violation type: Short
        srcs: net:u_window/_1307_ net:u_window/_2308_
        bbox = (8.0500, 42.0300) - (8.0870, 42.0480) on Layer M2

    eco: 4 changed and 3 kept nets routed, 1 router faults
    Error: eco_route.tcl, 34 routed layout: 1 router faults

Cause
=====

`u_window/_1307_` is one of the kept nets routed again. The short lies
on the held M2 wire of `u_window/_2308_` (7.641 to 10.737 um at
y = 42.039 um), which the router may not move. We read this as the router
finding no legal way past that wire.

Attempts
========

Each attempt released the held net that a fault names and ran the router
again in the same session, after the first ten passes. The eco_repair
stage gave the same DEF as the clean run's in every attempt.

=========================================  =====================================
guides of the released net                 result
=========================================  =====================================
from the global route stage                DRT-0218, guide not connected for
                                           `_2308_`; pin `u_window/hold3865/A`
                                           not covered
its own former wiring, one gcell wider     same error
the same, written as a guide file and      same error
read back with `read_guides`
=========================================  =====================================

A session that stopped before routing printed the guides made from the
wiring: on M1 they span 6.84 to 8.55 um by 41.04 to 42.75 um, and the
buffer's pin A lies at 7.632 to 7.687 um by 41.913 to 42.057 um, inside
them. One difference stands out: the global router gives each via its
own guide, on the lower layer with the upper layer as its via layer,
while the guides made from the wiring name their own layer only, so
nothing in them joins M1 to M2. A fourth run released the net before the
first route of the session and read the same kind of guides back; the
router then stopped at once with DRT-0218 on other nets, whose written
guides had lost their via layers. So the guides' via layers are the
likely cause, but that was not confirmed. None of the changes is in the
flow.

Further attempts
================

Commit c58e89d followed the lead above. The ECO route became a stage of
sessions (``flow/lib/eco_route_sessions.tcl``): a session that ends with
faults against held nets writes those nets to ``eco_release.txt`` and
fails, and the next session, from the DEF, routes them again. Each row is
a run on the eco_repair DEF of the clean run, at 6 threads unless noted.

=============================================  ===========================================
change                                         result
=============================================  ===========================================
second session, `_2308_` released, guides      no DRT-0218; 78 faults after the first pass,
from the global route                          1 after ten: a spacing fault on M3 between
                                               `_2308_` and held `net1890`, 0.1 um from
                                               the pin `_5764_/A1` of `_2308_`
third session, `net1890` released as well      173 faults after the first pass, 8 after
(a net of 24 pins)                             ten, naming 6 more held nets; the stage
                                               failed with its two rounds spent
second session, `_2308_` guided along its      no DRT-0218 in a new session with a via
own wiring, with a guide for each former via   guide at each former via; otherwise the
(lower layer, upper layer as via layer)        same faults as from the global route
held nets crossing a pin of a net routed       23 nets in round 1 and 336 in round 2; 753
anew released in rounds (one and two rounds,   and 3,538 faults after the first pass;
4 threads)                                     stopped
plain ``detailed_route`` on the eco_repair     the router routes every net again: 10% of
database, every wire kept                      the first pass in 5 min 40 s; stopped
no caps on held wires, first session           21 faults after the first pass, 0 after the
                                               second; `_1307_` reaches `_6200_/B2` at its
                                               former access point (8.073, 42.003)
=============================================  ===========================================

Cause
-----

The held wires of the tile carried caps, 0.013 um beyond each end and
0.002 um beside it on M2 and M3, because the router keeps only its plain
spacing from a special net at corners and line ends. Every held
rectangle got them, via landings included, and a square landing is
capped on all four sides. With the caps, `_1307_` reached its pin at
(8.073, 42.039), under the held M2 wire of `_2308_`, and without them at
(8.073, 42.003), where the routed tile had it. Which cap closed the
former access point was not traced.

Fix
---

The tile holds its kept wires without caps (``eco_hold_caps`` is empty in
the tile's setup). Sign-off's DRC on the ECO layout judges the corner and
line-end spacing that the caps stood for. The top keeps its caps: its
ECO routed with them without a fault. The session stage stays, with two
release rounds, and a released net is routed along its own wiring; no run
so far has closed a fault that way, so it is a fallback, not a proven
fix.

Result
======

With end caps only (commit 71a584f) the clean run's tile ECO routed the
two hold buffers' nets in one session, 227 s, with 0 faults, and
``signoff run signoff/sce_tile.toml`` on its layout passed routing (6 of
6) and DRC (3 of 3, on 36 of the 105 windows). Without any caps
(commit c58e89d) the same ECO had routed with 0 faults too, but sign-off
found three M3 corner-spacing faults against held wires (rule M3.S.6 in
its DRC)::

    Corner Spacing/M3: clknet_3_0__leaf_u_window/_4745_ and u_window/_0036_ at 8.091 30.369 um
    Corner Spacing/M3: clknet_3_0__leaf_u_window/_4745_ and u_window/net1915 at 6.219 42.417 um
    Corner Spacing/M3: u_window/_2381_ and u_window/net1859 at 9.351 42.471 um

Before the change went in, both candidates (caps on M3 alone, and caps
on M2 and M3 wire ends with none on landings) were routed and checked
with ``signoff run --only routing`` on copies of the clean run's tile:
both routed with 0 faults and passed. The flow takes the second, which
keeps the end caps on both layers.

A larger ECO
============

Commit 3990388 gave the tile's ECO 5 ps of hold margin, as room for flat
timing at the top. The ECO then added 9 hold buffers, and 21 kept nets
whose M1 or M2 wires lay over them were routed again from their global
route. The first session went from 277 faults after the first pass to
11 after ten (1,657 s), naming 7 held nets, among them a clock net and
``scan_in[0]``. The second session, with those released and routed along
their own wiring, went from 440 faults after the first pass to 31 after the seventh,
and was stopped. Two variants ran on a copy of the same ECO and were stopped as
well: the 21 nets routed along their own wiring (235 faults after the
first pass, 20 after the fifth), and only nets over the new cells' pins
routed again, which left 18 of the 21 (227 faults after the first pass,
21 after the fifth). Commit f0b38d8 sets the margin back to 0.

Open
====

The session stage and the routing along a net's own wiring have not
closed a fault in any run, and the ECO does not converge once it routes
some twenty kept nets again among the held wires. The tile's own hold of
+1.8 ps is left to flat timing at the top. The global route's hold
repair reroutes incrementally, and there the global router dropped the
non-default rule of eleven congested window clock nets (GRT-0273); at the
end of that stage hold on scan links read -4.7 ps where the repair had
reached +15 ps. The dropped rules are the likely cause, not yet
confirmed, and the global route is where a margin for the top belongs.
