# ===================================================================
# floorplan.tcl
# Outline, macro rows, pins, grid and scan settings
# ===================================================================

# -------------------------------------------------------------------
# Outline
# -------------------------------------------------------------------

# The outline is fixed at RTL freeze. It gives 54 % utilization to the
# cells and macros of the placed layout at the freeze, 4,195,692 um2
# (cells, taps, scan flops and placement repair 781,230 um2, twelve SRAMs
# 3,414,462 um2), at an aspect ratio of 3:1, rounded to whole sites and
# rows: 4,828.16 x 1,610.24 um of core. The derivation stands in the
# specification, section "RTL freeze and outline". An empty core_outline
# sizes the core from the synthesized area at the utilization and aspect
# ratio below, as before the freeze.
set utilization     0.54
set aspect_ratio    3.0
set core_margin     10.0
set core_outline    {4828.16 1610.24}

# -------------------------------------------------------------------
# Macro rows
# -------------------------------------------------------------------

set ring_pattern    {ring\D*(\d+)}
set coef_pattern    {coef\D*(\d+)}
set ring_count      8
set coef_count      4
set macro_gap       60.0
set ring_orient     R270
set coef_orient     MX
set north_channel   80.0
set south_channel   50.0
set macro_halo      5.0

# Soft blockages reach this far into each channel from its ends.
set mouth_depth     30.0

# -------------------------------------------------------------------
# Pins
# -------------------------------------------------------------------

set pin_layer_ns    met2
set pin_layer_ew    met3
set pin_pitch       2.72
set axis_start      120.0
set ptp_start_share 0.89

# Port registers are held within this depth of their edge, and this far
# beyond the ends of their pin group.
set port_depth      120.0
set port_reach      60.0

# -------------------------------------------------------------------
# Power grid
# -------------------------------------------------------------------

set power_net       VDD
set ground_net      VSS
set rail_width      0.48
set strap4_width    1.6
set strap4_pitch    27.14
set strap4_offset   13.57
set strap5_width    1.6
set strap5_pitch    27.2
set tap_distance    14.0

# -------------------------------------------------------------------
# Scan
# -------------------------------------------------------------------

set scan_enable     scan_en
set scan_chains     16
set scan_pclk_chain 15
set scan_band       20.0

# First stages of the synchronizers, which must not end a chain, as a
# regular expression on names without escapes
set sync_first_stage {\.(meta|stages\[0\])(\[\d+\])?\$}
