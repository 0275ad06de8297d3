# ===================================================================
# eco.tcl
# Functional patch on the routed base layout
# ===================================================================

source flow/open_corners.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/floorplan.tcl
source flow/settings/eco.tcl

set reports [stage_reports]
set db      [ord::get_db]
set block   [ord::get_db_block]
set prefix  $::env(ECO_PREFIX)

# -------------------------------------------------------------------
# Start state
# -------------------------------------------------------------------

# Places of the base cells, to list every cell that legalization moves
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers

# Every placed base cell is locked for the whole stage, so that only the
# patch's cells move, whatever a repair or legalization does; the places'
# status is given back before the database is written.
set base_locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend base_locked $inst
    }
}

# Same layers and reserve as the base's global routing
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -start_incremental

# -------------------------------------------------------------------
# Netlist edits
# -------------------------------------------------------------------

set new_cells     {}
set new_registers {}
set old_nets      {}
set touched_nets  {}
set inverters     [dict create]
set ties          [dict create]

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "eco: no master $name" }
    return $master
}

# Names from the netlist carry their brackets escaped in the database, as
# the DEF shows them; a new cell's name is stored the same way, or the
# sign-off's netlist and its extracted nets name it differently.
proc db_name {name} {
    if {[string first "\\" $name] >= 0} { return $name }
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [db_name $name]] }
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

set is_new [dict create]
proc add_cell {master name} {
    set inst [odb::dbInst_create $::block [find_master $master] [db_name $name]]
    if {$inst eq "NULL"} { error "eco: cannot create $name" }
    lappend ::new_cells $inst
    dict set ::is_new [$inst getName] 1
    return $inst
}

# The repair can remove or replace cells that the patch added, so the
# list is rebuilt by name after it.
proc refresh_new_cells {} {
    set ::new_cells {}
    foreach name [dict keys $::is_new] {
        set inst [$::block findInst $name]
        if {$inst ne "NULL"} { lappend ::new_cells $inst }
    }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "$::prefix.[$inst getName].$pin"]
        $iterm connect $net
    }
    return $net
}

# One inverter for each net that the patch reads inverted
proc inverted_net {net} {
    set name [$net getName]
    if {![dict exists $::inverters $name]} {
        set inst [add_cell $::inverter_master "${::prefix}_inverter[dict size $::inverters]"]
        [$inst findITerm A] connect $net
        set out [odb::dbNet_create $::block "[$inst getName]_Y"]
        [$inst findITerm Y] connect $out
        dict set ::inverters $name $out
        lappend ::touched_nets [$net getName]
    }
    return [dict get $::inverters $name]
}

proc tie_net {value} {
    if {![dict exists $::ties $value]} {
        set pin [expr {$value ? "HI" : "LO"}]
        set inst [add_cell $::tie_master "${::prefix}_tie_$pin"]
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        [$inst findITerm $pin] connect $net
        dict set ::ties $value $net
    }
    return [dict get $::ties $value]
}

# An input port is read behind its own input buffer, so the port's net
# keeps the single load that its budget assumes.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match *buf* [[$buffer getMaster] getName]]} {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} { return [$iterm getNet] }
            }
        }
    }
    return $net
}

proc eco_net {kind args} {
    switch $kind {
        tie      { return [tie_net [lindex $args 0]] }
        port     { return [port_net [lindex $args 0]] }
        net      { return [find_net [lindex $args 0]] }
        new      { return [find_net [lindex $args 0]] }
        inverted { return [inverted_net [find_net [lindex $args 0]]] }
        input {
            # the net that an input of a layout cell reads now
            lassign $args name pin
            set net [[[find_inst $name] findITerm $pin] getNet]
            if {$net eq "NULL"} { error "eco: $name $pin reads no net" }
            return $net
        }
        output {
            lassign $args name pin polarity
            set inst [find_inst $name]
            if {$polarity eq "P"} { return [output_net $inst $pin] }
            set complement [$inst findITerm Q_N]
            if {$complement ne "NULL" && [$complement getNet] ne "NULL"} { return [$complement getNet] }
            return [inverted_net [output_net $inst $pin]]
        }
    }
    error "eco: unknown reference $kind $args"
}

proc eco_cell {name master} {
    add_cell $master $name
}

# New flops are scan flops like the rest; their clock and scan pins are
# joined once they have a place.
proc eco_register {name master clock} {
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_\d+$} $master -> base]} {
        error "eco: $name is a $master, which has no scan twin"
    }
    set inst [add_cell sky130_fd_sc_hd__s${base}_1 $name]
    lappend ::new_registers [list $inst $clock]
}

proc eco_output {name pin net_name} {
    set net [odb::dbNet_create $::block $net_name]
    [[find_inst $name] findITerm $pin] connect $net
}

# A gate on a changed input's present net (kind "input") is anchored at
# that input's cell, and its present-net pin is never isolated.
set anchors [dict create]
set present_inputs [dict create]
proc eco_connect {name pin args} {
    set net [eco_net {*}$args]
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
    $iterm connect $net
    lappend ::touched_nets [$net getName]
    if {[lindex $args 0] eq "input"} {
        dict set ::anchors [$inst getName] [find_inst [lindex $args 1]]
        dict set ::present_inputs "[$inst getName]/$pin" 1
    }
}

proc eco_reconnect {name pin args} {
    set net [eco_net {*}$args]
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::old_nets [$old getName]
    }
    $iterm connect $net
    lappend ::touched_nets [$net getName]
    puts "eco: [[$iterm getInst] getName] $pin now reads [$net getName]"
}

source $::env(PATCH)
puts [format "eco: %d cells and %d flops created" \
    [expr {[llength $new_cells] - [llength $new_registers]}] [llength $new_registers]]

# -------------------------------------------------------------------
# Dead logic
# -------------------------------------------------------------------

# Gates that fed only the replaced inputs are removed, back from those
# inputs until a gate still has a load.
proc has_loads {net} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

# Port buffers stay, so no port loses its single load.
proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} { return 0 }
    if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} { return 0 }
    }
    return 1
}

set removed {}
set work $old_nets
while {[llength $work] > 0} {
    set net  [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [$net isDoNotTouch] || [has_loads $net]} { continue }
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![removable $driver]} { continue }
    set inputs {}
    set busy 0
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} { continue }
        if {[$iterm isOutputSignal] && $other ne $net && [has_loads $other]} { set busy 1 }
        if {[$iterm isInputSignal]} { lappend inputs [$other getName] }
    }
    if {$busy} { continue }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    foreach iterm [$net getITerms] { $iterm disconnect }
    odb::dbNet_destroy $net
    lappend work {*}$inputs
}
set report [open $reports/eco_removed.txt w]
foreach entry $removed { puts $report $entry }
close $report
puts "eco: [llength $removed] cells removed"

# -------------------------------------------------------------------
# First places
# -------------------------------------------------------------------

# Each new cell starts at the mean place of the drivers of its inputs and
# the loads of its outputs, over a few rounds so chains of new cells
# settle between their ends; a base net weighs eco_base_pull times a net
# of the patch. The other loads of a base net that a new
# cell reads do not pull, nor do wide nets (clocks, resets, scan enable).
set placed_new [dict create]
proc pin_place {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE" && ![dict exists $::placed_new $inst]} { return {} }
    lassign [$inst getLocation] x y
    return [list $x $y]
}

for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        if {$eco_anchor && [dict exists $anchors [$inst getName]]} {
            $inst setLocation {*}[[dict get $anchors [$inst getName]] getLocation]
            dict set placed_new $inst 1
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
            if {[llength [$net getITerms]] > $eco_wide_net} { continue }
            set places {}
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} { continue }
                if {[$iterm isInputSignal] && ![$other isOutputSignal]} { continue }
                lappend places [pin_place $other]
            }
            foreach bterm [$net getBTerms] {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                lappend places [list [$box xMin] [$box yMin]]
            }
            # A base net pulls harder than a net of the patch: its cone's
            # arrival is late, while a new register's output leaves at
            # the clock edge and a chain of new cells settles anyway.
            set weight 1
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst && ![dict exists $::is_new [[$other getInst] getName]]} {
                    set weight $::eco_base_pull
                    break
                }
            }
            foreach place $places {
                if {$place eq {}} { continue }
                set sum_x [expr {$sum_x + $weight * [lindex $place 0]}]
                set sum_y [expr {$sum_y + $weight * [lindex $place 1]}]
                incr count $weight
            }
        }
        if {$count == 0} { continue }
        $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
        dict set placed_new $inst 1
    }
}
foreach inst $new_cells {
    if {![dict exists $placed_new $inst]} { error "eco: [$inst getName] has no placed neighbour" }
    $inst setPlacementStatus PLACED
}

# The gaps between neighbouring SRAMs are about 60 um wide and blocked
# on met1 to met4 on both sides, so their few tracks fill at once. A new
# cell whose first place falls in such a gap goes to the nearer open end,
# unless eco_channel is off.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$eco_channel eq {} ? 0 : round($eco_channel * $dbu)}]
set margin [expr {round(10 * $dbu)}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
proc out_of_channel {inst} {
    if {$::eco_channel eq {}} { return 0 }
    lassign [$inst getLocation] x y
    foreach box $::macros {
        if {$x < [$box xMin] - $::reach || $x > [$box xMax] + $::reach} { continue }
        if {$y < [$box yMin] || $y > [$box yMax]} { continue }
        set up   [expr {[$box yMax] + $::margin}]
        set down [expr {[$box yMin] - $::margin}]
        if {$down < [$::core yMin] || $up - $y < $y - $down} { set y $up } else { set y $down }
        $inst setLocation $x $y
        return 1
    }
    return 0
}
set pushed 0
foreach inst $new_cells { incr pushed [out_of_channel $inst] }
puts "eco: $pushed new cells moved out of the gaps between SRAMs"

# -------------------------------------------------------------------
# Taps of buffered base nets
# -------------------------------------------------------------------

# A base net that the patch reads may be the root of a buffer tree
# (resets, selects). A new cell reads it from the tree's nearest net, so
# that no root far away takes the new load. Only base buffers count: a
# copied buffer of the patch in the tree once let a new cell read its own
# output, a loop that equivalence rejected.
proc buffer_tree {net} {
    set tree [list $net]
    set queue [list $net]
    while {[llength $queue] > 0 && [llength $tree] < 400} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[dict exists $::is_new [$inst getName]]} { continue }
            if {![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} { continue }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend tree [$output getNet]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $tree
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    return {}
}

set retapped 0
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        set tree [buffer_tree $net]
        if {[llength $tree] < 2} { continue }
        set best $net
        set best_distance -1
        foreach candidate $tree {
            set place [driver_place $candidate]
            if {$place eq {}} { continue }
            set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            lappend touched_nets [$net getName] [$best getName]
            incr retapped
        }
    }
}
puts "eco: $retapped inputs moved to a nearer tap of their buffer tree"

# -------------------------------------------------------------------
# Clock leaves and scan chains of new flops
# -------------------------------------------------------------------

# The root of a clock net: a clock gate or a port, through the tree's
# buffers and inverters.
set roots [dict create]
proc clock_root {net} {
    set start $net
    set seen 0
    while {$net ne "NULL" && [incr seen] < 64} {
        if {[dict exists $::roots $net]} { return [dict get $::roots $net] }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} {
            set bterm [lindex [$net getBTerms] 0]
            set root [expr {$bterm eq "" ? "none" : "port:[$bterm getName]"}]
            break
        }
        if {[$driver findITerm GCLK] ne "NULL"} {
            set root "gate:[string map {\\ {}} [$driver getName]]"
            break
        }
        set input "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        set net $input
    }
    if {![info exists root]} { set root "none" }
    dict set ::roots $start $root
    return $root
}

# Existing scan flops by clock root
set flops_by_root [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [dict exists $is_new [$inst getName]]} { continue }
    set clock [[$inst findITerm CLK] getNet]
    dict lappend flops_by_root [clock_root $clock] $inst
}

# The chain of a flop, found back along the scan inputs to scan_in
proc chain_of {inst} {
    set seen 0
    while {[incr seen] < 20000} {
        set net [[$inst findITerm SCD] getNet]
        set bterm [lindex [$net getBTerms] 0]
        if {$bterm ne "" && [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} { return $chain }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        while {$driver ne "NULL" && [$driver findITerm SCD] eq "NULL"} {
            set input "NULL"
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
            }
            set driver "NULL"
            if {$input eq "NULL"} { break }
            set bterm [lindex [$input getBTerms] 0]
            if {$bterm ne "" && [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} { return $chain }
            foreach iterm [$input getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
        }
        if {$driver eq "NULL"} { error "eco: the chain of [$inst getName] ends nowhere" }
        set inst $driver
    }
    error "eco: the chain of [$inst getName] does not end"
}

# Sinks of a clock leaf: every pin on the net but its driver's
proc leaf_sinks {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr sinks }
    }
    return $sinks
}

# A leaf that clocks a register of eco_leaf_keep takes no new flop: the
# reset trees start at those registers, and a leaf's added load delays
# their clock and slows their output.
proc kept_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set name [[$iterm getInst] getName]
        foreach pattern $::eco_leaf_keep {
            if {[string match $pattern $name]} { return 1 }
        }
    }
    return 0
}

set chain_added [dict create]
set leaf_added [dict create]
set upsized {}
foreach entry $new_registers {
    lassign $entry inst clock
    set clock [string map {port:clk port:clk} $clock]
    if {![dict exists $flops_by_root $clock]} { error "eco: no flop on clock $clock for [$inst getName]" }
    lassign [$inst getLocation] x y
    set by_distance {}
    foreach flop [dict get $flops_by_root $clock] {
        lassign [$flop getLocation] fx fy
        lappend by_distance [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
    }

    # Same leaf as the nearest flop of its clock whose leaf has room: a
    # leaf takes at most eco_leaf_new new flops and reaches at most
    # eco_leaf_sinks pins, so that a patch's register group spreads over
    # the leaves around it instead of loading one leaf buffer past the
    # clock slew limit.
    set best "NULL"
    foreach item [lsort -integer -index 0 $by_distance] {
        set flop [lindex $item 1]
        set leaf [[$flop findITerm CLK] getNet]
        if {[kept_leaf $leaf]} { continue }
        set added [expr {[dict exists $leaf_added [$leaf getName]] ? [dict get $leaf_added [$leaf getName]] : 0}]
        if {[leaf_sinks $leaf] < $::eco_leaf_sinks && $added < $::eco_leaf_new} {
            set best $flop
            break
        }
    }
    if {$best eq "NULL"} { error "eco: no leaf of clock $clock has room for [$inst getName]" }
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    dict incr leaf_added [[[$best findITerm CLK] getNet] getName]
    [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]

    # Into the chain just ahead of that flop
    set chain [chain_of $best]
    set scan_in [$best findITerm SCD]
    set previous [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} { output_net $inst Q }
    $scan_in connect [$output getNet]
    lappend touched_nets [$previous getName] [[$output getNet] getName]
    dict incr chain_added $chain

    # The flop starts beside its clock leaf, so the new flops spread
    # over their leaves instead of piling up at the mean of their data.
    $inst setLocation {*}[$best getLocation]
    out_of_channel $inst
    puts [format "eco: %s on the leaf of %s, chain %d" [$inst getName] [$best getName] $chain]
}

dict for {leaf added} $leaf_added {
    puts [format "eco: clock leaf %s takes %d new flops, %d sinks" $leaf $added [leaf_sinks [$block findNet $leaf]]]
}

# A leaf driver that takes new flops is given the next drive strength
# where eco_leaf_upsize is set, so that its slew keeps to the limit. It
# stays in its place unless the wider cell needs the room beside it.
if {$eco_leaf_upsize} {
    dict for {leaf added} $leaf_added {
        set net [$block findNet $leaf]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {![regexp {^(sky130_fd_sc_hd__(?:clk)?(?:buf|inv))_(\d+)$} $name -> family drive]} { continue }
            set stronger [$db findMaster ${family}_[expr {2 * $drive}]]
            if {$stronger eq "NULL"} { continue }
            $inst swapMaster $stronger
            $inst setPlacementStatus PLACED
            lappend upsized $inst
            puts [format "eco: leaf driver %s from %s to %s" [$inst getName] $name [$stronger getName]]
        }
    }
}

# Chain report of the revision, from the base's
set listing [open $::env(CHAIN_REPORT) r]
set lines [split [string trim [read $listing]] "\n"]
close $listing
set listing [open $reports/scan_chains.txt w]
foreach line $lines {
    lassign $line chain clock flops first last
    if {[dict exists $chain_added $chain]} { incr flops [dict get $chain_added $chain] }
    puts $listing [format "%2d %-4s %5d %s %s" $chain $clock $flops $first $last]
}
close $listing

# -------------------------------------------------------------------
# Base nets read through a buffer of their own
# -------------------------------------------------------------------

# A base net that new cells read far from its driver would carry their
# wire on the base's own repeaters (buf_2 driving 0.1 pF, 0.9 ns in ECO 2)
# and slow the base paths through it. Such a net gets one new buffer
# beside its driver, which drives the new loads alone, so that the base
# net gains one pin and a short wire. Present nets of anchored gates,
# nets of the patch and wide nets (resets, selects: taps of their trees
# above) are left as they are.
set by_net [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        set pin_name [[$iterm getMTerm] getName]
        if {[dict exists $present_inputs "[$inst getName]/$pin_name"]} { continue }
        if {$pin_name in {CLK SCD SCE GATE}} { continue }
        if {[llength [$net getITerms]] > $eco_wide_net} { continue }
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "NULL" || [dict exists $is_new [$driver getName]]} { continue }
        dict lappend by_net [$net getName] $iterm
    }
}
set isolated 0
if {$eco_isolate_reach eq {}} { set by_net [dict create] } else {
    set reach_dbu [expr {round($eco_isolate_reach * $dbu)}]
}
dict for {name iterms} $by_net {
    set net [find_net $name]
    lassign [driver_place $net] dx dy
    set far 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $dx) + abs($y - $dy) > $reach_dbu} { set far 1 }
    }
    if {!$far} { continue }
    set buffer [add_cell $eco_isolation_master "${prefix}_isolation$isolated"]
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $block "[$buffer getName]_X"]
    [$buffer findITerm X] connect $out
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $out
    }
    $buffer setLocation $dx $dy
    $buffer setPlacementStatus PLACED
    lappend touched_nets $name [$out getName]
    incr isolated
}
puts "eco: $isolated base nets read through a buffer of their own"

# -------------------------------------------------------------------
# Legal places
# -------------------------------------------------------------------

# Every base cell is locked, so only new cells move. A base cell that
# legalization moves all the same is listed.
proc legalize_new {} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
            && $inst ni $::upsized} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    pad_masters
    set_placement_padding -instances $::new_cells -left $::eco_padding -right $::eco_padding
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
}
legalize_new

# -------------------------------------------------------------------
# Places by timing
# -------------------------------------------------------------------

# The first places weigh a cell's nets alike, whatever their slack, so a
# gate between a late base net and its register can sit far from both,
# pulled by an early input: ECO 2's read term for bit 3 of the stream
# data sat 380 um west of the read multiplexer and its register, drawn by
# an address bit with 6 ns of slack, and its path crossed that distance
# twice. Each new logic cell whose worst input misses eco_refine_slack on
# placed wires goes to the mean place of its critical connections: the
# drivers of the inputs within eco_critical_window of its worst input
# slack, and the loads of its output. Its early inputs then cross the
# distance on their slack. Registers keep the clock leaves that they
# have joined, isolation buffers stay at their drivers and anchored gates
# at their registers. The rounds let chains of new cells follow.
proc pin_slack {inst iterm} {
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} { return {} }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} { return {} }
    return $slack
}

proc critical_place {inst} {
    set slacks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        set slack [pin_slack $inst $iterm]
        if {$slack eq {}} { continue }
        lappend slacks [list $iterm $slack]
    }
    if {[llength $slacks] == 0} { return {} }
    set worst [lindex [lsort -real -index 1 $slacks] 0 1]
    if {$worst >= $::eco_refine_slack} { return {} }
    set places {}
    foreach entry $slacks {
        lassign $entry iterm slack
        if {$slack > $worst + $::eco_critical_window} { continue }
        set place [driver_place [$iterm getNet]]
        if {$place ne {}} { lappend places $place }
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > $::eco_wide_net} { continue }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [$other isInputSignal]} {
                lappend places [[$other getInst] getLocation]
            }
        }
    }
    if {[llength $places] < 2} { return {} }
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    set count [llength $places]
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $worst]
}

if {$eco_refine_slack ne {}} {
    set refined [dict create]
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set moves {}
        foreach inst $new_cells {
            if {[[$inst getMaster] isSequential]} { continue }
            if {[string match "${prefix}_isolation*" [$inst getName]]} { continue }
            if {$eco_anchor && [dict exists $anchors [$inst getName]]} { continue }
            set place [critical_place $inst]
            if {$place ne {}} { lappend moves [list $inst {*}$place] }
        }
        foreach move $moves {
            lassign $move inst x y worst
            $inst setLocation $x $y
            out_of_channel $inst
            dict set refined [$inst getName] $worst
        }
        puts "eco: timing places, round $round: [llength $moves] cells moved"
    }
    puts "eco: [dict size $refined] new cells placed by their critical connections"
    legalize_new
}

# The patch's cells come from synthesis with its wire-load guess. They are
# sized and buffered on placed wires before routing, with every base cell
# and net held, so that only the patch changes.
set held_touch {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_touch $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} { continue }
    set own 0
    foreach iterm [$net getITerms] {
        if {[dict exists $is_new [[$iterm getInst] getName]]} { set own 1; break }
    }
    if {!$own} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
estimate_parasitics -placement
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# The setup repair may not move or copy cells; a hook can hold the
# repair to that with the router's own options, and without one the
# repair only sizes and buffers.
if {[info exists ::env(HOOKS)] && [file exists $::env(HOOKS)/eco_place_repair.tcl]} {
    run_hook eco_place_repair
} else {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
}
foreach inst $held_touch { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { dict set is_new [$inst getName] 1 }
}
refresh_new_cells
legalize_new

# -------------------------------------------------------------------
# Routing
# -------------------------------------------------------------------

foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend touched_nets [[$iterm getNet] getName] }
    }
}
# Nets of base cells next to the new ones are routed again with them, so
# that the global router can move them aside and the detailed router
# finds the room that the global routes assume.
set window [expr {round($eco_ripup_window * [$block getDbUnitsPerMicron])}]
set buckets [dict create]
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    dict set buckets [expr {$x / $window}],[expr {$y / $window}] 1
}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]] || [[$inst getMaster] isBlock]} { continue }
    lassign [$inst getLocation] x y
    set bx [expr {$x / $window}]
    set by [expr {$y / $window}]
    set near 0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            if {[dict exists $buckets [expr {$bx + $dx}],[expr {$by + $dy}]]} { set near 1 }
        }
    }
    if {!$near} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= $eco_wide_net} {
            lappend touched_nets [$net getName]
        }
    }
}

set rerouted 0
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts "eco: $rerouted nets routed again"

# The router hops layers on long new nets itself; diodes are added only
# where the routed layout still breaks an antenna rule.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -or_seed $route_seed -verbose 1
set antenna_nets [check_antennas -report_file $reports/eco_antennas_routed.txt]
if {$antenna_nets > 0} {
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    repair_antennas $diode_master -ratio_margin $antenna_margin
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} { dict set is_new [$inst getName] 1 }
    }
    refresh_new_cells
    legalize_new
    detailed_route -output_drc $reports/eco_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -or_seed $route_seed -verbose 1
}

# Repair of the new paths on extracted routes, with the base cells held
# at their sizes
set held_touch {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_touch $inst
    }
}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
run_hook eco_route_post
foreach inst $held_touch { $inst setDoNotTouch 0 }
set repaired 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        dict set is_new [$inst getName] 1
        incr repaired
    }
}
refresh_new_cells
puts "eco: $repaired cells added by repair"
set violations [detailed_route_num_drvs]

filler_placement $fill_masters
global_connect
check_placement -verbose
set antenna_nets [check_antennas -report_file $reports/eco_antennas.txt]

# -------------------------------------------------------------------
# Reports
# -------------------------------------------------------------------

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name] || [[$inst getMaster] getName] in $fill_masters} { continue }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} {
        lappend moved $name
    }
}
set report [open $reports/eco_moved.txt w]
foreach name $moved { puts $report $name }
close $report

foreach inst $base_locked { $inst setPlacementStatus PLACED }

refresh_new_cells
puts [format "eco: %d cells added, %d moved, %d removed" [llength $new_cells] [llength $moved] [llength $removed]]
puts "eco: $violations violations, $antenna_nets antenna nets"

save_stage
