include = "signoff/lilyturf_fec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/lilyturf_fec/base/1_2_yosys.v"
odb = "build/flow/results/asap7/lilyturf_fec/base/6_final.odb"
gds = "build/flow/results/asap7/lilyturf_fec/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lilyturf_fec.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lilyturf_fec.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"
