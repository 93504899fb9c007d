# Ojai-DFE sign-off limits, from the specification
kind = "block"
kit = "sky130hd"
cells = 76000                      # twice the estimate of 38,000; synthesis is held to 1.5 times this

[limits]
ir_drop_pct = 2.0                  # static drop on each rail

[routing]
top_layer = "met5"                 # clock trunks use met5; signals stay on met1 to met4
top_supply_layer = "met5"

[timing]
max_slew_ns = 1.0                  # data nets; clock nets 0.5 in the SDC
max_delay_ns = 13.3                # crossings and asynchronous inputs

# Clocks by mode
[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Port budgets by interface, functional mode
[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "sqi_*"
modes = ["func"]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Port budgets, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Throughput and latency of the sustained workload
[[goal]]
figure = "bench_symbols_per_cycle"
min = 10.0

[[goal]]
figure = "bench_latency_cycles"
max = 96

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Six macros at 5 mW each
[[goal]]
figure = "macro_power_mw"
max = 30.0

# Outline fixed at RTL freeze: 2862.58 x 1441.60 um die, 2:1, 46% utilization
[[goal]]
figure = "die_area_um2"
max = 4127000
