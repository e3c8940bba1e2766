# Hauerite-MAU match-action stage, the specification's targets
kind = "block"
kit = "asap7"
cells = 96000                      # ceiling, twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 2.5, fakeram7_64x256 = 2.0 }

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Header ports, west and east edges, abutting stages
[[timing.port]]
name = "hdr_in_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "hdr_out_*"
modes = ["func", "shift", "capture"]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Ring, scan and control pins, north edge, far controller
[[timing.port]]
name = ["ring_in_*", "ring_out_*", "scan_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and latency, from the testbench's workload run
[[goal]]
figure = "bench_vectors_per_cycle"
min = 1.0

[[goal]]
figure = "bench_update_vectors_per_cycle"
min = 0.9375

[[goal]]
figure = "bench_latency_cycles"
max = 11

# Outline: 55% utilization of the core less macros and their 2 um halos, at
# 1.6:1, from the 6,789 um2 of standard cells placed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 33400
