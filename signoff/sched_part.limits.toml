# Rideau-SCHED partition, placed eight times at the top.
kind = "block"
kit = "asap7"
cells = 52000                      # ceiling: twice the estimate of 26,000

[limits]
ir_drop_pct = 0.3                  # the partition's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeregfile_64x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"            # 94.878 x 142.56 um: 52% starting utilization in a 1.5:1 core, frozen RTL
max = 13526
