include = "signoff/batam_pcs.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/1_synth.v"
odb = "build/flow/final/final.odb"
gds = "build/flow/final/final.gds"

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

# the forwarded AXI clock runs at the divided period
[[timing.clock]]
name = "axi_clk_out"
modes = ["func"]
period_ns = 2.083333
uncertainty_ns = [0.008, 0.030]

# scan ports, budgeted like the gearbox inputs
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["scan"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# interface choices that leave port bits unread or constant
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "registers are word addressed, so address bits 1:0 are not decoded, and no writable field lies above bit 23"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the only responses are OKAY and SLVERR, so bit 0 of each response is always 0"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst_sync.chain"]
reason = "asynchronous core reset pin into a two-register synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_rst_sync.chain"]
reason = "asynchronous axi reset pin into a two-register synchronizer on axi_clk"

# area and power recovery of release 1.1
[[goal]]
figure = "cell_area_um2"
max = 7300

[[goal]]
figure = "power_mw"
max = 71.5
