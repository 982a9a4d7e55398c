# Bridport-DRB subchannel partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.0

[timing]
max_delay_ns = 0.7

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9434
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "rd_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline frozen with the RTL: a 2:1 rectangle sized for 58% utilization
[[goal]]
figure = "die_area_um2"
max = 4264
