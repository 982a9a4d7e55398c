# Bridport-DRB top: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.7

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9434
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "rd_clk*"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "sch_*"
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = "ret*"
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "dfi*"
modes = ["func"]
input_ns = [0.0, 0.5]
against = "pin"

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_cycles_per_line"
max = 2.0

# Outline frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 99975
