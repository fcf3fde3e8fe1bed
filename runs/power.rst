Power in the three states
=========================

The power limits are judged on the engine's standard cells, eight tiles
and the top's own cells, against their power at full load. Each figure is
a ``signoff run`` power run on the bench's activity in one window of one
bench run:

=========  ================  ============================================
state      bench run         window
=========  ================  ============================================
full load  workload          busy, 1,292 to 24,668 ns, every tile working
idle       idle              564 to 4,564 ns, every tile empty
two tiles  two_tile          354 to 10,196 ns, tiles 0 and 1 busy
=========  ================  ============================================

The runs are build/signoff/sce_tile and build/signoff/sce (the full
sign-off runs; the top's is its recorded run), and sce_tile_idle,
sce_tile_two_tile, sce_idle and sce_two_tile beside them, made with
``-D activity=... -D window=...``. All six are on the layouts of commit
8f9817b: the tile of commit ea7f982 and the top laid out again on the RTL
of commit 8af464e (runs/egress_reset.rst), with the workload case at
three iterations a corner (a mean of 4.06 decisions a job).
``make check-power`` reads all six:

=========  ==============  ========  ================  ===================
state      top own cells   one tile  engine std cells  SRAMs (estimate)
=========  ==============  ========  ================  ===================
full load  3.596 mW        2.004 mW  19.625 mW         39.880 mW
idle       2.511 mW        0.021 mW  2.681 mW          38.770 mW
two tiles  2.656 mW        0.599 mW  7.445 mW          38.935 mW
=========  ==============  ========  ================  ===================

::

    idle standard-cell power 13.66% of full load, at most 15.0%
    two_tile standard-cell power 37.94% of full load, at most 40.0%
    root clock gates closed in idle 8 of 8, switching at full load 8 of 8
    POWER PASS

The two-tile figure counts all eight tiles at the power of the busy tile's
run, which is an upper bound; with tiles 2 to 7 at the idle tile's power
it would be 3.980 mW. When idle, the tiles' root gates are closed and a
tile draws only its leakage (0.021 mW), so the idle power is almost all in
the top's own cells (2.511 of 2.681 mW): its trees and the trunk up to the
eight root gates keep running. How that 2.511 mW splits between clock and
leakage was not broken out in the idle run; the busy run gives the top
2.123 mW of clock power and 0.784 mW of leakage, of which 0.773 mW lies
outside the three cell flavours (below). At full load
the tile leaks 0.018 mW, 0.004 mW of it in RVT and 0.014 mW in LVT cells,
with no SLVT cell, and the top's own RVT and LVT cells 0.010 mW. The
script lists another 0.773 mW of leakage at the top outside the three cell
flavours, which was not traced to its instances.

``make check-power`` also requires every tile's root clock gate
(``g_tile_gate[K].u_gate.u_clock_gate.u_icg``) to be closed in the idle
run, which shows as no switching power on the gate, and to switch at full
load. In the top runs sce_idle and sce, all eight gates have exactly 0 W of
switching power when idle and 2.53 to 3.35 uW each at full load. In the
two-tile run the gates of tiles 2 to 7 have 0.108 to 0.109 uW of
switching power each, against 1.28 to 1.29 uW for the busy tiles 0 and 1, so those gates open for
a few cycles of the window. Which beats open them was not traced.

The SRAM column is the specification's allowance per macro plus what the
fakeram views give, which does not follow activity, and it stays out of
the ratios. Every SRAM power figure is an estimate.
