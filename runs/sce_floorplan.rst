=============================================
Top floorplan, power grid and first placement
=============================================

The top was floorplanned and placed with ``flow/sce/floorplan.tcl`` and
``flow/sce/place.tcl`` on the top's first netlist (15,952 cells with the
six SRAMs and eight ``sce_tile`` black boxes) and the tile's abstract from
its floorplan stage. Timing is at the slow corner with ideal clocks and
placement parasitics. The tile had no Liberty view yet, so every path into
and out of the tiles is untimed, and SRAM figures rest on the typical-only
fakeram views. All timing below is an estimate.

The netlist that synthesis writes keeps the parameters of the black-boxed
tile on each instance (``sce_tile #(.N_EVAL(...), .lane(...))``), which
OpenROAD's Verilog reader rejects. These runs read a copy with that
parameter list removed by hand, and nothing else changed. ``make
floorplan-top`` fails at ``read_verilog`` until synthesis drops it.

Floorplan
=========

The outline follows from the tile abstract, which changed twice during the
work (186.624 x 85.050, 154.656 x 70.740 and finally 153.792 x 70.200 um).
With 10 um channels, half-width channels at the ends, a 95.04 um spine for
the 84 um background SRAMs and a 0.54 um core margin, the last abstract gives
a die of 655.992 x 236.520 um with channels of 9.936 um.

======================  ===============  ======  ==================================
instance                master           orient  lower left (um)
======================  ===============  ======  ==================================
u_tile_0 .. u_tile_3    sce_tile         R0      x = 5.616 + 163.728 k, y = 165.780
u_tile_4 .. u_tile_7    sce_tile         MX      x = 5.616 + 163.728 k, y = 0.540
shot banks 0, 1         fakeram_256x64   MY      30.672, 118.272 and 76.272
background bank A       fakeram_256x128  MY      59.184, 76.272
background bank B       fakeram_256x128  R0      95.904, 76.272
output ring 0, 1        fakeram_256x64   R0      368.064, 118.272 and 76.272
======================  ===============  ======  ==================================

The grid is M1 and M2 rails, M5 straps every 5.4 um in the spine and the
channels, and M8 and M9 straps of 1.6 um every 12 um over the whole die, with
M9 as the supply pins. Each tile's M5 supply straps take stacks from the M8
straps, and each SRAM gets M5 straps every 2.16 um over its M4 rails.
``check_power_grid`` finds both nets connected. The stacks use two cut rows
at 80 nm, and the M8 to M9 arrays 114 nm.

A first try put the core on the die edge. pdngen then dropped the rail vias
of the outermost row in the channels:

.. code-block:: text

   [WARNING PDN-0195] Removing 162 via(s) between M1 and M2 at (120.3120 um, 0.0010 um) for VSS

The core now sits two rows inside the die and the warning is gone.

Placement
=========

The first placement left the collector in the middle of the spine, pulled
by the eight result buses and the shot banks, while the output ring stood
at the east end. Its worst path ran from the egress read pointer through
the ring-full logic to the collector and back, crossing the spine twice:

.. code-block:: text

   ring_read_address[4]$_SDFFE_PN0P_ ... wire6957/Y (BUFx16f) ... wire6946/Y (BUFx16f)
   u_collector.ring_pointer[1]$_SDFFE_PN0P_/D     -486.7   slack (VIOLATED)

A fence for the collector's cells stopped global placement with GPL-0301,
because the placer counts the area of all six SRAMs as fixed area inside any
region (5,623 um2 in a 5,702 um2 fence). Raising the timing-driven net
weights (up to 5 on the worst 20% of nets) made the same path worse. The
output ring was then moved to just east of the middle of the spine, beside
where the collector settles, and the egress FIFO's fabric side runs out to
the east edge on its 2 ns clock.

==============================  ==========  ==========  ========  ============  =========
run                             WNS (ps)    TNS (ps)    hold      GR overflow   cells
==============================  ==========  ==========  ========  ============  =========
ring at the east end            -486.7      -86,660     38.7      not read      17,467
same, heavier net weights       -604.1      -106,231    39.3      not read      17,840
ring beside the middle          -185.7      -13,787     37.9      0             17,839
==============================  ==========  ==========  ========  ============  =========

The worst paths of the last run go from the egress read pointer through the
collector's ring-full decision to the address of a shot bank, unregistered:

.. code-block:: text

   ring_read_address[2]$_SDFFE_PN0P_/QN ... _15116_/Y (OR4x1) ... place5761/Y
   u_shot_buf.u_bank_0.u_ram/addr_in[3] (fakeram_256x64)    -185.7   slack (VIOLATED)

That path runs from the middle of the spine to its west end in one cycle
and cannot be closed by placement alone. It needs the shot bank address
registered beside the bank, or the ring-full decision taken a cycle earlier.

SRAM read data is registered beside each macro. The worst read path has
684.8 ps of slack with the view's 218 ps read and the 10% derate, and 594.6
ps with the read stretched to 330 ps.

Global routing on M2 to M7 at an adjustment of 0.3 found no overflow, with
12.5% of M2 and 0.05% of M7 in use. The last run's standard cells, taps
aside, cover 2,888 um2, against 2,321 um2 after synthesis. Cell counts leave
out taps and macros. The commit column names the scripts as committed
after these runs. The first two runs differ from them in where the output
ring stands and in the net weights.

What was not checked
====================

Clock tree, hold repair, routing, IR drop and the shift mode were not run.
The tiles have no timing view, so the broadcast, dispatch and result paths
are not timed. The floorplan check (``scripts/check_floorplan.tcl``) reports
two failures that come from its own rules, not from the floorplan:
``core_clk`` is on M7 while the check expects one pin layer for all ports,
and background bank B is R0 by design while the check gives one orientation
per master and quadrant. It does not check channel widths or whether an
SRAM's pin edge faces the back of another macro.
