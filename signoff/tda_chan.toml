# ============================================================================
# tda_chan.toml
# Sign-off configuration of the channel partition
# ============================================================================

include = "signoff/tda_chan.limits.toml"
design  = "designs/tda_chan.json"
patience = 4

[files]
synth = "build/tda_chan/1_synth.v"
odb   = "build/tda_chan/8_final.odb"
gds   = "build/tda_chan/8_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tda_chan_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tda_chan_shift.sdc"]

# Bank memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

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
