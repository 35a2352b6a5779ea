# Rideau-SCHED top level, with eight hardened partitions.
kind = "block"
kit = "asap7"
cells = 36000                      # ceiling: twice the estimate of 18,000

[limits]
ir_drop_pct = 2.7                  # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["cls_valid", "cls_data*"]
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = ["acm_*"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["sf_strobe"]
modes = ["func"]
input_ns = [0.0, 0.390]

[[timing.port]]
name = ["gw*_valid", "gw*_data*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[goal]]
figure = "bench_egress_per_kcycle"   # four gateway ports, every partition backlogged
min = 3960

[[goal]]
figure = "bench_ingress_per_kcycle"  # classifier descriptors accepted, mixed beams
min = 990

[[goal]]
figure = "die_area_um2"            # 224.316 x 665.82 um: eight partitions, 30.24 um spine, 10.26 um channels, 30.24 um end caps
max = 149355
