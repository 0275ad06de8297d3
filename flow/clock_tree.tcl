# ===================================================================
# clock_tree.tcl
# Clock trunk and spine, trees below and repair
# ===================================================================

set ::clock_tree_built 0
source flow/open_corners.tcl
source flow/settings/place.tcl
source flow/settings/clock.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set reports [stage_reports]

# -------------------------------------------------------------------
# Port buffers
# -------------------------------------------------------------------

# Every port that switches gets its own buffer, placed by its pin.
# scan_mode, under case analysis, and the clock ports get none.
buffer_ports -inputs -outputs

# Later repair may take a port buffer out or hang logic on a port's own
# net again (presetn lost its buffer that way), so the nets between the
# ports and their buffers are kept as they are from here on. The ports
# under case analysis are left out: their nets get buffer trees from
# repair with the case lifted, and scan_mode's net, which reaches the 16
# scan_out gates along the south edge, broke the slew limit when kept.
set kept_port_nets 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[get_name $port] in $case_ports} { continue }
    set net [[$block findBTerm [get_name $port]] getNet]
    if {$net eq "NULL"} { continue }
    $net setDoNotTouch 1
    incr kept_port_nets
}
puts "clock_tree: $kept_port_nets port nets kept"

# -------------------------------------------------------------------
# Trunk and spine geometry
# -------------------------------------------------------------------

# The spine runs along the middle of the band between the macro rows,
# and the trunk joins it below the clock pin.
set south_top    [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set spine_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]

set pin_box [[lindex [[$block findBTerm $trunk_clock] getBPins] 0] getBBox]
set trunk_x [expr {[$pin_box xCenter] / double($dbu)}]
set trunk_top [expr {[$core yMax] / double($dbu) - 5.0}]
set spine_x0  [expr {[$core xMin] / double($dbu)}]
set spine_x1  [expr {[$core xMax] / double($dbu)}]

# -------------------------------------------------------------------
# Trunk and spine cells
# -------------------------------------------------------------------

set trunk_cell [$db findMaster $trunk_master]
set trunk_cells {}

proc add_repeater {name x y input} {
    global block dbu trunk_cell trunk_cells
    set inst [odb::dbInst_create $block $trunk_cell $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend trunk_cells $name
    return $output
}

# Repeaters every repeater_reach at most from (x0, y0) to (x1, y1); the
# first one stands at the start when first is 0.
proc repeat_line {name x0 y0 x1 y1 input {first 1}} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $::repeater_reach)))}]
    set net $input
    for {set i $first} {$i <= $count} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
        set y [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
        set net [add_repeater ${name}_$i $x $y $net]
    }
    return $net
}

set clock_net [$block findNet $trunk_clock]
set sinks [$clock_net getITerms]

set root [repeat_line clock_trunk $trunk_x $trunk_top $trunk_x $spine_y $clock_net 0]

# The spine halves at each level, so every tap lies the same way from
# the root and the taps arrive together.
set spine_width [expr {$spine_x1 - $spine_x0}]
set taps [list [list $trunk_x $root]]
for {set level 1} {$level <= $spine_levels} {incr level} {
    set count [expr {1 << $level}]
    set next {}
    for {set k 0} {$k < $count} {incr k} {
        set x [expr {$spine_x0 + ($k + 0.5) * $spine_width / $count}]
        lassign [lindex $taps [expr {$k / 2}]] parent_x parent_net
        lappend next [list $x [repeat_line clock_spine_${level}_$k $parent_x $spine_y $x $spine_y $parent_net]]
    }
    set taps $next
}

# -------------------------------------------------------------------
# Sinks to their column's tap
# -------------------------------------------------------------------

set tap_count [llength $taps]
foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set x [expr {[$box xCenter] / double($dbu)}]
    set column [expr {int(($x - $spine_x0) / $spine_width * $tap_count)}]
    set column [expr {max(0, min($tap_count - 1, $column))}]
    $iterm disconnect
    $iterm connect [lindex $taps $column 1]
}

# The trunk and spine keep their cells; the builder may still add cells
# on their nets to balance the taps.
foreach name $trunk_cells { set_dont_touch [get_cells $name] }
puts [format "clock_tree: trunk x %.1f, spine y %.1f, %d taps, %d repeaters" \
    $trunk_x $spine_y $tap_count [llength $trunk_cells]]

pad_masters
detailed_placement

# -------------------------------------------------------------------
# Trees below the taps, and pclk
# -------------------------------------------------------------------

clock_tree_synthesis -sink_clustering_max_diameter $cts_cluster_diameter
set_propagated_clock [all_clocks]

# -------------------------------------------------------------------
# Constraints behind the tree
# -------------------------------------------------------------------

# Read again with the tree, so the port delays count from the mean
# arrival at the registers.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
foreach port $free_ports { unset_case_analysis [get_ports $port] }

estimate_parasitics -placement
report_worst_slack -max  > $reports/cts_unrepaired.txt
report_tns              >> $reports/cts_unrepaired.txt
report_worst_slack -min >> $reports/cts_unrepaired.txt

# -------------------------------------------------------------------
# Repair
# -------------------------------------------------------------------

repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# -------------------------------------------------------------------
# Reports
# -------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 3  > $reports/cts_timing.txt
report_tns -max -digits 3         >> $reports/cts_timing.txt
report_worst_slack -min -digits 3 >> $reports/cts_timing.txt
report_tns -min -digits 3         >> $reports/cts_timing.txt
foreach corner {slow fast} {
    report_check_types -scenes $corner -max_delay -min_delay -format slack_only >> $reports/cts_timing.txt
}
file delete $reports/cts_skew.txt
foreach corner {slow fast} {
    report_clock_skew -scenes $corner >> $reports/cts_skew.txt
    report_clock_latency -scenes $corner >> $reports/cts_skew.txt
}
report_checks -path_delay max -group_path_count 5 -format end > $reports/cts_ends.txt
report_checks -path_delay min -group_path_count 5 -format end >> $reports/cts_ends.txt
set clock_report  $reports/clock_tree.txt
set clock_corners {slow fast}
source flow/clock_report.tcl

save_stage
