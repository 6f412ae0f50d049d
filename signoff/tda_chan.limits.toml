# Tiang-TDA channel partition: limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Planned 16,000 cells; ceiling at twice that
cells = 32000

# Static IR drop of 3% per rail, shared equally with the top
[limits]
ir_drop_pct = 1.5

# Signals on Metal1 to Metal5; partition grid on Metal5 and TopMetal1
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks: main 117.5 MHz, scan shift 25 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline at 52% utilization of cells and macros, kept through the late change
[[goal]]
figure = "die_area_um2"
max    = 1564000
