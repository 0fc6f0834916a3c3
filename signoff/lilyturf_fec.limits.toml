kind = "block"
kit = "asap7"
cells = 102000                     # twice the planned 51,000 placed instances

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 2% per rail, which it shares with the DSP top's grid

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_128x64 = 2.0 }

[routing]
top_layer = "M7"                   # M8 and M9 carry the power grid

[timing]
max_delay_ns = 0.909               # crossings and asynchronous inputs, one core period

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909                  # 1.1 GHz
uncertainty_ns = [0.008, 0.02727]     # 3% of the period for setup

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5                    # AHB fabric, 400 MHz
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.409]            # demapper, west edge

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.0, 0.364]           # deframer, east edge

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.25]             # AHB-Lite, north edge; hresetn is released on an hclk edge
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 1550

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "bench_bits_per_cycle"
min = 64

# Outline fixed at RTL freeze (6577931): die 339.660 x 169.830 um
[[goal]]
figure = "die_width_um"
min = 339.655
max = 339.665

[[goal]]
figure = "die_height_um"
min = 169.825
max = 169.835
