# ---------------------------------------------------------------------------
# enc_top.sdc : constraints of the encoder top level
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF.

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "enc_top.sdc: unknown mode $mode"
}

set word_period 941
set scan_period 10000
set aclk_gate   u_clk_rst/u_aclk_gate/u_icg

# ---------------------------------------------------------------------------
# word_clk
# ---------------------------------------------------------------------------

# The serializer's ref_clk to word_clk arc carries the clock from the port
# into the tree, and the macro's data pins are checked against its word_clk
# pin. The PLL runs in both modes, so the clock exists in shift too.
create_clock -name word_clk -period $word_period [get_ports ser_refclk]

# ---------------------------------------------------------------------------
# axi_clk and the forwarded clocks
# ---------------------------------------------------------------------------

if {$mode eq "func"} {
    # Inner pin: the AXI gate passes every second rising edge of the root
    # clock, so axi_clk is high for half a word period in each of its periods.
    create_generated_clock -name axi_clk -master_clock word_clk \
        -source [get_pins $aclk_gate/CLK] -edges {1 2 5} [get_pins $aclk_gate/GCLK]

    create_generated_clock -name aclk_out -master_clock axi_clk \
        -source [get_pins $aclk_gate/GCLK] -divide_by 1 [get_ports aclk_out]
    create_generated_clock -name wclk_out -master_clock word_clk \
        -source [get_ports ser_refclk] -divide_by 1 [get_ports wclk_out]
}

# ---------------------------------------------------------------------------
# scan_clk
# ---------------------------------------------------------------------------

if {$mode eq "shift"} {
    create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

    # The scan clock leaves on both clock outputs, through the root mux and
    # the held AXI gate.
    create_generated_clock -name aclk_out -master_clock scan_clk \
        -source [get_ports scan_clk] -divide_by 1 [get_ports aclk_out]
    create_generated_clock -name wclk_out -master_clock scan_clk \
        -source [get_ports scan_clk] -divide_by 1 [get_ports wclk_out]
}

# ---------------------------------------------------------------------------
# Uncertainty
# ---------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# test_mode selects scan_clk at the root and holds the AXI gate open: 0 in
# func, 1 in shift.
set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]

# scan_en is 0 in func and 1 in shift.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
} else {
    # The flow leaves scan_en free, so that one session repairs the hold of
    # both the functional and the shift paths. scan_en only switches in
    # shift, at 10 ns, so its setup at the word clock is no path.
    set_false_path -setup -from [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The window SRAM has a typical view only, which both corners use.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Framer
# ---------------------------------------------------------------------------

# The framer launches from wclk_out, so its budget counts from that pin.
set framer_inputs [get_ports {fr_data[*] fr_valid fr_sof}]
if {$mode eq "func"} {
    set_input_delay -clock wclk_out -max 425 $framer_inputs
    set_input_delay -clock wclk_out -min 0   $framer_inputs
}

# ---------------------------------------------------------------------------
# AXI4-Lite
# ---------------------------------------------------------------------------

# The AXI master runs on aclk_out, so the budgets count from that pin.
set axi_inputs  [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                            axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready
                            axi_rvalid axi_rdata[*] axi_rresp[*] axi_irq}]
if {$mode eq "func"} {
    set_input_delay  -clock aclk_out -max 941 $axi_inputs
    set_input_delay  -clock aclk_out -min 0   $axi_inputs
    set_output_delay -clock aclk_out -max 941 $axi_outputs
    set_output_delay -clock aclk_out -min 0   $axi_outputs
}

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# rst_n and aresetn are asynchronous at the pins and reach only the first
# stages of their synchronizers, so their paths are bounded to one word
# period and have no hold check.
set resets [get_ports {rst_n aresetn}]
set reset_clock [expr {$mode eq "func" ? "word_clk" : "scan_clk"}]
set_input_delay -clock $reset_clock 0 $resets
set_max_delay -ignore_clock_latency $word_period -from $resets
set_false_path -hold -from $resets

# aresetn also gates the two AXI response valids, so that they are low
# throughout the AXI reset. The registers behind the gates are cleared by the
# synchronized reset well inside the reset's minimum length of 8 aclk_out
# edges (specification, section 7.3), so the pin's rising edge changes neither
# output, and its falling edge clears them asynchronously, as the AXI protocol
# allows for a reset. The path from the pin to these outputs has no timing
# check. The testbench asserts at every rising edge of aresetn that both
# outputs are low.
set_false_path -from [get_ports aresetn] -to [get_ports {axi_bvalid axi_rvalid}]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Scan ports are timed against the clock of the mode, with half its period
# outside the block. In shift the framer and AXI ports are timed so too. In
# func scan_clk reaches only the held root mux and is timed as a test input.
set scan_inputs  [get_ports {scan_in[*] scan_en test_mode}]
set scan_outputs [get_ports {scan_out[*]}]
if {$mode eq "func"} {
    set scan_clock   word_clk
    set scan_budget  [expr {$word_period / 2}]
    set scan_inputs  [concat $scan_inputs [get_ports scan_clk]]
} else {
    set scan_clock   scan_clk
    set scan_budget  [expr {$scan_period / 2}]
    set scan_inputs  [concat $scan_inputs $framer_inputs $axi_inputs]
    set scan_outputs [concat $scan_outputs $axi_outputs]
}
set outside [at_mean_arrival $scan_clock]
set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min 0            $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0            $scan_outputs

# ---------------------------------------------------------------------------
# Serializer in shift
# ---------------------------------------------------------------------------

# In shift io_reg runs on scan_clk while the macro samples tx_data on
# word_clk, and the macro's status pins feed scan_clk registers. What the
# serializer captures during a shift is never used, but the paths keep a
# bound of one word period and have no hold check.
if {$mode eq "shift"} {
    set_max_delay -ignore_clock_latency $word_period -from [get_clocks scan_clk] -to [get_clocks word_clk]
    set_max_delay -ignore_clock_latency $word_period -from [get_clocks word_clk] -to [get_clocks scan_clk]
    set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks word_clk]
    set_false_path -hold -from [get_clocks word_clk] -to [get_clocks scan_clk]
}
