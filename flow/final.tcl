# ===================================================================
# final.tcl
# Final database, DEF, netlist and parasitics
# ===================================================================

source flow/open_corners.tcl
source flow/settings/route.tcl

set final [file dirname $::env(OUT)]

# -------------------------------------------------------------------
# Database, DEF and netlist
# -------------------------------------------------------------------

# Extraction drops the router's patches, so the views are written first.
save_stage
write_verilog -remove_cells [concat $fill_masters $tap_master] $final/final.v

# Layout views that the GDS merge reads, one name and full path a line.
# KLayout takes a relative LEF path from the DEF's folder, where the
# run-time SRAM LEF is not: the SRAMs then became empty dummy cells in the
# GDS with only a warning, and sign-off's LVS found them missing.
set views [open $final/final.views w]
foreach {name path} [list tech_lef $tech_lef cell_lef $cell_lef sram_lef $sram_lef \
                          cell_gds $cell_gds sram_gds $sram_gds layer_tech $platform_dir/sky130hd.lyt] {
    puts $views "$name [file normalize $path]"
}
close $views

# -------------------------------------------------------------------
# Parasitics
# -------------------------------------------------------------------

foreach {rules file} [list $rc_max final.max.spef $rc_min final.min.spef] {
    extract_parasitics -ext_model_file $rules
    write_spef $final/$file
}

set block [ord::get_db_block]
puts [format "final: %d instances, %d nets" [llength [$block getInsts]] [llength [$block getNets]]]
