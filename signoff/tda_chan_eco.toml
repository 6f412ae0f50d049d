# ============================================================================
# tda_chan_eco.toml
# Sign-off configuration of the partition after the ECO
# ============================================================================

include  = "signoff/tda_chan.limits.toml"
design   = "designs/tda_chan_eco.json"
patience = 4

[files]
synth = "build/tda_chan_eco/1_synth.v"
odb   = "build/tda_chan_eco/8_final.odb"
gds   = "build/tda_chan_eco/8_final.gds"

# The change is wired into spare cells of the signed-off database, which
# keeps its outline, pins, clock tree and every placed cell. Only signal
# wiring changes, so the supply layer is held too.
[frozen]
start  = "build/tda_chan/8_final.odb"
keep   = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree", "base_layers"]
layers = ["TopMetal1"]
reason = "metal-only change of the signed-off partition on its spare cells, with the partition's outline and pins kept for the top"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tda_chan_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tda_chan_shift.sdc"]

# Port budgets of the partition, from the mean clock arrival. Outputs are
# valid 3.0 ns after it and change no earlier than 0.6 ns; inputs arrive by
# 5.0 ns and change no earlier than 0.1 ns. Scan ports in functional mode
# count from the lockup latch's half period.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.1, 6.755]
output_ns = [-0.6, 2.255]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.1, 22.5]
output_ns = [-0.6, 18.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
input_ns  = [0.1, 5.0]
output_ns = [-0.6, 5.51]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Bank memories, and the top's history memories for the top's testbench
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan inserted by the flow
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "lockup latches at the chain ends"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the top takes the partition's reset from its rst_n port in test mode, so test_mode only completes the south edge's pin set"
