=========================================
The clean run behind release 1.0
=========================================

Both levels of release 1.0 come from one run of the committed flow in a
checkout of its own, with an empty build folder and the CI environment
(no HOME, the tools' paths only)::

    make -k -j2 signoff SIGNOFF_TILE_JOBS=4 SIGNOFF_TOP_JOBS=12
    make checks flat-timing scan-shift

How the run went
================

The run was started at commit 0705599. It stopped twice in the tile's
ECO stage, whose routing of new hold buffers among the held wires left a
short (runs/eco_release.rst), and was moved to commits c58e89d, 71a584f,
3990388, f0b38d8 and 16b16a7 as that stage was mended, and to 2d0451d,
whose hand-off join takes the top's clock arcs (below). Every
stage is keyed on the content of its inputs, so each move reran only the
stages whose inputs had changed: the tile's ECO stages, its views and the
top after them. The flow files of 16b16a7 are those of f0b38d8. The
layouts are therefore those that the flow of f0b38d8 builds from an empty
folder, but no single uninterrupted ``make signoff`` from an empty folder
was run at that commit. Two builds in different environments were shown
to give the same databases through the tile's tree; after the global
route they differ in the numbering of two buffers' pin-access classes
(runs/repeatability.rst).

The make's own sign-off of the tile passed with 28 checks. Its run of the
top was stopped as it began and replaced by ``signoff run
signoff/sce.toml --record`` in the same checkout, followed by the top's
two power runs as ``make signoff`` makes them, since the record check of a
plain run compares with runs/signoff.csv, which only a recorded run of
this layout can fill. ``signoff run --release`` was run on both levels
beside it, into folders of their own. The top's release run began at
16b16a7, and the checkout moved to 2d0451d while it ran; no file that
sign-off reads changed between the two.

Stage times, from the flow's stamps (other jobs ran beside most of them):

=====================  =========  ===========  ==============================
stage                  threads    time         result
=====================  =========  ===========  ==============================
tile global route      6          52 min       hold -4.7 ps (runs/tile_clock_ndr.rst)
tile detailed route    12         3 h 6 min    13,080 faults after the first
                                               pass, 0 after five
tile ECO route         6          264 s        2 hold buffers, 0 faults
top global route       6          17 min       hold +18.7 ps, no overflow
top detailed route     10         100 min      5,333, 517, 202, 7, 0 faults
top ECO                4          16 s         nothing to repair
=====================  =========  ===========  ==============================

Sign-off
========

====================  =========================  =========================
figure                tile                       top
====================  =========================  =========================
verdict               SIGNOFF PASS, 28 checks    SIGNOFF OPEN, 28 checks
                                                 pass, mutants open
release run           SIGNOFF PASS               SIGNOFF FAIL, mutants
                                                 alone (29 checks pass)
setup, slow           +12.5 ps                   +32.6 ps
hold, fast            +1.8 ps                    +10.8 ps
router faults, DRC    0, 0                       0, 0
IR drop               0.152%                     1.025%
power, busy window    2.232 mW                   61.79 mW (SRAMs estimated)
cells                 32,709                     246,011 over both levels
====================  =========================  =========================

The earlier layouts, the tile of the flow of commit 55ede64 and the top
of the flow of commit fe4e22e built on it, gave setup +35.1 and +32.8 ps
and hold +13.4 and +7.1 ps. The committed flow no longer rebuilds them
(commit 0705599 changed the order of the tie cells, runs/repeatability.rst).
The tile's setup fell by 22.6 ps and its hold by 11.6 ps on the new
placement: its ECO repairs without margin, and the global route's hold
repair is undone by the clock detours of runs/tile_clock_ndr.rst.

The mutants row was tried again on this run: 25 of 30 caught, the same
five survivors, each proof stopped at its fixed limit.

Not run
=======

``make handoff`` was not run, since its prerequisites run both sign-offs
again; the views were written by ``scripts/handoff.tcl`` for each level
from this run's sign-off runs, which is the command that the target runs
after them. The tile's views were written at 16b16a7. The top's first
attempt stopped in its shift views at the slow corner: the join found
the clock arc to ``scan_out[6]`` 0.30 ps apart between input slews of 0
and 320 ps, against its 0.05 ps tolerance for clock arcs. The timer takes
the worst slew over a gate's inputs at its output, so an input's
transition reaches a clock-launched path through a gate the two share.
Commit 2d0451d allows 0.5 ps on clock arcs, with a self-test case on
each side of it, and the top's views were written again at that commit.
The second attempt wrote all 22 files of the top, as the tile's, in
73 minutes on 2 threads.
