# ===================================================================
# sram_slew.tcl
# Worst routed slew into each SRAM pin class at ss
# ===================================================================

source flow/settings/common.tcl

set limit  $::env(LIMIT)
set spef   $::env(SPEF)
set report $::env(REPORT)
foreach file [list $::env(IN) $spef] {
    if {![file exists $file]} { error "sram_slew: no file $file" }
}

read_liberty $slow_lib
read_liberty $sram_lib
read_db $::env(IN)
read_spef $spef
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# -------------------------------------------------------------------
# Parasitics of every SRAM net
# -------------------------------------------------------------------

# A SPEF of another layout leaves nets without parasitics, whose slew
# is then that of a bare pin, so such a layout is refused.
set macros [get_cells -quiet -filter "ref_name == $sram_master" *]
if {![llength $macros]} { error "sram_slew: no $sram_master in $::env(IN)" }
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    set word [string trim $line]
    if {$word ne "" && ![string match "Found *" $word]} { dict set unannotated $word 1 }
}
set bare {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { continue }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {[dict exists $unannotated [get_full_name $driver]]} { lappend bare [get_full_name $net] }
        }
    }
}
set bare [lsort -unique $bare]

# -------------------------------------------------------------------
# Worst pin of each class
# -------------------------------------------------------------------

set classes {
    address  {addr0* addr1*}
    mask     {wmask0*}
    data     {din0*}
    control  {csb0 csb1 web0}
    clock    {clk0 clk1}
}
set counts {address 18 mask 4 data 32 control 3 clock 2}

set lines {}
set over_total 0
set problems {}
foreach {class patterns} $classes {
    set worst 0.0
    set worst_pin ""
    set count 0
    set over 0
    foreach macro $macros {
        foreach pattern $patterns {
            foreach pin [get_pins -quiet [get_full_name $macro]/$pattern] {
                incr count
                set slew [get_property $pin slew_max]
                if {$slew > $limit} { incr over }
                if {$slew >= $worst} {
                    set worst $slew
                    set worst_pin [get_full_name $pin]
                }
            }
        }
    }
    set expected [expr {[dict get $counts $class] * [llength $macros]}]
    if {$count != $expected} { lappend problems "$class has $count pins, not $expected" }
    incr over_total $over
    lappend lines [format "%-8s %5d %8.3f %5d  %s" $class $count $worst $over $worst_pin]
}

# -------------------------------------------------------------------
# Table and verdict
# -------------------------------------------------------------------

if {[llength $bare]} {
    lappend problems "[llength $bare] SRAM nets without parasitics, first [lindex $bare 0]"
}
if {$over_total} { lappend problems "$over_total SRAM input pins above $limit ns" }
if {[llength $problems]} {
    set verdict "sram_slew: FAIL [join $problems {; }]"
} else {
    set verdict "sram_slew: PASS, [llength $macros] SRAMs, every input pin within $limit ns"
}

set file [open $report w]
puts $file "# scripts/sram_slew.tcl: $::env(IN), $spef, [file tail $slow_lib], limit $limit ns"
puts $file [format "%-8s %5s %8s %5s  %s" class pins "worst ns" over pin]
foreach line $lines { puts $file $line }
puts $file $verdict
close $file
puts $verdict
if {[llength $problems]} { exit 1 }
