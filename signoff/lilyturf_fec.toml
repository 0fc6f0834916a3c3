include = "signoff/lilyturf_fec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/lilyturf_fec/base/1_2_yosys.v"
odb = "build/flow/results/asap7/lilyturf_fec/base/6_final.odb"
gds = "build/flow/results/asap7/lilyturf_fec/base/6_final.gds"

# OWN LAYOUT RULES
# The kit's deck is read on a sample of the die's 10 um windows, and its tip-to-side rules leave out
# gaps whose side edge is long. scripts/layout_rules.py runs on the whole die as a DRC script of its
# own: cuts inside their metals (V1-V8 AUX.1), M8/M9 feature length (L.1) and gaps at short edges on
# M1-M3 (S.2-S.5) and M8/M9 (S.2, S.3), each rule of the ASAP7 design rule manual by its name.
[decks]
own = ["scripts/layout_rules.py"]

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

# CLOCK DOMAIN CROSSINGS
# In shift, scan_mode passes rst_n straight to the core flops, so the pin reset has no synchronizer in
# that mode and its entry there is taken on the reason alone.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "under test scan_mode selects rst_n directly as the core reset (specification, Clocks, resets and domains), and while scan_en is 1 every core flop takes its scan input, so the pin reset decides nothing during shift"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "rst_n is asynchronous at its pin and meets only the two-flop reset synchronizer, whose output resets the core flops synchronously (specification, Clocks, resets and domains)"

[[crossing]]
scheme = "synchroniser"
from = ["registers.control_request", "registers.snapshot_request"]
reason = "requests of the control and snapshot handshakes, each held until acknowledged and taken into clk by a two-flop synchronizer (specification, Clocks, resets and domains)"

[[crossing]]
scheme = "synchroniser"
from = ["registers.control_acknowledge", "registers.snapshot_acknowledge"]
reason = "acknowledges of the control and snapshot handshakes, each held until the request falls and taken into hclk by a two-flop synchronizer (specification, Clocks, resets and domains)"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset.synchronizer.q"]
reason = "the core reset state, taken into hclk by a two-flop synchronizer for CORE_RESET and to hold both handshakes while the core is in reset (specification, Clocks, resets and domains, and the interface document, Resets)"

[[crossing]]
scheme = "qualified"
from = ["registers.control_transfer"]
reason = "the CTRL value is held in hclk while the control request is up, and the core loads it only while the synchronized request is up and not yet acknowledged (interface document, Control changes)"

[[crossing]]
scheme = "qualified"
from = ["registers.control_block"]
reason = "the block number is held in clk while the control acknowledge is up, and the bus side loads it into CTRL_BLOCK only on the synchronized acknowledge (interface document, Control changes)"

[[crossing]]
scheme = "qualified"
from = ["registers.snapshot"]
reason = "the counter copy is taken in clk when the synchronized snapshot request rises and is held until the next request, and the bus side clocks it through a clock gate enabled by the synchronized acknowledge (specification, Clocks, resets and domains)"

# NETLIST STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an address phase is taken on hsel, htrans[1] and hready, so NONSEQ and SEQ are treated alike and htrans[0] is not read (interface document, Bus protocol)"

[[allow]]
what = "unread_input"
names = ["hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]",
    "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]",
    "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]",
    "hwdata[31]"]
reason = "CTRL holds bits 6:0 only, unused register bits ignore writes, and any write to SNAP copies the counters whatever its data (interface document, Registers)"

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

# Scan ports. The specification gives them no budget. The SDC gives the chip's scan routing a quarter
# of each chain's clock period on both sides, and the bounds below state the same. scan_in[15] and
# scan_out[15] carry the hclk chain, so their entries come first.
[[timing.port]]
name = ["scan_in[15]"]
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_out[15]"]
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.227]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.227]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.5]
