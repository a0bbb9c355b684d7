include = "signoff/gaillac_rtr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/base/results/1_2_yosys.v"
odb = "build/flow/base/results/6_final.odb"
gds = "build/flow/base/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/gaillac_rtr.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/gaillac_rtr.sdc"]
vars = { MODE = "shift" }

# AXI4-Lite clock while scan shifts: scan_en holds the AXI clock gate open,
# so axi_clk follows clk at the shift period
[[timing.clock]]
name = ["axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan is added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for SDFHx1 after the floorplan and stitches 16 chains by location after global placement, with scan_en as shift enable"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Coverage
[[coverage.exclude]]
module = "rtr_tx_port"
text = ["if (pop || !occupied[entry])"]
reason = "hold arm of the last staging entry: with the default TX_STAGE_ENTRIES of 1 the entry is full whenever it holds a flit, so no idle is taken, the held flit is sent and the entry reloads in every cycle; only two entries reach the arm, and the bench may not override the parameter"
