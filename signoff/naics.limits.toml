# NAICS interferer-parameter blind detector: the specification's limits.
# SS 0.63 V 100 C and FF at the kit's default corners; OCV 5% is the default derate.
kind = "block"
kit = "asap7"
cells = 176000                       # twice the 88,000-cell estimate: a ceiling for synthesis settings

[limits]
ir_drop_pct = 3                      # static drop on each rail

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # power straps on M8 and M9

[power]
macro_mw = { fakeram_256x64 = 0.9, fakeram_256x128 = 1.4, fakeram7_256x256 = 2.6 }   # estimates

# clocks: main clock 1.35 GHz at netlist freeze, serving stream 1.0 GHz, scan shift 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.0222]     # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = ["srv_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# port budgets, as shares of the delay's clock period, counted from the mean clock arrival
[[timing.port]]
name = ["re_*"]                      # RE stream, west edge
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["srv_*"]                     # serving-channel stream, north edge, on srv_clk
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["dec_*"]                     # decision stream, east edge
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]                         # every port during scan shift
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]                         # clocks, resets and test ports in functional mode
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# throughput: each lane takes one RE per eight cycles (FIGURE re_per_kcycle and FIGURE lanes from the workload run)
[[goal]]
figure = "lane_re_per_kcycle"
value = "bench_re_per_kcycle / bench_lanes"
min = 122

# lane count: 2 to 5, or 1 where two lanes synthesize to more than the
# 110,000 cells that one sign-off level holds on this machine
[[goal]]
figure = "bench_lanes"
min = 1
max = 5

# latency: 36 cycles from a PRB's last RE to its decision (FIGURE latency_cycles, less one cycle per further PRB of the group)
[[goal]]
figure = "bench_latency_cycles"
max = 36

# outline at RTL freeze: 62% starting utilization, 1.6:1 (die 399.600 x 250.560 um)
[[goal]]
figure = "die_area_um2"
max = 100124
