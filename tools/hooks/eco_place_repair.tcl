# ===================================================================
# eco_place_repair.tcl
# Setup repair of the patch's paths on placed wires
# ===================================================================

# The base cells are locked and held by the ECO stage. The repair sizes
# and buffers the patch only: it moves no cell, copies no gate, rebuilds
# no logic, does not place the design again and leaves the clock tree as
# it is. Cells that it moved lost the padding of their legalization, and
# ECO 2 then routed with violations that the router could not clear.
# The repair's price of area against period, where the stage's settings
# give one (flow/settings/eco.tcl, eco_repair_area_weight). The setting stays
# in the design for the repair on extracted routes.
if {$eco_repair_area_weight ne {}} {
    set_opt_config -area_per_period $eco_repair_area_weight
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning \
    -skip_cell_moves -skip_placing_again -skip_last_gasp -skip_remap
