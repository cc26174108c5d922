# enc_top: encoder top level with serializer macro and window banks
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.serdes_tx = 85.0

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "aclk_out"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "fr_*"
modes = ["func"]
input_ns = [0.0, 0.425]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.941]
output_ns = [0.0, 0.941]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_output_gbps"
min = 680.0

[[goal]]
figure = "bench_parity_latency_cycles"
max = 10

[[goal]]
figure = "die_area_um2"
max = 115200
