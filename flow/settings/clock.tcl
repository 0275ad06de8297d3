# ===================================================================
# clock.tcl
# Clock trunk, spine and tree settings
# ===================================================================

# -------------------------------------------------------------------
# Trunk and spine
# -------------------------------------------------------------------

# clk runs from its pin on the north edge straight down to the middle of
# the band between the macro rows, then east and west along the spine,
# which splits in halves down to its taps.
set trunk_clock     clk
set trunk_master    sky130_fd_sc_hd__clkbuf_16
set spine_levels    3
set repeater_reach  600.0

# -------------------------------------------------------------------
# Repair after the tree
# -------------------------------------------------------------------

set cts_setup_margin 0.20
set cts_hold_margin  0.10
