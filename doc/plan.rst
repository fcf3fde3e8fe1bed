=====================================
Dronero-SCE shape-correction engine
=====================================

The shape-correction engine (SCE) sits in the data path of a VSB mask writer.
It takes a fractured shot list from the fabric, works out the printed
intensity at every shot corner and line end, and where a point misses
threshold it adds one clipped serif or assist shot there. The engine is one
hardened partition, ``sce_tile``, placed eight times, and a top, ``sce``,
that holds the six SRAMs, the two stream ports, the feeders and the
collector. The chip carries four engines, one per data channel.

This document is the specification. The port-level view used for
verification is in the interface document. We target ASAP7 at 1.0 GHz in the
SS corner (0.63 V, 100 C).

Data formats
============

Shots
-----

A shot is one 64-bit word. Coordinates are unsigned on a 0.5 nm grid.

=========  ========  ===============================
bits       field     meaning
=========  ========  ===============================
63:48      x         lower-left x
47:32      y         lower-left y
31:20      w         width
19:8       h         height
7:0        dose      dose, 255 is full dose
=========  ========  ===============================

The shot covers ``x <= X < x + w`` and ``y <= Y < y + h``. The right and top
edges ``x + w`` and ``y + h`` can reach 69,630, so every edge and point
coordinate inside the engine is 17 bits wide.

Packets and frames
------------------

The ingress stream carries packets. ``s_axis_tuser`` gives the packet kind,
and the kind of the first beat holds for the whole packet.

======  ==============  =====================================================
tuser   kind            beats
======  ==============  =====================================================
0       shots           one shot a beat
1       background      two beats a job, low half first
2       configuration   one register write a beat
3       reserved        discarded through ``tlast`` and reported
======  ==============  =====================================================

A frame is one shot packet followed by one background packet. The background
packet holds one record per job of the frame, in job order. A record is
eight unsigned 16-bit control points, ``c0`` to ``c3`` in the first beat and
``c4`` to ``c7`` in the second, ``c0`` and ``c4`` in bits 15:0.

Jobs
----

Jobs are not sent on the wire. Each shot gives its jobs in a fixed order,
using the configured ``line_width``:

* A shot narrower than ``line_width`` in x only (``w < line_width``,
  ``h >= line_width``) is a vertical line. It gives two line-end jobs, bottom
  then top.
* A shot narrower in y only is a horizontal line. It gives two line-end
  jobs, left then right.
* Any other shot gives four corner jobs: lower left, lower right, upper
  right, upper left.

Each job has a point code and a point:

====  ============  ====================================
code  job           point (px, py)
====  ============  ====================================
0     corner        (x, y)
1     corner        (x + w, y)
2     corner        (x + w, y + h)
3     corner        (x, y + h)
4     line end      (x + (w >> 1), y)
5     line end      (x + (w >> 1), y + h)
6     line end      (x, y + (h >> 1))
7     line end      (x + w, y + (h >> 1))
====  ============  ====================================

A frame holds at most 256 jobs. Because every shot gives two or four jobs, a
frame holds at most 128 shots and only the lower half of each shot bank is
used. The job count, not the SRAM size, is the binding limit.

Frame rules and errors
----------------------

The parser takes packets strictly in stream order. None of the cases below
can stall the stream, and each one is reported in a trailer flag.

* A shot is accepted while the frame's job count stays at or below 256.
  Once a shot is dropped, every later shot of that packet is dropped too,
  even one whose jobs would still fit, and the frame gets ``OVERSIZE``.
  Dropped shots take no running count.
* A background packet with fewer complete records than jobs gets
  ``SHORT_BG``. Jobs without a complete record use zero for all eight control
  points. An odd last beat is not a record and is ignored, so on its own it
  sets neither ``SHORT_BG`` nor ``LONG_BG``.
* A background packet with more records than jobs gets ``LONG_BG``. The
  extra records are dropped.
* A frame is closed by its background packet's ``tlast``. A configuration
  packet or a new shot packet that arrives while a frame still waits for its
  background closes that frame first, with zero background and
  ``MISSING_BG``. Otherwise the parser would wait for jobs that can never
  start.
* A background packet with no frame waiting for it is dropped through
  ``tlast``. ``STRAY_BG`` is set in the trailer of the next frame that the
  parser closes.
* A packet of kind 3 is dropped through ``tlast``. ``UNKNOWN_KIND`` is set in
  the trailer of the next frame that the parser closes. It does not close a
  frame that waits for its background, so the flag goes into that frame's
  trailer.

Configuration
-------------

A configuration beat carries a register address in bits 63:48 and data in
bits 47:0. Unlisted addresses and data bits above a field are ignored, and
the writes of one packet apply in order. Every register resets to zero, so
the host must load the configuration after any reset.

===============  ==============  ================  ==============================================
address          register        data bits         meaning
===============  ==============  ================  ==============================================
0x0000 - 0x000F  ``profile[k]``  19:8, 7:0         base (12 bits) and slope (8 bits) of segment k
0x0010           ``thr_low``     23:0              low threshold, signed
0x0011           ``thr_high``    23:0              high threshold, signed
0x0012           ``step_shift``  4:0               menu start step
0x0013           ``spacing``     3:0               control-point spacing exponent
0x0014           ``line_width``  11:0              line-end width limit
0x0020 - 0x0027  ``serif[k]``    31:20, 19:8, 7:0  width, height and dose of serif entry k
0x0028 - 0x002F  ``assist[k]``   31:20, 19:8, 7:0  width, height and dose of assist entry k
===============  ==============  ================  ==============================================

A configuration packet waits in the parser until every earlier job has
retired and every earlier frame's trailer is in the output ring. Its beats
are then broadcast to all tiles, one a cycle, and the top keeps its own copy
of ``line_width``. A frame therefore never sees two configurations, and the
array drains only for a configuration packet. A frame that the
configuration packet closes with ``MISSING_BG`` still runs under the
configuration in force before it.

Egress words
------------

Egress carries, for each frame, each accepted input shot in input order,
followed by the shots added for its jobs in job order, and then one trailer
word with ``tlast``. ``m_axis_tuser`` is 0 on shots and 2 on the trailer.

=======  ==============  ==================================================
bits     field           meaning
=======  ==============  ==================================================
63:56    reserved        0
55:48    flags           error flags, below
47:32    shots           accepted shots
31:16    jobs            jobs of the frame
15:0     added           added shots
=======  ==============  ==================================================

=====  ================  ===================================================
bit    flag              set when
=====  ================  ===================================================
0      ``MISSING_BG``    the frame was closed without a background packet
1      ``SHORT_BG``      the background packet held too few records
2      ``LONG_BG``       the background packet held too many records
3      ``OVERSIZE``      shots were dropped at the 256-job limit
4      ``UNKNOWN_KIND``  a kind-3 packet was dropped since the parser closed the
                         previous frame
5      ``STRAY_BG``      a background packet with no frame was dropped since the
                         parser closed the previous frame
6      ``CUT``           the frame's output was cut by a core reset
7      reserved          0
=====  ================  ===================================================

Intensity model
===============

Edge profile
------------

The printed intensity of one shot edge follows an edge profile ``P(d)``,
where ``d`` is the signed distance from the edge to the point in grid units.
``P`` is stored as 16 segments of 16 grid units each, covering -128 to 127.
Each segment has a 12-bit base and an 8-bit slope, the rise across the
segment:

.. code-block:: text

   dc   = clamp(d, -128, 127)
   u    = dc + 128                 (0 to 255)
   seg  = u >> 4
   frac = u & 15
   P(d) = base[seg] + ((slope[seg] * frac) >> 4)          (13 bits, 0 to 4334)

Outside the table the profile is flat. A point far left of an edge reads
``base[0]`` and a point far right reads the top of segment 15.

Intensity of a shot at a point
------------------------------

The intensity of shot ``s`` at point ``p`` is the product of its x and y
profile differences, scaled by dose. Products are truncated to 16 bits by
dropping low bits, with arithmetic shifts that round towards minus infinity.

.. code-block:: text

   E1  dx0 = px - s.x          dx1 = px - (s.x + s.w)        18-bit signed
       dy0 = py - s.y          dy1 = py - (s.y + s.h)
   E2  segment and fraction of each difference, after the clamp
   E3  four table reads
   E4  P(dx0), P(dx1), P(dy0), P(dy1)
   E5  fx = P(dx0) - P(dx1)    fy = P(dy0) - P(dy1)           14-bit signed
   E6  q  = (fx * fy) >>> 12                                   16-bit signed
   E7  r  = (q * s.dose) >>> 8                                 16-bit signed

The differences must be at least 18 bits wide. In 16 bits, a shot at the far
side of the field wraps to a near neighbour. For example, a corner at
x = 65,500 and a neighbour spanning x = 0 to 200 give differences of 65,500
and 65,300, which wrap to -36 and -236 and would add false intensity. With
the clamp after an 18-bit difference both read 127 and the shot adds nothing.

The bounds of E6 and E7 follow from the 13-bit profile:
``-4,586 <= q <= 4,585`` and ``-4,569 <= r <= 4,567``, so neither truncation
can overflow 16 bits.

Background
----------

The background at a job's point is interpolated from the record's eight
control points. ``c0`` to ``c3`` are the backscatter layer, on a square grid
of pitch ``S = 2^spacing``. ``c4`` to ``c7`` are the fogging layer, on a grid
of pitch ``4S``. Within each layer the four points are the corners of the
grid cell that holds the point, in the order (x0, y0), (x1, y0), (x0, y1),
(x1, y1). Each layer is interpolated bilinearly with 8-bit fractions:

.. code-block:: text

   fx1 = ((px << 8) >> spacing) & 255        fy1 likewise from py
   fx2 = ((px << 8) >> (spacing + 2)) & 255  fy2 likewise
   bl(a, b, c, d, fx, fy) = ( a * (256 - fx) * (256 - fy) + b * fx * (256 - fy)
                            + c * (256 - fx) * fy       + d * fx * fy ) >> 16
   G = (bl(c0, c1, c2, c3, fx1, fy1) + bl(c4, c5, c6, c7, fx2, fy2)) << 6

``G`` is unsigned and at most 8,388,480. The shift puts the background on the
same scale as the summed shot intensity of a dense neighbourhood, and it
also lets the total reach the saturation limit.

Neighbourhood
-------------

Shots are numbered by an 8-bit running shot count, which starts at 0 after
reset, advances on every accepted shot, continues across frames and wraps
from 255 to 0. Every comparison between counts is a signed
8-bit modular difference, written ``diff(a, b) = signed8(a - b)``. Each job
carries the count ``i`` of its own shot and its frame's first and last counts.
A window slot holding count ``c`` is in range for the job when

.. code-block:: text

   max(diff(first, i), -12) <= diff(c, i) <= min(diff(last, i), 11)

so the neighbourhood is shots ``i - 12`` to ``i + 11`` of the same frame,
including the job's own shot. Slots outside the range never change a result.
The differences stay within -31 to +19 for any slot and within -127 to +127
for the frame bounds, so 8 bits are enough and the wrap from 255 to 0 is
harmless. A plain unsigned comparison would not be: for a frame with first =
250 and last = 20, the job on shot 255 would find no neighbour at all.

Totals and decisions
--------------------

The base total ``B`` is the sum of ``r`` over the in-range neighbours. It
cannot exceed 24 x 4,569 in magnitude, so it never saturates. Each decision
compares the point's total

.. code-block:: text

   T = sat24(B + C + G)

with the thresholds, where ``C`` is the intensity of the current candidate
(zero at the first decision) and ``sat24`` clamps to -8,388,608 to 8,388,607.

A corner job draws its candidates from the serif menu and a line-end job from
the assist menu. Decision 1 uses ``T`` with no candidate:

* ``T >= thr_low``: the job ends with no added shot.
* ``T < thr_low``: the first candidate is menu entry
  ``m = min(7, (thr_low - T) >> step_shift)``.

Each later decision judges candidate ``m``:

* ``thr_low <= T <= thr_high``: the job ends and adds candidate ``m``.
* ``T > thr_high``: the job ends. It adds the previous candidate if there was
  one, which missed low, and adds nothing if ``m`` was the first candidate or
  the previous candidate was empty. This test comes first, so a total above
  ``thr_high`` is an overshoot even when ``thr_high`` is set below
  ``thr_low``.
* ``T < thr_low``: if ``m`` is 7 or this was decision 5, the job ends and adds
  candidate ``m``. Otherwise ``m`` steps to ``m + 1``.

A job thus takes at most five decisions: the base total and four candidate
re-evaluations. An empty candidate (below) has ``C = 0``, and a job that ends
on an empty candidate adds nothing.

Candidates and clipping
-----------------------

Menu entry ``(mw, mh, mdose)`` gives a rectangle centred on the point:

.. code-block:: text

   cx0 = px - (mw >> 1)     cx1 = cx0 + mw
   cy0 = py - (mh >> 1)     cy1 = cy0 + mh

The rectangle is clipped against every in-range neighbour ``n``, the job's
own shot included. Each neighbour that overlaps the unclipped rectangle
(``n.x < cx1``, ``cx0 < n.x + n.w`` and likewise in y) bounds one side, taken
in this order:

1. ``n.x + n.w <= px``: the left edge moves up to at least ``n.x + n.w``.
2. ``n.x >= px``: the right edge moves down to at most ``n.x``.
3. ``n.y + n.h <= py``: the bottom edge moves up to at least ``n.y + n.h``.
4. ``n.y >= py``: the top edge moves down to at most ``n.y``.
5. Otherwise the neighbour covers the point and bounds nothing.

All neighbours are compared with the unclipped rectangle, so the result does
not depend on their order and the clipper can compare all 32 slots at once.
The clipped edges are then clamped to 0 and 65,535. The candidate is empty
when its width or height is zero or less. Otherwise it is the shot
``(cx0, cy0, cx1 - cx0, cy1 - cy0, mdose)``, and it is evaluated alone at the
point through the same pipeline.

For the lower-left corner of a lone shot, the own shot meets rule 2, so the
serif keeps only its left half and sits outside the shot. For the bottom end
of a vertical line it meets rule 4, and the assist sits below the line end.

Top data flow
=============

Ingress and buffers
-------------------

``sce_ingress`` takes the stream into an 8-entry asynchronous FIFO from
``fabric_clk`` to ``core_clk``, and its parser writes each frame into a bank
pair: a shot bank (``sce_shot_buf``, 2 x 256x64) and a background bank
(``sce_bg_buf``, 2 x 256x128). A new shot packet waits for a free bank pair.
The parser also keeps, for each bank pair, the frame's first and last counts,
job count, accepted record count and error flags. A bank pair is released
when the collector has written the frame's trailer into the output ring,
because the collector reads the input shots again from the shot bank.

Shot broadcast
--------------

``sce_shot_feeder`` broadcasts shots to all tiles in running-count order on
the broadcast bus, once the frame's shot packet is complete. Shot ``j`` goes
out only when ``diff(j, o) <= 19``, where ``o`` is the count of the oldest
job that the collector has not yet written out, dispatched or not. No slot
that a job may still read is then overwritten. Frame k+1 follows frame k
under the same rule, with no drain between them.

Dispatch
--------

``sce_job_feeder`` derives the jobs from the shots, reads each job's record,
and sends the job to a free tile. It dispatches the job on shot ``i`` only
when

* the frame's background is complete (or the frame was closed without it),
* shot ``min(i + 11, last)`` has been broadcast (its broadcast beat reaches
  the tile in an earlier cycle than the job's beat 0), and
* a reorder entry is free.

Of the free tiles it picks the lowest-numbered one, so light work stays on
tiles 0 and 1 and the other tiles' clocks stay off. Jobs on up to nine
consecutive shots can then be in flight. The reorder
buffer bounds the jobs in flight at 16, which is the eight tiles with one
active and one queued job each. A job's tag is its reorder entry's index.

Collector and output ring
-------------------------

``sce_collector`` allocates a reorder entry at dispatch, in job order, and
fills it when the job's result returns from any tile. It writes the output in
input order: the shot word (read again from the shot bank), then the added
shots of that shot's jobs, each once its entry is filled. After the frame's
last shot it writes the trailer and releases the bank pair. Entries are freed
as they are written out.

The two output SRAMs form one 512-word ring, because one frame can give up to
385 words (128 line-end shots, 256 added shots and the trailer). The
collector stalls while the ring is full. ``sce_egress`` reads the ring behind
it into an 8-entry asynchronous FIFO to ``fabric_clk``. The collector also
pushes the ring address of each trailer into a small queue, so that egress
can mark the trailer with ``tuser`` and ``tlast``.

Shared ports
------------

Each SRAM has one port. Requests meet as follows, and the priority is fixed.

* Shot bank: the parser writes a bank only while it is filling it, before
  any reader uses that frame. The collector's read wins over the shot
  feeder's, because the collector frees resources and the feeder only waits.
* Background bank: written by the parser, then read by the job feeder only.
* Output ring: the collector's write wins over the egress read.

Tile
====

A tile holds the shot window, the configuration and the evaluators.

==================  ======================================================
unit                job
==================  ======================================================
sce_window          32 slots, each with a shot, its count and a valid bit
sce_profile_table   the 16-segment table, with four reads per evaluator
sce_ctrl_points     the job's control points and its background ``G``
sce_evaluator       one shot's intensity ``r`` at the point per cycle
sce_accumulate      the saturating total, one cycle per step
sce_decision        thresholds, menu stepping, the end of the job
sce_clipper         the candidate against all 32 slots at once
sce_job_ctrl        job queue, iterations and the result
==================  ======================================================

A shot beat writes slot ``count mod 32`` with the shot and its count. A job
runs as follows:

1. The job's shot is read from its slot and the point is formed. The
   background ``G`` is interpolated in the meantime.
2. The base pass reads the 24 slots from ``i - 12`` to ``i + 11``,
   ``N_EVAL`` a cycle, through the evaluators. Out-of-range slots give zero.
   At ``N_EVAL = 2`` this takes 12 cycles plus 9 of pipeline.
3. Each decision compares ``T`` with the thresholds.
4. A new candidate is clipped, evaluated alone through the same pipeline,
   and judged. The clipper finds the nearest bound on each side one radix-8
   digit a cycle, so that its comparison of all 24 positions fits the clock, and
   one iteration takes 18 cycles against the limit of 20. An assertion in
   the decision unit checks that limit on every job.

At one lane and four decisions, the three iterations a corner of the
required load, a job takes about 98 cycles, so the eight tiles retire a job
about every 12 cycles against the required 16 (the workload, at a mean of
4.06 decisions a job, measures 12.7). The ingress, at 2.25 beats
a job and 500 MHz, needs 4.5 core cycles a job and does not bind.

``N_EVAL`` (1 to 4) is the sizing parameter. Results do not depend on it,
since the base total cannot saturate. It is set to 1, the value that brings
the tile nearest the planned 26,000 cells (30,781 cells from synthesis,
against 37,081 at 2). The base pass then takes 24 cycles instead of 12, and the workload runs
at 12.7 core cycles a corner, inside the limit of 16.

Tile buses
----------

All tile ports are registered at the tile's edge on both sides.

Broadcast (top to every tile), one beat a cycle while ``bcast_valid`` is high:

=================  =====  =====================================================
signal             width  meaning
=================  =====  =====================================================
bcast_valid        1      a beat is present
bcast_cfg          1      1 for a configuration beat, 0 for a shot
bcast_count        8      running count of the shot; ignored on a configuration beat
bcast_data         64     the shot, or address (63:48) and data (47:0)
=================  =====  =====================================================

Dispatch (top to tile k): a job is five beats in consecutive cycles on
``disp_data[31:0]`` with ``disp_valid`` high.

====  ======================================================================
beat  content
====  ======================================================================
0     tag (31:28), shot count (27:20), first (19:12), last (11:4), code (3:1);
      bit 0 is ignored
1     ``c1``, ``c0`` (31:16, 15:0)
2     ``c3``, ``c2``
3     ``c5``, ``c4``
4     ``c7``, ``c6``
====  ======================================================================

``tile_free`` is high while the tile's queue slot is empty. The top starts a
job on a tile only when its ``tile_free`` is high and it has started no job
on that tile in the previous 8 cycles; a job may start in the cycle after
``tile_free`` is high at the tile's pin. A tile drops ``tile_free`` within 6
cycles of a job's first beat. A tile reset lasts at least four cycles, and
``tile_free`` and ``res_valid`` are low from its third cycle.

Result (tile to top): three beats in consecutive cycles with ``res_valid``
high. Beat 0 holds the tag (31:28) and the added flag (27). Beats 1 and 2 hold
bits 63:32 and 31:0 of the added shot, zero when nothing was added. A tile
starts results at least 16 cycles apart, so the collector needs no
back-pressure.

Clocks, resets, gating and test
===============================

Clocks
------

``core_clk`` (1.0 GHz) runs the whole data path, the SRAMs and the tiles.
``fabric_clk`` (500 MHz) runs the stream ports. They are asynchronous, and
only the two FIFOs and the reset synchronizers cross between them.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low, asserted asynchronously
and released through two-flop synchronizers (``sce_reset_sync``) in each
domain.

* Either reset resets all core logic, the tiles, and both halves of the
  ingress FIFO. A fabric reset alone must also clear the core, or the parser
  would append the shots of a new frame to a half-received one, and the
  collector would resume an older frame's output.
* The ingress port's packet state, the egress output stage and both halves
  of the egress FIFO are cleared only by ``fabric_rst_n``: on ``fabric_clk``
  through ``u_fabric_port_reset`` and, for the FIFO's write side, on
  ``core_clk`` through ``u_core_port_reset``.
* The fabric-side port state, ``s_axis_tready`` and the egress pops see the
  link only through a two-flop synchronizer on ``fabric_clk``
  (``u_link_up_sync``), so a core reset alone reaches them at ``fabric_clk``
  edges, from registered state. No flop takes a reset's assertion as data
  unless that reset also clears it or it passes such a synchronizer. A
  reset's assertion may reach two registers on either side of an edge, so
  a register with a reset of its own that a core reset alone does not clear
  reads no state that the core reset reaches, before the synchronized
  shut-off, unless a partly cleared value there can only decide whether one
  beat is taken, which both sides of the port see alike. The egress FIFO is
  therefore out of the core reset alone.
* The reset pins reach the synchronizers up to 1,000 ps after they fall, so
  edges are counted from the pin's fall: a pin that falls less than that
  before an edge is seen at the next one.
* ``s_axis_tready`` is low while either reset is active, except that after a
  core reset alone it may still be high at the first three rising
  ``fabric_clk`` edges after the pin falls (four, if the synchronizer's
  first flop resolves late). Beats taken at those edges meet the ingress
  FIFO's write side in reset and belong to the packet that the reset cuts. If a
  core reset alone cuts an incoming packet, the port accepts and drops the
  rest of that packet through ``tlast`` once the reset ends, so the
  remainder is not read as a new packet. The fabric reset, which the source
  shares, drops ``s_axis_tready`` at once.
* ``m_axis_tvalid`` is low while either reset is active, with one exception.
  At the same edges as ``s_axis_tready`` the output stage may still pop the
  egress FIFO, whose words are then the next of the output in order: the
  words in the FIFO, and those that the core side pushes at its first two
  edges after the assertion, come from pipeline slots and data registers
  loaded before it. The beat on offer after the last of those edges stays
  offered until it is taken, as AXI4-Stream requires. If a frame's output
  was open when the reset started, the port then ends it with a trailer
  that carries only ``CUT`` (``tdata`` 0x0040_0000_0000_0000), whether or
  not a beat was on offer. A held trailer ends its frame, and no ``CUT``
  trailer follows it.
* While the synchronized link is down, the egress FIFO's read side steps
  its pointer one entry an edge until the FIFO is empty, so the write
  side's synchronizer sees one Gray step at a time, and ``core_up`` rises
  only once the write side sees the FIFO empty. No word from before the
  reset is offered after it.
* Both ports open only once the core side reports that it is out of reset,
  through a synchronizer. Sampled at rising ``fabric_clk`` edges,
  ``s_axis_tready`` is low at the first two edges after the later release,
  other than the edges after a core reset alone's assertion above, and high
  by the 64th.
* Packets in flight when a reset starts are lost. The configuration must be
  loaded again after any reset.

Each reset must be held for at least 4 ns, two ``fabric_clk`` cycles. Since
assertion is asynchronous and release takes two edges, the internal resets
then last at least four ``core_clk`` cycles and two ``fabric_clk`` cycles.
Four core cycles cover the tile reset register, the root-gate enable and one
gated edge with the tile reset asserted. Two fabric cycles give every
fabric-side flop an edge in reset.

Clock gating
------------

Each tile has a root clock gate (``sce_tile_gate``) beside its clock pin. Its
enable flop is set two cycles ahead of any broadcast, dispatch or
configuration beat for the tile, and held while the tile has a job or a
result outstanding and for four cycles after the tile's last beat. The
gate itself is fixed in the first row beside the tile's pin and hangs on
the clock trunk, while its enable flop is on the top's own tree, about
170 ps later. The enable then still reaches the gate's latch some 600 ps
before the next edge, and its hold against the early gate clock is the
170 ps offset itself. The enable is also held on
while the synchronized core reset or the tile's reset register is asserted,
and for one cycle after, because the tile's flops have synchronous resets and
would otherwise never see an edge in reset.

Inside the tile and the top, flops with an enable are gated by Yosys
``clockgate`` onto the kit's ICG, and pipeline registers load on their
stage's valid, so that at least 95% of flops are behind a gate. Each SRAM's
clock is gated by its chip enable inside its wrapper.

Scan
----

Scan uses the kit's muxed scan flops with synchronous resets, since ASAP7 has
no scan flop with an asynchronous reset. The reset synchronizers keep their
asynchronous resets and stay out of the chains. Each tile has four chains,
fed in parallel from ``scan_in[3:0]``. ``scan_out[3:0]`` is the majority of
the eight tiles' outputs, and ``scan_mismatch[k]`` flags tile k whenever it
differs from the majority on any chain. This is the comparison scheme of
"Parallelized Network-on-Chip-Reused Test Access Mechanism for Multiple
Identical Cores", section III. The top's own flops form chains 4 to 6 on
``core_clk``, none longer than a tile chain, and chain 7 on ``fabric_clk``.
``scan_mode`` holds the clock gates open and makes the reset synchronizers
transparent. No chain ends on a synchronizer's first stage.

In the RTL the scan ports are declared and the outputs driven by the vote
from the tiles' ``scan_out``, which the tile drives low until its chains are
stitched.

The flow stitches the chains after placement. Every plain flop becomes its
muxed-scan twin at the floorplan, the flops are split into chains by clock
domain and into bands of equal count, and each band is swept in columns
from its input pin to its output pin, through a port buffer at each end.
The tile's chains run from the west end of its south edge to the east end.
The top's pins are all on the west edge, so its chains run east along the
south half of their band and back along the north half. Once the clock
tree is built, each chain is put in order again so that the flops of one
leaf clock net follow each other. Hold then needs repair only where a chain
passes from one leaf net to the next, which cut the tile's hold buffers
from 4,943 to 779. The flow writes each level's chains, in order, to
``scan_chains.txt`` beside its database, and the shift simulation reads
them from there.

Floorplan
=========

Sizes
-----

The tile is sized from its synthesized cell area with every flop already
swapped for its scan twin, at 55% utilization and a height of 0.45 times the
width, so that the finished tile stands at the planned 58%: the clock tree,
hold repair and the repair after global route add about 7% to the cell area
(57.6% placed grew to 61.6% at global route when the core was sized at 58%;
sized at 55%, 54.6% placed came to 59.0%, run tile_grt_core55 in
runs/runs.csv). Heights snap to the 0.27 um row and widths to 0.432 um, a multiple of
both the site (0.054 um) and the M5 pitch (0.048 um), so the pins stay on
the top's tracks in every copy. A margin of four rows (1.08 um) surrounds
the core. In placement run 5 of the tile (runs/tile_place.rst) 5,675 um2 of
cells gave a core of 147.744 by 66.420 um and a die of 149.904 by 68.580 um.

The planned tile was about 110 by 50 um for 26,000 cells. Synthesis at
``N_EVAL`` = 1 gives 30,781 cells (4,536 um2) instead, mainly because the
clipper compares all 24 positions of a job at once. The tile is sized for
what synthesis gives and is neither padded nor cut, and the die grows with
it. The outline limits (9,800 um2 for the tile, 159,000 um2 for the top)
were set from this size at RTL freeze.

The top's die follows from the tile. Its width is four tiles, three channels
of about 10 um and 5 um at each end, and its height is two tile rows and a
spine of 95.04 um, which is the 84 um background SRAM with 5.5 um on each
side, rounded up to whole rows. With the 153.792 by 70.200 um abstract of
the first top run this gave 655.992 by 236.520 um, with channels of
9.936 um against the limit of 12 um.

Top placement
-------------

======================  ===============  ======  ==========================================
instance                master           orient  place
======================  ===============  ======  ==========================================
tiles 0 to 3            sce_tile         R0      north row, pins facing the spine
tiles 4 to 7            sce_tile         MX      south row, pins facing the spine
shot banks 0 and 1      fakeram_256x64   MY      stacked at the west end, pins east
background bank A       fakeram_256x128  MY      east of the shot stack's pin channel
background bank B       fakeram_256x128  R0      east of a 20 um channel for the read mux
output ring 0 and 1     fakeram_256x64   R0      stacked just east of the spine's middle
======================  ===============  ======  ==========================================

The output ring was first placed at the east end. The collector then settled
in the middle of the spine, pulled by the eight result buses and the shot
banks, and its ring-full path crossed the spine twice (-487 ps at
placement). The ring now stands just east of the middle beside the
collector, and only the egress FIFO's fabric side runs out to the east edge
on its 2 ns clock. The pins of every SRAM still face a channel and never the
back of another macro, as design-review finding R8 requires.

Two registers that drive all eight tiles are placed by the flow rather
than left to the placer, since a net that reaches every tile has the same
bounding box, and so the same wire length to the placer, wherever inside
the die its driver stands:

* The broadcast register (``bcast_valid``, ``bcast_cfg``, ``bcast_count``
  and ``bcast_data``, 74 flops) stands at the centroid of the tiles'
  broadcast pins, the spine's centre that the broadcast budget below counts
  from. Left to the placer it stood beside its inputs at the spine's west
  end, 465 um from the pins of tiles 3 and 7.
* ``core_rst_n`` of each tile comes from that tile's own reset register in
  its root-gate unit, as the RTL writes it. Synthesis would share the eight
  registers, which hold the same value, with the core's ``core_up``
  register, and one register would then drive all eight tiles across the
  die; the flow's synthesis keeps them apart.

``s_axis_*``, ``fabric_clk``, the resets and the scan ports are on the west
edge on M4, ``m_axis_*`` on the east edge on M4, and ``core_clk`` is on M7 at
the middle of the north edge, in the channel between tiles 1 and 2.

Tile pins
---------

All tile signal pins are on M5 on the south edge, on every eighth M5 track
(0.384 um) and never under a supply strap. From west to east they are the
scan inputs, the dispatch bus with ``core_rst_n``, the broadcast bus with
``core_clk`` at its centre, ``tile_free`` and the result bus, and the scan
outputs. Every bus then meets its unit in the spine.

Power grid
----------

The tile has M1 and M2 rails and M5 straps in VDD and VSS pairs every
5.4 um, which are also its supply pins. The top adds M5 straps every 5.4 um
in the spine and the channels, M5 straps every 2.16 um over each SRAM's M4
rails, and M8 and M9 straps of 1.6 um every 12 um over the whole die, with
M9 as the supply pins. Stacked vias drop from M8 onto the tiles' and SRAMs'
M5 straps. The static IR budget of 3% is shared as 1% in the tile and 2% at
the top, because the drops add.

Timing budgets
==============

Port budgets of the tile
------------------------

Every tile port is registered on both sides, so a budget is the share of the
1,000 ps period that the top's register, wire and clock skew take outside
the tile. The farthest broadcast pin lies about 290 um from the spine's
centre, and the bus reaches eight tiles through about three buffer levels:

==================================  ========
feeder clock to QN                   85 ps
three buffer levels                 105 ps
buffered wire                        50 ps
skew between tile pins               40 ps
total                               280 ps
==================================  ========

The dispatch and result buses run point to point over about 330 um and come
to 275 to 300 ps. The tile's SDC therefore gives 300 ps outside the tile for
``bcast_*``, ``disp_*``, ``res_*`` and ``tile_free``. ``core_rst_n`` comes
from a register beside each tile and gets 150 ps. In shift mode the scan
ports get 5,500 ps, the top's 5,000 ps plus 500 ps for its route and vote.
Hold is checked with 0 ps outside the tile.

Clock insertion and skew
------------------------

The insertion cap of 595 ps to any tile flop, at the slow corner with the 5%
late derate, is shared as 270 ps at the top (port to tile pin) and 260 ps
inside the tile, 557 ps with the derate. The skew limit of 100 ps is shared
as 40 ps between tile pins and 60 ps inside a tile. On the routed top of
commit bb4d087 the trunk reaches the tile pins at 211 to 224 ps, and the
tile's own tree takes 185 to 267 ps from its pin in its slow view, with
48.6 ps of skew. Flat timing gives 498 to 511 ps of insertion to the
tiles' flops and 65 ps of skew across them (runs/top_clock.rst).

Inside the tile every clock gate is the kit's ICGx2 in LVT. Synthesis maps
the gates to the weakest ICGx1 in RVT, and behind it one window slot's
subtree spanned most of the tile and the tile's flops spread over 152 ps
at global route. The tree stage swaps the gates before the tree is built
(runs/tile_clock.rst).

At the top, ``core_clk`` reaches the tiles through a trunk built by hand
(flow/sce/cts.tcl), and the top's own registers through the tree builder.
Two buffers stand at the pin: a BUFx12 for the top's own tree and a BUFx12
that takes the trunk's 66 um run down the channel to the spine. There two
BUFx24 root buffers, one for each half, drive 155 um to a branch buffer
between two tile columns. Each branch drives 78 um to the buffer of a
column, which feeds the gates of the north and the south tile 47 um away.
Every gate therefore sees the same buffers and the same wire. The gates
are LVT ICGx2 cells fixed beside the pins. The global router keeps every
clock net that drives no register on M6 and M7, the trunk included. The
trunk's nets carry a rule of double spacing on M6 and M7. Without it the
router put signal wires beside the west half's runs, which then had 26.5
fF of wire against the east's 15.1 fF and reached their tiles 30 ps
later. ASAP7 forbids M6 and M7 wires at an even multiple of the minimum
width, so the rule leaves the width alone. From
M4 it had put most of the west half on M4, and the west tiles saw the
clock 20 to 25 ps after the east ones. Placed by the tool next to their
enable logic instead, the gates had driven up to 230 um to the pins, and
the tiles' flops spread over 312 ps.

The trunk stages at the slow corner, from the top's global route against
the signed tile's views (runs/top_clock.rst, run top_grt_local_buffers):

==================================================  =============
trunk buffer at the pin, out                          37 ps
half roots, in (after the 66 um run)                  55 ps
branch buffers, in (after the 155 um halves)         123 (east) and 124 (west) ps
column buffers, in                                   187 to 190 ps
tile pins (after the column wires and the gates)     273 to 277 ps
==================================================  =============

The four buffers and the gate are set by the distances (66, 155, 78 and
47 um). One net from the pin to both branch buffers, to save a stage,
gave slews of 450 to 480 ps and came later.

The tree builder never sees the tile gates: they leave ``core_clk`` while it
builds the top's trees, since it would otherwise pad the top's registers up
to the tiles' insertion that it reads from their views. Afterwards the
top's own registers are aimed at the tiles' earliest flops (tile pin plus
the least of the tile's own insertion in its slow view, 185.4 ps for the
signed tile). Delay buffers go ahead of whichever side is earlier until
the two are within half a buffer. The earliest flops are the aim, not the
middle, because the paths into a tile carry the long spine wires (the
broadcast bus, and ``core_rst_n``, which needs 354 ps inside the tile for
its reset fanout), while the paths out of a tile kept 185 ps of setup.
Against the signed tile this takes one delay buffer ahead of the top's
own tree, and at global route the top's registers sit at 500 ps on
average (run top_grt_local_buffers).

The tree builder leaves each leaf buffer at its point of the H-tree, which
on the top's sparse gated branches stood up to 90 um from the registers it
drives. A leaf buffer more than 20 um from its registers' centre is moved
there, and a register or gate still more than 40 um from its clock buffer
gets a local buffer, shared with its neighbours within 20 um. That took
the worst clock-pin slew at the typical corner from 138 to 43 ps at
global route.

The SRAMs' clock gates are LVT ICGx2 cells as well, because the tree
builder balances every branch to the latest sink, which with the kit's
ICGx1 was an SRAM clock pin 116 ps behind the registers.

Synthesis margin
----------------

ABC maps for 650 ps, not 1,000 ps. Within one module and without wires, a
16-stage ripple adder fitted 1,000 ps and then missed by 180 ps in place. The
650 ps leave room for the flop's clock to output (about 85 ps with the
derate), setup (40 ps), uncertainty (30 ps), the derate and about 150 ps of
fanout buffering and wire between units.

SRAM paths
----------

ASAP7's SRAM views are typical only, and its cells are about 1.45 times
slower at SS, so SRAM paths are designed for a 330 ps read instead of the
view's 218 ps. Read data is registered beside each macro, and SRAM timing
figures are estimates.

Tile implementation notes
=========================

These follow from closing the tile at 1.0 GHz in the slow corner. None of
them changes a result.

* One iteration is 18 cycles: the clip takes 6 (the menu entry and y
  overlap, four cycles that find the nearest bound on each side one radix-8
  digit a cycle, and the edges), the pass 10 (E1 to E5, the product split in
  two, the dose product, the lane sum and A), and the decision 2.
* The clipper compares the 24 positions that a job reads, all at once, not
  all 32 slots. During the base pass the lanes store each neighbour's side
  and distances from their E1 differences, so a candidate's clip needs no
  new subtraction.
* The decision never forms ``T``. Once per job it forms the margins
  ``thr_low - G - B`` and ``G + B - thr_high``, so each decision is one
  two-input add of the candidate. ``T`` can only saturate upwards, so a
  saturated total counts as in band when ``thr_high`` is 8,388,607.
* The accumulate adds the running total and the lane sum's two carry-save
  words in one cycle, in 18 bits, which the bound on ``B`` makes exact. An
  assertion watches the bound.
* ``tile_free`` is low in reset, ``res_data`` is zero while ``res_valid`` is
  low, and dispatch beats must come in consecutive cycles.

RTL freeze
==========

The RTL is frozen at commit 8af464e, the last change to ``rtl/``. The first
pass through scan, clock trees, routing and sign-off of both levels called
for no RTL change: the faults it found were in the flow (clock gates' test
enable, chain order, routing layers) and in the constraints (reset
assertion). The benches cover every line and branch of both levels, with
one exclusion in the collector. A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.
