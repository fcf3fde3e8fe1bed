===========================
Tile through placement
===========================

The tile was taken through ``make place-tile`` five times while its RTL was
still being written, so each run stands on a different working tree of the
RTL. Run 5 is the reference for the outline, the pins, the abstract and the
views: a die of 149.904 by 68.580 um (core 147.744 by 66.420 um) holding
5,675 um2 of cells with the scan flops, 57.8% of the core.

.. image:: sce_tile_place.png

The picture shows the placed tile of run 5 with each unit in one of
OpenROAD's highlight colours: accumulate green, clipper yellow, control
points cyan, decision magenta, both evaluator lanes red, job control dark
green, profile table purple and window blue. The pins are on the south edge.

Runs
====

===  ==========================  ===========  ==========  ============  ============  =======  ============
run  synthesis                   synth cells  gpl WNS ps  place WNS ps  place TNS ps  hold ps  placed cells
===  ==========================  ===========  ==========  ============  ============  =======  ============
1    first RTL, ABC at 1,000 ps  70,135       -651.2      stopped                     18.2     80,962
2    second RTL, ABC at 650 ps   41,229       -53.5       -6.2          -25.4         18.3     40,369
3    third RTL                   41,283       +2.1        -3.9          -5.9          18.2     39,545
4    fourth RTL                  40,407       -14.8       -2.8          -4.9          18.2     38,813
5    reset joins the enable      37,081       -53.0       -7.3          -17.0         18.4     36,954
===  ==========================  ===========  ==========  ============  ============  =======  ============

Run 1 stopped at global placement, where it had a TNS of -279,434 ps. Hold
is with ideal clocks, and placed cells leave out the taps. A global route of
run 5 (M2 to M5, adjustment 0.25, in a scratch session and not a stage) had
no overflow at all, with M2 at 53%, M3 at 42%, M4 at 21% and M5 at 1% of its
tracks. With its wire parasitics the worst slack fell to -49.2 ps (TNS
-2,089.5 ps), so the placement estimate reads about 40 ps optimistic.

Run 1: the clipper and the ABC target
=====================================

Run 1 missed by 651 ps at global placement, 621 endpoints in the clipper
alone. Its worst path started at ``u_clipper/right_c1[17]`` and ended at
``u_clipper/bottom_c2[0][57]``: 30 stages and 1,581 ps, of which the fanout of
the rectangle's edge to the 32 slot comparators took 220 ps, the slot
comparison and the leaf selection 460 ps, and two levels of the max and min
trees the rest. The RTL then split that stage, so later runs do not show it.

The same run showed a second cause, which was ours. In the evaluator lane,
``u_job_ctrl/point_y[1]`` to ``g_lane[1].u_evaluator/difference_e1[2][16]``
took 25 stages and 1,110 ps (slack -180 ps). The point's fanout into the lane
cost 310 ps, and the 18-bit subtraction behind it was a ripple of 16 MAJx2
cells. ABC had chosen the ripple because, within one module and without
wires, it fitted the 1,000 ps target. We set ABC's target to 650 ps, which
leaves room for what ABC cannot see: the flop's clock-to-output (about 85 ps
with the derate), setup (40 ps), uncertainty (30 ps), the 5% derate and about
150 ps of fanout buffering and wire between units.

Because the RTL changed between runs 1 and 2, the gain of the new target is
not measured alone. In run 2 the evaluator lanes met timing.

What is left in run 5
=====================

With 650 ps, repair_timing in the placement stage brought every endpoint to
within 8 ps. The worst paths left:

=========================================  ========================================  ======  ========  =======
start                                      end                                       stages  arrival   slack
=========================================  ========================================  ======  ========  =======
``u_clipper/position_side[40]``            ``u_clipper/below_c3[2][5]``              20      936.2 ps  -7.3 ps
``u_ctrl_points/fraction_i1[2]``           ``u_ctrl_points/scaled_i2[31]``           27      934.3 ps  -4.1 ps
``g_lane[1].u_evaluator/profile_y_e5[3]``  ``g_lane[1].u_evaluator/product_e6[14]``  26      929.3 ps  -1.7 ps
=========================================  ========================================  ======  ========  =======

The first is the clipper's slot test against the rectangle, the second the
25-by-9-bit signed product ``delta_i1 * fraction_i1`` in I2 of the control
points, the third the evaluator's E6 product. The control-point product was
the worst path of runs 2 to 4 as well. All three are within what the clock
tree and its repair can recover, but they read about 40 ps worse after a
global route, so splitting the I2 product and the clipper's C2 test in the
RTL would remove them for good.

Run 5: clock gates on registers with a reset
============================================

Runs 2 to 4 had only about 84% of the tile's flops behind a clock gate,
against the target of 95%. The profile table (320 flops), the clipper's
menus (256) and the decision's thresholds were not gated at all. These
configuration registers have a synchronous reset that overrides the enable,
and Yosys ``clockgate`` leaves such flops alone. Synthesis now ORs the reset
into the enable and moves the reset into D before ``clockgate``. In run 5,
6,468 of 6,514 flops (99.3%) sit behind 163 gates, and the tile shrank from
40,407 to 37,081 cells because the enable muxes went. At the top the same
change takes the share from 3,899 to 4,079 of 4,553 flops (89.6%), which
still misses 95%.

Flow changes between the runs
=============================

* Cells added by buffering and repair were not on the supply nets. The CI
  check found 33,626 open supply pins in run 1's global placement. Every
  stage now runs ``global_connect`` before it saves.
* In run 1 the flow timed with ``scan_en`` held at 0, so repair left the
  6,695-load ``scan_en`` net unbuffered. The flow now leaves ``scan_en`` and
  ``scan_mode`` free, as sign-off holds them per mode, so the shift paths are
  buffered and timed as well.

Checks seen to fail
===================

``make ci-flow`` failed on run 1's database (open supply pins, above). On a
scratch copy of the functional constraints with ``dispatch_ready`` added to
the broadcast inputs and ``tile_free`` left out of the outputs it reported::

  FAIL constraints (bad): [WARNING STA-0366] port 'dispatch_ready' not found.
  FAIL constraints (bad): Warning: There is 1 unconstrained endpoint.

With two ``fakeram_256x64`` placed over each other in a scratch database it
reported ``macro ram_b overlaps ram_a`` and their open supply pins.
``scripts/check_floorplan.tcl`` failed on a scratch floorplan with
``res_valid`` moved to M4 on the north edge and a plain flop added in the
core margin::

  FAIL pin res_valid is on M4, not M5
  FAIL pin res_valid is not on the south edge
  FAIL cell extra_plain_flop lies outside the core
  FAIL 1 flops have no scan twin in place

On run 5 both checks are clean, the CI check in both modes.

Early sign-off
==============

``signoff run signoff/sce_tile.toml --early build/flow/sce_tile/3_gpl.odb``
passed lock, placement (taps), exceptions and constrained, and failed sdc
only because the configuration has no ``[[timing.port]]`` entries yet for
the SDC's budgets, drivers and loads. With the entries of the tile's port
budgets added in a scratch copy of the configuration, the same run gave
SIGNOFF PARTIAL with sdc at 20 of 20.

Not checked
===========

Hold and the clock tree were not run. The views in ``build/flow/sce_tile``
come from the placed database with ideal clocks, so the top must not read
clock latency from them yet. Scan chains are not stitched.
