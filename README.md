# Dronero-SCE

Dronero-SCE is the model-based shape-correction engine of a VSB mask
writer's data-path chip. It takes a fractured shot list on a 64-bit
AXI4-Stream port, works out the printed intensity at every shot corner and
line end from an edge-profile table, a per-corner background and the
neighbouring shots, and adds one clipped serif or assist shot wherever a
point misses threshold. The engine is eight hardened `sce_tile` partitions
and a top `sce` with six SRAMs, in ASAP7 at 1.0 GHz in the slow corner.

![routed sce](runs/sce_route.png)

The routed top of release 1.1, M4 to M7 drawn from its GDS: eight tiles in
two rows about the spine of SRAMs and top logic (621.4 by 229.0 um). The
routed tile is in [runs/sce_tile_route.png](runs/sce_tile_route.png), and
the placed tile with its units in colour in
[runs/sce_tile_place.png](runs/sce_tile_place.png).

The specification is [doc/plan.rst](doc/plan.rst), the port-level view is
[doc/interface.rst](doc/interface.rst), the notes for chip integration are
in [doc/integration.rst](doc/integration.rst), and the review findings
with their tests are in [doc/design_review.rst](doc/design_review.rst).

## Release 1.1

Release 1.1 is commit 74f27e9. Its tile builds its clock tree without
the tree builder's non-default rule
([runs/tile_clock_ndr.rst](runs/tile_clock_ndr.rst)), its hand-off views
give each clock's whole insertion (see Hand-off views), each stage pins
the thread count that the layouts were built with, and `make handoff`
reads the existing sign-off runs instead of making them again. The clean
run below was made at commit 9828cbf; commits 4aaf1a7 and 74f27e9 add
only the thread counts, which no stage's key covers, and the hand-off
target's prerequisites, and in the run's checkout moved to 74f27e9 every
stage of both levels is up to date. The commits after it change records
and this file. The RTL is frozen at commit 864a941 (see the plan's RTL freeze
section).

* `sce_tile` is signed off: `signoff run signoff/sce_tile.toml` gives
  SIGNOFF PASS with 28 checks, and so does `signoff run
  signoff/sce_tile.toml --release`.
* `sce` is not signed off. `signoff run signoff/sce.toml --record` gives
  SIGNOFF OPEN: 28 checks pass, routing, DRC, LVS, timing and IR among
  them, and only the mutants check is open, on its row in
  [signoff/pending](signoff/pending), whose reason starts with 'tool:'
  (25 of 30 caught against 26; see Open items). A `--release` run allows
  nothing open, so it cannot pass while the row stands; it was not
  repeated on this layout (release 1.0's gave SIGNOFF FAIL on the mutants
  check alone).
* `make checks`, `make flat-timing` and `make scan-shift` pass on those
  layouts (`make checks` runs the four-state reset, gated-flop, SLVT,
  channel, utilization, power-ratio and IR-split checks).

Every figure below comes from one clean run: `make -k -j2 signoff
SIGNOFF_TILE_JOBS=4 SIGNOFF_TOP_JOBS=12` in a checkout of its own, with the
CI environment (no HOME, the tools' paths only), followed by `make checks
flat-timing scan-shift`. The build folder was empty but for the tile's
stages, which were copied from the build that
[runs/tile_clock_ndr.rst](runs/tile_clock_ndr.rst) records; the make found
each of them up to date, since every stage is keyed on the content of its
inputs. That build ran the tile's tree and global route at 4 threads and
the make would have run them at 6, which gives another tile; since commit
4aaf1a7 the two stages pin 4
([runs/repeatability.rst](runs/repeatability.rst)). The top was built in
this run. So no single uninterrupted `make signoff` from an empty folder
was run at the release commit. As for release 1.0, the make's own run of
the top's sign-off was stopped as it began and replaced by `--record` and
the two power runs in the same checkout, since its record check compares
with [runs/signoff.csv](runs/signoff.csv), which only the recorded run of
a layout fills. The run is in [runs/clean_run.rst](runs/clean_run.rst).
Paths through the SRAMs rest on their typical-only views, so those
figures are estimates.

Release 1.0 (commit 2d0451d, flow of f0b38d8) had the tile's clock tree
with the rule: tile hold +1.8 ps and setup +12.5 ps, top setup +32.6 ps
and hold +10.8 ps, the same verdicts. The committed flow no longer
rebuilds it; its clean run is also in
[runs/clean_run.rst](runs/clean_run.rst).

| target | limit | result | run |
| --- | --- | --- | --- |
| throughput, workload | at most 16.0 core cycles a corner | 10.50 (`N_EVAL` = 1) | sign-off's bench figure, both levels |
| bench, 12 runs at both levels | BENCH PASS | all pass, model-checked word for word | `signoff run`, both levels |
| gate-level runs, both levels | pass from three random starts and all ones | tile 24 of 24; top 24 of 24 (synthesized and final netlists) | `signoff run`, both levels |
| coverage, lines and branches | at least 90% | 100% at both levels (tile 700 lines, 323 branches; top 1,456 and 698, with one exclusion of 2 points) | `signoff run`, both levels |
| mutants, top draw | 26 of 30, 14 of 20 in control | 25 of 30 (open, pending row starting with 'tool:'), 19 of 20 in control | `signoff run signoff/sce.toml --record` |
| mutants, tile draw | as above | 29 of 30 and 18 of 20, met | `signoff run signoff/sce_tile.toml` |
| tile size | about 26,000 cells planned; 30,781 from synthesis at `N_EVAL` = 1 | 32,692 placed at the end; 28,842 logic cells without buffers and ties, by sign-off's count | `signoff run signoff/sce_tile.toml`; flow's ECO report |
| engine size | about 224,000 cells | 246,011 cells over both levels, by sign-off's count | `signoff run signoff/sce.toml --record` |
| tile setup and hold | 0 ps at 1.0 GHz | setup +8.7 ps (slow), hold +11.7 ps (fast), both modes | `signoff run signoff/sce_tile.toml` |
| tile slew, capacitance | at most 0.32 ns | no pin over; worst 255.9 ps and 15.4 fF (slow) | `signoff run signoff/sce_tile.toml` |
| tile routing, DRC, LVS | clean | 0 router faults, 0 DRC markers on 36 of 105 windows, LVS pass; detailed route 24 min on 12 threads (first pass 10,368 faults), nothing for the ECO to repair | `signoff run signoff/sce_tile.toml`; flow logs |
| tile clock, slow | insertion at most 260 ps, skew 60 ps (plan's shares) | port registers' mean arrival 239.0 ps, port skew 21.3 ps; skew among all the tile's flops 71.0 ps by flat timing, over the share (see Open items); rising clock at the flops 178.0 to 256.1 ps in the hand-off slow view; clock-pin slew 37.9 ps (typical) | `signoff run signoff/sce_tile.toml`; `scripts/handoff.tcl` |
| tile utilization | 58% | 58.5% (core sized at 55%) | `make check-utilization` |
| tile IR drop | at most 1% | 0.151% (static, ideal supplies on the M5 pins) | `signoff run signoff/sce_tile.toml` |
| tile power, busy window | | 2.228 mW (clock 1.214 mW, leakage 0.018 mW) | `signoff run signoff/sce_tile.toml` |
| top setup and hold | 0 ps at 1.0 GHz | setup +42.1 ps (slow), hold +3.7 ps (fast, a scan link of the top's own), both modes; shift setup +200.1 ps | `signoff run signoff/sce.toml --record` |
| top slew, capacitance | at most 0.32 ns | no pin over; worst 267.4 ps (slow) and 9.9 fF (fast) | `signoff run signoff/sce.toml --record` |
| top routing, DRC, LVS | clean | 0 router faults, 0 DRC markers on 290 of 1,449 windows, LVS pass (SRAMs as black boxes, tiles traced to their pins); detailed route 102 min on 10 threads (first pass 5,510 faults); nothing for the ECO to repair | `signoff run signoff/sce.toml --record`; flow logs |
| top IR drop | at most 2% | 1.025% (static, ideal supplies on the M9 pins; SRAM power estimated) | `signoff run signoff/sce.toml --record` |
| top power, busy window | | 61.74 mW, of which 57.95 mW in the tiles' and SRAMs' macro power (SRAMs are estimates), 2.16 mW clock and 0.78 mW leakage | `signoff run signoff/sce.toml --record` |
| outline | tile at most 9,800 um2, top at most 159,000 um2 | tile 9,641 um2, top 142,283 um2 | `signoff run`, both levels |
| top clocks | port skew at most 100 ps, clock slew 60 ps | `fabric_clk` port skew 57.8 ps (slow), clock-pin slew 35.4 ps (typical); hand-off slow view `core_clk` 338.0 to 487.0 ps to the engine's registers, tiles' trees included | `signoff run signoff/sce.toml --record` |
| power ratios, standard cells | idle at most 15%, two tiles at most 40% of full load | idle 12.31%, two tiles 34.32% (engine 21.619, 2.662 and 7.420 mW); every root gate closed in idle | `make check-power` on the six power runs |
| flat timing, both modes and corners | 0 ps | FLAT TIMING PASS in all four sessions: func slow setup +8.7 ps (inside the tiles; boundary +75.7 ps, top +42.1 ps), func fast hold +3.7 ps (top; inside the tiles +11.7 ps, boundary +9.8 ps); shift slow setup +200.1 ps | `make flat-timing` |
| flat timing, tile insertion and skew | at most 595 ps and 100 ps | insertion 518.2 to 534.7 ps, skew 87.4 ps across the tiles and 71.0 ps inside each (the plan's share inside a tile is 60 ps) | `make flat-timing` |
| SRAM read at 330 ps (R10) | reported | +546.2 ps setup slack at 330 ps, +636.4 ps at the sign-off view (estimates) | `make flat-timing` |
| floorplan targets (pin edges and layers, macro orientation and row, keep-outs, routing layers) | as in the plan's Floorplan section | clean: top floorplan (170 ports, 14 macros), tile at global placement | `make check-floorplan-top`, `make check-floorplan-tile` (CI) |
| channels between tiles | at most 12 um | 9.936 um between tiles, 5.376 to 5.520 um to the SRAMs | `make check-channels` |
| flops behind clock gates | at least 95% | 99.10% over the engine (tile 99.42%, top own 89.02%) | `make check-gated-flops` |
| SLVT share | at most 25% | 0% at both levels (final netlists) | `make check-slvt` |
| IR split | tile 1%, top 2%, 3% in all | tile 0.151%, top 1.025%, 1.176% together | `make check-ir` |
| scan shift, both levels | every chain, with the vote | pass: the tile's 4 chains (1,763 and 1,764 flops) and the top's 8 chains through the vote, with one tile's chain broken (`scan_mismatch[3]` alone) | `make scan-shift` |
| four-state reset (R1) | no unknown control output | pass, 5 runs | `make check-four-state` |

## Open items

* The top is not signed off. Its mutant draw catches 25 of 30 against 26.
  Sign-off's proofs that would replace a survivor stop at fixed CPU limits
  that its patience setting does not raise, so the five survivors (two
  hold a root clock gate open, three change no output by our reading) are
  never replaced. The pending row starts with 'tool:', and was tried again
  on the recorded run of release 1.1: the same five survivors, each proof
  stopped at its 20 s limit with an empty log. `make check-power` stands
  in for the two root-gate survivors by requiring every root gate closed
  in the idle run. `signoff run signoff/sce.toml --release` cannot pass
  while the row is open.
* The top's hold is +3.7 ps at the fast corner, on a scan link of its own
  (`u_ingress.dropping` into the SI pin of
  `u_ingress.u_fifo.write_pointer[0]`), which the top's ECO, at its 1 ps
  margin, does not repair. It was +10.8 ps in release 1.0. The tile's
  own hold rose from +1.8 to +11.7 ps once its tree dropped the
  non-default rule ([runs/tile_clock_ndr.rst](runs/tile_clock_ndr.rst)).
* Inside each tile the flops' clock arrivals spread 71.0 ps by flat
  timing at the slow corner, against the plan's 60 ps share of the skew
  budget (65.1 ps in release 1.0, with the tree's non-default rule). The
  specification's 100 ps across all the tiles' flops holds at 87.4 ps,
  and the tile's port registers spread 21.3 ps.
* The ECO stage's routing of changed nets among held wires is not proven
  on a large change: with 5 ps of hold margin (nine buffers, 21 kept nets
  routed again) it did not converge. A fault against a held net releases
  that net into a new session, routed along its own wiring; no run has yet
  closed a fault that way ([runs/eco_release.rst](runs/eco_release.rst)).
* Detailed routing takes 24 minutes for the tile on 12 threads and
  102 minutes for the top on 10 (first pass 5,510 faults, most of them
  line-end and pin-access faults on M2), against the aim of about an hour
  a level. The top's own tree keeps the tree builder's rule and has not
  been tried without it, and the top's faults were not mapped; the
  routed picture shows its wiring packed into the west half of the spine.
  The earlier probes of the tile's pass time are in
  [runs/route_runtime.rst](runs/route_runtime.rst).
* No single uninterrupted `make signoff` from an empty build folder was
  run at the release commit: the tile's stages came from an earlier build
  of the same content, whose tree and global route ran at 4 threads where
  the make then gave 6 ([runs/repeatability.rst](runs/repeatability.rst)).
  At 4 threads the tree, global route and detailed route of the tile
  repeat byte for byte, and every stage now pins its count.
* The hand-off views of release 1.1 (22 files a level) were written
  twice in the clean run's checkout, by `scripts/handoff.tcl` for each
  level and by `make handoff` at the release commit, with the same files
  byte for byte. No chip-level timer has read them, and their checks
  were not compared with flat timing.
* In the two-tile power run the root gates of the six empty tiles switch
  at 0.112 to 0.113 uW each, against 1.34 uW for a busy tile's gate
  ([runs/power.rst](runs/power.rst)), so they open for a few cycles of the
  window. The broadcast beats that every tile takes were not confirmed as
  the cause.
* The top's own flops are 89.0% behind clock gates; the engine as a whole
  is at 99.1%.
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
run --early` on both levels, and runs the project's own checks: the
four-state reset simulation, every check on its bad input, and the scan
chain file cases. The top's floorplan stage adds about 3 minutes.

## Building

| target | what it does |
| --- | --- |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make place-tile`, `scan-tile`, `cts-tile`, `grt-tile`, `route-tile`, `eco-tile`, `gds-tile` | the tile stage by stage, each from the last; `eco-tile` repairs the routed tile on its own extraction and routes what changed |
| `make selftest-eco` | the ECO's closing check, seen failing on its layout with one net's wire removed |
| `make tile-views` | the tile's Liberty views, one corner a session, from the ECO layout on its extracted parasitics; each input's setup and hold is a table over the input's transition, measured under the tile SDC's derates, with a 160 ps max_transition on each input (`scripts/view_slew_tables.py`; `make selftest-views` shows it stopping on a measurement that is not the model's) |
| `make place-top` to `make gds-top` | the top's stages, on the tile's views |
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
In the clean run's checkout at the release commit, `make -j2 handoff
HANDOFF_THREADS=3` wrote both levels' views, the same files byte for byte
as `tclsh scripts/handoff.tcl` had written there before for each level
([runs/clean_run.rst](runs/clean_run.rst)).

| view | files | made by |
| --- | --- | --- |
| database, GDS | `LEVEL.odb`, `LEVEL.gds` | copies of the final layout (`make gds-tile`, `make gds-top`) |
| abstract | `LEVEL.lef` | `write_abstract_lef -bloat_occupied_layers` on the final database |
| Liberty | `LEVEL_MODE_CORNER.lib`, func and shift at slow, typical and fast | `write_timing_model` at input slews of 0, 40, 80, 160 and 320 ps, one session each, on the sign-off SPEF and the mode's SDC without its driving cell and input delays. Each input's setup and hold against each clock is measured again at every slew under the SDC's derates and becomes a table over the input's transition, and a path from an input to an output becomes a table over transition and load. Every input with a table carries a 160 ps max_transition. Each clock's min and max clock tree paths are its whole insertion to the earliest and latest register, a tile's own tree included, from `report_clock_latency -include_internal_latency`, where `write_timing_model` gives only the part up to the tile's pin (`scripts/handoff_slew_tables.py`; `make selftest-handoff-views` shows it stopping on a measurement that is not the model's and on a clock report that does not match the model) |
| netlist | `LEVEL.v`, `LEVEL.phys.v` | `write_verilog -remove_cells` with the fill, decap and tap cells, and `write_verilog` |
| parasitics | `LEVEL.SS.spef`, `LEVEL.TT.spef`, `LEVEL.FF.spef` | copies of the sign-off run's extraction (`build/signoff/LEVEL/parasitics`) |
| constraints | `LEVEL.MODE.sdc`, `LEVEL.MODE.CODE.effective.sdc` | copies of `constraints/` and of the SDC as the sign-off run read it |
