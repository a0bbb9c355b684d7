include = "signoff/gaillac_rtr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/base/results/1_synth.v"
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

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
