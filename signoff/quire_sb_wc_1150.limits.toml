# Quire-SB final drop at the 1,150 MHz speed grade: the specification's limits.
# The core clock is one eighth of the HBM3E 9.2 Gb/s pin rate. The neighbours run on
# the same clock, so each port budget keeps its share of the cycle at 937.5 MHz
# (scaled by 937.5 / 1150 and rounded to the picosecond).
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
period_ns = 0.869565
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.73913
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

# Load-store unit, adjacent (430 ps at 937.5 MHz)
[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.351]
output_ns = [0.0, 0.351]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lk_*"
modes = ["func"]
input_ns = [0.0, 0.351]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fw_*"
modes = ["func"]
output_ns = [0.0, 0.351]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Drain to the L1 and fabric, far (530 ps at 937.5 MHz)
[[timing.port]]
name = "dr_*"
modes = ["func"]
input_ns = [0.0, 0.432]
output_ns = [0.0, 0.432]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# Scope acknowledgments (480 ps at 937.5 MHz)
[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.391]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# AXI4-Lite, on the divided clock (1,070 ps at 468.75 MHz)
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.872]
output_ns = [0.0, 0.872]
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

# Outline of the base and final drop: core 95.31 x 190.62 um, die 18,790.3 um2.
# The speed grade keeps it, with the same pins.
[[goal]]
figure = "die_area_um2"
min = 18780
max = 18800
