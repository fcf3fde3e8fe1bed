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
purple. The placed top is in [runs/sce_place.png](runs/sce_place.png).

The specification is [doc/plan.rst](doc/plan.rst), the port-level view is
[doc/interface.rst](doc/interface.rst), and the review findings with their
tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

Nothing is signed off. The RTL is frozen at commit 864a941 (see the plan's
RTL freeze section). The RTL, reference model and testbench are complete at
full size and agree bit for bit, and the benches cover every line and
branch of both levels. Both levels now go through scan stitching, clock
trees and global routing in the flow. Detailed routing did not finish in
the time the runs had: the tile's router still had 14,606 faults after its
first pass of 38 minutes, so no level has a GDS, and no full `signoff run`
has been made. The first pass is written up in
[runs/first_full_pass.rst](runs/first_full_pass.rst).

Figures below name the run or command that made them. Timing after the
clock tree and at global route uses the flow's estimated parasitics, the
top's rests on the typical-only SRAM views and on the tile's views from its
global route, so all of it is an estimate.

| target | limit | result | run |
| --- | --- | --- | --- |
| throughput, workload | at most 16.0 core cycles a corner | 10.50 (`N_EVAL` = 1) | bench `workload`, `signoff run --only lock,design,bench`, commit dcd1e4f |
| bench, 12 runs at both levels | BENCH PASS | all pass, model-checked word for word | `signoff run --only lock,design,bench` in CI |
| coverage, lines and branches | at least 90% | 100% at both levels, one exclusion at the top (99.86% without it) | `signoff run --only coverage`, [runs/coverage.rst](runs/coverage.rst) |
| mutants, top draw | 26 of 30, 14 of 20 in control | 24 of 30 (open, see signoff/pending), 19 of 20 in control | `signoff run --only mutants`, commit 3df1b22 |
| mutants, tile draw | as above | 29 of 30 and 18 of 20, met | `signoff run --only mutants`, commit 3df1b22 |
| tile size | about 26,000 cells | 30,310 placed, 32,660 after the tree and hold repair | `make cts-tile`, commit dcd1e4f |
| top size | about 16,000 cells | 17,615 placed with scan, 23,795 after the tree (4,912 hold buffers) | `make cts-top`, commit dcd1e4f |
| tile setup, global route | 0 ps at 1.0 GHz | +1.4 ps, no failing endpoint | `make grt-tile`, commit dcd1e4f |
| tile hold, global route | 0 ps | -8.0 ps at the fast corner (open) | `make grt-tile`, commit dcd1e4f |
| tile clock insertion, slow | at most 260 ps | 304 ps (late derate, placement parasitics, open) | `make cts-tile`, commit dcd1e4f |
| tile clock skew, slow | at most 60 ps | 97 ps (open) | `make cts-tile`, commit dcd1e4f |
| top core_clk setup, global route | 0 ps | -32.5 ps, three endpoints (open); hold +19.9 ps | `make grt-top`, commit dcd1e4f |
| tile utilization | 58% | 57.6% placed, 61.6% after the tree and repair (open) | `make check-utilization` |
| channels between tiles | at most 12 um | 9.936 um between tiles, 5.5 um to the SRAMs | `make check-channels` |
| flops behind clock gates | at least 95% | 99.13% over the engine (tile 99.42%, top own 89.28%) | `make check-gated-flops CHECK_NETLIST=synth` |
| SLVT share | at most 25% | 0% | `make check-slvt CHECK_NETLIST=synth` |
| scan shift, both levels | every chain, with the vote and a broken chain | pass: the tile's 4 chains (1,763 to 1,764 flops), the top's 8 (chains 4 to 7 of 1,452, 1,452, 1,453 and 639), `scan_mismatch[3]` alone with tile 3 broken | `make scan-shift scan-shift-cases` on the global-route netlists, commit 6aa0809 |
| four-state reset (R1) | no unknown control output | pass, 5 runs | `make check-four-state` |
| IR drop, power ratios, flat timing | see the plan | not run: they read the sign-off runs | |

## Open items

* Detailed routing, fill, GDS, the tile's final views, `make signoff`, the
  full `signoff run` of both levels and the scripts that read it (flat
  timing, IR split, power ratios) have not run to the end. The tile's
  detailed route is the blocker: at 61.6% on M2 to M5 its first pass leaves
  about 14,600 faults, mostly M2 line-end rules beside the pins, and its
  second pass went at about 6.5 minutes for each tenth of the tile.
* Hold in the tile fails at global route by 8.0 ps on scan hops in the
  window, whose gated registers span most of the tile so that the subtrees
  below its gates carry long wires. Repair after global route stops with
  RSZ-0064. The top's tree adds 4,912 hold buffers, and its fabric_clk tree
  has 265 ps of skew.
* The tile's clock tree misses its share of the budget: 304 ps of insertion
  against 260 and 97 ps of skew against 60, at the slow corner with
  placement parasitics.
* The tile's utilization is 61.6% after the tree and hold repair, against
  the plan's 58%, which the floorplan meets at placement (57.6%).
* The top's flow reports a path of about -580 ps from `fabric_rst_n` to
  `m_axis_tvalid`. It runs through the reset bypass of scan mode, which
  the flow leaves free and sign-off holds at 0 in func.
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
| `make ci-flow` | tile through global placement with the CI checks |

Each stage saves a database in `build/flow/LEVEL/` and is redone only when
the content of its inputs or the settings it reads change.
