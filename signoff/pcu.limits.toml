# Flensburg-PCU top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                      # twice the 17,000-cell estimate of the top's own logic
related_clocks = [["clk", "axi_clk"]]   # axi_clk is half the core clock, edges aligned

[limits]
ir_drop_pct = 1.5                  # the top's share of the 2% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 2.0 }

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Port budgets in func, the first match binds
[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["*_credit"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["vin*", "sin*", "vout*", "sout*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# Port budgets in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Throughput and credit latency, from the testbench
[[goal]]
figure = "bench_vectors_per_kcycle"
min = 1000

[[goal]]
figure = "bench_credit_latency_cycles"
max = 5

# Outline fixed at RTL freeze: 413.856 x 228.96 um
[[goal]]
figure = "die_area_um2"
max = 94757
