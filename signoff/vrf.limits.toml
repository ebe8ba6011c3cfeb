# Top level of the polymorphic 2D vector register file: the specification's limits
kind = "block"
kit = "asap7"
cells = 26000                      # twice the planned 13,000 cells of the top's own logic
related_clocks = [["clk", "axi_clk"]]

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop; each partition holds 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.943]
output_ns = [0.0, 0.943]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_read_elements_per_cycle"
min = 32

[[goal]]
figure = "bench_write_elements_per_cycle"
min = 16

[[goal]]
figure = "bench_read_latency_cycles"
max = 9

# Power recovery: 5% below the 336.8 mW of release 1.3, at TT on the workload
[[goal]]
figure = "power_mw"
max = 320.0
