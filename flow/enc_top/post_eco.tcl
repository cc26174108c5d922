# ---------------------------------------------------------------------------
# post_eco.tcl : settings of the top's post-route ECO (flow/scripts/post_eco.tcl)
# ---------------------------------------------------------------------------

# Slew: a driver is sized until its net's pins stand this far (ps) under
# their limit at SS, with hold at its output at least post_eco_hold_margin
# ps (or where it already was).
set post_eco_slew_margin 10.0
set post_eco_hold_margin 5.0

# Clock nets whose sinks' slew at SS exceeds this (ps) are split. At SS
# the slew is the highest of the three corners, so a net within 60 ps
# there meets the clock slew limit at TT too.
set post_eco_clock_slew 60.0

# Buffer put before a register's pin that misses hold at FF: the master of
# the hold repair's buffers.
set post_eco_hold_cell BUFx2_ASAP7_75t_R
