# ===================================================================
# power.tcl
# Well taps and the met1, met4 and met5 grid
# ===================================================================

source flow/open.tcl
source flow/settings/floorplan.tcl

# -------------------------------------------------------------------
# Well taps
# -------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# -------------------------------------------------------------------
# Supply nets
# -------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VPWR$}  -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $power_net  -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$}  -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# -------------------------------------------------------------------
# Standing banks
# -------------------------------------------------------------------

# A standing bank has its met4 supply bars lying across its ends, along
# the met5 straps, so no strap of a regular pattern is sure to land on
# them. One met5 pair is laid over the bars at the south end of the row
# (ground 1.36 to 3.10 um, power 4.76 to 6.50 um from the edge), by the
# centre line of the ground strap.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_y1 [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set row_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} { continue }
    if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} { continue }
    lappend row_y [expr {[[$inst getBBox] yMin] / double($dbu)}]
}
if {[llength [lsort -unique $row_y]] != 1} { error "power: standing banks are not in one row" }
set bar_pair_offset [expr {[lindex $row_y 0] - $core_y0 + 2.23}]
set bar_pair_spacing 1.8

# The regular met5 straps come every half pitch, alternating nets. They
# are shifted so the bar pair sits in the middle of a gap between them.
set half_pitch  [expr {0.5 * $strap5_pitch}]
set pair_centre [expr {$bar_pair_offset + 0.5 * ($strap5_width + $bar_pair_spacing)}]
set strap5_offset [expr {fmod($pair_centre + 0.5 * $half_pitch, $half_pitch)}]
set strap5_offset [expr {round($strap5_offset * 200) / 200.0}]

# -------------------------------------------------------------------
# Core grid
# -------------------------------------------------------------------

# The met5 straps are the SoC's and carry the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset
add_pdn_stripe -grid core -layer met5 -width $strap5_width -spacing $bar_pair_spacing \
    -pitch [expr {$core_y1 - $core_y0}] -offset $bar_pair_offset -starts_with GROUND
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# -------------------------------------------------------------------
# SRAM grids
# -------------------------------------------------------------------

# A flat bank has its met4 supply bars upright at both ends, which every
# met5 strap crosses. A standing bank is reached by the bar pair.
define_pdn_grid -name sram_flat -voltage_domains CORE -macro -cells $sram_master \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_flat -layers {met4 met5}

define_pdn_grid -name sram_standing -voltage_domains CORE -macro -cells $sram_master \
    -orient {R90 R270 MXR90 MYR90} -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_standing -layers {met4 met5}

pdngen

save_stage
