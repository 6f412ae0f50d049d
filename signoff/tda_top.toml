# ============================================================================
# tda_top.toml
# Sign-off configuration of the top level
# ============================================================================

include  = "signoff/tda_top.limits.toml"
design   = "design.json"
patience = 6

[files]
synth = "build/tda_top/1_synth.v"
odb   = "build/tda_top/8_final.odb"
gds   = "build/tda_top/8_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tda_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tda_top_shift.sdc"]

# Memories and the hardened partition
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "tda_chan"
lef  = "build/tda_chan/views/tda_chan.lef"
gds  = "build/tda_chan/8_final.gds"
lib  = { slow = "build/tda_chan/views/tda_chan_slow.lib", typical = "build/tda_chan/views/tda_chan_typ.lib", fast = "build/tda_chan/views/tda_chan_fast.lib" }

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

# Resets, each released by its own synchronizer
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous assertion, release through a two-flop reset synchronizer in its own domain"
