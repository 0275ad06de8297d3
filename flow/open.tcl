# ===================================================================
# open.tcl
# Loads a stage's database, libraries and constraints
# ===================================================================

source flow/settings/common.tcl

read_liberty $slow_lib
read_liberty $sram_lib

if {[info exists ::env(IN)]} {
    read_db $::env(IN)
    read_sdc $flow_sdc
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use
}

# -------------------------------------------------------------------
# Stage helpers
# -------------------------------------------------------------------

# Each stage leaves a database and a DEF, so a later stage can start
# from either and sign-off can read the DEF.
proc save_stage {} {
    write_db  $::env(OUT).odb
    write_def $::env(OUT).def
}

# Optional tool hooks, kept with the tool set-up, run at global level.
proc run_hook {name} {
    if {![info exists ::env(HOOKS)]} { return }
    set file $::env(HOOKS)/$name.tcl
    if {[file exists $file]} { uplevel #0 [list source $file] }
}
