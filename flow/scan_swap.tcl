# ===================================================================
# scan_swap.tcl
# Every flop replaced by its scan twin
# ===================================================================

source flow/open.tcl
source flow/settings/floorplan.tcl

set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [$block findNet $scan_enable]
if {$enable eq "NULL"} { error "scan_swap: no net on port $scan_enable" }

# -------------------------------------------------------------------
# Swap
# -------------------------------------------------------------------

# A twin has two pins more, so each flop is rebuilt under its own name,
# in its own region group, with its nets moved across. The scan data pin
# is tied to the flop's own output until the chains are stitched after
# global placement, so no input is left open.
set swapped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_\d+)$} $master -> base]} { continue }
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} { error "scan_swap: $master has no scan twin" }

    set name  [$inst getName]
    set group [$inst getGroup]
    set scan  [odb::dbInst_create $block $twin "${name}.scan_twin"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    if {$group ne "NULL"} { $group addInst $scan }

    set output [$scan findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { set output [$scan findITerm Q_N] }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { error "scan_swap: $name drives nothing" }
    [$scan findITerm SCE] connect $enable
    [$scan findITerm SCD] connect [$output getNet]
    dict incr swapped $master
}
global_connect

dict for {master count} $swapped { puts [format "scan_swap: %6d %s" $count $master] }
puts [format "scan_swap: %6d flops in all" [tcl::mathop::+ {*}[dict values $swapped]]]

save_stage
