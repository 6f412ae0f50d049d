# ============================================================================
# tda_top_eco.toml
# Sign-off configuration of the top with the ECO partition
# ============================================================================

include  = "signoff/tda_top.limits.toml"
design   = "designs/tda_top_eco.json"
patience = 6

# The top's own netlist and database are those of its final stage. Only its
# GDS is streamed again, with the ECO partition's layout.
[files]
synth = "build/tda_top/1_synth.v"
odb   = "build/tda_top/8_final.odb"
gds   = "build/tda_top_eco/8_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tda_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tda_top_shift.sdc"]

# Port budgets beyond the specification's functional ones. Resets are
# released through synchronizers, scan ports count from the lockup latch's
# half period, and shift mode keeps the functional input and output budgets.
[[timing.port]]
name      = "scan_en"
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "test_mode"
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 6.755]
output_ns = [0.0, 2.255]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 22.5]
output_ns = [0.0, 18.0]

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 1.0]

[[timing.port]]
name      = "presetn"
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "pix_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]

[[timing.port]]
name      = "enc_*"
modes     = ["shift"]
input_ns  = [0.0, 3.4]

[[timing.port]]
name      = "cell_*"
modes     = ["shift"]
output_ns = [0.0, 3.8]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Drivers and loads of every port
[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_4"
load_ff   = 10

# Memories and the hardened partition
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name   = "tda_chan"
lef    = "build/tda_chan_eco/views/tda_chan.lef"
gds    = "build/tda_chan_eco/8_final.gds"
lib    = { slow = "build/tda_chan_eco/views/tda_chan_slow.lib", typical = "build/tda_chan_eco/views/tda_chan_typ.lib", fast = "build/tda_chan_eco/views/tda_chan_fast.lib" }
report = "build/signoff/tda_chan_eco/report.json"

# Scan inserted by the flow
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_chan*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement; the stitching rewires the partitions' scan inputs, which no partition reads while scan_en is 0, so they are held with it"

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

# APB bits that no register holds
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-addressed and at most 24 bits wide, so the byte offset and the upper data byte are ignored on writes"

# Copies between clk and pclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.copy_needed", "u_cfg_cdc.u_copy.acknowledge", "u_cfg_cdc.u_copy.request", "u_cfg_cdc.u_copy.source_resetting", "u_stat_cdc.u_copy.acknowledge", "u_stat_cdc.u_copy.request", "u_stat_cdc.u_copy.source_resetting"]
reason = "request, acknowledge and source-resetting flags of the two-phase toggle copy handshakes, and the copy-needed flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.u_copy.held_data", "u_stat_cdc.u_copy.held_data"]
to     = ["u_cfg_cdc.u_copy.staged_data", "u_stat_cdc.u_copy.staged_data"]
reason = "the held word changes only with a toggle of its request or with a source reset, which also sets the source-resetting flag. The staged copy loads on the synchronized request and is committed only after the request level and that flag have held for three more destination edges, so a word captured while it changes is dropped"
