Power in the three states
=========================

The power limits are judged on the engine's standard cells, eight tiles
and the top's own cells, against their power at full load. Each figure is
a ``signoff run`` power run on the bench's activity in one window of one
bench run:

=========  ================  ============================================
state      bench run         window
=========  ================  ============================================
full load  workload          busy, 1,290 to 20,550 ns, every tile working
idle       idle              562 to 4,562 ns, every tile empty
two tiles  two_tile          352 to 10,194 ns, tiles 0 and 1 busy
=========  ================  ============================================

The runs are build/signoff/sce_tile and build/signoff/sce (the full
sign-off runs), and sce_tile_idle, sce_tile_two_tile, sce_idle and
sce_two_tile beside them, made with ``-D activity=... -D window=...``.
The tile is the signed layout of the flow of commit 55ede64, and the top
the routed layout of the flow of commit bb4d087 (its DRC fails on the
trunk's wires, see runs/top_clock.rst). ``make check-power``
reads all six:

=========  ==============  ========  ================  ===================
state      top own cells   one tile  engine std cells  SRAMs (estimate)
=========  ==============  ========  ================  ===================
full load  3.657 mW        2.249 mW  21.647 mW         40.118 mW
idle       2.390 mW        0.021 mW  2.560 mW          38.772 mW
two tiles  2.529 mW        0.605 mW  7.367 mW          38.937 mW
=========  ==============  ========  ================  ===================

::

    idle standard-cell power 11.82% of full load, at most 15.0%
    two_tile standard-cell power 34.03% of full load, at most 40.0%
    POWER PASS

The two-tile figure counts all eight tiles at the power of the busy tile's
run, which is an upper bound; with tiles 2 to 7 at the idle tile's power
it would be 3.865 mW. When idle, the tiles' root gates are closed and a
tile draws only its leakage (0.021 mW), so the idle power is almost all in
the top's own cells (2.390 of 2.560 mW): its trees and the trunk up to the
eight root gates keep running. How that 2.390 mW splits between clock and
leakage was not broken out in this run. At full load the tile leaks
0.018 mW, 0.004 mW of it in RVT and 0.014 mW in LVT cells, with no SLVT
cell, and the top's own RVT and LVT cells 0.010 mW (runs of 55ede64 and bb4d087). The script lists
another 0.773 mW of leakage at the top outside the three cell flavours,
which was not traced to its instances.

``make check-power`` also requires every tile's root clock gate
(``g_tile_gate[K].u_gate.u_clock_gate.u_icg``) to be closed in the idle
run, which shows as no switching power on the gate, and to switch at full
load. In the top runs sce_idle and sce, all eight gates have exactly 0 W of
switching power when idle and 2.2 to 3.1 uW each at full load. In the
two-tile run the gates of tiles 2 to 7 switch at about 0.10 uW each, against
1.19 uW for the busy tiles 0 and 1, so those gates open for a few
cycles of the window. Which beats open them was not traced.

The SRAM column is the specification's allowance per macro plus what the
fakeram views give, which does not follow activity, and it stays out of
the ratios. Every SRAM power figure is an estimate.
