#!/usr/bin/env python3
"""Static IR drop of the tile and the top against their shares of the 3% budget."""

import argparse
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from signoff_reports import ReportError, Run

TILE_MAX_PCT = 1.0
TOP_MAX_PCT = 2.0
TOTAL_MAX_PCT = 3.0
SRAM_MW = {"fakeram_256x64": 5.0, "fakeram_256x128": 9.0}
WORKLOAD = "test=workload"

# The SRAMs' power in the top's run is checked to 0.5%, since the power
# check's note gives the tiles' own-run power to four digits only
TOLERANCE = 0.005


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", default="build/signoff/sce_tile", help="signoff run of sce_tile")
    parser.add_argument("--top", default="build/signoff/sce", help="signoff run of sce")
    parser.add_argument("--limits", default="signoff/sce.limits.toml")
    args = parser.parse_args()

    try:
        tile = Run(args.tile)
        top = Run(args.top)
        for run, level in ((tile, "sce_tile"), (top, "sce")):
            if run.top != level:
                raise ReportError(f"{run.folder} is a run of {run.top}, not {level}")
            if run.power_run() != WORKLOAD:
                raise ReportError(f"{run.folder} took its power from {run.power_run()}, not {WORKLOAD}")
            run.check("ir")
        tile_drop = tile.figure("ir_drop_pct")
        top_drop = top.figure("ir_drop_pct")

        # The limits must state the specification's SRAM figures, and the top's
        # macro power must equal them plus the tiles' own runs and whatever the
        # Liberty views add
        with open(args.limits, "rb") as handle:
            stated = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        if stated != SRAM_MW:
            raise ReportError(f"{args.limits} gives power.macro_mw {stated}, not {SRAM_MW}")
        rows = top.instances()
        srams = {name: cell for name, cell, *_ in rows if cell in SRAM_MW}
        tiles = [name for name, cell, *_ in rows if cell == "sce_tile"]
        if len(srams) != 6 or not tiles:
            raise ReportError(f"{top.folder}: {len(srams)} SRAMs and {len(tiles)} tiles, not six SRAMs and the tiles")
        liberty_mw = 1e3 * sum(total for name, cell, _, _, _, total in rows if cell in SRAM_MW or cell == "sce_tile")
        added_mw = sum(SRAM_MW[cell] for cell in srams.values())
        expected = liberty_mw + added_mw + len(tiles) * top.block_power("sce_tile")
        measured = top.figure("macro_power_mw")
        if abs(measured - expected) > TOLERANCE * expected:
            raise ReportError(f"{top.folder}: macro power {measured:.3f} mW, but {expected:.3f} mW with the SRAMs at "
                              f"{SRAM_MW['fakeram_256x64']:g} and {SRAM_MW['fakeram_256x128']:g} mW")
    except (ReportError, OSError, ValueError) as error:
        print(f"IR FAIL {error}")
        return 1

    print(f"tile run {args.tile}, top run {args.top}, both on {WORKLOAD}")
    print(f"the top counts its {len(srams)} SRAMs at {added_mw:g} mW together, "
          f"as {args.limits} states, plus {liberty_mw:.3f} mW of Liberty power for SRAMs and tiles")
    print(f"{'level':10} {'drop':>8} {'share':>8}")
    print(f"{'sce_tile':10} {tile_drop:7.3f}% {TILE_MAX_PCT:7.1f}%")
    print(f"{'sce':10} {top_drop:7.3f}% {TOP_MAX_PCT:7.1f}%")
    print(f"{'together':10} {tile_drop + top_drop:7.3f}% {TOTAL_MAX_PCT:7.1f}%")

    failed = []
    if tile_drop > TILE_MAX_PCT:
        failed.append(f"sce_tile {tile_drop:.3f}%")
    if top_drop > TOP_MAX_PCT:
        failed.append(f"sce {top_drop:.3f}%")
    if tile_drop + top_drop > TOTAL_MAX_PCT:
        failed.append(f"together {tile_drop + top_drop:.3f}%")
    if failed:
        print(f"IR FAIL above the share: {', '.join(failed)}")
        return 1
    print("IR PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
