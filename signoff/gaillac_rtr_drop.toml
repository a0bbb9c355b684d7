include = "signoff/gaillac_rtr.limits.toml"

# Written by make drop-copy from the patched copy's design.json, with every
# RTL and bench path pointing into the copy
design = "build/drop/design.json"

# The timing audit of the routed layout ran past the default hour (run p4)
patience = 3

# The layout signed off is the drop's own ECO (make eco REVISION=drop) on the
# routed database of the patched copy, as for the base
[files]
synth = "build/flow/drop/results/1_2_yosys.v"
odb = "build/flow/drop_eco/results/6_final.odb"
gds = "build/flow/drop_eco/results/6_final.gds"

# Keep the base's pins, pin order and outline; macros and cells may move
[frozen]
start = "build/flow/eco/results/6_final.odb"
keep = ["pins", "pin_order", "outline"]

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

# AXI4-Lite bits that the registers never use
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a 32-bit word, so the two lowest address bits select nothing"

[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register has a field above bit 15 (the routing table and TX_IDLE use 16, WEIGHT uses 12), so the upper half of the write data and its two strobes are never read"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Coverage
[[coverage.exclude]]
module = "rtr_tx_port"
text = ["if (pop || !occupied[entry])"]
reason = "hold arm of the last staging entry: with the default TX_STAGE_ENTRIES of 1 the entry is full whenever it holds a flit, so no idle is taken, the held flit is sent and the entry reloads in every cycle; only two entries reach the arm, and the bench may not override the parameter"

# Forwarded grant share at WEIGHT 3:1, forwarded to local, within 2% of the
# setting on every saturated transmit port of the sustained workload: the
# share farthest from 75% over the four-port workload, the phases that queue
# the vault and 1, 2 or 4 receive ports for one port, and the runs with the
# vault spread over two and over four ports
[[goal]]
figure = "bench_forwarded_share_pct"
min = 73.5
max = 76.5
