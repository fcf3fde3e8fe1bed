#!/usr/bin/env python3
"""Writes the power check's two bad inputs as six signoff run folders each,
with made-up figures: idle_share, where idle takes 15.3% of full load, and
open_gate, where tile 5's root clock gate switches in the idle run."""

import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.relpath(os.path.abspath(__file__), os.path.join(HERE, "..", "..", ".."))
TILES = 8
SRAMS = [("u_shot_0", "fakeram_256x64", 5.0), ("u_shot_1", "fakeram_256x64", 5.0),
         ("u_background_0", "fakeram_256x128", 9.0), ("u_background_1", "fakeram_256x128", 9.0),
         ("u_ring_0", "fakeram_256x64", 5.0), ("u_ring_1", "fakeram_256x64", 5.0)]
GATE_SWITCHING_W = {"workload": 3e-6, "idle": 0.0, "two_tile": 1e-7}

# (top cells, tile) in mW for each run, and the tile whose gate stays open in idle
CASES = {
    # idle (5 + 8 x 3) / (30 + 8 x 20) = 15.3%
    "idle_share": ({"workload": (30.0, 20.0), "idle": (5.0, 3.0), "two_tile": (8.0, 6.0)}, None),
    # idle (4 + 8 x 2.5) / 190 = 12.6%, two tiles (8 + 8 x 6) / 190 = 29.5%
    "open_gate": ({"workload": (30.0, 20.0), "idle": (4.0, 2.5), "two_tile": (8.0, 6.0)}, 5),
}


def write(folder, top, run, cells_mw, macro_mw, rows, notes):
    os.makedirs(os.path.join(folder, "power"), exist_ok=True)
    report = {
        "generated": f"by {SCRIPT}, figures made up",
        "name": top, "top": top, "verdict": "PARTIAL", "not_run": [],
        "figures": {"power_mw": cells_mw + macro_mw, "macro_power_mw": macro_mw, "pad_power_mw": 0.0},
        "checks": {"power": {"status": "pass", "notes": notes, "items": [
            {"name": "total", "status": "pass", "text": f"{cells_mw + macro_mw:.4g} mW on the run test={run}, mode func, corner typical"}]}},
    }
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    with open(os.path.join(folder, "power", "instances.tsv"), "w") as handle:
        handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")


for case, (runs, open_tile) in CASES.items():
    for run, (top_mw, tile_mw) in runs.items():
        suffix = "" if run == "workload" else f"_{run}"
        cells = [("u_logic_r", "NAND2x1_ASAP7_75t_R", 0.0, 0.0, 1e-5, top_mw / 2e3),
                 ("u_logic_l", "NAND2x1_ASAP7_75t_L", 0.0, 0.0, 4e-5, top_mw / 2e3)]

        gates = []
        for index in range(TILES):
            switching = GATE_SWITCHING_W[run]
            if run == "idle" and index == open_tile:
                switching = 1.2e-6
            gates.append((f"g_tile_gate[{index}].u_gate.u_clock_gate.u_icg", "ICGx2_ASAP7_75t_L",
                          4e-7, switching, 3e-9, 4e-7 + switching + 3e-9))

        tiles = [(f"u_tile_{index}", "sce_tile", 0.0, 0.0, 0.0, 0.0) for index in range(TILES)]
        srams = [(name, cell, 0.0, 0.0, 0.0, 0.0) for name, cell, _ in SRAMS]
        macro_mw = sum(mw for *_, mw in SRAMS) + TILES * tile_mw
        write(os.path.join(HERE, case, f"sce{suffix}"), "sce", run, top_mw, macro_mw, cells + gates + tiles + srams,
              [f"each sce_tile counts with the {tile_mw:.4g} mW of its own run"])

        tile_cells = [("u_flop", "DFFHQNx1_ASAP7_75t_R", 0.0, 0.0, 2e-5, tile_mw / 2e3),
                      ("u_gate", "NAND2x1_ASAP7_75t_SL", 0.0, 0.0, 3e-4, tile_mw / 2e3)]
        write(os.path.join(HERE, case, f"sce_tile{suffix}"), "sce_tile", run, tile_mw, 0.0, tile_cells, [])
