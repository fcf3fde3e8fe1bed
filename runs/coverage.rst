=====================
RTL coverage
=====================

The coverage check of ``signoff`` builds the bench with line and branch
coverage and adds up all twelve runs. The bar is 90% of the RTL's lines and
90% of its branches (both arms of every ``if`` and ``?:``, every case item)
at each level, with the instances of a module counted once. The tile's
modules are measured inside the top's bench. Both levels were run with

.. code-block:: text

   signoff run signoff/sce_tile.toml --only coverage --out build/cov/tile -j 3 -v
   signoff run signoff/sce.toml --only coverage --out build/cov/top -j 3 -v

Before
======

At commit ebecd69 both levels already passed the bar. Four branch arms and
two lines were never reached:

.. code-block:: text

   rtl/sce_clipper.sv:364     sce_clipper     cond_then  candidate_difference[2] <= (beyond_y > below_distance) ? beyond_y : below_distance;
   rtl/sce_collector.sv:311   sce_collector   else       if (write_trailer) begin
   rtl/sce_collector.sv:318   sce_collector   case       default: begin
   rtl/sce_reset_sync.sv:22   sce_reset_sync  cond_then  assign rst_n_out = scan_mode ? rst_n_in : stage[1];

The tile saw only the first of them. Each had its own cause.

* No job had its point beyond 65,535 in y with a neighbour below it whose
  top edge was also beyond 65,535. The review case had the x side of this
  (a lower-right corner at x = 65,900) but nothing in y, because a corner's
  own shot never spans its point in x.
* The collector never waited in its trailer state. Egress kept up in every
  stalled case, or the ring filled in the middle of a frame, so the trailer
  queue was never full when a trailer was due.
* The default arm of the collector's state register cannot be reached, since
  ``state`` is only ever loaded with the seven codes of ``collect_state_t``.
* ``scan_mode`` was tied low in every run.

Fixes
=====

The review case gained one unit: a shot at (40,000, 65,500) of 150 by 300
with a neighbour of 200 by 280 at (39,900, 65,500), judged at its upper-left
corner (40,000, 65,800). Its candidates from menu entry 1 on are bounded
below by the neighbour's top edge at 65,780, and all of them are empty after
the clamp, as the model says. Only the review files and the summary changed
when the cases were written again.

The backpressure run now ends with small_frames, with ``tready`` low for
1,000 fabric cycles after the first offered word and then random at 50%.
Sixty frames of one or two shots give a trailer every few words, so trailers
pile up in the ring behind the stalled egress and the collector waits with a
trailer due.

The errors run now ends with a reset that hands the engine back from test
mode. Both pins fall, ``scan_mode`` rises 0.75 ns later and falls 4 ns after
that, and the pins rise 5 ns on, after which the idle case must give the
model's words. The bypass of the reset synchronizers is selected while
``scan_mode`` is high. The case stays out of the idle and two-tile runs,
whose activity gives power.

At first the idle case ran in capture mode, with ``scan_mode`` high to the
end of the run. That passed on the RTL but cannot hold in the netlists, where
every clock gate that synthesis infers now has its SE pin on ``scan_mode``, so
flops whose enable the gate carries load in every cycle. We checked this on
the tile's synthesized netlist as flattened by the gate-level check, with the
152 gates' SE terms put on ``scan_mode`` by hand (scratch files under
build/cov, not kept). The errors run with the capture-mode case failed there:

.. code-block:: text

   %Error: sce_collector.sv:374: Assertion failed in sce_tb.dut.u_collector: result for tag 0, which is not waiting

The handover passed the errors run on the same netlist from three random
starts.

The unreachable default arm is excluded in signoff/sce.toml with its reason.
Its text (``default: begin``) also matches the default arm of the
collector's output-sequence decode, which is reached, so that arm leaves the
count too. The check matches exclusions on source text only, and no other
text picks out the one line.

After
=====

The same two commands at commit 3df1b22 (out folders
``build/cov/tile_final`` and ``build/cov/top_final``) gave:

.. list-table::
   :header-rows: 1

   * - level
     - lines before
     - lines after
     - branches before
     - branches after
   * - sce_tile
     - 100% (700 of 700)
     - 100% (700 of 700)
     - 99.69% (322 of 323)
     - 100% (323 of 323)
   * - sce
     - 99.86% (1,457 of 1,459)
     - 100% (1,456 of 1,456)
     - 99.43% (696 of 700)
     - 100% (698 of 698)

Without the exclusion the top gives 99.86% of lines (1,457 of 1,459) and
99.86% of branches (699 of 700), the collector's default arm being the only
miss. Both levels note seven points in constant functions or in code that
parameters switch off, which are not counted.

The mutant draws did not change. The tile catches 29 of 30 and 18 of 20 in
control logic, and the top 24 of 30 (the open item in signoff/pending, with
the same six survivors) and 19 of 20 in control logic. These runs were made on
the sources of commit 3df1b22:

.. code-block:: text

   signoff run signoff/sce_tile.toml --only lock,design,bench,mutants --out build/cov/mut_tile -j 3
   signoff run signoff/sce.toml --only lock,design,bench,mutants --out build/cov/mut_top -j 3

One tile survivor is bit 1 of ``left_distance`` in ``beyond_x >
left_distance``, the x twin of the arm that the new review unit reaches. A
neighbour edge beyond 65,535 on the left or below clamps that side to 65,535,
and the opposite side can never pass 65,535, so the candidate is always
empty. The arm then only picks the differences of an empty candidate, whose
intensity is zero, and no output can show it.

The top's control survivor (mutant 111) drops ``!rst_n`` from the tile
gate's ``in_reset``, so the root gate opens one cycle later in a reset. It
survives the bench of commit ebecd69 as well, which we checked by building
that bench against the same mutated netlist and running all twelve runs with
the mutant on. As we read the gate, a reset of the minimum 4 ns still gives
the tile gated edges with its reset asserted, so no legal reset shows the
lost cycle. This reading was not proved.

The backpressure run now simulates 27.9 us instead of 19.9 us and the errors
run 29.6 us instead of 29.0 us. Three timings of all twelve runs of each
version, back to back on the shared machine, gave 18 to 27 s for the old
bench and 23 to 27 s for the new one, so the added cases are within the
load's noise.

Not checked
===========

Coverage was measured on the RTL only. The full gate-level check has not
been run on the new runs, because there is no final netlist of either level
yet. Only the errors run was tried on the tile's synthesized netlist with the
clock gates' SE on ``scan_mode``, as above. The check gave no toggle figure
at either level.
