kind = "block"
kit = "ihp-sg13g2"
cells = 116000                     # twice the partition's corrected estimate of 58,000
                                   # (NUM_PHASES 5, two candidate slots a lane; first estimate 18,000)

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% per rail

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[timing.clock]]
name = ["grp_clk"]
modes = ["func"]
period_ns = 5.555
uncertainty_ns = [0.05, 0.17]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# outline at RTL freeze, from the synthesized partition at 58% utilization in a 6:1 slot
[[goal]]
figure = "die_area_um2"
max = 1596000
