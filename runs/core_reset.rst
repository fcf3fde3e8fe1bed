===================================================
A core reset alone against a source's early capture
===================================================

The fault
=========

``s_axis_tready`` has an output budget of 900 ps, so a legal source may
decide a transfer on the value that ``tready`` had up to 900 ps before the
edge. Up to commit 160fe98 the port state saw the link through
``link_up = fabric_link_reset_n && core_up_synced``, and
``fabric_link_reset_n`` falls at once when ``core_rst_n`` falls. A core
reset alone that fell between the source's capture and the edge therefore
dropped ``s_axis_tready`` and ``accept`` in mid-cycle: the source counted a
beat that the port did not take. On a packet's first beat the rest of the
packet was then read as a new packet; on its last beat the port went on to
drop the next packet whole. The egress pops, ``out_valid``, ``out_trailer``,
``out_cut``, ``cut_pending`` and the clock gate of ``out_data`` took the
same term as data. The constraints disabled the clear arcs of all three
reset synchronizers with one reason, written for the fabric reset's path
to ``m_axis_tvalid``.

Runs on the previous RTL
========================

The bench of commit fd3cd11 (its port monitor, source and sink, and the
six early-capture resets at the end of ``reset_core``) and the cases of
commit 4b2cf50, on the RTL of commit 160fe98, ``signoff run
signoff/sce.toml --only bench``:

==========================================  ===================================================
bench                                       result
==========================================  ===================================================
as committed                                both ``reset_core`` runs (seeds 11 and 21) fail:
                                            ``s_axis_tready`` changed from 1 to 0 less than
                                            0.900 ns before a fabric edge
settling check off                          both pass their twelve swept resets and fail in the
                                            early-capture ones: the source saw
                                            ``s_axis_tready`` 1 0.850 ns before the edge and the
                                            port had 0 at it
settling and source checks off              both fail on ``reset_tail`` (words 0 and 1)
==========================================  ===================================================

The two checks were turned off in a scratch copy only, to see the fault
reach the output; the committed bench has both. The other ten runs pass.

The mend
========

Commit dbe98e7 puts ``link_up`` behind a two-flop synchronizer on
``fabric_clk`` (``u_link_up_sync``, cleared by the fabric port reset), so
the port state, ``s_axis_tready`` and the egress pops change only at
``fabric_clk`` edges. The same bench, all 12 runs: BENCH PASS. The reset
runs report ``s_axis_tready`` first high 7 fabric edges after the release,
where the interface allows up to 64, and each ``reset_core`` run reports 3
early-capture resets on a first beat and 3 on a last beat, 0.05 to
0.80 ns before the edge.

Constraints
===========

With the timer's clear arcs on, the assertion of each reset through its
synchronizer reaches 642 endpoints of the top synthesized from the RTL of
commit dbe98e7 (registers and clock-gate enables of the domain that it clears,
and ``m_axis_tvalid`` and ``s_axis_tready`` behind the fabric port
reset). A first version gave them 3000 ps; sign-off's ``sdc`` check
failed it against the locked longest ``set_max_delay`` of 1.0 ns. In
commit 4939f37 they keep the pins' 1000 ps bound, which the 640 register
and gate endpoints meet at synthesis (worst +532.7 ps), and only the two
stream ports get a setup false path behind the fabric port reset, whose
partner the same pin resets. ``signoff run signoff/sce.toml --early
build/flow/sce/synth.v`` then passes ``sdc``, ``constrained`` and
``exceptions``.

Resets as data
==============

``scripts/reset_data.py`` (``make check-reset-data``) reads the RTL and,
for each internal reset, evaluates every register that the reset reaches
with the reset asserted. On the RTL of commit dbe98e7: RESET-DATA PASS,
134 register and reset pairs, 132 cleared and 2 allowed storage elements
(the ingress FIFO's entries and ``out_data``, reached by the fabric reset
through the port handshake). On the ``sce.sv`` and ``sce_ingress.sv`` of
commit 160fe98 it fails on ``in_packet``, ``dropping``, the egress output
stage, ``out_data`` and the ingress entries, each taking
``fabric_link_reset_n`` as data.
