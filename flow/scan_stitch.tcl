# ===================================================================
# scan_stitch.tcl
# Scan chains stitched by placement, one clock each
# ===================================================================

source flow/open.tcl
source flow/settings/floorplan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -------------------------------------------------------------------
# Scan flops by clock
# -------------------------------------------------------------------

proc scan_flops {clock} {
    set found {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] ne "NULL"} { lappend found $inst }
    }
    return $found
}
set pclk_flops [scan_flops pclk]
set clk_flops  [scan_flops clk]

set all_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr all_flops }
}
if {[llength $pclk_flops] + [llength $clk_flops] != $all_flops} {
    error "scan_stitch: [llength $clk_flops] clk and [llength $pclk_flops] pclk flops of $all_flops"
}

# -------------------------------------------------------------------
# Chain order
# -------------------------------------------------------------------

# A chain runs through bands of the die from north to south, turning at
# the end of each band, so neighbours in the chain are neighbours on the
# die. The last flop is never a synchronizer's first stage.
proc snake {flops} {
    set band [expr {round($::scan_band * $::dbu)}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {-($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
    set last [expr {[llength $ordered] - 1}]
    while {$last > 0 && [regexp $::sync_first_stage [string map {\\ {}} [[lindex $ordered $last] getName]]]} {
        set ordered [lreplace $ordered $last-1 $last [lindex $ordered $last] [lindex $ordered $last-1]]
        incr last -1
    }
    return $ordered
}

# The clk flops are cut into strips of equal count along the die, one
# strip a chain, so the clk chains differ by one flop at most.
set clk_chains [expr {$scan_chains - 1}]
set by_x [lmap entry [lsort -integer -index 0 [lmap inst $clk_flops {
    list [lindex [$inst getLocation] 0] $inst
}]] { lindex $entry 1 }]
set chains {}
set count [llength $by_x]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * $count / $clk_chains}]
    set last  [expr {($chain + 1) * $count / $clk_chains - 1}]
    dict set chains $chain [snake [lrange $by_x $first $last]]
}
dict set chains $scan_pclk_chain [snake $pclk_flops]

# -------------------------------------------------------------------
# Stitching
# -------------------------------------------------------------------

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc flop_output {inst} {
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    error "scan_stitch: [$inst getName] drives nothing"
}

# Cells left without a load once a scan output moves: the tie cell and
# any buffer that synthesis put between it and the pin.
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] \
            { expr {[$iterm isOutputSignal] ? "" : $iterm} }] ""]
        if {[llength $loads] > 0} { return }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        odb::dbNet_destroy $net
        if {$driver eq ""} { return }
        set input "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        set net $input
    }
}

# Each scan output is the last flop of its chain, gated by scan_mode, so
# it reads 0 in functional mode as the interface requires.
set gate_master   [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set scan_mode_net [port_net scan_mode]
set reports [file dirname $::env(OUT)]/reports
file mkdir $reports
set listing [open $reports/scan_chains.txt w]
dict for {chain flops} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        set scan_in [$inst findITerm SCD]
        $scan_in disconnect
        $scan_in connect $previous
        set previous [flop_output $inst]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    if {$old ne "NULL"} { remove_unloaded $old }

    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode_net
    [$gate findITerm X] connect $gated

    # Every switching port is driven by a buffer of its own
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gated
    set port_net_new [odb::dbNet_create $block "scan_out_port_$chain"]
    [$buffer findITerm X] connect $port_net_new
    $out connect $port_net_new

    set pin_box [lindex [$out getBPins] 0]
    set box [$pin_box getBBox]
    foreach cell [list $gate $buffer] {
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
    }

    set clock [expr {$chain == $scan_pclk_chain ? "pclk" : "clk"}]
    puts $listing [format "%2d %-4s %5d %s %s" $chain $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts [format "scan_stitch: chain %2d on %-4s %5d flops" $chain $clock [llength $flops]]
}
close $listing

# -------------------------------------------------------------------
# Repair
# -------------------------------------------------------------------

# The first and last flops of a chain reach pins up to the die's length
# away, so the new nets are buffered before legalization.
source flow/settings/place.tcl
estimate_parasitics -placement
foreach port $case_ports { unset_case_analysis [get_ports $port] }
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
foreach port $case_ports { set_case_analysis 0 [get_ports $port] }

save_stage
