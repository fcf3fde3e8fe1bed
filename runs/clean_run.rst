=========================================
The clean runs behind the releases
=========================================

Release 1.1
===========

Both levels of release 1.1 come from one run of the committed flow in a
checkout of its own, with the CI environment (no HOME, the tools' paths
only)::

    make -k -j2 signoff SIGNOFF_TILE_JOBS=4 SIGNOFF_TOP_JOBS=12
    make checks flat-timing scan-shift

The checkout was made at commit 956e908 and moved to 9828cbf during the
top's placement; the commit between changes only the hand-off join, which
builds no layout. The build folder was empty but for the tile's stages,
which were copied from the build of commit 6f0e90f that
runs/tile_clock_ndr.rst records (the commits since change no file that a
tile stage reads). Every stage is keyed on the content of its inputs, and
the make found each tile stage up to date, from synthesis to the views.
That build ran the tile's tree and global route at 4 threads
(``FLOW_THREADS=4``), where this make would have run them at its default
of 6, which gives another tile (runs/repeatability.rst). So the tile is
the one that the flow of commit 4aaf1a7, which pins those two stages at
4, builds from an empty folder; it was made in an earlier run, and the
top was built in this one. No single uninterrupted ``make signoff`` from
an empty folder was run. Release 1.1 is commit 74f27e9, which adds to
4aaf1a7 only the hand-off target's prerequisites: in this run's checkout
moved to it, every stage of both levels is up to date.

As for release 1.0, the make's own sign-off of the tile passed (28
checks, its record check among them), and its run of the top was stopped
as it began and replaced in the same checkout by ``signoff run
signoff/sce.toml --record`` and the top's two power runs. The tile was
recorded beside it (``--record`` into a folder of its own), and its
``--release`` run passed. The top's ``--release`` run was not repeated on
this layout: it cannot pass while the mutants row is open.

Stage times, from the flow's stamps (other jobs ran beside most of them):

=====================  =========  ===========  ==============================
stage                  threads    time         result
=====================  =========  ===========  ==============================
tile global route      4          3.5 min      hold +14.2 ps
                                               (runs/tile_clock_ndr.rst)
tile detailed route    12         24 min       10,368 faults after the
                                               first pass, 0 after seven
tile ECO               6          99 s         nothing to repair
top global route       6          15 min       hold +20.0 ps, no overflow
top detailed route     10         102 min      5,510, 620, 291, 4, 2, 2,
                                               0 faults
top ECO                6          181 s        nothing to repair (hold
                                               +3.7 ps on its own
                                               extraction, margin 1 ps)
=====================  =========  ===========  ==============================

Sign-off
--------

====================  =========================  =========================
figure                tile                       top
====================  =========================  =========================
verdict               SIGNOFF PASS, 28 checks    SIGNOFF OPEN, 28 checks
                                                 pass, mutants open
release run           SIGNOFF PASS               not run
setup, slow           +8.7 ps                    +42.1 ps
hold, fast            +11.7 ps                   +3.7 ps
router faults, DRC    0, 0 (36 of 105 windows)   0, 0 (290 of 1,449)
IR drop               0.151%                     1.025%
power, busy window    2.228 mW                   61.74 mW (SRAMs estimated)
cells                 32,692                     246,011 over both levels
====================  =========================  =========================

Against release 1.0, the tile's hold rose from +1.8 to +11.7 ps and its
setup fell from +12.5 to +8.7 ps (runs/tile_clock_ndr.rst). The top's
setup rose from +32.6 to +42.1 ps, and its hold fell from +10.8 to
+3.7 ps: the worst hold path is now the top's own scan link from
``u_ingress.dropping`` into ``u_ingress.u_fifo.write_pointer[0]`` (SI),
at the fast corner in both modes, which the top's ECO, at its 1 ps
margin, had no reason to repair. The mutants row was tried again on this
run: 25 of 30 caught, the same five survivors, each proof stopped at its
fixed limit of 20 s with an empty log.

The project's checks on these layouts, ``make checks flat-timing
scan-shift`` in the same checkout:

=============================  ============================================
check                          result
=============================  ============================================
four-state reset               pass, 5 runs
flops behind clock gates       99.10% of the engine (tile 99.42%, top own
                               89.02%)
SLVT share                     0% at both levels
channels                       9.936 um between tiles, 5.376 to 5.520 um to
                               the SRAMs
tile utilization               58.5%
power ratios                   idle 12.31%, two tiles 34.32% of full load;
                               root gates closed in idle 8 of 8
IR split                       tile 0.151%, top 1.025%, 1.176% together
flat timing                    FLAT TIMING PASS in all four sessions: func
                               slow setup +8.7 ps (inside the tiles),
                               func fast hold +3.7 ps (top), +11.7 ps
                               inside the tiles, +9.8 ps at their
                               boundary; insertion 518.2 to 534.7 ps,
                               skew 87.4 ps across the tiles and 71.0 ps
                               inside each
scan shift                     pass: the tile's 4 chains, and the top's 8
                               chains through the vote, with one tile's
                               chain broken (``scan_mismatch[3]`` alone)
=============================  ============================================

The hand-off views were written by ``scripts/handoff.tcl`` for each level
from the make's sign-off run of the tile and the recorded run of the top,
22 files each, the tile's in 51 minutes on 2 threads and the top's in
52 minutes on 3. Their clock tree paths now carry each clock's whole
insertion, a tile's own tree included: at the slow corner ``core_clk``
runs from 338.0 ps (a background bank SRAM's clock pin) to 487.0 ps (the
flops of tile 4, 231.0 ps to its pin and 256.1 ps inside), where
``write_timing_model`` alone gave 229.1 ps as the maximum in release
1.0's view. Commit 74f27e9 then let ``make handoff`` read the existing
sign-off runs instead of making them again, and ``make -j2 handoff
HANDOFF_THREADS=3`` in this checkout, moved to that commit, wrote both
levels into a folder of their own (the tile in 46 minutes and the top
in 55, beside a CI run): all 22 files of each level are the same, byte
for byte, as those of ``scripts/handoff.tcl``.

Release 1.0
===========

Both levels of release 1.0 come from one run of the committed flow in a
checkout of its own, with an empty build folder and the CI environment
(no HOME, the tools' paths only)::

    make -k -j2 signoff SIGNOFF_TILE_JOBS=4 SIGNOFF_TOP_JOBS=12
    make checks flat-timing scan-shift

How the run went
----------------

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
--------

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
-------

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
