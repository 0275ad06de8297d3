# ===================================================================
# floorplan.tcl
# Die, core rows and routing tracks
# ===================================================================

source flow/open.tcl
source flow/settings/floorplan.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $::env(NETLIST)
link_design gwyniad_avtp
read_sdc $flow_sdc
source $platform_dir/setRC.tcl

# -------------------------------------------------------------------
# Core size
# -------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set site_object $found }
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
if {[llength $core_outline] == 2} {
    lassign $core_outline core_width core_height
} else {
    set core_area   [expr {($cell_area + $macro_area) / $utilization}]
    set core_width  [expr {sqrt($core_area * $aspect_ratio)}]
    set core_height [expr {$core_area / $core_width}]
}
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f %%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# -------------------------------------------------------------------
# Die and rows
# -------------------------------------------------------------------

# Margins are whole sites and rows, so the rows stay in step with the
# platform's tracks, which count from the die's corner.
set margin_x   [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y   [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y \
                     [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

source $platform_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage
