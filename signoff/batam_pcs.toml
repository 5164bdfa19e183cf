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
