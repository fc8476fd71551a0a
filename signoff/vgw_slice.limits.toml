# vgw_slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                   # planned 50,000; a ceiling of twice the estimate

[limits]
ir_drop_pct = 2.4                # 3% at 1.25 times the workload's power

[timing]
max_delay_ns = 0.943             # a crossing or asynchronous input within one clk period

# scan shift and capture clocks
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift", "capture"]
period_ns = 10.0

# core clock at speed
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist", "serial"]
period_ns = 0.943

# apb clock
[[timing.clock]]
name = ["pclk"]
modes = ["func", "mbist", "serial"]
period_ns = 10.0

# wrapper clock
[[timing.clock]]
name = ["wrck"]
modes = ["func", "shift", "capture", "mbist", "serial"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# ingress
[[timing.port]]
name = ["ing_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# egress
[[timing.port]]
name = ["egr_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# replication descriptor
[[timing.port]]
name = ["rep_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

# metering block
[[timing.port]]
name = ["mtr_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# apb, wrapper ports and functional ports in test modes
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# access-a-cycle power of each macro
[power]
macro_mw = { fakeram7_2048x39 = 4.0, fakeram7_256x256 = 4.0, fakeram_256x128 = 2.5, fakeram7_64x256 = 2.5, fakeram_256x64 = 1.5 }

# throughput and latency from the bench
[[goal]]
figure = "bench_bytes_per_cycle"
min = 64.0

[[goal]]
figure = "bench_max_cycles_per_packet"
max = 2.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 16

# outline at RTL freeze: the bounding box of the L, 289.44 um square, from 50% starting utilization
[[goal]]
figure = "die_area_um2"
max = 83776
