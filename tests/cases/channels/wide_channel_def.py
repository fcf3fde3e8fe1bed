#!/usr/bin/env python3
"""Writes sce_wide_channel.def, the channel check's bad input."""

import os

UNITS = 1000
TILE_WIDTH = 141.264
TILE_HEIGHT = 64.8
SPINE = 95.04
SOUTH_Y = 5.0
NORTH_Y = SOUTH_Y + TILE_HEIGHT + SPINE
SRAM_Y = SOUTH_Y + TILE_HEIGHT + 5.5

# The last channel of each row is 14 um, the others as placed
tile_x = [5.0]
for gap in (9.936, 9.936, 14.0):
    tile_x.append(tile_x[-1] + TILE_WIDTH + gap)

components = []
for column, x in enumerate(tile_x):
    components.append((f"u_tile_{column}", "sce_tile", x, NORTH_Y, "N"))
    components.append((f"u_tile_{column + 4}", "sce_tile", x, SOUTH_Y, "FS"))
components += [
    ("u_shot_buf.u_bank_0.u_ram", "fakeram_256x64", 20.0, SRAM_Y, "FN"),
    ("u_shot_buf.u_bank_1.u_ram", "fakeram_256x64", 20.0, SRAM_Y + 42.0, "FN"),
    ("u_bg_buf.u_bank_0.u_ram", "fakeram_256x128", 60.0, SRAM_Y, "FN"),
    ("u_bg_buf.u_bank_1.u_ram", "fakeram_256x128", 96.72, SRAM_Y, "N"),
    ("u_out_buf.u_ring_0.u_ram", "fakeram_256x64", 330.0, SRAM_Y, "N"),
    ("u_out_buf.u_ring_1.u_ram", "fakeram_256x64", 330.0, SRAM_Y + 42.0, "N"),
]

die_width = tile_x[-1] + TILE_WIDTH + 5.0
die_height = NORTH_Y + TILE_HEIGHT + 5.0

lines = [
    "# Deliberate bad input for the channel check: the channel between tiles 2 and 3",
    "# (and 6 and 7) is 14 um, against the limit of 12 um. Written by wide_channel_def.py.",
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    "DESIGN sce ;",
    f"UNITS DISTANCE MICRONS {UNITS} ;",
    f"DIEAREA ( 0 0 ) ( {round(die_width * UNITS)} {round(die_height * UNITS)} ) ;",
    f"COMPONENTS {len(components)} ;",
]
for name, master, x, y, orientation in components:
    lines.append(f"    - {name} {master} + FIXED ( {round(x * UNITS)} {round(y * UNITS)} ) {orientation} ;")
lines += ["END COMPONENTS", "END DESIGN"]

with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "sce_wide_channel.def"), "w") as out:
    out.write("\n".join(lines) + "\n")
