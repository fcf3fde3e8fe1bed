#!/usr/bin/env python3
"""Share of SLVT cells per level and over the engine of eight tiles."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import KIT_SUFFIX, TILE_COUNT, Netlist, NetlistError

# Taps, fill and decaps are left out of the count, since they hold no logic
COUNTED = ("logic", "storage", "clock_gate")


def census(netlist):
    flavours = collections.Counter()
    for cell in netlist.cells.values():
        if netlist.kind(cell["type"]) in COUNTED:
            flavours[KIT_SUFFIX.search(cell["type"]).group(1)] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="netlist of sce_tile")
    parser.add_argument("--top", required=True, help="netlist of sce")
    parser.add_argument("--out", default="build/checks/slvt_share")
    parser.add_argument("--max-pct", type=float, default=25.0)
    args = parser.parse_args()

    try:
        tile = Netlist(args.tile, "sce_tile", args.out)
        top = Netlist(args.top, "sce", args.out, tile_netlist=args.tile)
        tile_count = census(tile)
        top_count = census(top)
        tiles = sum(1 for cell in top.cells.values() if cell["type"] == "sce_tile")
        if tiles != TILE_COUNT:
            raise NetlistError(f"{args.top} holds {tiles} copies of sce_tile, not {TILE_COUNT}")
    except (NetlistError, OSError, KeyError) as error:
        print(f"SLVT FAIL {error}")
        return 1

    engine_count = collections.Counter()
    for flavour, cells in tile_count.items():
        engine_count[flavour] += tiles * cells
    engine_count.update(top_count)

    print(f"tile netlist {args.tile}")
    print(f"top netlist  {args.top}")
    print(f"{'level':28} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT share':>11}")
    failed = []
    for label, flavours in (("sce_tile", tile_count), ("sce, own cells", top_count),
                            (f"engine, {tiles} tiles and top", engine_count)):
        cells = sum(flavours.values())
        if cells == 0:
            print(f"SLVT FAIL no standard cells in {label}")
            return 1
        share = 100.0 * flavours["SL"] / cells
        print(f"{label:28} {cells:8d} {flavours['R']:8d} {flavours['L']:8d} {flavours['SL']:8d} {share:10.2f}%")
        if flavours["SRAM"]:
            print(f"  note: {flavours['SRAM']} cells of the SRAM flavour, counted as cells but not as SLVT")
        if share > args.max_pct:
            failed.append(f"{label} {share:.2f}%")

    if failed:
        print(f"SLVT FAIL above {args.max_pct}%: {', '.join(failed)}")
        return 1
    print(f"SLVT PASS every level at most {args.max_pct}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
