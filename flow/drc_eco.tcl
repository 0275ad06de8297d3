# ===================================================================
# drc_eco.tcl
# Moves of single cells on the routed layout, and their nets routed again
# ===================================================================

source flow/open_corners.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/drc_eco.tcl

set reports [stage_reports]
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# -------------------------------------------------------------------
# Moves
# -------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set moved_nets {}
foreach {name west sites} $drc_moves {
    set inst     [$block findInst $name]
    set neighbour [$block findInst $west]
    if {$inst eq "NULL" || $neighbour eq "NULL"} {
        error "drc_eco: $name or $west is not in the layout"
    }
    set box  [$inst getBBox]
    set wbox [$neighbour getBBox]
    if {[$wbox xMax] != [$box xMin] || [$wbox yMin] != [$box yMin]} {
        error "drc_eco: $name does not abut $west on its west side"
    }
    lassign [$inst getLocation] x y
    set new_x [expr {$x + $sites * $site_width}]
    foreach other [$block getInsts] {
        if {$other eq $inst} { continue }
        set obox [$other getBBox]
        if {[$obox yMin] != [$box yMin]} { continue }
        if {[$obox xMin] < [$box xMax] + $sites * $site_width && [$obox xMax] > $new_x} {
            error "drc_eco: the sites east of $name are taken by [$other getName]"
        }
    }
    $inst setLocation $new_x $y
    puts [format "drc_eco: %s (%s) moved %d site(s) east, away from %s" \
        $name [[$inst getMaster] getName] $sites $west]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend moved_nets $net }
    }
}

foreach net [lsort -unique $moved_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "drc_eco: [llength [lsort -unique $moved_nets]] nets routed again"

# -------------------------------------------------------------------
# Routing, fillers and reports
# -------------------------------------------------------------------

set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/drc_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -or_seed $route_seed -verbose 1
set violations [detailed_route_num_drvs]

filler_placement $fill_masters
global_connect
check_placement -verbose
set antenna_nets [check_antennas -report_file $reports/drc_eco_antennas.txt]
puts "drc_eco: $violations violations, $antenna_nets antenna nets"

save_stage
