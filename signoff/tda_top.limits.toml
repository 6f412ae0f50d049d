# Tiang-TDA top level: limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Planned 17,000 cells of the top's own logic; ceiling at twice that
cells = 34000

# Static IR drop of 3% per rail, shared equally with the partition
[limits]
ir_drop_pct = 1.5

# Signals on Metal1 to Metal5; the top's power adds TopMetal2
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks: main 117.5 MHz, APB 50 MHz asynchronous, scan shift 25 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets in functional mode, from the mean clock arrival
[[timing.port]]
name     = "pix_*"
modes    = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name     = "enc_*"
modes    = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name      = "cell_*"
modes     = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Throughput: one strip every five cycles on every channel, none lost
[[goal]]
figure = "bench_strips_per_kcycle"
min    = 200
