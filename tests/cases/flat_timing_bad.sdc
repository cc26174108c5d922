# ---------------------------------------------------------------------------
# flat_timing_bad.sdc : partition SDC with the word period cut
# ---------------------------------------------------------------------------
# Flat timing must fail on this copy: the word clock is made again at a
# third of its period, which no routed partition meets.
source $::env(GOOD_SDC)

create_clock -name word_clk -period 314 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks word_clk]
set_clock_uncertainty -hold  10 [get_clocks word_clk]
