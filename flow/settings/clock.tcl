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

# Largest span of the registers on one leaf (um). Left to the builder,
# one leaf of stream 4's packet registers spanned 420 um, and its clock
# pins reached 160.5 ps at tt against the 150 ps limit. At 150 um the
# worst register clock pin reads 0.250 ns at ss, about 148 ps at tt.
set cts_cluster_diameter 150.0

# -------------------------------------------------------------------
# Repair after the tree
# -------------------------------------------------------------------

set cts_setup_margin 0.20
set cts_hold_margin  0.10
