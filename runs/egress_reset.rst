==================================================
The egress FIFO and a core reset's assertion
==================================================

The fault
=========

A core reset's assertion is asynchronous to ``fabric_clk``. Up to commit
a28ea29 the egress FIFO's read side (``read_pointer``, ``read_gray`` and
the write-pointer synchronizer ``u_write_gray_sync``) was cleared by
``fabric_link_reset_n``, which falls at once with ``core_rst_n``, each
register on its own branch of the net. The output stage, which only the
fabric reset clears, is shut off by the registered ``link_up`` one edge
after the first edge that sees the assertion. If the assertion reached
``read_pointer`` and ``read_gray`` before that first edge and
``u_write_gray_sync`` after it, the FIFO read as not empty at the next
edge, and the output stage loaded entry 0, a word of a frame that had
already left, and offered it, followed by a ``CUT`` trailer.

Runs on the previous RTL
========================

``signoff run signoff/sce.toml --only bench`` in a scratch copy of commit
a28ea29 (RTL, bench and cases of that commit), with one change to the
egress FIFO alone: ``u_write_gray_sync`` takes the assertion one
``fabric_clk`` edge after ``read_pointer`` and ``read_gray`` (its reset is
the OR of the read reset and the read reset one edge later). Both
``reset_core`` runs (seeds 11 and 21) fail with ``reset_tail word 0: got
... 7b9f977e0a70faf0, expected ... 4e464e6203303aff``, a shot word from
before the reset; the other ten runs pass. Without the change the same
bench passes, because in a zero-delay simulation the assertion reaches
every register between the same two edges.

``make check-reset-data`` at commit 8af464e (whose second rule is new
there) on the ``sce.sv`` and ``sce_egress.sv`` of commit a28ea29 fails:
``u_egress.out_valid``, ``u_egress.out_cut`` and ``m_axis_tlast``
(``out_trailer``) read ``u_egress.u_fifo.read_gray``, ``read_pointer`` and
``write_gray_synced``, which a fall of ``core_rst_n`` reaches through
``fabric_link_reset_n``, while ``core_rst_n`` does not clear them.
``make selftest-reset-data`` keeps those two files as a bad input
(``tests/cases/reset_data/*read_side_in_core_reset.sv``) and requires the
``out_valid`` failure.

The mend
========

Commit 8af464e takes the egress FIFO out of the core reset alone. Its read
side is cleared by ``fabric_port_reset_n`` and its write side by a new
synchronizer of ``fabric_rst_n`` alone on ``core_clk``
(``u_core_port_reset``), so the output stage reads only whole state. While
``link_up`` is low the read side steps its pointer one entry an edge until
the FIFO is empty, so the write side's synchronizer still sees one Gray
step at a time, and ``core_up`` rises only once the write side sees the
FIFO empty. Until ``link_up`` falls, the output stage may pop at the first
two edges after the assertion (three if the synchronizer's first flop
resolves late); counted from the pin's fall, which reaches the
synchronizers up to 1,000 ps later, those are the first three edges (four).
The words popped there are the next words of the output in order: those
that the core side pushes at its first two ``core_clk`` edges after the
assertion come from a pipeline slot and data registers loaded before it.

The check of resets as data gained a second rule: a register with a reset
of its own that a pin's fall leaves uncleared must not read a register that
the fall reaches, except a synchronizer's first flop. On commit 8af464e:
RESET-DATA PASS, 132 register and reset pairs (130 cleared, 2 storage
elements allowed), 14 registers checked under the second rule and 6 reads
allowed with their reasons: the ingress port state (``in_packet``,
``dropping``) reads the ingress FIFO's full flag, which only decides
whether a beat at those edges is taken, as both sides of the port see; and
the egress FIFO's write pointer reads the last read stage's one valid flop,
whose slot is the next word in order. The internal resets and the pins
that assert each are now read from the ``sce_reset_sync`` instances.

Bench
=====

The sink accepts, at the first three edges after a core reset's fall, the
words that the output stage loads, each of which must be the case's next
word in order, and the monitor lets ``s_axis_tready`` be high at three
edges after the fall. On commit 8af464e, ``signoff run signoff/sce.toml
--only design,bench``: all 12 runs pass. A variant in which ``core_up``
does not wait for the drain, run in a scratch copy, passed that bench as
well: no reset step met a full egress FIFO. The reset steps with egress
stalled now wait 300 fabric cycles after the first offered word, so that
the FIFO is full behind the held beat; the variant then fails both
``reset_core`` runs (``reset_tail word 0``, a word from before the
reset), and commit 8af464e passes. Its ``reset_core`` runs report
``s_axis_tready`` first high 7 to 13 and 7 to 14 fabric edges after the
release (the interface allows 64) and egress
words loaded at the first three edges after the fall 0, 4, 0 and 0, 2, 0:
the output stage now loads at the second edge, where the cleared FIFO read
as empty before.

Layouts
=======

The build folder of the earlier layouts was kept; every stage ran in the
CI environment at its pinned thread count. ``make route-top`` at commit
8af464e found the tile's stages up to date and ran the top from
synthesis (16 s) through detailed routing: placement, scan, the trees and
global routing (no overflow; WNS -408.8 ps on the reset bypass path from
``fabric_rst_n`` to ``m_axis_tvalid``, which sign-off does not time with
``scan_mode`` held at 0; hold +20.0 ps), then 49 minutes of detailed
routing on 10 threads, 5,205 faults in the first pass and 0 after the
fifth.

``make gds-top`` then ran the ECO at commit 8f9817b. On the flow's own
extraction the routed top has hold +7.4 ps at fast and no slew or
capacitance miss (worst slew slack 4.7 ps), so the hold repair, on again
for this layout, reports no violation and inserts nothing; the ECO's
routing sessions had no net to route. The route stage's own estimate had
shown -12.0 ps of hold before extraction. The swap list of commit
ea7f982 named cells of the earlier routed top and was moved out of the
build with its procedure (``eco/ea7f982/``).

Sign-off of these layouts
=========================

``signoff run signoff/sce_tile.toml --record`` on the tile: SIGNOFF PASS,
27 checks, with the same figures as before (setup +30.4 ps, hold
+10.7 ps, mutants 29 of 30 and 18 of 20). It had to run again because the
tile's run also reads the top's RTL and bench: a first recorded run of the
top, made before it, failed only its ``levels`` check (``build/signoff/
sce_tile/report.json says PASS, but changed since: rtl/sce_egress.sv,
rtl/sce.sv``).

``signoff run signoff/sce.toml --record`` on the top of commit 8f9817b
(about 50 minutes on 11 jobs)::

    PASS  mutants      2 of 2 items passed, 756 s
    PASS  slack        42 of 42 items passed, 2436 s
    PASS  electrical   13 of 13 items passed, 2436 s
    PASS  drc          3 of 3 items passed, 2640 s
    PASS  ir           2 of 2 items passed, 3362 s
    PASS  routing      6 of 6 items passed, 3415 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +21.0 ps at slow in func (``u_collector.head_pointer[1]`` to
``u_collector.ring_space``) and +137.4 ps in shift; hold +7.4 ps at fast in
both modes, on the scan link from ``u_collector.result_data_q[134]`` to the
SI pin of ``g_tile_gate[4].u_gate.tile_rst_n`` (+22.8 ps at typical,
+42.7 ps at slow). The worst slew is 315.3 ps at ``clone_1__26616_/SE``
(slow), against 320 ps. The ``fabric_clk`` port registers spread 61.5 ps
about their mean of 367.2 ps (slow), and the clock pins' slew is at most
34.8 ps (typical). DRC: 0 markers on 290 of 1,449 windows; LVS passes.
Static IR drop 1.015% (7.10 mV, at an output-ring SRAM; SRAM power
estimated). Power 59.51 mW in the busy window, of which 55.91 mW macro
power (tiles and SRAMs), 2.12 mW clock and 0.78 mW leakage. Coverage 100%
of 1,456 lines and 699 branches. The mutants catch 26 of 30 and 20 of 20
in control: the survivor of the egress FIFO's fill count (``write_used``
bit 1 stuck at 1) is now caught by the idle run, since ``core_up`` waits
for the count to read zero, and the four others are those of the earlier
runs, so the pending mutants row was removed. The ``reset_core`` runs
report ``s_axis_tready`` first high 7 to 13 and 7 to 14 fabric edges after
the release, and egress words loaded at the first three edges after the
fall 0, 4, 0 and 0, 2, 0.

Checks and views
================

On these layouts, after the four recorded and power runs:

* ``make checks``: RESET-DATA PASS (as above), FOUR-STATE PASS (5 runs),
  GATED PASS (99.10% of the engine's flops, the top's own 88.95%), SLVT
  PASS (0%), CHANNELS PASS (9.936 um between tiles), UTILIZATION PASS
  (58.5%), POWER PASS (idle 13.66%, two tiles 37.94% of full load; every
  root gate closed in idle), IR PASS (0.152% + 1.015% = 1.167%).
* ``make scan-shift``: SCAN SHIFT PASS, 8 chains; the top's chains 4 to 6
  hold 1,457, 1,457 and 1,458 flops and chain 7 641, as before (the new
  reset synchronizer's two flops stay out of the chains).
* ``make flat-timing``: FLAT TIMING PASS in all four sessions. Hold +7.4 ps
  at fast in both modes (inside the tiles +10.7 ps, boundary +13.9 ps);
  setup +21.0 ps at slow in func (the top's own paths; inside +30.3 ps,
  boundary +62.8 ps) and +137.4 ps in shift. Insertion to the tiles' flops
  510.8 to 524.0 ps and skew 79.5 ps across them, 66.3 ps inside each;
  SRAM read setup +557.4 ps at 330 ps and +647.6 ps at the view's read
  (estimates).
* ``make -j2 handoff HANDOFF_THREADS=3``: 22 files a level. At the slow
  corner the top's view gives ``core_clk`` tree paths of 346.4 to
  477.2 ps and ``fabric_clk`` 304.0 to 398.0 ps (rising edge, no derate);
  the tile's view 178.9 to 252.5 ps, as before.

``bash .ci/run`` on a clean clone of commit 1531c31 (environment emptied,
HOME an empty folder): 18 passed, 0 failed, the reset-as-data check and
its bad inputs among them. The later commits change documents and records
only.
