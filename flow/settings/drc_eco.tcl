# ===================================================================
# drc_eco.tcl
# Cell moves that clear the last rule markers of the routed layout
# ===================================================================

# Each entry names a cell, the cell that it abuts on its west side, and
# how many sites it moves east. The stage stops if the two no longer
# abut in one row, or if the sites are taken, so a move that a new
# layout has made stale is never applied blindly.
#
# npc.2 at (743.44, 139.82) in sign-off run 5: the nitride poly cut of
# o21ai_0 remap20369 (0.855 to 1.705 um) and of and2_0 remap20368 (0.745
# to 1.9 um) join with steps of 0.11 and 0.195 um, under the 0.27 um
# that npc.2 asks. One free site between them leaves 0.46 um.
set drc_moves {
    remap20368 remap20369 1
}
