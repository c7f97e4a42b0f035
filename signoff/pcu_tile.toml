# Lane tile pcu_tile
include = ["signoff/pcu_tile.limits.toml", "signoff/pcu_tile_power_sources.toml"]
design = "designs/pcu_tile.json"

[files]
synth = "build/pcu_tile/results/asap7/pcu_tile/base/1_2_yosys.v"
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

# Port budgets, derived from the top floorplan (Flensburg-PCU floorplan, Tile port budgets)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.02, 5.0]
output_ns = [-0.02, 5.0]

[[timing.port]]
name = ["xlane_in*"]
input_ns = [0.02, 0.5]

[[timing.port]]
name = ["xlane_out*"]
output_ns = [-0.02, 0.891]

[[timing.port]]
name = ["*"]
input_ns = [0.02, 0.7]
output_ns = [-0.02, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# The tile's IR run is fed at the top's via stack landings, written by the top's floorplan
[[rebuilt]]
committed = "signoff/pcu_tile_power_sources.toml"
built = "build/pcu/results/asap7/pcu/base/pcu_tile_power_sources.toml"
