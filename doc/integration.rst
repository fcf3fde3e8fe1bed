========================
SCE integration notes
========================

The shape-correction engine ``sce`` is one hardened block with 168 signal
pins, 621.432 by 228.960 um, and the
data-path chip places four of them, one per data channel. Inside it, eight
``sce_tile`` partitions stand in two rows around a spine that holds the six
SRAMs, the feeders and the collector. The chip sees only the top: two
AXI4-Stream ports on ``fabric_clk``, the data path clock ``core_clk``, two
resets, the scan ports and the supply straps on M9. What the ports do is
specified in the interface document, and the formats and arithmetic are in
the plan.

These notes go with the layouts of commit 8f9817b (RTL of commit
8af464e) and with the hand-off views that ``make handoff`` wrote from
their sign-off runs in the project's build. Every figure below comes from
those runs (runs/egress_reset.rst, runs/power.rst) unless it names another
run. ``sce_tile`` and ``sce`` are both signed off (SIGNOFF PASS). These
layouts are not a release: release 1.1 (commit 74f27e9) remains the last
one, on the RTL from before the core-reset mends, and its notes are those
of that commit.

Ports and budgets
=================

Every port of the engine is registered inside it. A budget is the time that
the chip may take outside the engine, counted from the clock edge at the
engine's register nearest the mean arrival of that clock, not from the clock
pin. The chip's clock must therefore reach its end of each path about when
it reaches the engine's registers (see Clocks). In both modes every input is
driven by a ``BUFx4_ASAP7_75t_R``, ``m_axis_*`` outputs drive 10 fF and the
other outputs 5 fF. All timing carries 5% on-chip variation on cells and
nets, and 10% on the SRAM arcs.

Functional mode, ``core_clk`` at 1,000 ps and ``fabric_clk`` at 2,000 ps:

==================================================  ==========  ======================================
ports                                               clock       outside the engine (max, min)
==================================================  ==========  ======================================
``s_axis_tdata``, ``tuser``, ``tlast``, ``tvalid``  fabric_clk  input 900 ps, 0 ps
``s_axis_tready``                                   fabric_clk  output 900 ps, 0 ps
``m_axis_tready``                                   fabric_clk  input 1,000 ps, 0 ps
``m_axis_tdata``, ``tuser``, ``tlast``, ``tvalid``  fabric_clk  output 1,000 ps, 0 ps
``core_rst_n``, ``fabric_rst_n``                    none        at most 1,000 ps to the synchronizers
                                                                and through their clear arcs, no hold
``scan_en``, ``scan_mode``                          none        held at 0
``scan_in``                                         none        at most 1,000 ps, no hold
``scan_out``, ``scan_mismatch``                     core_clk    held low by ``scan_en``
==================================================  ==========  ======================================

Scan shift, both clocks at 10,000 ps (100 MHz):

====================================  ==========  ====================================
ports                                 clock       outside the engine (max, min)
====================================  ==========  ====================================
``scan_in[6:0]``                      core_clk    input 5,000 ps, 0 ps
``scan_out[6:0]``, ``scan_mismatch``  core_clk    output 5,000 ps, 0 ps
``scan_in[7]``                        fabric_clk  input 5,000 ps, 0 ps
``scan_out[7]``                       fabric_clk  output 5,000 ps, 0 ps
``scan_en``, ``scan_mode``            none        held at 1
stream ports                          none        held by the tester, at most 1,000 ps
resets                                none        held inactive, at most 1,000 ps
====================================  ==========  ====================================

``s_axis_*``, ``fabric_clk``, the resets and the scan ports are on the west
edge and ``m_axis_*`` on the east edge, all on M4. ``core_clk`` is on M7 in
the middle of the north edge (x = 310.8 um), in the channel between tiles 1
and 2. The abstract gives every pin's shape.

Clocks
======

==============  =========  ==========  ============  ===============================
clock           func       shift       uncertainty   pin
==============  =========  ==========  ============  ===============================
``core_clk``    1.0 GHz    100 MHz     30 ps setup   M7, north edge
``fabric_clk``  500 MHz    100 MHz     60 ps setup   M4, west edge
==============  =========  ==========  ============  ===============================

Hold uncertainty is 10 ps on both. The clocks are asynchronous to each
other, and only the two stream FIFOs, the reset synchronizers and the
core-up flag cross between them. The engine's trees start at its clock
pins. Their insertion to the engine's registers is given in the Liberty
views (minimum and maximum clock tree path), and the chip balances its own
registers against it.

The specification allows at most 595 ps of insertion from the ``core_clk``
pin to any tile flop at the slow corner with the 5% late derate, and 100 ps
of skew among the tiles' flops. The plan shares the skew as 40 ps between
tile pins and 60 ps inside a tile. ``make flat-timing`` gives 510.8 to
524.0 ps of insertion to the tiles' flops and 79.5 ps of skew across all
of them at the slow corner, with the derate, and 66.3 ps inside each
tile, over the 60 ps share; the specification's 100 ps across all the
tiles' flops holds. The tile's hand-off view at the slow corner gives its own tree as
178.9 to 252.5 ps for the rising edge, without derate.

The hand-off views at the slow corner give these clock tree paths
(rising edge, no derate, for a 0 ps edge at the clock pin), beside the
mean arrival at the port registers that the sign-off runs find:

=====================================  ==========  ==========  ===============
clock tree                             view min    view max    sign-off mean
=====================================  ==========  ==========  ===============
``core_clk`` to the engine's           346.4 ps    477.2 ps    405.1 ps
registers
``fabric_clk`` to the top's registers  304.0 ps    398.0 ps    367.2 ps
tile ``core_clk`` pin to its flops     178.9 ps    252.5 ps    239.9 ps
=====================================  ==========  ==========  ===============

The ``core_clk`` minimum is a register of the output ring at the top
(``u_out_buf.bank_data[126]``), and the maximum the flops of tile 0:
224.7 ps to the tile's pin and 252.5 ps of the tile's own tree.
``write_timing_model`` picks these two sinks by their whole latency but
writes only the part up to the sink's pin, so the hand-off join writes
the whole latency, checking the part up to the pin against the model's
value. The sign-off mean is over the top's own port registers, and for
the tile over its port registers.

The top's sign-off finds its ``fabric_clk`` port registers within 61.5 ps
of their mean arrival (367.2 ps) at the slow corner, against 100 ps, and
the clock pins' slew at most 34.8 ps at the typical corner.

Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer in each clock
domain, and each must be held low for at least 4 ns, which is two
``fabric_clk`` cycles. Both clocks must run while a reset is held, because
the tiles' flops have synchronous resets and the release takes two edges of
each clock. The internal resets then last at least four ``core_clk`` and two
``fabric_clk`` cycles.

A normal start asserts both resets together, releases them, and waits for
``s_axis_tready``. Sampled at rising ``fabric_clk`` edges, it is low at the
first two edges after the later release and high by the 64th. The configuration registers are then
zero and must be written on the ingress stream before the first frame,
after every reset. Either reset alone clears the whole core, and the
interface document gives what each does to a transfer in flight, with the
edges counted from the pin's fall. After a core reset alone the engine
empties its egress FIFO before the ports open again, so ``s_axis_tready``
may rise later than after a reset of both pins (7 to 14 edges after the
release in the bench's core resets, against 7), still by the 64th.

Scan
====

``scan_mode`` holds every clock gate open and passes the resets straight
through their synchronizers, and ``scan_en`` selects the scan input of every
flop. Each tile has four chains, and ``scan_in[3:0]`` feed all eight tiles in
parallel. The engine votes on their outputs, so the tester sees one copy of
each tile chain and a flag for each tile that disagrees.

======================  ===  ==========  ==============================================
port                    dir  clock       use
======================  ===  ==========  ==============================================
``scan_en``             in               shift enable
``scan_mode``           in               test mode, static
``scan_in[3:0]``        in   core_clk    tile chains 0 to 3, to every tile
``scan_in[6:4]``        in   core_clk    top chains 4 to 6
``scan_in[7]``          in   fabric_clk  top chain 7
``scan_out[3:0]``       out  core_clk    majority of the eight tiles, 0 on a 4 to 4 tie
``scan_out[6:4]``       out  core_clk    top chains 4 to 6
``scan_out[7]``         out  fabric_clk  top chain 7
``scan_mismatch[7:0]``  out  core_clk    bit k is high while tile k differs from the
                                         majority on any chain
======================  ===  ==========  ==============================================

The tile chains hold 1,763 or 1,764 flops, and the top's chains 4 to 6 hold
1,457 or 1,458 and chain 7 holds 641 (``scan_chains.txt`` from each level's
clock tree stage). A full load therefore takes 1,764 shift cycles.
The outputs are low whenever ``scan_en`` is low. ``make scan-shift``
shifted every chain of both routed levels through the vote, and flagged
tile 3 alone on ``scan_mismatch[3]`` with its chain broken.

Power
=====

The supplies are ``VDD`` and ``VSS``, reached as vertical M9 straps of
1.6 um every 12 um across the whole block, which are the block's supply
pins. M8 straps run under them, and stacked vias drop to the M5 straps of
the tiles, the spine and the SRAMs. The tiles have M1 and M2 rails with M5
straps every 5.4 um.

The specification allows 3% static drop per rail, shared as 1% in the tile
and 2% at the top, each measured with ideal supplies at its own pins (M5 for
the tile, M9 for the top). The chip's own grid down to the M9 straps is
therefore outside this budget and must be added by the chip. ``make
check-ir`` on the sign-off runs build/signoff/sce_tile and build/signoff/sce
gives:

===========  ========  =========  ========
level        drop      drop       share
===========  ========  =========  ========
sce_tile     0.152%    1.064 mV   1.0%
sce          1.015%    7.103 mV   2.0%
together     1.167%               3.0%
===========  ========  =========  ========

The top's drop counts each SRAM at the specification's 5 mW (256x64) or
9 mW (256x128), 38 mW for the six, plus what their Liberty gives.

The power in each state comes from ``make check-power`` on six power runs:
the full sign-off runs build/signoff/sce and build/signoff/sce_tile on the
workload's busy window, and the runs sce_idle, sce_two_tile, sce_tile_idle
and sce_tile_two_tile beside them, on the idle and two-tile windows
(``-D activity=... -D window=...``), all on the layouts of commit
8f9817b (runs/power.rst). The SRAM column is the specification's allowance per
macro, which does not follow activity, so it is an estimate.

===========  ==============  ==========  ==================  ===================
state        top own cells   one tile    engine std cells    SRAMs (estimate)
===========  ==============  ==========  ==================  ===================
full load    3.596 mW        2.004 mW    19.625 mW           39.880 mW
idle         2.511 mW        0.021 mW    2.681 mW            38.770 mW
two tiles    2.656 mW        0.599 mW    7.445 mW            38.935 mW
===========  ==============  ==========  ==================  ===================

The engine's standard cells therefore draw 13.66% of full load when idle
and 37.94% with two tiles busy, against 15% and 40%. Full load is the
workload case at three iterations a corner. The two-tile figure counts
all eight tiles at the busy tile's power. With tiles 2 to 7 at the idle
tile's power it would be 3.980 mW. The sign-off of the top gives
59.51 mW in all at full load, 55.91 mW of it in the tiles and SRAMs. In the
idle run every tile's root clock gate carries no switching power, so the
eight gates are closed.

SRAMs
=====

The six SRAMs are the kit's ``fakeram_256x64`` (the two shot banks and the
two output ring banks) and ``fakeram_256x128`` (the two background banks).
Their Liberty views exist only at the typical corner and give a 218 ps read.
Because the kit's cells are about 1.45 times slower at SS, the SRAM paths
are designed for a 330 ps read, and read data is registered beside each
macro. Sign-off times their arcs with a 10% derate. With the read at 330 ps,
``make flat-timing`` leaves +557.4 ps of setup slack on the SRAM read
paths, and +647.6 ps with the view's own read. Every SRAM timing and power figure rests on
these views and is an estimate.

Hand-off views
==============

``make handoff`` writes both levels into ``build/handoff/sce`` and
``build/handoff/sce_tile``. It reads the flow's final layouts and each
level's existing sign-off run (``make signoff``), because the SPEF and the
effective SDC are that run's, and it stops unless the database, the GDS
and the SDC are exactly the files that the run read. Each level's layout is the one that its setup names in
``layout_name``, which is ``final`` unless an ECO writes its own (as the
tile's does, ``eco``). The tile's files are named as the top's below, with
``sce_tile`` for ``sce``.

====================================  ===================================================
file                                  how it is made
====================================  ===================================================
``sce.odb``, ``sce.gds``              copies of the final database and of its GDS, in
                                      which the tiles' layout is merged
``sce.lef``                           ``write_abstract_lef -bloat_occupied_layers``, with
                                      M1 to M9 blocked over the block
``sce_MODE_CORNER.lib``               ``write_timing_model`` at five input slews, one
                                      mode and one corner a session, on the sign-off
                                      SPEF, joined with the measured checks
``sce.v``                             ``write_verilog -remove_cells`` with the fill,
                                      decap and tap masters
``sce.phys.v``                        ``write_verilog`` with every cell
``sce.SS.spef``, ``TT``, ``FF``       copies of the sign-off run's extraction
``sce.MODE.sdc``                      copies of the constraints
``sce.MODE.CODE.effective.sdc``       the constraints as the sign-off run read them
====================================  ===================================================

Note that the blockage on M9 covers the supply straps as well. The kit's
extraction rules have one corner, so the three SPEF files hold the same
extraction. The constraints source the sign-off command's helper for the
mean clock arrival, while the effective SDC has the reference pins resolved
and stands alone.

The Liberty views are written from the mode's SDC without its driving cell,
because ``write_timing_model`` would count the driver into every arc, and
without its input delays. The model is written at input slews of 0, 40, 80,
160 and 320 ps. Each input's setup and hold against each clock it reaches
is measured again at every slew under the SDC's derates, and the view gives
it as a table over the input's transition (the top's ``core_rst_n`` and
``fabric_rst_n`` have tables against both clocks). A path from an input to
an output is a table over transition and load, without the derate, which
the chip's analysis applies to it. Every input with a table carries a
160 ps max_transition, the limit on the tile's pins that the top was signed
with. The views carry no source latency and give the clock tree's insertion
for each clock, for a 0 ps edge at the clock port: the whole insertion to
the earliest and the latest register, a tile's own tree included (see
Clocks). Each view keeps only the arcs that its mode's constraints
leave, so the chip's analysis of a mode should read the views of that mode.
In the top's views each tile is timed by the flow's tile view that the
top's sign-off read. This touches only the scan ports, since every stream
port meets the top's own registers.

Open items
==========

``sce_tile`` is signed off (SIGNOFF PASS, 27 checks), and so is ``sce``
(SIGNOFF PASS, 29 checks, with DRC, LVS, timing, IR and the mutant draw
among them; worst setup +21.0 ps and worst hold +7.4 ps over all corners
and modes). Flat timing passes in all four sessions (``make
flat-timing``). Open, with the run of each figure:

* The top's margins are thin: hold +7.4 ps at the fast corner on a scan
  link of the top's own (``u_collector.result_data_q[134]`` into the SI
  pin of ``g_tile_gate[4].u_gate.tile_rst_n``), the tiles' own hold
  +10.7 ps (the same by flat timing), and the worst slew 315.3 ps against
  320 ps: little room for a derate that the chip's analysis adds beyond
  the specification's.
* The hand-off views' check tables have not been read by a chip-level
  timer and were not compared with flat timing.
* The SRAM timing and power are estimates, from typical-only views.
