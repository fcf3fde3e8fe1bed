#!/usr/bin/env python3
"""Writes the IR check's two bad inputs as signoff run folders, with made-up
figures: over_budget, where the top drops 2.3%, and sram_power, where the
top's run counted each 256x64 SRAM at 4 mW instead of 5 mW."""

import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))
TILE_MW = 20.0
SRAMS = [("u_shot_0", "fakeram_256x64"), ("u_shot_1", "fakeram_256x64"),
         ("u_background_0", "fakeram_256x128"), ("u_background_1", "fakeram_256x128"),
         ("u_ring_0", "fakeram_256x64"), ("u_ring_1", "fakeram_256x64")]


def write(folder, top, power_mw, macro_mw, drop_pct, rows, notes):
    os.makedirs(os.path.join(folder, "power"), exist_ok=True)
    report = {
        "name": top, "top": top, "verdict": "FAIL", "not_run": [],
        "figures": {"power_mw": power_mw, "macro_power_mw": macro_mw, "pad_power_mw": 0.0, "ir_drop_pct": drop_pct},
        "checks": {
            "power": {"status": "pass", "notes": notes, "items": [
                {"name": "total", "status": "pass", "text": f"{power_mw:.4g} mW on the run test=workload, mode func, corner typical"}]},
            "ir": {"status": "pass" if drop_pct <= (1.0 if top == "sce_tile" else 2.0) else "fail", "items": []},
        },
    }
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    with open(os.path.join(folder, "power", "instances.tsv"), "w") as handle:
        handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")


for case, top_drop, small_sram_mw in (("over_budget", 2.3, 5.0), ("sram_power", 1.5, 4.0)):
    folder = os.path.join(HERE, case)
    tile_rows = [("u_flop", "DFFHQNx1_ASAP7_75t_R", 0.0, 0.0, 2e-5, TILE_MW / 1e3)]
    write(os.path.join(folder, "sce_tile"), "sce_tile", TILE_MW, 0.0, 0.6, tile_rows, [])
    rows = [("u_logic", "NAND2x1_ASAP7_75t_R", 0.0, 0.0, 1e-5, 0.03)]
    rows += [(f"u_tile_{index}", "sce_tile", 0.0, 0.0, 0.0, 0.0) for index in range(8)]
    rows += [(name, cell, 0.0, 0.0, 0.0, 0.0) for name, cell in SRAMS]
    macro_mw = 8 * TILE_MW + sum(small_sram_mw if cell == "fakeram_256x64" else 9.0 for _, cell in SRAMS)
    write(os.path.join(folder, "sce"), "sce", 30.0 + macro_mw, macro_mw, top_drop, rows,
          [f"each sce_tile counts with the {TILE_MW:.4g} mW of its own run"])
