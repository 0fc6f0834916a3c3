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

# Port budgets in mode shift. The specification's budgets are for func; in shift the SDC keeps them
# on the functional ports at the 10 ns clocks, so the same bounds are stated here for that mode.
[[timing.port]]
name = ["rx_*"]
modes = ["shift"]
input_ns = [0.0, 0.409]

[[timing.port]]
name = ["tx_*"]
modes = ["shift"]
output_ns = [0.0, 0.364]

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
