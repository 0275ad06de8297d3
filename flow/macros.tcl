# ===================================================================
# macros.tcl
# Ring and coefficient banks placed in their rows
# ===================================================================

source flow/open.tcl
source flow/settings/floorplan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# -------------------------------------------------------------------
# Banks by query
# -------------------------------------------------------------------

set ring_banks {}
set coef_banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} { continue }
    set name [$inst getName]
    if {[regexp $ring_pattern $name -> index]} {
        lappend ring_banks [list $index $inst]
    } elseif {[regexp $coef_pattern $name -> index]} {
        lappend coef_banks [list $index $inst]
    } else {
        error "macros: $name is neither a ring nor a coefficient bank"
    }
}
if {[llength $ring_banks] != $ring_count || [llength $coef_banks] != $coef_count} {
    error "macros: found [llength $ring_banks] ring and [llength $coef_banks] coefficient banks"
}
set ring_banks [lsort -integer -index 0 $ring_banks]
set coef_banks [lsort -integer -index 0 $coef_banks]

# -------------------------------------------------------------------
# Placement helpers
# -------------------------------------------------------------------

# Macros go on whole sites and rows of the core, which also keeps them
# on the manufacturing grid.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc snap {value origin step} {
    expr {$origin + round(double($value - $origin) / $step) * $step}
}

proc place_bank {inst x y orient} {
    global dbu core_x0 core_y0 site_width row_height
    set x [snap [expr {round($x * $dbu)}] [expr {round($core_x0 * $dbu)}] $site_width]
    set y [snap [expr {round($y * $dbu)}] [expr {round($core_y0 * $dbu)}] $row_height]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-50s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] $orient \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set sram [[ord::get_db] findMaster $sram_master]
set sram_width  [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

# -------------------------------------------------------------------
# North row: ring banks standing
# -------------------------------------------------------------------

# Turned by 270 degrees, a bank has its port 0 control at the north end
# and its port 1 control at the south end, toward the converter.
set ring_width [expr {$ring_count * $sram_height + ($ring_count - 1) * $macro_gap}]
set ring_x0    [expr {($core_x0 + $core_x1 - $ring_width) / 2}]
set ring_y0    [expr {$core_y1 - $north_channel - $sram_width}]
foreach entry $ring_banks {
    lassign $entry index inst
    place_bank $inst [expr {$ring_x0 + $index * ($sram_height + $macro_gap)}] $ring_y0 $ring_orient
}

# -------------------------------------------------------------------
# South row: coefficient banks flat
# -------------------------------------------------------------------

# Mirrored about x, a bank has port 0 facing north toward its lanes and
# port 1 facing the south channel.
set coef_width [expr {$coef_count * $sram_width + ($coef_count - 1) * $macro_gap}]
set coef_x0    [expr {($core_x0 + $core_x1 - $coef_width) / 2}]
set coef_y0    [expr {$core_y0 + $south_channel}]
foreach entry $coef_banks {
    lassign $entry index inst
    place_bank $inst [expr {$coef_x0 + $index * ($sram_width + $macro_gap)}] $coef_y0 $coef_orient
}

# -------------------------------------------------------------------
# Halos and channel mouths
# -------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
foreach entry [concat $ring_banks $coef_banks] {
    set inst [lindex $entry 1]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Logic is kept out of both ends of each gap between banks, so global
# routes can enter; the capture registers stay in the middle of the gap.
set depth [expr {round($mouth_depth * $dbu)}]
proc block_mouths {banks depth} {
    global block
    for {set i 1} {$i < [llength $banks]} {incr i} {
        set left  [[lindex $banks [expr {$i - 1}] 1] getBBox]
        set right [[lindex $banks $i 1] getBBox]
        foreach {y0 y1} [list [$left yMin] [expr {[$left yMin] + $depth}] \
                              [expr {[$left yMax] - $depth}] [$left yMax]] {
            set blockage [odb::dbBlockage_create $block [$left xMax] $y0 [$right xMin] $y1]
            $blockage setSoft
        }
    }
}
block_mouths $ring_banks $depth
block_mouths $coef_banks $depth

save_stage
