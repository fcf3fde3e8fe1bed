# Dronero-SCE

Dronero-SCE is the model-based shape-correction engine of a VSB mask
writer's data-path chip. It takes a fractured shot list on a 64-bit
AXI4-Stream port, works out the printed intensity at every shot corner and
line end from an edge-profile table, a per-corner background and the
neighbouring shots, and adds one clipped serif or assist shot wherever a
point misses threshold. The engine is eight hardened `sce_tile` partitions
and a top `sce` with six SRAMs, in ASAP7 at 1.0 GHz in the slow corner.

![routed sce](runs/sce_route.png)

The routed top of commit 8f9817b, M4 to M7 drawn from its GDS: eight tiles in
two rows about the spine of SRAMs and top logic (621.4 by 229.0 um). The
routed tile is in [runs/sce_tile_route.png](runs/sce_tile_route.png), and
the placed tile with its units in colour in
[runs/sce_tile_place.png](runs/sce_tile_place.png).

The specification is [doc/plan.rst](doc/plan.rst), the port-level view is
[doc/interface.rst](doc/interface.rst), the notes for chip integration are
in [doc/integration.rst](doc/integration.rst), and the review findings
with their tests are in [doc/design_review.rst](doc/design_review.rst).

## State of the design

The layouts and figures below are those of commit 8f9817b, on the RTL of
commit 8af464e, where the RTL is frozen (the plan's RTL freeze section).
That commit takes the egress FIFO out of the core reset alone, so that
the output stage never reads FIFO state that a reset's assertion has
partly cleared: the interface document's Resets section gives what the
ports do, and [runs/egress_reset.rst](runs/egress_reset.rst) the fault,
the runs and the mend. The tile's layout is that of commit ea7f982 (no
input of a tile stage changed); the top was synthesized and laid out
again from its RTL, and its ECO finds no hold, slew or capacitance miss
to repair, so it inserts nothing. The commits after 8f9817b change
records, documents and this file, none of them an input of a stage.

* `sce_tile` is signed off: `signoff run signoff/sce_tile.toml --record`
  gives SIGNOFF PASS with 27 checks.
* `sce` is signed off: `signoff run signoff/sce.toml --record` gives
  SIGNOFF PASS with 29 checks. The mutants row that was open before is
  met (26 of 30, 20 of 20 in control), and `signoff/pending` is empty.
* `make checks`, `make scan-shift` and `make flat-timing` pass on these
  layouts (`make checks` runs the reset-as-data, four-state reset,
  gated-flop, SLVT, channel, utilization, power-ratio and IR-split
  checks).

The runs, in the CI environment (no HOME, the tools' paths only), each
stage at its pinned thread count, in the project's build: `make
route-top` (the top from synthesis; the tile's stages were up to date),
then `make gds-top`, then `signoff run signoff/sce_tile.toml --record`
beside the tile's two power runs, then `signoff run signoff/sce.toml
--record` beside the top's two power runs, then `make -j2 handoff
HANDOFF_THREADS=3` beside `make flat-timing`, `make checks` and `make
scan-shift`. A first recorded run of the top, before the tile's, failed only its `levels` check, since
the tile's run predated the new top RTL and bench that it also reads; its
figures were the same as the second's. The recorded runs stand in for
`make signoff`, whose record check compares with
[runs/signoff.csv](runs/signoff.csv), which only a recorded run of a
layout fills. Paths through the SRAMs rest on their typical-only views,
so those figures are estimates.

Release 1.1 (commit 74f27e9) remains the last release: its tile SIGNOFF
PASS and its top SIGNOFF OPEN on the mutants row alone (setup +42.1 ps,
hold +3.7 ps), on the RTL from before both core-reset mends. Its run is in
[runs/clean_run.rst](runs/clean_run.rst). Release 1.0 (commit 2d0451d)
had the same verdicts. The layouts of commit 8f9817b were built in the
project's build and not from an empty folder at a release commit, so no
`signoff run --release` was made.

| target | limit | result | run |
| --- | --- | --- | --- |
| throughput, workload | at most 16.0 core cycles a corner | 12.75 (`N_EVAL` = 1), on the workload case at the required three iterations a corner (a mean of 4.06 decisions a job) | sign-off's bench figure, both levels |
| bench, 12 runs at both levels | BENCH PASS | all pass, model-checked word for word, with the ports' settling checks, six early-capture core resets and full egress FIFOs in each `reset_core` run | `signoff run`, both levels |
| gate-level runs, both levels | pass from three random starts and all ones | tile 24 of 24; top 24 of 24 (synthesized and final netlists) | `signoff run`, both levels |
| coverage, lines and branches | at least 90% | 100% at both levels (tile 700 lines, 323 branches; top 1,456 and 699, with one exclusion of 2 points) | `signoff run`, both levels |
| mutants, top draw | 26 of 30, 14 of 20 in control | 26 of 30 and 20 of 20, met (the egress FIFO's fill-count survivor is now caught by the idle run) | `signoff run signoff/sce.toml --record` |
| mutants, tile draw | as above | 29 of 30 and 18 of 20, met | `signoff run signoff/sce_tile.toml --record` |
| tile size | about 26,000 cells planned; 30,781 from synthesis at `N_EVAL` = 1 | 32,673 placed at the end; 28,842 logic cells without buffers and ties, by sign-off's count | `signoff run signoff/sce_tile.toml --record` |
| engine size | about 224,000 cells | 246,417 cells over both levels, by sign-off's count | `signoff run signoff/sce.toml --record` |
| tile setup and hold | 0 ps at 1.0 GHz | setup +30.4 ps (slow), hold +10.7 ps (fast), both modes | `signoff run signoff/sce_tile.toml --record` |
| tile slew, capacitance | at most 0.32 ns | no pin over; worst 242.6 ps and 15.4 fF (slow) | `signoff run signoff/sce_tile.toml --record` |
| tile routing, DRC, LVS | clean | 0 router faults, 0 DRC markers on 36 of 105 windows, LVS pass; detailed route 5.7 min on 12 threads (first pass 10,098 faults), nothing for the ECO to repair | `signoff run signoff/sce_tile.toml --record`; flow logs |
| tile clock, slow | insertion at most 260 ps, skew 60 ps (plan's shares) | port registers' mean arrival 239.9 ps, port skew 21.5 ps; skew among all the tile's flops 66.3 ps by flat timing, over the share (see Open items); clock-pin slew 35.6 ps (typical) | `signoff run signoff/sce_tile.toml --record`; `make flat-timing` |
| tile utilization | 58% | 58.5% (core sized at 55%) | `make check-utilization` |
| tile IR drop | at most 1% | 0.152% (static, ideal supplies on the M5 pins) | `signoff run signoff/sce_tile.toml --record` |
| tile power, busy window | | 2.004 mW (clock 1.147 mW, leakage 0.018 mW) | `signoff run signoff/sce_tile.toml --record` |
| top setup and hold | 0 ps at 1.0 GHz | setup +21.0 ps (slow) on `u_collector.head_pointer[1]` to `ring_space`, shift setup +137.4 ps; hold +7.4 ps (fast, both modes) on the scan link from `u_collector.result_data_q[134]` to the SI pin of `g_tile_gate[4].u_gate.tile_rst_n` | `signoff run signoff/sce.toml --record` |
| top slew, capacitance | at most 0.32 ns | no pin over; worst 315.3 ps at `clone_1__26616_/SE` (slow); capacitance at most 9.7 fF (fast) | `signoff run signoff/sce.toml --record` |
| top routing, DRC, LVS | clean | 0 router faults, 0 DRC markers on 290 of 1,449 windows, LVS pass (SRAMs as black boxes, tiles traced to their pins); detailed route 49 min on 10 threads (first pass 5,205 faults, 0 after the fifth); the ECO finds no miss and inserts no cell | `signoff run signoff/sce.toml --record`; flow logs |
| top IR drop | at most 2% | 1.015% (static, ideal supplies on the M9 pins; SRAM power estimated) | `signoff run signoff/sce.toml --record` |
| top power, busy window | | 59.51 mW, of which 55.91 mW in the tiles' and SRAMs' macro power (SRAMs are estimates), 2.12 mW clock and 0.78 mW leakage | `signoff run signoff/sce.toml --record` |
| outline | tile at most 9,800 um2, top at most 159,000 um2 | tile 9,641 um2, top 142,283 um2 | `signoff run`, both levels |
| top clocks | port skew at most 100 ps, clock slew 60 ps | `fabric_clk` port skew 61.5 ps (slow, mean 367.2 ps), clock-pin slew 34.8 ps (typical) | `signoff run signoff/sce.toml --record` |
| top constraints | sign-off's sdc, constrained and exceptions checks | pass; the reset pins' assertion is timed through the synchronizers' clear arcs under their 1,000 ps bound | `signoff run signoff/sce.toml --record` |
| power ratios, standard cells | idle at most 15%, two tiles at most 40% of full load | idle 13.66%, two tiles 37.94% (engine 19.625, 2.681 and 7.445 mW); every root gate closed in idle | `make check-power` on the six power runs |
| flat timing, both modes and corners | 0 ps | FLAT TIMING PASS: fast hold +7.4 ps in both modes (the scan link above; inside the tiles +10.7 ps, boundary +13.9 ps); func slow setup +21.0 ps (among the top's own paths; inside the tiles +30.3 ps, boundary +62.8 ps); shift slow setup +137.4 ps | `make flat-timing` |
| flat timing, tile insertion and skew | at most 595 ps and 100 ps | insertion 510.8 to 524.0 ps, skew 79.5 ps across the tiles and 66.3 ps inside each (the plan's share inside a tile is 60 ps) | `make flat-timing` |
| SRAM read at 330 ps (R10) | reported | +557.4 ps setup slack at 330 ps, +647.6 ps at the sign-off view (estimates) | `make flat-timing` |
| floorplan targets (pin edges and layers, macro orientation and row, keep-outs, routing layers) | as in the plan's Floorplan section | clean: top floorplan (170 ports, 14 macros), tile at global placement | `make check-floorplan-top`, `make check-floorplan-tile` (CI) |
| channels between tiles | at most 12 um | 9.936 um between tiles, 5.376 to 5.520 um to the SRAMs | `make check-channels` |
| flops behind clock gates | at least 95% | 99.10% over the engine (tile 99.42%, top own 88.95%) | `make check-gated-flops` |
| SLVT share | at most 25% | 0% at both levels (final netlists) | `make check-slvt` |
| IR split | tile 1%, top 2%, 3% in all | tile 0.152%, top 1.015%, 1.167% together | `make check-ir` |
| scan shift, both levels | every chain, with the vote | pass: the tile's 4 chains (1,763 and 1,764 flops) and the top's 8 chains through the vote, with one tile's chain broken (`scan_mismatch[3]` alone) | `make scan-shift` |
| reset as data | no register takes a reset's assertion unless that reset clears it or it enters a synchronizer; no register with a reset of its own reads, at the next edge, state that a pin's fall reaches and that the fall does not clear in it | pass: 132 register and reset pairs, 130 cleared, 2 storage elements allowed; 14 registers under the second rule, 6 reads allowed, each with its reason; fails on the RTL before commit 8af464e | `make check-reset-data` (CI) |
| four-state reset (R1) | no unknown control output | pass, 5 runs | `make check-four-state` |

## Open items

* No release was made of these layouts: they were built in the project's
  build, not from an empty folder at a release commit, and `signoff run
  signoff/sce.toml --release` was not run.
* The top's margins are thin: the worst slew is 315.3 ps against 320 ps
  (`clone_1__26616_/SE`, slow), and hold +7.4 ps at fast on a scan link.
  Setup is +21.0 ps at slow.
* The egress mend rests in part on reasoning that no simulation covers:
  that a core reset's assertion reaches every register of one domain
  within one cycle of that domain's clock (its net is timed as a data
  path on release), so that the words the core side pushes after it are
  the next words in order; and the six reads that the reset-as-data
  check allows, each with its reason. The bench's simulations are
  zero-delay, so the assertion reaches every register between the same
  two edges; a variant with one synchronizer taking it an edge late was
  run on the RTL before the mend only ([runs/egress_reset.rst](runs/egress_reset.rst)).
* After a core reset alone `s_axis_tready` now rises 7 to 14 fabric edges
  after the release in the bench (the egress FIFO is emptied first); the
  interface's bound of 64 edges for a full FIFO that is not drained by the
  port rests on the count of one entry an edge, not on a run that reaches
  it.
* Four mutants of the top's draw survive (two hold a root clock gate
  open, two change no output by our reading); the bar of 26 of 30 is met.
  Sign-off's proofs that would replace a survivor still stop at fixed CPU
  limits that its patience setting does not raise. `make check-power`
  stands in for the two root-gate survivors by requiring every root gate
  closed in the idle run.
* The ECO stage's routing of changed nets among held wires is not proven:
  on the top routed at commit fd3cd11's inputs one hold buffer was routed
  in no session ([runs/core_reset.rst](runs/core_reset.rst)), and on
  release 1.0's nine buffers did not converge
  ([runs/eco_release.rst](runs/eco_release.rst)). On this top the ECO
  inserts nothing, so those sessions did not run. The threshold-voltage
  swaps that mended that earlier top are kept in
  [eco/ea7f982](eco/ea7f982/README.rst), outside the build and CI; they
  run at commit ea7f982, whose routed top they name.
* The tile was built from the same inputs as release 1.1's and came out
  with another layout on this machine (setup +30.4 ps where release 1.1
  had +8.7 ps; first routing pass 10,098 faults against 10,368). The
  stages repeat byte for byte at their pinned thread counts on one machine
  ([runs/repeatability.rst](runs/repeatability.rst)), not across these
  two.
* Inside each tile the flops' clock arrivals spread 66.3 ps by flat
  timing at the slow corner, against the plan's 60 ps share of the skew
  budget (71.0 ps in release 1.1). The specification's 100 ps across all
  the tiles' flops holds at 79.5 ps, and the tile's port registers spread
  21.5 ps.
* Detailed routing took 5.7 minutes for the tile on 12 threads and 49
  minutes for the top on 10 on this machine (first passes 10,098 and
  5,205 faults). The top's own tree keeps the tree builder's rule and has
  not been tried without it, and the top's faults were not mapped.
* The hand-off views of these layouts were written by `make -j2 handoff
  HANDOFF_THREADS=3` in the project's build, from the recorded sign-off
  runs above (22 files a level; the tile in about 24 minutes, the top in
  about 31), not in a clean checkout, and no chip-level timer has read
  them.
* In the two-tile power run the root gates of the six empty tiles switch
  at 0.108 to 0.109 uW each, against 1.28 to 1.29 uW for a busy tile's
  gate, so they open for a few cycles of the window. The broadcast beats
  that every tile takes were not confirmed as the cause.
* The top's own flops are 88.95% behind clock gates; the engine as a
  whole is at 99.10%.
* The output ring stands beside the middle of the spine instead of at the
  east end, to keep the collector's ring-full path short. The plan records
  the change and why.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` has the SRAM simulation models |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | stimulus and expected output, generated by `make model` |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library (`flow/lib`), synthesis, and per-level setup, floorplan, power, placement and view scripts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | table of runs, run records and layout pictures |
| `doc/` | specification, interface and review |
| `eco/` | ECO scripts of earlier layouts that no later layout uses, each folder named by the commit at which it runs |

## Tools

The project needs the installed `signoff` command (sign-off of every level),
OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

## Test command

```
bash .ci/run
```

It checks the locked limits, runs the model's self-test and compares the
committed cases with a fresh generation, runs `signoff run --only
lock,design,bench,mutants` and `--only coverage` on both levels, takes the
tile through global placement with the constraint and supply checks, holds
it to the floorplan targets, synthesizes the top and builds its floorplan,
holds that to the floorplan targets and the channel limit, runs `signoff
run --early` on both levels, and runs the project's own checks: resets
as data, the four-state reset simulation, every check on its bad input,
and the scan chain file cases. The top's floorplan stage adds about 3 minutes.

## Building

| target | what it does |
| --- | --- |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make place-tile`, `scan-tile`, `cts-tile`, `grt-tile`, `route-tile`, `eco-tile`, `gds-tile` | the tile stage by stage, each from the last; `eco-tile` repairs the routed tile on its own extraction and routes what changed |
| `make selftest-eco` | the ECO's closing check, seen failing on its layout with one net's wire removed |
| `make tile-views` | the tile's Liberty views, one corner a session, from the ECO layout on its extracted parasitics; each input's setup and hold is a table over the input's transition, measured under the tile SDC's derates, with a 160 ps max_transition on each input (`scripts/view_slew_tables.py`; `make selftest-views` shows it stopping on a measurement that is not the model's) |
| `make place-top` to `make gds-top` | the top's stages, on the tile's views; the top's ECO repairs hold on its own extraction and routes what changed |
| `make selftest-vt-swap` | the cases of the threshold-voltage swaps of commit ea7f982's routed top (`eco/ea7f982/`), outside the build and CI |
| `make signoff` | both levels to GDS, then `signoff run` on the tile and then the top, each followed by its idle and two-tile power runs (`build/signoff/LEVEL_idle`, `LEVEL_two_tile`); `SIGNOFF_TILE_JOBS` and `SIGNOFF_TOP_JOBS` set each level's jobs (default `SIGNOFF_JOBS`, 8) |
| `make checks`, `make flat-timing`, `make scan-shift` | the project's own checks on the final databases and sign-off runs |
| `make layout-images` | the pictures of both routed levels in `runs/`, from their GDS |
| `make ci-flow` | tile through global placement with the CI checks |

Each stage saves a database in `build/flow/LEVEL/` and is redone only when
the content of its inputs or the settings it reads change.
Every OpenROAD stage pins its thread count in the level's setup, since
the detailed router's result and the tile's tree stage's depend on it:
the tile's tree and global route 4, its route 12 and ECO route 6, the
top's route 10 and ECO route 4, and every other stage 6, the counts at
which release 1.1 was built. At a fixed count the tile's tree, global
route and detailed route repeat byte for byte
([runs/repeatability.rst](runs/repeatability.rst)).

## Hand-off views

`make handoff` writes the views of each level into `build/handoff/sce_tile`
and `build/handoff/sce`, from the level's final layout and its existing
sign-off run (`make signoff`), which it does not make again. It
runs `tclsh scripts/handoff.tcl LEVEL OUT_DIR` for each, which stops unless
the database, GDS and SDC are exactly the files that the sign-off run read
(`make selftest-handoff` shows it refusing a run of another layout). The
integration notes are in [doc/integration.rst](doc/integration.rst).
For the layouts of commit 8f9817b, `make -j2 handoff HANDOFF_THREADS=3`
wrote both levels' views in the project's build. For release 1.1, in its
clean run's checkout at the release commit, the same command wrote the
same files byte for byte as `tclsh scripts/handoff.tcl` had written there
before for each level ([runs/clean_run.rst](runs/clean_run.rst)).

| view | files | made by |
| --- | --- | --- |
| database, GDS | `LEVEL.odb`, `LEVEL.gds` | copies of the final layout (`make gds-tile`, `make gds-top`) |
| abstract | `LEVEL.lef` | `write_abstract_lef -bloat_occupied_layers` on the final database |
| Liberty | `LEVEL_MODE_CORNER.lib`, func and shift at slow, typical and fast | `write_timing_model` at input slews of 0, 40, 80, 160 and 320 ps, one session each, on the sign-off SPEF and the mode's SDC without its driving cell and input delays. Each input's setup and hold against each clock is measured again at every slew under the SDC's derates and becomes a table over the input's transition, and a path from an input to an output becomes a table over transition and load. Every input with a table carries a 160 ps max_transition. Each clock's min and max clock tree paths are its whole insertion to the earliest and latest register, a tile's own tree included, from `report_clock_latency -include_internal_latency`, where `write_timing_model` gives only the part up to the tile's pin (`scripts/handoff_slew_tables.py`; `make selftest-handoff-views` shows it stopping on a measurement that is not the model's and on a clock report that does not match the model) |
| netlist | `LEVEL.v`, `LEVEL.phys.v` | `write_verilog -remove_cells` with the fill, decap and tap cells, and `write_verilog` |
| parasitics | `LEVEL.SS.spef`, `LEVEL.TT.spef`, `LEVEL.FF.spef` | copies of the sign-off run's extraction (`build/signoff/LEVEL/parasitics`) |
| constraints | `LEVEL.MODE.sdc`, `LEVEL.MODE.CODE.effective.sdc` | copies of `constraints/` and of the SDC as the sign-off run read it |
