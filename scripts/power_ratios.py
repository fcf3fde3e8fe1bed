#!/usr/bin/env python3
"""Idle and two-tile power against full load, and leakage by threshold voltage."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from signoff_reports import VT_SUFFIX, ReportError, Run

ACTIVITIES = {"full": "test=workload", "idle": "test=idle", "two_tile": "test=two_tile"}
IDLE_MAX_PCT = 15.0
TWO_TILE_MAX_PCT = 40.0
BUSY_TILES = 2
ROOT_GATES = [f"g_tile_gate[{tile}].u_gate.u_clock_gate.u_icg" for tile in range(8)]


def leakage_by_vt(run):
    leakage = collections.Counter()
    for _, cell, _, _, watts, _ in run.instances():
        match = VT_SUFFIX.search(cell)
        leakage[match.group(1) if match else "macro"] += watts
    return leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", default="build/signoff", help="folder of the six signoff runs")
    args = parser.parse_args()

    folders = {("sce", "full"): "sce", ("sce", "idle"): "sce_idle", ("sce", "two_tile"): "sce_two_tile",
               ("sce_tile", "full"): "sce_tile", ("sce_tile", "idle"): "sce_tile_idle",
               ("sce_tile", "two_tile"): "sce_tile_two_tile"}
    try:
        runs = {key: Run(os.path.join(args.runs, folder)) for key, folder in folders.items()}
        top_cells = {}
        tile_power = {}
        sram_power = {}
        gate_switching = {}
        for (level, activity), run in runs.items():
            if run.top != level:
                raise ReportError(f"{run.folder} is a run of {run.top}, not {level}")
            if not run.passed("power"):
                raise ReportError(f"{run.folder}: the power check did not pass")
            if run.power_run() != ACTIVITIES[activity]:
                raise ReportError(f"{run.folder} took its power from {run.power_run()}, not {ACTIVITIES[activity]}")
            if level == "sce_tile":
                if run.figure("macro_power_mw") != 0.0:
                    raise ReportError(f"{run.folder} counts macro power in the tile")
                tile_power[activity] = run.figure("power_mw")
            else:
                # The top's macros are its SRAMs and the tiles, which count here with their own runs
                top_cells[activity] = run.figure("power_mw") - run.figure("macro_power_mw") - run.figure("pad_power_mw")
                tiles = 0
                gate_switching[activity] = {}
                for instance, cell, _, switching, _, _ in run.instances():
                    if cell == "sce_tile":
                        tiles += 1
                    elif instance in ROOT_GATES:
                        gate_switching[activity][instance] = switching
                if tiles == 0:
                    raise ReportError(f"{run.folder} holds no sce_tile")
                sram_power[activity] = run.figure("macro_power_mw") - tiles * run.block_power("sce_tile")
        for activity in ("full", "idle"):
            missing = [gate for gate in ROOT_GATES if gate not in gate_switching[activity]]
            if missing:
                table = os.path.join(runs[("sce", activity)].folder, "power", "instances.tsv")
                raise ReportError(f"{table} has no root clock gate {', '.join(missing)}")
        leakage = {level: leakage_by_vt(runs[(level, "full")]) for level in ("sce", "sce_tile")}
    except ReportError as error:
        print(f"POWER FAIL {error}")
        return 1

    # engine
    # Tiles above the first two are empty in the two-tile run but still take
    # every broadcast beat. Counting them at tile 0's power gives an upper
    # bound, and that is the figure judged. The idle tile run gives a lower one.
    engine = {
        "full": top_cells["full"] + tiles * tile_power["full"],
        "idle": top_cells["idle"] + tiles * tile_power["idle"],
        "two_tile": top_cells["two_tile"] + tiles * tile_power["two_tile"],
    }
    two_tile_low = top_cells["two_tile"] + BUSY_TILES * tile_power["two_tile"] + (tiles - BUSY_TILES) * tile_power["idle"]

    print(f"runs under {args.runs}: {', '.join(folders.values())}")
    print(f"{'activity':10} {'top cells mW':>13} {'tile mW':>9} {'engine cells mW':>16} {'SRAMs mW':>9}")
    for activity in ("full", "idle", "two_tile"):
        print(f"{activity:10} {top_cells[activity]:13.3f} {tile_power[activity]:9.3f} {engine[activity]:16.3f} "
              f"{sram_power[activity]:9.3f}")
    print(f"two-tile lower estimate, tiles 2 to {tiles - 1} at the idle tile's power: {two_tile_low:.3f} mW")
    print("SRAM power is the limits' macro_mw per instance plus what their Liberty gives; it stays out of the ratios.")

    print(f"{'leakage, full load':20} {'RVT mW':>9} {'LVT mW':>9} {'SLVT mW':>9} {'other mW':>9}")
    engine_leakage = collections.Counter()
    for level, count in (("sce_tile", tiles), ("sce", 1)):
        for flavour, watts in leakage[level].items():
            engine_leakage[flavour] += count * watts
    for label, table in (("sce_tile", leakage["sce_tile"]), ("sce, own cells", leakage["sce"]),
                         (f"engine, {tiles} tiles and top", engine_leakage)):
        other = sum(watts for flavour, watts in table.items() if flavour not in ("R", "L", "SL"))
        print(f"{label:20} {1e3 * table['R']:9.4f} {1e3 * table['L']:9.4f} {1e3 * table['SL']:9.4f} {1e3 * other:9.4f}")

    # root clock gates
    # A closed gate's output clock does not toggle, so its switching power in
    # the idle run must be exactly zero. Every gate must switch at full load,
    # or a zero would also pass for a gate that the activity never reached.
    print(f"{'root clock gate':40} {'idle switching W':>17} {'full switching W':>17}")
    for gate in ROOT_GATES:
        print(f"{gate:40} {gate_switching['idle'][gate]:17.3g} {gate_switching['full'][gate]:17.3g}")

    failed = []
    for activity, limit in (("idle", IDLE_MAX_PCT), ("two_tile", TWO_TILE_MAX_PCT)):
        share = 100.0 * engine[activity] / engine["full"]
        print(f"{activity} standard-cell power {share:.2f}% of full load, at most {limit}%")
        if share > limit:
            failed.append(f"{activity} {share:.2f}%")

    closed = [gate for gate in ROOT_GATES if gate_switching["idle"][gate] == 0.0]
    switching = [gate for gate in ROOT_GATES if gate_switching["full"][gate] > 0.0]
    print(f"root clock gates closed in idle {len(closed)} of {len(ROOT_GATES)}, "
          f"switching at full load {len(switching)} of {len(ROOT_GATES)}")
    for gate in ROOT_GATES:
        if gate not in closed:
            failed.append(f"{gate} switches {gate_switching['idle'][gate]:.3g} W idle")
        if gate not in switching:
            failed.append(f"{gate} does not switch at full load")
    if failed:
        print(f"POWER FAIL {', '.join(failed)}")
        return 1
    print("POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
