# ===================================================================
# open_corners.tcl
# Loads a stage behind the tree at the slow and fast corners
# ===================================================================

source flow/settings/common.tcl

define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib

# The port budgets count from the registers' mean clock arrival once
# the tree is built, so behind the tree the constraints are read with
# that flag set. The tree stage clears it before it opens the design.
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 1 }
read_db $::env(IN)
read_sdc $flow_sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# scan_en is left free so that repair sees the shift paths too. Its
# paths have no input delay, so they stay untimed for setup.
set free_ports {scan_en}
foreach port $free_ports { unset_case_analysis [get_ports $port] }

# -------------------------------------------------------------------
# Stage helpers
# -------------------------------------------------------------------

proc save_stage {} {
    write_db  $::env(OUT).odb
    write_def $::env(OUT).def
}

proc run_hook {name} {
    if {![info exists ::env(HOOKS)]} { return }
    set file $::env(HOOKS)/$name.tcl
    if {[file exists $file]} { uplevel #0 [list source $file] }
}

proc stage_reports {} {
    set reports [file dirname $::env(OUT)]/reports
    file mkdir $reports
    return $reports
}
