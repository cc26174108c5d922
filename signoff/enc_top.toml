# ---------------------------------------------------------------------------
# enc_top.toml : sign-off configuration of the encoder top level
# ---------------------------------------------------------------------------
include = "signoff/enc_top.limits.toml"
design  = "design.json"
patience = 4

[vars]
views = "build/views"

# The locked planned size is twice the statement of work's estimate, so the
# size bar is brought back to 1.5 x 15,000 cells.
[limits]
size_ratio = 0.75

[files]
synth = "build/enc_top/1_synth.v"
odb   = "build/enc_top/6_final.odb"
gds   = "build/enc_top/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/enc_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/sdc/enc_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ---------------------------------------------------------------------------
# Macros and hardened partitions
# ---------------------------------------------------------------------------
[[macro]]
name  = "serdes_tx"
lef   = "macros/serdes_tx/serdes_tx.lef"
lib   = { slow = "macros/serdes_tx/serdes_tx_ss.lib", typical = "macros/serdes_tx/serdes_tx_tt.lib", fast = "macros/serdes_tx/serdes_tx_ff.lib" }
model = ["macros/serdes_tx/serdes_tx.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram/fakeram_256x128.v"]

# ---------------------------------------------------------------------------
# Hardened partitions
# ---------------------------------------------------------------------------
# Abstracts and timing models written by 'make views' from the routed
# partitions, one corner in each session
[[macro]]
name = "enc_slice"
lef  = "$views/enc_slice.lef"
gds  = "build/enc_slice/6_final.gds"
lib  = { slow = "$views/enc_slice_slow.lib", typical = "$views/enc_slice_typical.lib", fast = "$views/enc_slice_fast.lib" }

[[macro]]
name = "enc_term"
lef  = "$views/enc_term.lef"
gds  = "build/enc_term/6_final.gds"
lib  = { slow = "$views/enc_term_slow.lib", typical = "$views/enc_term_typical.lib", fast = "$views/enc_term_fast.lib" }

# ---------------------------------------------------------------------------
# Ports without a locked budget
# ---------------------------------------------------------------------------
# Scan, test, reset and clock ports in func, and every port in shift, where
# half the period is left outside the block.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ---------------------------------------------------------------------------
# Scan inserted by the flow
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after placement"
