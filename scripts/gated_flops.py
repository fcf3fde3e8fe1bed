#!/usr/bin/env python3
"""Share of flops behind a clock gate, per level and over the engine of eight tiles."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import BUFFER, TILE_COUNT, Netlist, NetlistError


def clock_ports(design_file):
    with open(design_file) as handle:
        return [clock["port"] for clock in json.load(handle)["clocks"]]


def trace_clocks(netlist, ports):
    """Follows every clock port through buffers, inverters and ICGs to the clock
    pins it reaches. Returns {cell: gated}, where gated means that every path
    to that pin passed at least one ICG that can close."""
    reached = {}
    seen = set()
    frontier = []
    for port in ports:
        if port not in netlist.ports:
            raise NetlistError(f"{netlist.top} has no clock port {port}")
        frontier += [(bit, False) for bit in netlist.ports[port]["bits"]]

    while frontier:
        bit, gated = frontier.pop()
        if (bit, gated) in seen:
            continue
        seen.add((bit, gated))
        for name, pin in netlist.loads.get(bit, []):
            cell_type = netlist.cells[name]["type"]
            kind = netlist.kind(cell_type)
            if kind == "clock_gate" and pin == "CLK":
                # A gate whose enable is tied high gates nothing
                connections = netlist.cells[name]["connections"]
                passes = gated or not any(netlist.tied_high(bit) for bit in connections["ENA"] + connections["SE"])
                frontier += [(out, passes) for out in connections["GCLK"]]
            elif kind == "logic" and BUFFER.match(cell_type):
                frontier += [(out, gated) for out in netlist.output_bits(name)]
            elif (kind == "storage" and pin == "CLK") or kind == "macro" or (kind == "tile" and pin == "core_clk"):
                reached[name] = reached.get(name, True) and gated
            else:
                raise NetlistError(f"clock reaches pin {pin} of {name} ({cell_type}), which this check does not follow")
    return reached


def count(netlist, reached):
    flops = [name for name, cell in netlist.cells.items() if netlist.kind(cell["type"]) == "storage"]
    unreached = [name for name in flops if name not in reached]
    if unreached:
        raise NetlistError(f"{len(unreached)} flops of {netlist.top} are not clocked from a clock port, "
                           f"for example {', '.join(unreached[:5])}")
    gated = sum(1 for name in flops if reached[name])
    return len(flops), gated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="netlist of sce_tile")
    parser.add_argument("--top", required=True, help="netlist of sce")
    parser.add_argument("--out", default="build/checks/gated_flops")
    parser.add_argument("--min-pct", type=float, default=95.0)
    args = parser.parse_args()

    try:
        tile = Netlist(args.tile, "sce_tile", args.out)
        tile_flops, tile_gated = count(tile, trace_clocks(tile, clock_ports("designs/sce_tile.json")))

        top = Netlist(args.top, "sce", args.out, tile_netlist=args.tile)
        reached = trace_clocks(top, clock_ports("designs/sce.json"))
        top_flops, top_gated = count(top, reached)
        tiles = [name for name, cell in top.cells.items() if cell["type"] == "sce_tile"]
        if len(tiles) != TILE_COUNT:
            raise NetlistError(f"{args.top} holds {len(tiles)} copies of sce_tile, not {TILE_COUNT}")
        missing = [name for name in tiles if name not in reached]
        if missing:
            raise NetlistError(f"no clock reaches {', '.join(missing)}")
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"GATED FAIL {error}")
        return 1

    # A tile whose clock pin is behind the top's root gate has every flop gated
    root_gated = sum(1 for name in tiles if reached[name])
    engine_flops = top_flops + len(tiles) * tile_flops
    engine_gated = top_gated + root_gated * tile_flops + (len(tiles) - root_gated) * tile_gated
    inner_gated = top_gated + len(tiles) * tile_gated

    def share(gated, flops):
        return 100.0 * gated / flops if flops else 0.0

    rows = [
        ("sce_tile, from its clock pin", tile_flops, tile_gated),
        ("sce, own flops", top_flops, top_gated),
        (f"engine, {len(tiles)} tiles ({root_gated} behind a root gate) and top", engine_flops, engine_gated),
        ("engine, tiles counted without the root gate", engine_flops, inner_gated),
    ]
    print(f"tile netlist {args.tile}")
    print(f"top netlist  {args.top}")
    print(f"{'level':58} {'flops':>8} {'gated':>8} {'share':>8}")
    for label, flops, gated in rows:
        print(f"{label:58} {flops:8d} {gated:8d} {share(gated, flops):7.2f}%")

    overall = share(engine_gated, engine_flops)
    if engine_flops == 0:
        print("GATED FAIL no flops found")
        return 1
    if overall < args.min_pct:
        print(f"GATED FAIL {overall:.2f}% of the engine's flops behind clock gates, against at least {args.min_pct}%")
        return 1
    print(f"GATED PASS {overall:.2f}% of the engine's flops behind clock gates, at least {args.min_pct}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
