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

Layouts
=======

The checkout's build folder was empty (a new machine), and both levels
were built from it in the CI environment with the stages' pinned thread
counts: ``make -j3 synth-top gds-tile tile-views``, then ``make gds-top``
beside the tile's recorded sign-off run. Two false starts are not in the
figures: the first tile build ran while ``designs/sce_tile.json``, which
keys the tile's synthesis, gained a thirteenth bench run, so its stamps
were deleted and the tile built again; and after the bench went back to
twelve runs (the design check allows no more), both levels were built
again from synthesis at commit fd3cd11.

The tile came out with the same verdict as release 1.1 but not the same
layout, although no file that a tile stage reads changed since the
release: detailed routing's first pass gave 10,098 faults where release
1.1's gave 10,368, and sign-off gives setup +30.4 ps where release 1.1
had +8.7 ps. The stages repeat byte for byte at their pinned thread
counts on one machine (runs/repeatability.rst); across machines they did
not here.

The top's detailed route took 47 minutes on 10 threads (first pass 5,639
faults, 0 after the seventh). The flow's own extraction then found one
hold miss at the fast corner, -3.8 ps on the scan link from
``u_egress.out_cut`` to the SI pin of ``u_egress.u_fifo.read_gray[3]``,
whose launch and capture flops sit 69 ps apart on the ``fabric_clk``
tree. The ECO's hold repair inserts one buffer beside ``read_gray[3]``,
and routing it among the held wires failed every time:

=========================================  =========================================
ECO setting                                result
=========================================  =========================================
margin 1 ps, two release rounds            faults 1, 7, 2 in three sessions; stage
                                           failed
six release rounds (commit 3e8371c)        the same three sessions, then one M2 short
                                           between two released nets (``net8175``,
                                           ``_10869_``); nothing left to release
held nets within 0.5 um of such a fault    16 nets released; the fifth session ended
released as well (commit 3f5523c)          at 95 faults and was stopped
margins of 2, 3 and 5 ps                   the same first-session fault against
                                           ``net8175`` (at 5 ps two buffers); stopped
=========================================  =========================================

The last two commits were reverted. A wider hold margin at global route
was tried in a scratch checkout as well: at 30 ps instead of 20 ps it found
4,260 endpoints to repair, and it was stopped. Since commit 7090863 the
top's ECO inserts nothing (``eco_hold_repair 0``), so its routed layout
is the one that sign-off judges; the miss stood there until the swaps
below.

Sign-off of these layouts
=========================

``signoff run signoff/sce_tile.toml --record`` on the tile: SIGNOFF PASS,
27 checks (setup +30.4 ps, hold +10.7 ps, 2.004 mW in the busy window of
the retuned workload). ``signoff run signoff/sce.toml --record`` on the
top of commit 7090863: SIGNOFF FAIL, 26 checks passed, failed slack and
electrical, mutants open::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst _20162_/B 0.3296 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst _20162_/B 0.3296 ns (at most 0.32)
    FAIL  slack        40 of 42 items passed
            fail hold/func/FF: -0.00376 ns (at least 0), u_egress.out_cut$_DFFE_PP_/QN to
                 u_egress.u_fifo.read_gray[3]$_DFF_P_/SI; 1 of 11597 endpoints miss
            fail hold/shift/FF: -0.00376 ns (at least 0), the same link; 1 of 11071 endpoints miss

Setup is +30.0 ps at the slow corner, and ``sdc``, ``constrained`` and
``exceptions`` pass with the reset assertions timed through the clear
arcs. The mutants check gives the same five survivors as release 1.1's
run.

Threshold-voltage swaps
=======================

Both misses were mended in place on the routed top. ASAP7's R and L
flavours of a cell have the same abstract but for the implant shapes, so
a swap between them moves no pin and needs no wire. Each candidate was
timed in OpenROAD on sign-off's layout of commit 7090863, with sign-off's
extraction of the corner (``parasitics/FF.spef``, ``SS.spef``,
``TT.spef``), the same Liberty files and the mode's SDC, one corner a
session; with no swap this gave the -3.7599 ps of the sign-off run
exactly.

* ``clkbuf_2_2__f_fabric_clk_regs``, BUFx12 from L to R: the last buffer
  before ``u_egress.out_cut`` and eight other flops, so the link launches
  later; hold +1.61 ps at fast in both modes.
* ``_25707_``, ICGx1 from R to L: the clock gate before ``read_gray[3]``,
  so the link captures earlier; hold -1.06 ps at fast.
* Both: hold +4.31 ps at fast in both modes and +24.7 ps at typical; the
  next endpoint at fast has +6.27 ps.
* ``_20161_``, NAND2x1 from R to L: it drives 19.9 fF into
  ``_20162_/B``, whose slew falls from 329.6 to 275.2 ps at slow; the
  next worst pin has 310.3 ps.
* ``read_gray[3]`` itself, SDFHx1 from R to L, with the first two: hold
  +5.58 ps. Not taken, since the first two suffice.

Setup stays +30.0 ps at slow in func and +187.0 ps in shift, on other
paths. Commit ea7f982 lists the three swaps in the top's setup
(``eco_vt_swaps``), and the eco stage makes them before fill
(``flow/lib/vt_swap.tcl``). The stage stops unless each instance has the
listed master now and the new master has the same size, site, pins and
obstructions; ``make selftest-vt-swap`` shows it refusing a master of
another footprint (BUFx2 to HB2xp67), a wrong present master and unknown
names. The list names cells of this routed top: a new route of the top
stops the eco stage at the first swap whose instance or master does not
match. Only the eco and GDS stages ran again; the flow's own extraction
then gave hold +4.3 ps and no slew or capacitance miss (worst slew
slack 9.7 ps).

Sign-off of the swapped top
===========================

``signoff run signoff/sce.toml --record`` on the top of commit ea7f982
(46 minutes on 11 jobs): SIGNOFF OPEN, 28 checks passed, the mutants row
open as before::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught

Hold is +4.3 ps at fast in both modes (the same link), +24.7 ps at
typical and +46.2 ps at slow; setup +30.0 ps at slow, +187.0 ps in shift;
worst slew 310.3 ps at ``_20232_/B`` (slow). DRC (0 markers on 290 of
1,449 windows), LVS, IR (1.015%), the clocks (``fabric_clk`` port skew
63.7 ps, clock-pin slew 47.7 ps) and the constraint checks pass. Power is
59.49 mW in the busy window. The five mutant survivors are those of the
earlier runs. The figures are in the README and runs/power.rst.

On the same layouts ``make checks`` passes (idle 13.51%, two tiles
37.83%), and ``make flat-timing`` passes in all four sessions: hold
+4.3 ps at fast in both modes on the same link (+10.7 ps inside the
tiles), setup +30.3 ps at slow (+37.2 ps among the top's own paths,
+35.3 ps before the NAND2 swap). ``make scan-shift`` first stopped in
Verilator's build of the top: the swapped clock gate is an
``ICGx1_ASAP7_75t_L``, for which ``scripts/scan_shift/icg.v`` had no
model (the Liberty reader leaves clock gates out). The model was added,
the same latch as the RVT cell's, since the kit's Liberty gives both the
same statetable. ``make scan-shift`` then passed: every chain of both
levels through the vote (the top's chain 7 now 641 flops, with the
link-up synchronizer's two), and ``scan_mismatch[3]`` alone with tile 3's
chain broken. ``make -j2 handoff HANDOFF_THREADS=3`` wrote both
levels' views from the two recorded runs (the tile in 24 minutes, the
top in 33).
