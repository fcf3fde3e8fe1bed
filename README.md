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
[runs/sce_route.png](runs/sce_route.png) (eight tiles in two rows about the
spine of SRAMs and top logic).

The specification is [doc/plan.rst](doc/plan.rst), the port-level view is
[doc/interface.rst](doc/interface.rst), and the review findings with their
tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

Nothing is signed off. The RTL is frozen at commit 864a941 (see the plan's
RTL freeze section). The RTL, reference model and testbench are complete at
full size and agree bit for bit, and the benches cover every line and
branch of both levels. Both levels now go from RTL to GDS: the tile routes
with no fault, the top with two (where stacked SRAMs abut), and each level
has had a full `signoff run`. The tile fails only `electrical` (49 pins
over the slew limit), which is on the open list. The top's full run
passes 20 checks (DRC 0, LVS, IR 1.03%, power, sdc, constrained) and fails
`electrical`, `slack`, `clocks`, `routing` (two faults) and `levels`, each on
the open list, and `gatesim`, `structure` and `crossings`, which were mended
after the run and pass in runs of their own. The first pass is written up in
[runs/first_full_pass.rst](runs/first_full_pass.rst).

Figures below name the run or command that made them. The tile's sign-off
figures come from `signoff run signoff/sce_tile.toml` on the layout of
commit 005a29d, recorded in [runs/signoff.csv](runs/signoff.csv). The
top was built against the tile's views from an earlier global route and
is timed by sign-off on the routed tile's views; paths through the SRAMs
rest on their typical-only views, so they are estimates.

| target | limit | result | run |
| --- | --- | --- | --- |
| throughput, workload | at most 16.0 core cycles a corner | 10.50 (`N_EVAL` = 1) | `signoff run signoff/sce_tile.toml`, bench figure |
| bench, 12 runs at both levels | BENCH PASS | all pass, model-checked word for word | `signoff run`, both levels |
| gate-level runs, both levels | pass from three random starts and all ones | tile 24 of 24; top 24 of 24 after the bench's assertions wait for the power-on reset (0 of 24 before) | `signoff run`, tile; `signoff run --only gatesim`, top, commit 3033f74 |
| coverage, lines and branches | at least 90% | 100% at both levels, one exclusion at the top (99.86% without it) | `signoff run`, both levels |
| mutants, top draw | 26 of 30, 14 of 20 in control | 24 of 30 (open, see signoff/pending), 19 of 20 in control | `signoff run signoff/sce.toml` |
| mutants, tile draw | as above | 29 of 30 and 18 of 20, met | `signoff run signoff/sce_tile.toml` |
| tile size | about 26,000 cells | 33,374 placed at the end (30,215 before the tree) | `signoff run signoff/sce_tile.toml` |
| tile setup and hold | 0 ps at 1.0 GHz | setup +31.5 ps (slow), hold +12.0 ps (fast), both modes | `signoff run signoff/sce_tile.toml` |
| tile slew | at most 0.32 ns | 49 pins over at slow, worst 0.415 ns (open) | `signoff run signoff/sce_tile.toml` |
| tile routing, DRC, LVS | clean | 0 router faults, 0 DRC markers on 36 of 105 windows, LVS pass | `signoff run signoff/sce_tile.toml` |
| tile clock, slow | insertion at most 260 ps, skew 60 ps | mean arrival 259.7 ps, skew 97.0 ps (open); port skew 20.4 ps | `signoff run signoff/sce_tile.toml` |
| tile utilization | 58% | 59.3% at the end (core sized at 55%) | `signoff run signoff/sce_tile.toml`, `make check-utilization` |
| tile IR drop | at most 1% | 0.244% (static, ideal supplies on the M5 pins) | `signoff run signoff/sce_tile.toml` |
| tile power, busy window | | 2.236 mW (clock 1.218 mW, leakage 0.018 mW) | `signoff run signoff/sce_tile.toml` |
| top setup and hold | 0 ps at 1.0 GHz | setup -8.3 ps (one endpoint); hold -47.3 ps in func at fast (101 endpoints, the worst from a tile's result output into the collector) and -50.6 ps in shift at slow (open) | `signoff run signoff/sce.toml` |
| top slew | at most 0.32 ns | 5,168 pins over: the top's `scan_en` drives its 4,996 scan flops as one net behind a single port buffer (open) | `signoff run signoff/sce.toml` |
| top routing, DRC, LVS | clean | 2 router faults (M4, stacked SRAMs, open), 0 DRC markers, LVS pass | `signoff run signoff/sce.toml` |
| top IR drop | at most 2% | 1.03% (static, ideal supplies on the M9 pins; SRAM power estimated) | `signoff run signoff/sce.toml` |
| power ratios, standard cells | idle at most 15%, two tiles at most 40% of full load | idle 9.59%, two tiles 32.23% | `make check-power` on the six power runs |
| flat timing, both modes and corners | 0 ps | setup -8.3 ps (one top path; 31.5 ps inside the tiles); hold -6.3 ps in func at fast (21 endpoints at the tile boundary), -73.6 ps in shift at slow (8 endpoints) (open) | `make flat-timing` |
| flat timing, tile insertion and skew | at most 595 ps and 100 ps | insertion 770.6 ps, skew 312.2 ps across the tiles (open) | `make flat-timing` |
| top clocks | port skew at most 100 ps, clock slew 60 ps | fabric_clk port registers 130 ps about their mean; 25 reset-synchronizer clock pins at 120 ps of slew (open) | `signoff run signoff/sce.toml` |
| SRAM read at 330 ps (R10) | reported | +503.0 ps setup slack at 330 ps, +593.2 ps at the sign-off view (estimates) | `make flat-timing` |
| channels between tiles | at most 12 um | 9.936 um between tiles, 5.5 um to the SRAMs | `make check-channels` on the routed top |
| flops behind clock gates | at least 95% | 99.13% over the engine (tile 99.42%, top own 89.28%) | `make check-gated-flops CHECK_NETLIST=synth` |
| SLVT share | at most 25% | 0% | `make check-slvt CHECK_NETLIST=synth` |
| scan shift, both levels | every chain, with the vote and a broken chain | pass on the final netlists: the tile's 4 chains (1,763 to 1,764 flops), the top's 8, `scan_mismatch[3]` alone with tile 3 broken | `make scan-shift scan-shift-cases` on the routed levels of commit 005a29d |
| four-state reset (R1) | no unknown control output | pass, 5 runs | `make check-four-state` |

## Open items

* The top's full sign-off fails `slack`: hold misses by up to 47.3 ps in
  func at the fast corner on 101 endpoints (the worst from a tile's result
  output into the collector) and by 50.6 ps in shift at the slow corner
  (from `scan_in[4]`), and setup by 8.3 ps on one path from the background
  read-bank register. The top's tree and repair ran on the tile's views from an
  earlier global route, not on the routed tile's.
* The top's `scan_en` drives the SE pins of its 4,996 scan flops as one
  net behind a single port buffer (slew up to 256 ns; 5,168 pins over the
  limit), and one synchronizer output is 1.2 fF over its capacitance
  limit.
* The tile's `electrical` fails on 49 data pins over the 0.32 ns slew limit
  (clipper `position_side` and window `slot_edges` registers, nearly the
  same at every corner). The flow repairs slew only before global route.
* The top's clocks check fails: `fabric_clk` port registers spread 130 ps
  about their mean (at most 100), and 25 clock pins of the reset
  synchronizers see 120 ps of slew (at most 60).
* Flat timing disagrees with the tile's Liberty views at the boundary: hold
  in func at the fast corner is -6.3 ps flat against -47.3 ps through the
  views, and in shift at the slow corner -73.6 ps flat.
* Clock insertion and skew: the tile's tree has 97 ps of skew against a
  share of 60, and flat across the hierarchy the tiles' flops see up to
  770.6 ps of insertion and 312.2 ps of skew against 595 and 100.
* The top's two router faults are M4 spacing between the lowest read-data
  pin of an SRAM and the SRAM stacked on it, which abut; the floorplan needs
  a gap. The detailed router then spent 45 minutes on them: its number of
  passes wants a bound.
* Detailed routing takes about 3 hours at each level on 9 and 6 threads.
* The top's mutant draw catches 24 of 30 against 26 (signoff/pending gives
  the reason for each survivor).
* The floorplan check fails on the top by its own rules, not by the
  floorplan: it wants every pin on M4 (`core_clk` is on M7 by design) and
  one orientation per SRAM master (the background banks face each other, MY
  and R0). CI runs it on the tile only.
* The top's own flops are 89.3% behind clock gates; the engine as a whole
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
it to the floorplan targets, synthesizes the top, runs `signoff run
--early` on both levels, and runs the project's own checks: the four-state
reset simulation, every check on its bad input, and the scan chain file
cases.

## Building

| target | what it does |
| --- | --- |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make place-tile`, `scan-tile`, `cts-tile`, `grt-tile`, `route-tile`, `gds-tile` | the tile stage by stage, each from the last |
| `make tile-views` | the tile's abstract and Liberty views, one corner a session, from the routed tile |
| `make place-top` to `make gds-top` | the top's stages, on the tile's views |
| `make signoff` | both levels to GDS, then `signoff run` on the tile and then the top |
| `make checks`, `make flat-timing`, `make scan-shift` | the project's own checks on the final databases and sign-off runs |
| `make layout-images` | the pictures of both routed levels in `runs/`, from their GDS |
| `make ci-flow` | tile through global placement with the CI checks |

Each stage saves a database in `build/flow/LEVEL/` and is redone only when
the content of its inputs or the settings it reads change.
