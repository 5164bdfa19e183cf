include = "signoff/batam_pcs.limits.toml"
name = "batam_pcs-1g"
design = "design.json"
patience = 4

# the round to judge; final is the last round of the timing ECO, and round1 to round3 each round alone
[vars]
round = "final"

[files]
synth = "build/flow/synth/1_synth.v"
odb = "build/eco_1g/$round/$round.odb"
gds = "build/eco_1g/$round/$round.gds"

[frozen]
start = "build/flow/final/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the 1.0 GHz revision is a timing ECO on the routed 960 MHz database, which may only resize cells, swap their threshold voltage and insert buffers"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { core_period = "1000" }

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]
vars = { core_period = "1000" }

# the workload runs at the revision's period
[power]
workload = "test=workload +period_ns=1.0"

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

# 1.0 GHz clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk_out"
modes = ["func"]
period_ns = 2.0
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

# revision targets
[[goal]]
figure = "period_ns"
max = 1.0

[[goal]]
figure = "cell_area_um2"
max = 7300

[[goal]]
figure = "power_mw"
max = 73.5

# every instance that the rounds added, removed, resized or moved, as a share of the base's standard cells
# (fill, taps and decaps are not counted); a resized cell that also moved counts twice
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0
