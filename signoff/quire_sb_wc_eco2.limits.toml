# Quire-SB final drop after its second metal-only change: the specification's limits
kind = "block"
kit = "asap7"
cells = 102000                 # ceiling: twice the planned 51,000 instances

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.06667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.13333
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# Every other clock, in every mode
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.032]

# Load-store unit, adjacent
[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lk_*"
modes = ["func"]
input_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fw_*"
modes = ["func"]
output_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Drain to the L1 and fabric, far
[[timing.port]]
name = "dr_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# Scope acknowledgments
[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# AXI4-Lite, on the divided clock
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.07]
output_ns = [0.0, 1.07]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# Every other port, in every mode: clock, resets, clock phase, scan
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Throughput and forward latency, from the testbench's workload run
[[goal]]
figure = "bench_store_lines_per_kcycle"
min = 1000

[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1000

[[goal]]
figure = "bench_drain_lines_per_kcycle"
min = 1000

[[goal]]
figure = "bench_forward_latency_cycles"
max = 5

# Outline, fixed at RTL freeze from the base netlist at 44% utilization:
# core 95.31 x 190.62 um, die 18,790.3 um2. Both revisions keep it.
[[goal]]
figure = "die_area_um2"
min = 18780
max = 18800
