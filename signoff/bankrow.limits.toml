# Bank-row partition of the polymorphic 2D vector register file: the specification's limits
kind = "block"
kit = "asap7"
cells = 41000                      # twice the planned 20,500 cells of one partition

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% static drop; the top holds 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: 76.248 um x 150.12 um, from the 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 11447

# Power recovery: 5% below the 75.6 mW of release 1.3, at TT on the workload
[[goal]]
figure = "power_mw"
max = 72.0
