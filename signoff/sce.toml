include = "signoff/sce.limits.toml"
design = "designs/sce.json"

[files]
synth = "build/flow/sce/synth.v"
odb = "build/flow/sce/final.odb"
gds = "build/flow/sce/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name = "sce_tile"
lef = "build/flow/sce_tile/sce_tile.lef"
gds = "build/flow/sce_tile/final.gds"
lib = { slow = "build/flow/sce_tile/sce_tile_slow.lib", typical = "build/flow/sce_tile/sce_tile_typical.lib", fast = "build/flow/sce_tile/sce_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sce.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains 4 to 7 are stitched by the flow after placement; the RTL drives scan_out[7:4] low"

[power]
workload = "test=workload"
