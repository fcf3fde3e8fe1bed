=====================================
Tile outline, pins and port budgets
=====================================

Outline
=======

The floorplan sizes the core from the synthesized cell area with every flop
already swapped for its scan twin, at 58% utilization, with the height 0.45
times the width. Heights snap to the 0.27 um row and widths to 0.432 um,
which is a multiple of both the site (0.054 um) and the M5 pitch (0.048 um),
so that the pins stay on the top's tracks in every copy. A margin of 1.08 um
(four rows) surrounds the core. For run 5:

==============================  ==================
cell area with scan flops       5,675.4 um2
core                            147.744 x 66.420 um
die                             149.904 x 68.580 um
utilization at the floorplan    57.8%
utilization after placement     57.7% (taps aside)
==============================  ==================

The check of the floorplan holds utilization to 58% within 3 points from the
floorplan through placement, before the clock tree.

Pins
====

All 152 signal pins are on M5 on the south edge, 0.024 by 0.24 um, on every
eighth M5 track (0.384 um) and never under a supply strap. From west to east:
``scan_en``, ``scan_mode`` and ``scan_in`` from x = 2 um; the dispatch bus
with ``core_rst_n`` centred on the west quarter; the broadcast bus centred on
the middle with ``core_clk`` at its centre; ``tile_free`` and the result bus
centred on the east quarter; ``scan_out`` ending 2 um from the east edge. The
supply pins are the M5 straps themselves, a VDD and VSS pair every 5.4 um,
0.12 um wide, over M1 and M2 rails.

Port budgets
============

Every tile port is registered on both sides, so a budget is the share of the
1,000 ps period that the top's register, wire and clock skew take outside
the tile. We take the top as two rows of four tiles of this outline with
10 um channels around a spine of about 95 um, the feeders at the spine's
centre and the collector east of it. That makes the die about 650 um wide.

The farthest broadcast pins (tile 0, middle of its south edge) lie about
245 um across and 48 um up from the spine's centre, about 290 um away. The
broadcast bus reaches eight tiles, so each bit needs a tree of about three
buffer levels. At the slow corner, with the 5% derate:

==================================  ========
the feeder's clock to QN             85 ps
three buffer levels                 105 ps
buffered wire                        50 ps
skew between tile pins               40 ps
total                               280 ps
==================================  ========

The dispatch bus of tile 0 runs about 330 um from the job feeder to the west
quarter of the tile, point to point, and the result bus about as far to the
collector, where the top's register also needs its setup time. Both come to
about 275 to 300 ps. The SDC therefore gives 300 ps outside the tile for
``bcast_*``, ``disp_*``, ``res_*`` and ``tile_free``, which leaves 670 ps for
the short path from each pin to its edge register.

``core_rst_n`` comes from a register that the top places beside each tile,
so its budget is the register's clock to QN, a short wire and the skew:
150 ps. That leaves 820 ps for the reset's tree to the 6,500 flops.

In shift mode the scan ports get 5,500 ps: the 5,000 ps that the top's own
scan ports leave outside the top, and 500 ps for the top's route from its
west edge, and through the vote for ``scan_out``. In functional mode they get
300 ps like the other buses, because the SI pins are timed in both modes.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
5 fF, as the top's own ports are. Hold is checked with 0 ps outside the tile
on every port. The timing views are written from the same SDC with the
driver left out.

All budgets are measured from the mean clock arrival at the tile's registers
(``at_mean_arrival core_clk``), so they follow the clock tree once it is
built.
