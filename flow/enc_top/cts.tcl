# ---------------------------------------------------------------------------
# cts.tcl : clock root and leaf taps of the top
# ---------------------------------------------------------------------------

# The clock enters at ser_refclk and reaches the tree through the serializer
# and the clock mux, which the tree builder does not pass. A clock on the
# mux output gives it the root net for the tree, and is deleted afterwards.
set root_net [[[[block] findInst u_clk_rst/u_aclk_gate/u_icg] findITerm CLK] getNet]
set root_pin ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set root_pin [$iterm getName]
    }
}
if {$root_pin eq ""} {
    error "the root clock net [$root_net getName] has no driver"
}
set tree_only_clock word_clk_tree
create_clock -name $tree_only_clock -period 941 [get_pins $root_pin]
puts "tree root at $root_pin"

# The forwarded clocks leave from a leaf of the register tree, at the
# registers' mean arrival, so the framer's inputs count from io_reg's clock.
set leaf_taps {}
foreach port {wclk_out aclk_out} {
    set net [[[block] findBTerm $port] getNet]
    set buffer ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "$port has no port buffer"
    }
    lappend leaf_taps [$buffer findITerm A]
}
