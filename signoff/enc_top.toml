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

# ---------------------------------------------------------------------------
# Ports that the interface specification fixes or ignores
# ---------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register file answers OKAY (00) or SLVERR (10) only (interface specification, section 2.3), so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the registers are 32-bit words and bits 1:0 of the byte addresses are ignored (interface specification, section 2.3)"

# ---------------------------------------------------------------------------
# Reset crossings
# ---------------------------------------------------------------------------
# Both resets are asynchronous at the pins and enter only the first stage of
# two-stage synchronizers (specification, section 7.1). In shift the scan
# clock runs the synchronizers and no reset is applied.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clk_rst.u_rst_sync.stage1_q"]
modes  = ["func"]
reason = "rst_n passes a two-stage synchronizer on the root clock and forms the core reset (specification, section 7.1)"

[[crossing]]
scheme = "reset"
from   = ["aresetn"]
to     = ["u_clk_rst.u_aresetn_root_sync.stage1_q", "u_clk_rst.u_aresetn_sync.stage1_q"]
modes  = ["func"]
reason = "aresetn passes a two-stage synchronizer on axi_clk, which forms the AXI reset, and one on the root clock, which only decides when the AXI divider is cleared (specification, section 7.1)"
