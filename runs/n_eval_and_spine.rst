==========================================================
One evaluator lane, and the top with its spine registered
==========================================================

Tile at one lane
================

After the tile's long stages were split and its products rebuilt, the tile
synthesized to about 41,000 cells at ``N_EVAL`` = 2 and about 33,000 at 1
(37,081 and 28,508 once the configuration registers were gated). One lane is
the setting nearest the planned 26,000 cells, so the RTL default is now 1.
Results do not depend on the lane count, and the bench passed all twelve runs
at both settings:

==========  ===========  =======================  ========================
``N_EVAL``  tile cells   workload cycles/corner   small frames cycles/job
==========  ===========  =======================  ========================
2           37,081       8.81                     19.75
1           28,508       10.10                    22.28
==========  ===========  =======================  ========================

Both rates are well inside the limit of 16 cycles a corner. The placed tile
at one lane (``make place-tile``) is 28,525 cells at 58.1% utilization with a
worst slow-corner slack of +4.3 ps and no failing endpoint, with ideal clocks
and placement parasitics. The run read the RTL of commit 800574b with the
working tree's first Baugh-Wooley product rows, which the next commit holds.

Top with registered SRAM ports
==============================

The first top placement (runs/sce_floorplan.rst) missed by 185.7 ps on a path
from the egress read pointer through the ring-full decision to a shot bank's
address, across half the spine. The RTL now registers every SRAM port beside
its bank, takes the ring space a cycle early from registered pointers, and
registers the parser, release, wake and dispatch-start signals where they
cross the spine. That cost 4.7% of the top's cells and moved the workload
from 8.38 to 8.81 cycles a corner at two lanes.

========================================  ========  ========  =======  =======
run                                       WNS ps    TNS ps    hold ps  cells
========================================  ========  ========  =======  =======
ring beside the middle, first RTL         -185.7    -13,787   37.9     17,839
same floorplan, spine registered          +42.0     0         36.6     17,931
========================================  ========  ========  =======  =======

This run timed the tiles by their Liberty views, written from the placed tile
with ideal clocks, so paths into and out of the tiles are timed for the
first time. All top figures remain estimates: the clocks are ideal, the SRAM
views are typical only, and nothing is routed. The worst remaining paths are
the scan inputs fanned out to all eight tiles (shift paths, timed against
1,000 ps by the flow's single functional SDC).

Not checked
===========

The top's floorplan check fails on two of its own rules, not on the
floorplan: it expects every pin on M4, while ``core_clk`` is on M7 by
design, and it expects one orientation per SRAM master and quadrant, while
the two background banks face each other (MY and R0) as design-review
finding R8 requires. The check needs a rule per instance. Clock trees, hold
repair, routing and shift-mode timing of the top were not run.
