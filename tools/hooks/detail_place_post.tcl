# ===================================================================
# detail_place_post.tcl
# Unrepaired late paths by unit, logic against wire
# ===================================================================

# report_failing_paths splits each register's worst late path into
# logic, buffers and wire. The lines are summed by unit, the first two
# levels of the register's name.
report_failing_paths -format tsv -slack_max 0.0 -file $reports/unrepaired_failing.tsv

set file  [open $reports/unrepaired_failing.tsv]
set lines [split [string trim [read $file]] \n]
close $file
set columns [split [lindex $lines 0] \t]
set units {}
foreach line [lrange $lines 1 end] {
    set fields [dict create]
    foreach name $columns value [split $line \t] { dict set fields $name $value }
    set parts [split [regsub -all {\[\d+\]} [dict get $fields register] {[]}] .]
    set unit [join [lrange $parts 0 [expr {[llength $parts] > 2 ? 1 : 0}]] .]
    set slack [expr {[dict get $fields slack] / 1000.0}]
    if {![dict exists $units $unit]} {
        dict set units $unit [dict create ends 0 worst 0.0 tns 0.0 logic 0.0 wire 0.0 distance 0.0]
    }
    dict with units $unit {
        incr ends
        set tns [expr {$tns + $slack}]
        if {$slack < $worst} {
            set worst    $slack
            set logic    [expr {[dict get $fields logic] / 1000.0}]
            set wire     [expr {([dict get $fields wire] + [dict get $fields buffer]) / 1000.0}]
            set distance [expr {[dict get $fields distance] / 1000.0}]
        }
    }
}

set summary [open $reports/unrepaired_by_unit.txt w]
puts $summary [format "%-36s %6s %8s %9s %8s %8s %9s" unit ends "wns ns" "tns ns" "logic" "wire" "reach mm"]
foreach {unit figures} [lsort -stride 2 -real -index {1 3} $units] {
    dict with figures {
        puts $summary [format "%-36s %6d %8.3f %9.3f %8.2f %8.2f %9.2f" $unit $ends $worst $tns $logic $wire $distance]
    }
}
close $summary
