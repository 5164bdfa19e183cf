include = "signoff/batam_pcs.limits.toml"
name = "batam_pcs-metal-trial"
design = "$trial/design.json"
patience = 4

# the database that the metal-only change starts from, and the trial's own folder; eco/metal.mk passes both
[vars]
start = "build/flow/final/final.odb"
trial = "build/metal_eco"

[files]
synth = "$trial/synth/synth/1_synth.v"
odb = "$trial/metal_eco/metal_eco.odb"
gds = "$trial/metal_eco/metal_eco.gds"

[frozen]
start = "$start"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change on spare cells keeps every cell, fill included, where it was, and the ports and their pins as they were"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after global placement"

# interface choices that leave port bits unread or constant
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "registers are word addressed, so address bits 1:0 are not decoded, and no writable field lies above bit 23"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the only responses are OKAY and SLVERR, so bit 0 of each response is always 0"
