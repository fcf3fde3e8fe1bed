=====================
SCE interface
=====================

This is what ``sce`` shows at its ports. It is written so that the engine can
be verified from it together with the formats and arithmetic in the plan. All
registers are written in-band on the ingress stream and none can be read
back, so the ports below are the whole interface.

Ports
=====

======================  ====  =====  ===========  =============================================
port                    dir   width  clock        meaning
======================  ====  =====  ===========  =============================================
``core_clk``            in    1                   data path clock, 1.0 GHz
``fabric_clk``          in    1                   stream clock, 500 MHz, asynchronous to core
``core_rst_n``          in    1      async        core reset, active low
``fabric_rst_n``        in    1      async        fabric reset, active low
``s_axis_tdata``        in    64     fabric_clk   ingress data
``s_axis_tuser``        in    2      fabric_clk   packet kind
``s_axis_tlast``        in    1      fabric_clk   last beat of a packet
``s_axis_tvalid``       in    1      fabric_clk   ingress beat valid
``s_axis_tready``       out   1      fabric_clk   ingress beat accepted
``m_axis_tdata``        out   64     fabric_clk   egress data
``m_axis_tuser``        out   2      fabric_clk   0 shot, 2 trailer
``m_axis_tlast``        out   1      fabric_clk   on the trailer
``m_axis_tvalid``       out   1      fabric_clk   egress beat valid
``m_axis_tready``       in    1      fabric_clk   egress beat taken
``scan_en``             in    1      both         scan shift enable
``scan_mode``           in    1      static       test mode
``scan_in``             in    8      both         chains 0 to 3 to every tile, 4 to 7 top
``scan_out``            out   8      both         chains 0 to 3 voted, 4 to 7 top
``scan_mismatch``       out   8      core_clk     tile k differs from the vote
======================  ====  =====  ===========  =============================================

Both streams follow AXI4-Stream. A beat moves on a rising ``fabric_clk``
edge with ``tvalid`` and ``tready`` both high. In functional mode
``scan_en`` and ``scan_mode`` must be low.

Ingress
=======

Packet kinds
------------

=============  =====  =======================================================
kind           tuser  beat content
=============  =====  =======================================================
shots          0      one shot word
background     1      half a record (``c0`` to ``c3``, then ``c4`` to ``c7``)
configuration  2      address (63:48) and data (47:0)
reserved       3      ignored
=============  =====  =======================================================

The formats of the shot word, the record and the configuration registers are
in the plan, "Data formats". Registers reset to zero and must be written
after every reset before the first frame.

Frame limits
------------

=============================  ===========================================
limit                          value
=============================  ===========================================
shots per packet               1 to 256 beats on the wire
jobs per frame                 256 (later shots are dropped, ``OVERSIZE``)
shots per frame                128 at most, because every shot gives 2 or 4 jobs
background beats per frame     2 per job
frames held in the engine      2 (two bank pairs)
=============================  ===========================================

The engine meets one corner per 16 ``core_clk`` cycles for frames of at
least 16 jobs. Shorter frames, as at a stripe end, are processed correctly
but below that rate, because the two bank pairs hold only two frames and
each frame waits for its own background packet.

Flow control
------------

``s_axis_tready`` falls when the ingress FIFO is full. The FIFO drains into
the parser, which stalls while a new shot packet waits for a free bank pair,
or while a configuration packet waits for the engine to drain. A stall only
delays the stream and never loses a beat.

Egress
======

For each frame the engine sends, in this order: every accepted input shot in
input order, each followed by the shots added for its jobs in job order, and
then the trailer with ``tuser`` = 2 and ``tlast``. The trailer format and its
flags are in the plan, "Egress words". The consumer may hold
``m_axis_tready`` low for any time. The engine then stalls behind the output
ring, and the stream is unchanged.

Where requests meet
===================

=================================================  ===========================================
case                                               outcome
=================================================  ===========================================
collector and shot feeder read one shot bank       the collector goes first, the feeder waits
parser writes a shot bank that is being read       cannot happen, a bank is filled before use
collector write and egress read on one ring SRAM   the write goes first, the read waits
configuration packet while jobs are in flight      it waits until every earlier frame's trailer
                                                   is in the output ring, then applies to all
                                                   later frames
configuration packet while a frame lacks its       the frame is closed with ``MISSING_BG``
background                                         first
shot packet while a frame lacks its background     the frame is closed with ``MISSING_BG``
                                                   first
background packet with no frame waiting            dropped, ``STRAY_BG`` in the trailer of the
                                                   next frame that the parser closes
egress backpressure while results arrive           results wait in the reorder buffer, dispatch
                                                   stops when all 16 entries are used
results from several tiles in one cycle            the order of arrival is free, output order
                                                   is fixed by the tags
reset against a transfer                           see Resets
=================================================  ===========================================

Resets
======

``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released
synchronously inside. Each must be held low for at least 4 ns. They may be
asserted alone or together, at any time.

=======================  ============================================================
event                    behaviour at the ports
=======================  ============================================================
fabric reset asserted    ``s_axis_tready`` and ``m_axis_tvalid`` low at once
core reset alone         ``s_axis_tready`` and the egress output stage see it through
asserted                 a ``fabric_clk`` synchronizer and change only at
                         ``fabric_clk`` edges. The pin reaches the synchronizer up
                         to 1,000 ps after it falls, so a pin that falls less than
                         that before an edge is seen at the next one. Counted from
                         the pin's fall and sampled at rising edges,
                         ``s_axis_tready`` may still be high at the first three
                         edges (four, if the synchronizer's first flop resolves
                         late) and is low from the next. Beats taken at those
                         edges belong to the packet that the reset cuts; a packet
                         that starts there is cut with it. At the same edges the
                         output stage may still load words, each the next word of
                         the output in order. ``m_axis_tvalid`` is otherwise low
                         (except as below)
fabric reset             the whole engine is cleared, including packet state at both
                         ports and both FIFOs; frames and packets in flight are lost
core reset alone         the core, the tiles and the ingress FIFO are cleared; the
                         egress FIFO and the fabric side keep their state, and the
                         egress FIFO is emptied while the reset acts, so nothing of
                         the frames in flight comes out but the words above and the
                         ``CUT`` trailer below
ingress packet cut by a  after the reset ends, the rest of that packet is accepted
core reset alone         and dropped through ``tlast``
egress frame open when   the beat on offer after the last edge at which the output
a core reset alone       stage may load stays offered until taken; then a trailer
starts                   with only ``CUT`` set and zero counts follows with
                         ``tlast``. A held trailer ends its frame, and no ``CUT``
                         trailer follows it.
after any reset          sampled at rising ``fabric_clk`` edges, ``s_axis_tready`` is
                         low at the first two edges after the later release, other
                         than the edges after a core reset alone's assertion given
                         above, and high by the 64th; the configuration must be
                         loaded again; the next beat of a new packet is accepted in
                         the first cycle that ``s_axis_tready`` is high
=======================  ============================================================

No port accepts or offers a transfer while the logic behind it is in reset,
except for the beats taken at the first edges of a core reset alone, which
go to the cut packet, and the egress words loaded at those edges, the held
egress beat and its ``CUT`` trailer, which come from the egress FIFO and
the fabric-side output stage, which the core reset does not clear.

Test
====

With ``scan_mode`` high every clock gate is open and the reset synchronizers
pass the reset pins straight through. ``scan_in[3:0]`` feed the four chains
of every tile in parallel. ``scan_out[k]`` for k below 4 is the majority of
the eight tiles' chain k, and ``scan_mismatch[t]`` is high while tile t
differs from it on any chain. With a 4 to 4 tie the vote is 0. Chains 4 to 6
hold the top's ``core_clk`` flops and chain 7 its ``fabric_clk`` flops.
