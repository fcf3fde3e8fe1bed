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

Open
====

The clean run stops at the tile's `eco_route` stage. The next attempt
should route the released nets in a session of its own, from a DEF and a
guide file written after the first round, so that the router starts from
the database. Until then the ECO stage cannot mend a fault between a
routed net and a held one, and a clean `make signoff` of commit 0705599
does not get past the tile's ECO.
