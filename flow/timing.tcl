# ===================================================================
# timing.tcl
# Routed timing of one mode at one corner
# ===================================================================

source flow/settings/common.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set final  [file dirname $::env(IN)]
array set corner_lib [list ss $slow_lib ff $fast_lib]
array set corner_rc  {ss max ff min}

read_liberty $corner_lib($corner)
read_liberty $sram_lib
read_db $::env(IN)

# The parasitics come before the constraints, so the registers' mean
# clock arrival, which the port delays count from, is the routed one.
read_spef $final/final.$corner_rc($corner).spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# -------------------------------------------------------------------
# Reports
# -------------------------------------------------------------------

set report $::env(REPORT)
set base [file rootname $report]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end  > $base.setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end  > $base.hold.txt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $base.setup.txt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} >> $base.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.limits.txt

with_output_to_variable setup_wns { report_worst_slack -max -digits 3 }
with_output_to_variable setup_tns { report_tns -max -digits 3 }
with_output_to_variable hold_wns  { report_worst_slack -min -digits 3 }
with_output_to_variable hold_tns  { report_tns -min -digits 3 }
set figures {}
foreach text [list $setup_wns $setup_tns $hold_wns $hold_tns] { lappend figures [lindex $text end] }

set file [open $report w]
puts $file [format "timing: %-5s %-2s  setup wns %8s tns %9s  hold wns %8s tns %9s" $mode $corner {*}$figures]
close $file

set clock_report  $base.clock.txt
set clock_corners {}
source flow/clock_report.tcl
