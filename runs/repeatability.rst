=====================================
Repeatable builds
=====================================

Two builds of the tile from empty build folders (`make signoff` in checkouts
of their own) did not give the signed tile. Their synthesis netlists were
the signed one byte for byte, but the floorplan database was not, and from
global placement on the layouts went apart. At global route one of them
needed hold repair on 266 endpoints where the signed tile had needed 112.

What differed
=============

The floorplan stage was run on the same netlist (commit 5c29c2d) ten times,
in clean checkouts, changing only the thread count and one unused variable
in the environment. It gave four databases:

=========================================  ==============
runs                                        floorplan md5
=========================================  ==============
2 and 4 threads (the signed tile's)         6f5ab605
8 threads; 4 and 8 with a longer env        77aec504
1, 3, 6 and 16 threads                      b533dada
12 threads                                  20b1d012
=========================================  ==============

A repeat in the same environment gave the same database every time, and the
signed tile's floorplan had run on 8 threads from another shell, so the
thread count is not the cause; the process environment is. Dumped cell by
cell and net by net and then sorted, the four databases are the same: the
same cells at the same places with the same connections. Unsorted, 13 tie
cells sit in other database slots::

    3798c3798
    < u_ctrl_points/_4503__7 TIELOx1_ASAP7_75t_R 1080 1080 R0
    ---
    > _262__4 TIELOx1_ASAP7_75t_R 1080 1080 R0

Global placement takes the cells in database order, so the order alone
moves the placement.

Cause and fix
=============

Before `repair_tie_fanout`, the floorplan puts every clock gate's test
enable on `scan_mode` and deletes the tie cells that then drive nothing
(`connect_gate_test_enable` in flow/lib/scan.tcl). It visited the old nets
in `lsort -unique` order of their handles, and a handle's text is the
object's address. The heap layout, and so that order, changes with the
size of the environment. The deleted cells' slots go back to the
database's free list in that order, and `repair_tie_fanout` fills them with
its new tie cells. The repair itself runs in a fixed order (its cell names
were the same in every run).

Commit 0705599 visits the nets in id order. Four runs of the same probe
then gave one floorplan database (1, 4 and 12 threads and the longer
environment, md5 d4766c61), and the clean build below gave it too. The top's floorplan calls the same procedure.

Check
=====

`make signoff` of commit 0705599 ran in a checkout of its own with an
empty build folder and the CI environment. Beside it, the tile's stages
and the top's synthesis and floorplan were run again by
`tclsh flow/lib/stage.tcl` in another checkout, with an added environment
variable and, for the top, 3 threads instead of 6:

==============================  ==========  ==========  =====
database                        clean run   second run  same
==============================  ==========  ==========  =====
tile 2_floorplan.odb            d4766c61    d4766c61    yes
tile 3_gpl.odb                  5c3d97d1    5c3d97d1    yes
tile 3_place.odb                e657bada    e657bada    yes
tile 3_scan.odb                 b7ecea9a    b7ecea9a    yes
tile 4_cts.odb                  2a7919ff    2a7919ff    yes
tile 5_grt.odb                  776177b2    59d1e676    no
top synth.v                     89a2467a    89a2467a    yes
top 2_floorplan.odb             3b52a312    3b52a312    yes
==============================  ==========  ==========  =====

The two global routes wrote the same log line for line, with the same
figures (setup +4.3 ps, hold -4.7 ps, 32,707 cells), and dumps of every
instance (name, cell, place), every net's connections, non-default rule
and route guides are the same. The databases still differ in 273 bytes.
A dump of each instance's pin access shows where: two buffers added by the
electrical repair after global route (`u_window/wire3901` and
`u_profile_table/load_slew3913`) have their pin-access classes numbered the
other way round (2 and 3), and the masters' lists of access patterns
follow that numbering. Every pin's preferred access point is the same in
both. Pin access for new cells runs on several threads, which explains the
numbering but was not confirmed in the tool. Whether the detailed route
comes out the same from both was not run.

The new order is a fifth one, so the flow of commit 0705599 does not give
the signed tile of commit 55ede64 either: both levels are built and signed
off again from it. Stages after the tile's global route were not run a
second time. The detailed router was shown earlier to depend on its thread
count, which the route stages pin.

The clean run's global route took 52 minutes, against 10 for the signed
tile's. Its hold repair reroutes with the incremental global router after
each step, and here the reroutes ran the router's congestion passes and
dropped the non-default rule of window clock nets (GRT-0273), which the
signed tile's route did once.

Thread counts of the tree and global route
==========================================

The tile of release 1.1 had its tree and global route built at 4 threads
(``FLOW_THREADS=4``), beside its detailed route at the pinned 12 and every
other stage at the make's default of 6 (runs/tile_clock_ndr.rst). From the
same scan database, in a checkout of commit 9828cbf with the CI
environment, the two stages were run again at 6 threads and twice at 4,
and the detailed route once more at 12 on the second 4-thread global
route:

====================  ================  ================  ================
database              release build     again at 4        at 6
                      (4 threads)
====================  ================  ================  ================
tile 4_cts.odb        a65128279c3c3aea  a65128279c3c3aea  7a816d42bec3b2be
tile 5_grt.odb        f6ab0c6820272724  f6ab0c6820272724  e8f70536bb4bc387
global route figures  hold +14.2 ps,    the same          hold +15.0 ps,
                      setup +4.2 ps,                      setup +8.6 ps,
                      32,692 cells                        32,667 cells
tile final.odb        6728f0b3829f1aaa  6728f0b3829f1aaa  not run
(route, 12 threads)
====================  ================  ================  ================

So the tree stage's result depends on its thread count, as the detailed
router's does, and at a fixed count the tree, the global route and the
detailed route repeat byte for byte (first 16 hex digits of each
SHA-256). Which step of the tree stage takes the count was not traced.
Since commit 4aaf1a7 every OpenROAD stage pins its count in the level's
setup: the tile's tree and global route 4, its route 12 and ECO route 6,
the top's route 10 and ECO route 4, and every other stage 6, the counts at
which both levels of release 1.1 were built. A stage's key leaves the
count out, so pinning it redid no built stage.
