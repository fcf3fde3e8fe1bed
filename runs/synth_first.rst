===========================================
First synthesis of the tile and of the top
===========================================

Both levels were synthesized with ``flow/synth/synth.tcl`` (Yosys 0.69,
read_slang, slow-corner Liberty at 0.63 V and 100 C, ABC at a 1,000 ps target,
RVT flops, RVT and LVT logic, no SLVT). The tile keeps the boundaries of its
eight units. The top treats ``sce_tile`` and both fakeram macros as black
boxes. The RTL was the working tree of the flow commit 5fcd1b3, before the
RTL's own commit.

Tile size against N_EVAL
========================

``N_EVAL`` was set by ``FLOW_PARAMETERS="N_EVAL n"`` in a build variant for
1, 3 and 4, and left at the RTL default of 2 for the main build.

=======  ======  =========  ======  ===========  =========  ===========
N_EVAL   cells   area um2   flops   buf and inv  gated      LVT share
=======  ======  =========  ======  ===========  =========  ===========
1        60,024  7,286      5,884   11,573       5,716      25.5%
2        70,135  8,401      6,356   13,141       6,180      24.6%
3        80,221  9,545      6,826   14,790       6,644      25.6%
4        90,786  10,732     7,296   16,465       7,105      25.0%
=======  ======  =========  ======  ===========  =========  ===========

Every lane costs about 10,000 cells: the evaluator (3,900), four more table
reads (about 1,950) and another window read port (about 4,200). The nearest
setting to the planned 26,000 cells is ``N_EVAL`` = 1, not the RTL default
of 2, but even that tile is 2.3 times the plan. At ``N_EVAL`` = 2 the tile is
2.7 times the plan in cells and 2.6 times in area.

The units at ``N_EVAL`` = 2:

=======================  ======  =========
unit                     cells   area um2
=======================  ======  =========
sce_clipper              34,627  3,894
sce_window               15,724  1,990
sce_profile_table        4,662   551
sce_evaluator (each)     3,880   about 530
sce_ctrl_points          2,907   392
sce_decision             1,593   214
sce_job_ctrl             1,337   180
sce_accumulate           1,134   133
tile edge registers      (rest)  53
=======================  ======  =========

The clipper alone is larger than the planned tile. It compares the candidate
with all 32 slots at once: eight 17-bit comparisons a slot (256 in all) and
four 32-leaf max and min trees of 16 bits. The window holds 32 slots of about
80 bits and feeds the clipper's 32 taps and one 32-way read port a lane.

Top
===

The top comes to 15,938 standard cells (2,321 um2), with 4,552 flops, six
SRAMs and eight tile instances, which is the planned 16,000.

Clock gating and threshold voltage
==================================

Yosys ``clockgate`` turned flop enables into ``ICGx1_ASAP7_75t_R`` gates
(groups of three flops or more, SE tied low). In the tile 6,180 of 6,356 flops
(97.2%) are behind 126 gates. In the top 3,835 of 4,552 (84.2%) are, which
misses the 95% target. No SLVT cell is used at either level, and every flop
is ``DFFHQNx1_ASAP7_75t_R``, which has the scan twin ``SDFHx1``.

Tile outline
============

The floorplan swaps the 6,356 flops for ``SDFHx1`` (0.0729 um2 more each), so
the tile holds 8,865 um2 of cells. At 58% that is a core of 15,284 um2. With a
height of 0.45 times the width, snapped to rows of 0.27 um and widths of
0.432 um, the core is 184.464 by 82.890 um and the die, with 1.08 um margins,
186.624 by 85.050 um. The planned tile was about 110 by 50 um, so the top's
outline grows from about 480 by 195 um to roughly 790 by 270 um.

Tile size on the reworked RTL
=============================

The tile RTL was reworked while the flow ran (the clipper now keeps each
neighbour's side and distance from the base pass and reduces over two more
stages), and synthesis moved to an ABC target of 650 ps (see the record of
the tile through placement). With the RTL of run 4 there:

=======  ======  =========  ======
N_EVAL   cells   area um2   flops
=======  ======  =========  ======
1        33,173  4,561      5,962
2        40,890  5,507      6,435
3        48,901  6,501      6,910
4        57,659  7,537      7,377
=======  ======  =========  ======

A lane now costs about 7,900 cells. ``N_EVAL`` = 1 is still nearest to the
planned 26,000 (1.28 times the plan), and the RTL default of 2 is 1.57 times
it. Once synthesis also gated the configuration registers (run 5), the tile
at ``N_EVAL`` = 2 came to 37,081 cells and 5,201 um2, 1.43 times the plan,
with 6,514 flops of which 99.3% are behind a clock gate. Its outline at 58%
is 149.904 by 68.580 um.

What was not checked
====================

Timing after synthesis was not read here. Every tile figure rests on an
uncommitted working tree of the tile RTL.
