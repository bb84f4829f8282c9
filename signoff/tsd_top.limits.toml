kind = "block"
kit = "ihp-sg13g2"
cells = 26000                      # twice the top's own estimate of 13,000

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# functional clocks
[[timing.clock]]
name = ["grp_clk0", "grp_clk1", "grp_clk2", "grp_clk3"]
modes = ["func"]
period_ns = 5.555
uncertainty_ns = [0.05, 0.17]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.225]

# scan shift drives every domain from scan_clk
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# soft bits and valid, to their group clock
[[timing.port]]
name = ["grp0_soft", "grp0_valid", "grp1_soft", "grp1_valid", "grp2_soft", "grp2_valid", "grp3_soft", "grp3_valid"]
modes = ["func"]
input_ns = [0.4, 2.2]
against = "mean"

# output and command streams, to core_clk
[[timing.port]]
name = ["out_valid", "out_data", "out_ready", "cmd_valid", "cmd_data", "cmd_ready"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
against = "mean"

# every timed port in shift, to scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "mean"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15

# words per 1,000 core cycles while a backlog drains
[[goal]]
figure = "bench_drain_words_per_kcycle"
min = 1000

# worst restart, as a percentage of two resync intervals
[[goal]]
figure = "bench_restart_worst_pct"
max = 100

# slot at RTL freeze: four partitions at 58% utilization, channels, corridor and banks
[[goal]]
figure = "die_area_um2"
max = 13755000
