=====================================
Detailed routing run time
=====================================

Detailed routing is the longest stage at both levels, and it decides
whether a clean ``make signoff`` fits one working session. On the signed
layouts the router took, with its passes bounded at 20:

=====================  ==========================  ==========================
figure                 tile (flow of 55ede64)      top (flow of 346ade6)
=====================  ==========================  ==========================
threads                12                          10
elapsed, CPU           2 h 11 min, 21 h 13 min     1 h 28 min, 11 h 5 min
peak memory            15.3 GB                     17.7 GB
faults after pass 0    12,518 (27 min)             5,568 (30 min)
pass 1                 1,838 (33 min)              527 (37 min)
pass 2                 1,436 (29 min)              271 (13 min)
pass 3                 59 (16 min)                 2 (7 min)
last faults            0 after pass 7              0 after pass 4
=====================  ==========================  ==========================

The first three passes take 88 of the tile's 132 minutes. Each of them
reworks nearly every part of the tile: with a thousand faults or more
spread over 145 by 66 um, almost every routing window holds one, so a
pass costs about as much as the first. That is our reading of the pass
times, not a figure the router reports.

Where the first pass's faults are
=================================

The tile's first pass was run alone on the saved global route
(``detailed_route -droute_end_iter 0`` on 7 threads, 47 min 51 s, the
same 12,518 faults as in the signed route on 12 threads), and its fault
report was read by ``scripts/route_probes/fault_map.py`` against the
tile's DEF. By rule, the largest classes are on M2 and M3::

     3003  Lef58EolKeepOut M2
     2358  Recheck M2
     1591  Recheck M3
      745  Short M2
      500  Metal Spacing M4
      487  Lef58SpacingEndOfLine M2

By the master of the cell under each M1, V1 or M2 fault, per instance::

       92     43   2.14  AO221x1_ASAP7_75t_R
      259    147   1.76  AO221x1_ASAP7_75t_L
      178    107   1.66  AO33x2_ASAP7_75t_R
      571    422   1.35  OA33x2_ASAP7_75t_R
      387    370   1.05  AO32x1_ASAP7_75t_R
       62     85   0.73  OA222x2_ASAP7_75t_R
     2396   7053   0.34  SDFHx1_ASAP7_75t_R

* The five- and six-input AND-OR cells draw one to two faults each, where
  a two-input gate draws under 0.1. Their pins stand on neighbouring M1
  columns, and the M2 stubs that reach them break each other's line-end
  keep-outs. Wide cells with as many inputs (AND5x1, OR5x1) draw 0.3.
* The scan flops draw 0.34 each, but there are 7,053 of them, so they
  carry the largest share (2,396).
* Within 0.3 um of an M5 strap there are 1,224 faults on V2 to V4,
  against 370 to 540 in each other 0.3 um band, from the grid's via
  stacks down to the M2 rails.
* By region (12 by 5 over the tile), cell area runs from 35% to 77% of
  the region. The four regions at 69% to 77% of cell area, on the west
  side, hold 384 to 593 faults each, against about 150 where the cells
  take 50% to 60%.

What the pass time is spent on
==============================

A profile of the same first pass (``perf record`` for 60 s on 6 threads)
puts the time in the router's maze search and spacing costs, not in
looking up fixed shapes::

     8.19%  drt::frLayer::getMinSpacingValue
     7.53%  drt::FlexGridGraph::search
     7.33%  drt::FlexGridGraph::isExpandable
     3.48%  drt::FlexGridGraph::expand
     3.47%  drt::FlexDRWorker::modMinSpacingCostViaHelper

Probes (``scripts/route_probes/probe.tcl``) timed the first pass on the
same saved global route with one thing changed each, to 10% and 20% of
the pass. The three probes at 3 threads ran side by side, and so did the
two at 6:

================================================  ========  ========  ========
probe                                             threads   10%       20%
================================================  ========  ========  ========
unchanged                                         3         4:06      6:29
supply grid's M1 to M2 via arrays removed         3         3:45      6:14
M5 straps and their stacks to M2 removed          3         4:07      6:43
unchanged                                         6         2:01      3:21
M6 and M7 opened, global route run again          6         2:06      3:32
================================================  ========  ========  ========

Neither the supply grid's shapes nor the M5 ceiling sets the pass time.
With M6 and M7 open, global route put 6.8% of M6's tracks and 0.5% of
M7's to use and left M2 to M5 nearly as before (59.5%, 53.5%, 45.7% and
23.5%, against 65.8%, 62.3%, 46.6% and 20.7%), so the work stays on the
lower layers where the pins are.

Status
======

No fix has been run yet, and the route stages are unchanged. What the
faults point at, for the next attempt, judged at the first pass:

* the dense regions on the west side, which reach 69% to 77% of cell
  area against the tile's 58%: the tree, hold and repair cells added
  after global placement gather there;
* the five AND-OR masters above, which synthesis could be kept from
  using, at some cost in area against the tile's outline goal.

A clean ``make signoff`` is therefore still about 5.5 hours of machine
time (tile flow about 2.6 hours, the top's on the tile's views about 1.7
hours, the top's sign-off run about 1.3 to 2 hours).

The probe scripts run on a saved global route (``PROBE_DB``) and write
nothing into the build; each probe's database is discarded.
``fault_map.py`` stops on a report line it cannot read, which was seen
on a report with one malformed line.
