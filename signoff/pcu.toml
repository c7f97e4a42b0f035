# Top level pcu
include = "signoff/pcu.limits.toml"
design = "designs/pcu.json"

[files]
synth = "build/pcu/results/asap7/pcu/base/1_2_yosys.v"
odb = "build/pcu/results/asap7/pcu/base/6_final.odb"
gds = "build/pcu/results/asap7/pcu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcu_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "pcu_tile"
lef = "build/pcu_tile/abstract/pcu_tile.lef"
gds = "build/pcu_tile/results/asap7/pcu_tile/base/6_final.gds"
lib = { slow = "build/pcu_tile/abstract/pcu_tile_slow.lib", typical = "build/pcu_tile/abstract/pcu_tile_typ.lib", fast = "build/pcu_tile/abstract/pcu_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch where the axi_clk scan segment meets the clk flops of its chain, added by the stitching script"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always 0 (Flensburg-PCU interface, Top-level ports and Configuration registers)"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "AXI4-Lite byte addresses of 32-bit registers: bits [1:0] are ignored (Flensburg-PCU interface, Top-level ports)"
