# Lane tile pcu_tile
include = "signoff/pcu_tile.limits.toml"
design = "designs/pcu_tile.json"

[files]
synth = "build/pcu_tile/results/asap7/pcu_tile/base/1_synth.v"
odb = "build/pcu_tile/results/asap7/pcu_tile/base/6_final.odb"
gds = "build/pcu_tile/results/asap7/pcu_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcu_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after global placement"
