# ===================================================================
# pins.tcl
# Ports placed by interface, edge and bit
# ===================================================================

source flow/open.tcl
source flow/settings/floorplan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# -------------------------------------------------------------------
# Ports by interface
# -------------------------------------------------------------------

# Bus bits come in ascending order, so each bus runs from bit 0 along
# the edge (west to east, or south to north).
proc ports {args} {
    set found {}
    foreach pattern $args {
        set bits {}
        foreach bterm [$::block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name]} {
                set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : 0}]
                lappend bits [list $index $name]
            }
        }
        if {![llength $bits]} { error "pins: no port matches $pattern" }
        foreach bit [lsort -integer -index 0 $bits] { lappend found [lindex $bit 1] }
    }
    return $found
}

set axis_ports  [ports s_axis_tvalid s_axis_tlast s_axis_tuser s_axis_tready s_axis_tkeep* s_axis_tdata*]
set ptp_ports   [ports ptp_time*]
set clock_ports [ports clk rst_n]
set scan_in     [ports scan_in*]
set scan_out    [ports scan_out*]
set tdm_ports   [ports tdm_frame tdm_ready tdm_valid tdm_channel* tdm_sample*]
set nco_ports   [ports nco_valid nco_stream* nco_word*]
set apb_ports   [ports pclk presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* \
                       apb_prdata* apb_pready apb_pslverr scan_en scan_mode]

# -------------------------------------------------------------------
# Spacing on each layer's tracks
# -------------------------------------------------------------------

proc track_pitch {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set pitch [expr {[$layer getPitch] / double($::dbu)}]
    expr {ceil($::pin_pitch / $pitch - 1e-6) * $pitch}
}
set pitch_ns [track_pitch $pin_layer_ns]
set pitch_ew [track_pitch $pin_layer_ew]

proc place_row {names edge start} {
    global die_width die_height pin_layer_ns pin_layer_ew pitch_ns pitch_ew
    set step [expr {$edge in {north south} ? $pitch_ns : $pitch_ew}]
    set layer [expr {$edge in {north south} ? $pin_layer_ns : $pin_layer_ew}]
    set at $start
    foreach name $names {
        switch $edge {
            north { set location [list $at $die_height] }
            south { set location [list $at 0] }
            west  { set location [list 0 $at] }
            east  { set location [list $die_width $at] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $step}]
    }
    return $at
}

proc centred {names centre step} {
    expr {$centre - 0.5 * ([llength $names] - 1) * $step}
}

# -------------------------------------------------------------------
# Macro rows
# -------------------------------------------------------------------

# The west and east groups sit beside the band that their logic fills.
set south_top    0
set north_bottom $die_height
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$y0 < 0.5 * $die_height} {
        set south_top [expr {max($south_top, $y1)}]
    } else {
        set north_bottom [expr {min($north_bottom, $y0)}]
    }
}

# -------------------------------------------------------------------
# North edge
# -------------------------------------------------------------------

set next [place_row $axis_ports north $axis_start]
place_row $scan_in north [expr {$next + 40.0}]
place_row $clock_ports north [centred $clock_ports [expr {0.5 * $die_width}] $pitch_ns]
place_row $ptp_ports north [expr {$ptp_start_share * $die_width}]

# -------------------------------------------------------------------
# South edge
# -------------------------------------------------------------------

set tdm_start [centred $tdm_ports [expr {0.5 * $die_width}] $pitch_ns]
place_row $tdm_ports south $tdm_start
place_row $scan_out south [expr {$tdm_start - 40.0 - [llength $scan_out] * $pitch_ns}]

# -------------------------------------------------------------------
# West and east edges
# -------------------------------------------------------------------

place_row $apb_ports west [centred $apb_ports [expr {0.5 * ($south_top + $north_bottom)}] $pitch_ew]
place_row $nco_ports east [centred $nco_ports [expr {0.5 * ($north_bottom + $die_height)}] $pitch_ew]

# -------------------------------------------------------------------
# Port registers
# -------------------------------------------------------------------

# The registers that sample or drive an interface's pins, directly or
# through one buffer, are held in a band beside the pin group, so the
# port budgets are spent on the outside wire alone.
proc single_input {inst} {
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
    }
    expr {$inputs == 1}
}

proc port_registers {names} {
    set found {}
    foreach name $names {
        set net [[$::block findBTerm $name] getNet]
        if {$net eq "NULL"} { continue }
        set nets [list $net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isSequential] && [single_input $inst]} {
                foreach other [$inst getITerms] {
                    if {[$other getNet] ne "NULL" && [$other getNet] ne $net} { lappend nets [$other getNet] }
                }
            }
        }
        foreach each $nets {
            foreach iterm [$each getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] in {D Q Q_N}} {
                    dict set found [$inst getName] $inst
                }
            }
        }
    }
    dict values $found
}

set core [$block getCoreArea]
foreach {interface names edge} [list axis $axis_ports north ptp $ptp_ports north tdm $tdm_ports south \
                                     nco $nco_ports east apb $apb_ports west] {
    set xs {}
    set ys {}
    foreach name $names {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    set reach [expr {round($port_reach * $dbu)}]
    set depth [expr {round($port_depth * $dbu)}]
    set x0 [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - $reach)}]
    set x1 [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + $reach)}]
    set y0 [expr {max([$core yMin], [tcl::mathfunc::min {*}$ys] - $reach)}]
    set y1 [expr {min([$core yMax], [tcl::mathfunc::max {*}$ys] + $reach)}]
    switch $edge {
        north { set y0 [expr {[$core yMax] - $depth}]; set y1 [$core yMax] }
        south { set y0 [$core yMin]; set y1 [expr {[$core yMin] + $depth}] }
        west  { set x0 [$core xMin]; set x1 [expr {[$core xMin] + $depth}] }
        east  { set x0 [expr {[$core xMax] - $depth}]; set x1 [$core xMax] }
    }
    set region [odb::dbRegion_create $block ports_$interface]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region ports_$interface]
    set registers [port_registers $names]
    foreach inst $registers { $group addInst $inst }
    puts [format "pins: %-5s registers %4d held in %8.1f %8.1f %8.1f %8.1f" $interface [llength $registers] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

save_stage
