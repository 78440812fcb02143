# Waterbuck-DPC limits from the specification

kind = "block"
kit = "asap7"

# planned size is 50,000 cells; this is the ceiling
cells = 100000

[limits]
# 2% of the SS supply (0.63 V) is 12.6 mV, 1.8% of the 0.70 V supply that the ir check takes
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM load estimates
[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeram7_64x256 = 2.5
fakeregfile_64x64 = 1.0

# core clock, 1.1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# APB clock, 200 MHz
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# west edge, abutting the transaction layer
[[timing.port]]
name = "w_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# east edge, across the channel to the fabric agent
[[timing.port]]
name = "e_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# north edge, APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# north edge, error and interrupt outputs to the RAS controller
[[timing.port]]
name = "ras_*"
modes = ["func"]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# throughput, from the workload run
[[goal]]
figure = "bench_inbound_beats_per_1000_cycles"
min = 1000

[[goal]]
figure = "bench_outbound_beats_per_1000_cycles"
min = 1000

[[goal]]
figure = "bench_writes_256b_per_1000_cycles"
min = 250

# clean posted write, last beat in to first beat out
[[goal]]
figure = "bench_write_latency_cycles"
max = 10

# outline fixed at RTL freeze: 3:2, taller than wide, 50% starting utilization
# (die 164.322 x 246.240 um)
[[goal]]
figure = "die_area_um2"
min = 40455
max = 40470
