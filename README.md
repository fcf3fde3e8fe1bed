# Dronero-SCE

Dronero-SCE is the model-based shape-correction engine of a VSB mask writer's
data-path chip. It takes a fractured shot list on a 64-bit AXI4-Stream port,
works out the printed intensity at every shot corner and line end from an
edge-profile table, a per-corner background and the neighbouring shots, and
adds one clipped serif or assist shot wherever a point misses threshold. The
engine is eight hardened `sce_tile` partitions and a top `sce` with six
SRAMs, in ASAP7 at 1.0 GHz in the slow corner.

![placed tile](runs/sce_tile_place.png)

The placed `sce_tile` above shows its units in colour: window blue, clipper
yellow, evaluator red, control points cyan, decision magenta, profile table
purple. The placed top is in [runs/sce_place.png](runs/sce_place.png). The
routed levels, M4 to M7 drawn from their GDS, are in
[runs/sce_tile_route.png](runs/sce_tile_route.png) and
[runs/sce_route.png](runs/sce_route.png) (the top of commit 346ade6; eight tiles in two rows about the
spine of SRAMs and top logic).

The specification is [doc/plan.rst](doc/plan.rst), the port-level view is
[doc/interface.rst](doc/interface.rst), and the review findings with their
tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

`sce_tile` is signed off: `signoff run signoff/sce_tile.toml --record`
gives SIGNOFF PASS (27 checks) on the tile of the clean run of commit
f0b38d8 (a checkout of its own, empty build folder, CI environment),
recorded in [runs/signoff.csv](runs/signoff.csv). Its earlier sign-off,
on the tile of the flow of commit 55ede64, is no longer rebuilt by the
committed flow (see below). The top `sce` is not signed off. The RTL is frozen at commit 864a941 (see the plan's RTL
freeze section). The RTL, reference model and testbench are complete at
full size and agree bit for bit, and the benches cover every line and
branch of both levels.

The tile's clock gates are now the kit's ICGx2 in LVT, swapped in ahead of
the tree builder. Behind the ICGx1 gates that synthesis picks, one gate's
subtree spanned most of the tile. With the stronger gate the tile's skew
fell from 96.2 to 48.6 ps (share 60) and its slow view's tree from 196.4
to 307.5 ps to 185.4 to 266.8 ps
([runs/tile_clock.rst](runs/tile_clock.rst)). The tile still repairs slew
and capacitance on the global route's parasitics, has a scripted ECO stage
on the routed database (nothing to repair on this layout), and writes its
Liberty views on its extracted parasitics
([runs/tile_closure.rst](runs/tile_closure.rst)).

The top was built again on that tile by the flow of commit fe4e22e, on the
tile's new views, which give each input's setup and hold as a table over the
input's transition, measured under the tile's derates, with a 160 ps
max_transition on each input (commits 2bbebcc and fa0c078). On those views
the top's global route had missed setup into the tiles by 50.7 ps, on the
broadcast bus. Four causes were found and fixed
([runs/top_boundary.rst](runs/top_boundary.rst)):

* the broadcast register stood at the spine's west end, 465 um from tiles
  3 and 7, because the bus's wire length to the placer is the same
  wherever inside it the register stands. The flow now fixes its 74 flops
  at the centroid of the tiles' broadcast pins before global placement.
* synthesis had merged the eight tile reset registers and `core_up` into
  one flop that drove every tile's `core_rst_n`, the path that flat timing
  failed on the top of commit 346ade6. Synthesis now keeps them apart (the
  tile's netlist is the same byte for byte).
* the global route repaired slew after timing, and timing only to 0 ps. It
  now repairs slew, then setup to a 20 ps margin and hold, routes again,
  and does all of that twice.
* the global router now weighs layer resistance for the tenth of the nets
  with the least slack. The kit's M2 has 46 ohm/um against 12 on M6.

At global route the tile boundary went from -50.7 to +27.4 ps and the top's
own paths end at +6.8 ps. The top then routed with 0 faults in 91 minutes
on 10 threads (first pass 5,434 faults). `signoff run signoff/sce.toml
--record` on it gives SIGNOFF OPEN: 28 checks pass, DRC and LVS among them,
with setup +32.8 ps and hold +7.1 ps at every corner and mode, and only the
mutants check is open, on its pending row whose reason starts with 'tool:'
(25 of 30 against 26). `make flat-timing` on it passes all four sessions where the top of
commit 346ade6 failed: setup +32.8 ps at the slow corner (+67.7 ps at the
tile boundary, was -7.6 ps). So the top is still not signed off, for the
mutant draw alone.

Two clean builds of the tile from empty build folders did not give the
signed tile. The floorplan database depended on the process environment:
the flow deleted unused tie cells in the text order of their handles,
which are addresses, and `repair_tie_fanout` then filled the freed slots
in another order, which global placement follows. Commit 0705599 deletes
them in id order ([runs/repeatability.rst](runs/repeatability.rst)). The
tile's stages through its clock tree, and the top's synthesis and
floorplan, now give the same databases in two environments. The new order
is not the signed tile's, so the committed flow builds both levels anew,
and the figures below are those of the earlier layouts until the clean
run of the committed flow replaces them. That run, `make -j2 signoff` in a
checkout of its own with an empty build folder and the CI environment,
routed the tile with no fault and then stopped in the tile's ECO stage,
where routing two new hold buffers among the held wires left one short
([runs/eco_release.rst](runs/eco_release.rst)). The cause was the caps
that the ECO puts on held wires, for the spacing that the router keeps
only from its own nets: via landings got them on every side, and a
rerouted net lost its former access point. Commit 71a584f caps wire ends
only, and the run, continued from the same build folder at that commit
(every stage before the ECO kept its key), routed the ECO with 0 faults.
`signoff run signoff/sce_tile.toml` on that tile passed 27 of 28 checks,
routing and DRC among them, with setup +12.5 ps and hold +1.8 ps; only
the record check failed, because runs/signoff.csv still held the earlier
tile's setup of +35.1 ps. The same run with `--record`, on the tile of
commit f0b38d8 (whose ECO gives the same layout), gives SIGNOFF PASS. Commit 3990388 gave the tile's ECO 5 ps of hold margin for flat timing
at the top, but the routing of the nine hold buffers that it added among
the held wires did not converge, so commit f0b38d8 sets it back to 0 and leaves the
tile's +1.8 ps to `make flat-timing`. The clean run goes on from the
tile's ECO at that commit, and had reached the top's detailed route when
this was written. The top
of the committed flow is not signed off until that run finishes and its
figures are recorded.

Figures below name the run or command that made them. The tile's rows
that name the clean run of f0b38d8 come from that run's tile; the other
tile figures, and the top's, are from the earlier layouts until the clean
run reaches the top: the tile of the flow of commit 55ede64 (`signoff run
signoff/sce_tile.toml --record`), and the top from `signoff run
signoff/sce.toml --record` on the layout of the flow of commit fe4e22e,
built against that tile. The top's stages were run one by one with
`tclsh flow/lib/stage.tcl` on the committed scripts, in a variant folder
of the build (`FLOW_VARIANT=bc`), and not by `make`. Paths through the SRAMs rest on their
typical-only views, so they are estimates.

| target | limit | result | run |
| --- | --- | --- | --- |
| throughput, workload | at most 16.0 core cycles a corner | 10.50 (`N_EVAL` = 1) | `signoff run signoff/sce_tile.toml`, bench figure |
| bench, 12 runs at both levels | BENCH PASS | all pass, model-checked word for word | `signoff run`, both levels |
| gate-level runs, both levels | pass from three random starts and all ones | tile 24 of 24; top 24 of 24 | `signoff run`, both levels |
| coverage, lines and branches | at least 90% | 100% at both levels, one exclusion at the top (99.86% without it) | `signoff run`, both levels |
| mutants, top draw | 26 of 30, 14 of 20 in control | 25 of 30 (open, pending row starting with 'tool:'), 19 of 20 in control | `signoff run signoff/sce.toml` |
| mutants, tile draw | as above | 29 of 30 and 18 of 20, met | `signoff run signoff/sce_tile.toml` |
| tile size | about 26,000 cells planned; 30,781 from synthesis at `N_EVAL` = 1 | 32,709 placed at the end (28,842 logic cells without buffers and ties, by sign-off's count) | `signoff run signoff/sce_tile.toml --record`, clean run of f0b38d8; flow's ECO report |
| tile setup and hold | 0 ps at 1.0 GHz | setup +12.5 ps (slow), hold +1.8 ps, both modes | `signoff run signoff/sce_tile.toml --record`, clean run of f0b38d8 |
| tile slew, capacitance | at most 0.32 ns | no pin over (62.2 ps of slew margin on the flow's own extraction) | `signoff run signoff/sce_tile.toml`; ECO stage report |
| tile routing, DRC, LVS | clean | 0 router faults, 0 DRC markers on 36 of 105 windows, LVS pass; detailed route 3 h 6 min on 12 threads (slowed by other jobs), ECO route 264 s | `signoff run signoff/sce_tile.toml --record`, clean run of f0b38d8 |
| tile clock, slow | insertion at most 260 ps, skew 60 ps (plan's shares) | port registers' mean arrival 236.3 ps, port skew 18.9 ps; clock-pin slew 38.4 ps (typical). The tree's spread in the slow view was not measured on this tile (185.4 to 266.8 ps on the tile of 55ede64) | `signoff run signoff/sce_tile.toml --record`, clean run of f0b38d8 |
| tile utilization | 58% | 58.5% (core sized at 55%) | `make check-utilization CHECK_DB=eco`, clean run of f0b38d8 |
| tile IR drop | at most 1% | 0.152% (static, ideal supplies on the M5 pins) | `signoff run signoff/sce_tile.toml --record`, clean run of f0b38d8 |
| tile power, busy window | | 2.232 mW (clock 1.213 mW, leakage 0.018 mW) | `signoff run signoff/sce_tile.toml --record`, clean run of f0b38d8 |
| top setup and hold | 0 ps at 1.0 GHz | setup +32.8 ps (slow), hold +7.1 ps (fast), both modes | `signoff run signoff/sce.toml` |
| top slew, capacitance | at most 0.32 ns | met | `signoff run signoff/sce.toml` |
| top routing, DRC, LVS | clean | 0 router faults, 0 DRC markers, LVS pass; route stage 91 min on 10 threads (first pass 5,434 faults) | `signoff run signoff/sce.toml` |
| top IR drop | at most 2% | 1.025% (static, ideal supplies on the M9 pins; SRAM power estimated) | `signoff run signoff/sce.toml` |
| top power, busy window | | 61.94 mW, of which 58.11 mW in the tiles' and SRAMs' macro power (SRAMs are estimates) and 2.19 mW clock | `signoff run signoff/sce.toml` |
| outline | tile at most 9,800 um2, top at most 159,000 um2 | tile 9,641 um2, top 142,283 um2 | `signoff run`, both levels |
| power ratios, standard cells | idle at most 15%, two tiles at most 40% of full load | idle 12.34%, two tiles 34.40% (engine 21.818, 2.693 and 7.506 mW); every root gate closed in idle | `make check-power` on the six power runs of the tile of 55ede64 and the top of fe4e22e |
| flat timing, both modes and corners | 0 ps | FLAT TIMING PASS in all four sessions: func slow setup +32.8 ps (boundary +67.7 ps, was -7.6 ps on the top of 346ade6), hold at least +5.1 ps (func fast); shift slow setup +114.0 ps | `make flat-timing` on the top of commit fe4e22e |
| flat timing, tile insertion and skew | at most 595 ps and 100 ps | insertion 502.7 to 525.9 ps, skew 75.9 ps across the tiles and 52.7 ps inside each (496.4 to 509.0 ps and 65.3 ps on the top of commit 346ade6) | `make flat-timing` on the top of commit fe4e22e |
| top clocks | port skew at most 100 ps, clock slew 60 ps | port skew 48.7 ps, clock-pin slew 38.1 ps at worst | `signoff run signoff/sce.toml` |
| SRAM read at 330 ps (R10) | reported | +550.6 ps setup slack at 330 ps, +640.8 ps at the sign-off view (estimates) | `make flat-timing` on the top of commit fe4e22e |
| floorplan targets (pin edges and layers, macro orientation and row, keep-outs, routing layers) | as in the plan's Floorplan section | clean: top floorplan (170 ports, 14 macros), tile at global placement | `make check-floorplan-top`, `make check-floorplan-tile` |
| channels between tiles | at most 12 um | 9.936 um between tiles, 5.4 um to the SRAMs | `make check-channels` on the routed top of commit fe4e22e |
| flops behind clock gates | at least 95% | 99.10% over the engine (tile 99.42%, top own 89.02%) | `make check-gated-flops` on the signed tile and the routed top of commit fe4e22e |
| SLVT share | at most 25% | 0% | `make check-slvt CHECK_NETLIST=synth` |
| scan shift, both levels | every chain, with the vote and a broken chain | pass: the signed tile's 4 chains (1,763 to 1,764 flops) and its 6 bad cases; the top's 8 chains and its 4 bad cases | `make scan-shift scan-shift-cases` on the signed tile and the routed top of commit fe4e22e |
| four-state reset (R1) | no unknown control output | pass, 5 runs | `make check-four-state` |

## Open items

* The top's mutant draw catches 25 of 30 against 26. The full_tiles case
  now catches tile 7's free flag. Sign-off's proofs stop at fixed CPU
  limits that its patience setting does not raise, so the five survivors
  (two hold a root clock gate open, three change no output by our
  reading) are never replaced. The pending row starts with 'tool:', and
  `make check-power` stands in for the two root-gate survivors by
  requiring every root gate closed in the idle run.
* The tile's slow view has its latest clock arc at 266.8 ps against the
  260 ps share. The flat insertion of 525.9 ps (top of commit
  fe4e22e) leaves 69.1 ps to the cap.
* The ECO stage's routing of changed nets among held wires is not proven
  on a large change: given 21 margin cells it stalled at 63 faults after
  six passes, with the via-landing caps that also caused the short of the
  clean run. That case was not run again with end caps only. A fault
  against a held net now releases that net into a new session, routed
  along its own wiring; no run has yet closed a fault that way
  ([runs/eco_release.rst](runs/eco_release.rst)).
* The tile's global route ends with hold at -4.7 ps on scan links (clean
  run), though its hold repair reached +15 ps. The incremental global
  route during the repair dropped the non-default rule of eleven congested
  window clock nets (GRT-0273), the likely reason that the skew on those
  links moved; that is not yet confirmed. The ECO after
  routing then repairs what remains without margin, which leaves the tile
  +1.8 ps of hold alone. The fix belongs in the global route and
  is not in yet ([runs/eco_release.rst](runs/eco_release.rst)).
* Detailed routing takes 2 hours 11 minutes for the tile on 12 threads
  (first pass 12,518 faults) and 91 minutes for the top on 10 (first pass
  5,434, top of commit fe4e22e); the first three passes each rework nearly the whole tile. Probes
  showed that neither the supply grid's shapes nor the M5 ceiling sets the
  pass time; the faults gather at five- and six-input AND-OR cells, scan
  flops and regions of 69% to 77% cell area
  ([runs/route_runtime.rst](runs/route_runtime.rst)). No fix is in yet.
* `make signoff` from a clean checkout has not been run end to end. The
  clean run in a checkout of its own under `/var/cache` (empty build
  folder, CI environment, log kept beside it) was started at commit
  0705599 and moved to commits c58e89d, 71a584f, 3990388 and f0b38d8 as
  the ECO stage was mended; each move reran only the stages whose inputs changed.
  It routed the tile (3 h 6 min on 12 threads, 0 faults, slowed by other
  jobs). The two earlier clean runs (commits 38cd36d and fe4e22e) were
  stopped at the tile's global route, and their tiles were not the signed
  tile, for the cause in [runs/repeatability.rst](runs/repeatability.rst).
* The tile's global route in the clean run took 52 minutes, against 10
  for the signed tile. Its hold repair reroutes with the incremental global
  router after each step, and there the reroutes ran the router's
  congestion passes and dropped the non-default rule of window clock nets.
* The tile's global-route database of the clean run and of a second run
  in another environment differ in 273 bytes, though their logs, figures,
  instances, connections, route guides and preferred pin access points are
  the same: two buffers added after global route have their pin-access
  classes numbered the other way round. Whether the detailed route comes
  out the same from both was not run
  ([runs/repeatability.rst](runs/repeatability.rst)).
* The tile is signed off on the clean run's layout (commit f0b38d8). The
  top's last full sign-off is still that of the flow of commit fe4e22e,
  built on the tile of 55ede64, which the committed flow no longer
  rebuilds (commit 0705599 changed the order of the tie cells), so the
  top must pass sign-off again on the clean run's layout. The tile's two
  further power windows (idle and two tiles) were not yet run on the new
  tile, so the power ratios in the table are still those of the earlier
  layouts.
* The hand-off Liberty views now carry check tables over the input's
  transition, measured under the SDC's derates, but no chip-level timer
  has read them and their checks were not compared with flat timing. They
  were written from the signed tile and the top of commit fe4e22e, not
  yet from the clean run's layouts. The measurement and the join repeat
  the flow's tile views in scripts of their own
  (`scripts/input_checks.tcl`, `scripts/handoff_slew_tables.py`), so that
  the tile's view stages keep their keys until the next flow change.
* In the two-tile power run the root gates of the six empty tiles still
  switch at about 3% of a busy gate's power. The broadcast beats that
  every tile takes were not confirmed as the cause.
* The top's own flops are 89.0% behind clock gates (the eight tile reset
  registers are now apart); the engine as a whole is at 99.1%.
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
The route stages pin their thread count (tile 12, top 10), since the
detailed router's result depends on it. The signed tile's other stages ran
with `FLOW_THREADS` of 8 (floorplan to scan), 4 (tree and global route),
12 (ECO) and 3 (views). Global and detailed placement at 4 threads put
every one of the 31,291 instances where 8 threads did, and the tree and
global route gave the same figures at 3 threads.

## Hand-off views

`make handoff` writes the views of each level into `build/handoff/sce_tile`
and `build/handoff/sce`, after the level's flow and its sign-off run. It
runs `tclsh scripts/handoff.tcl LEVEL OUT_DIR` for each, which stops unless
the database, GDS and SDC are exactly the files that the sign-off run read
(`make selftest-handoff` shows it refusing a run of another layout). The
integration notes are in [doc/integration.rst](doc/integration.rst).

| view | files | made by |
| --- | --- | --- |
| database, GDS | `LEVEL.odb`, `LEVEL.gds` | copies of the final layout (`make gds-tile`, `make gds-top`) |
| abstract | `LEVEL.lef` | `write_abstract_lef -bloat_occupied_layers` on the final database |
| Liberty | `LEVEL_MODE_CORNER.lib`, func and shift at slow, typical and fast | `write_timing_model` at input slews of 0, 40, 80, 160 and 320 ps, one session each, on the sign-off SPEF and the mode's SDC without its driving cell and input delays. Each input's setup and hold against each clock is measured again at every slew under the SDC's derates and becomes a table over the input's transition, and a path from an input to an output becomes a table over transition and load. Every input with a table carries a 160 ps max_transition (`scripts/handoff_slew_tables.py`; `make selftest-handoff-views` shows it stopping on a measurement that is not the model's) |
| netlist | `LEVEL.v`, `LEVEL.phys.v` | `write_verilog -remove_cells` with the fill, decap and tap cells, and `write_verilog` |
| parasitics | `LEVEL.SS.spef`, `LEVEL.TT.spef`, `LEVEL.FF.spef` | copies of the sign-off run's extraction (`build/signoff/LEVEL/parasitics`) |
| constraints | `LEVEL.MODE.sdc`, `LEVEL.MODE.CODE.effective.sdc` | copies of `constraints/` and of the SDC as the sign-off run read it |
