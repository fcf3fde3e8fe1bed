include = "signoff/sce_tile.limits.toml"
design = "designs/sce_tile.json"

[files]
synth = "build/flow/sce_tile/synth.v"
odb = "build/flow/sce_tile/final.odb"
gds = "build/flow/sce_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sce_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL drives scan_out low"
