# ===================================================================
# gwyniad_avtp_eco1.toml
# Sign-off configuration of ECO 1, output rounding
# ===================================================================

include = ["signoff/gwyniad_avtp.limits.toml", "signoff/gwyniad_avtp.common.toml"]
design  = "$build/gwyniad_avtp_eco1/design.json"

# The build folder, for a run on another engineer's build (-D build=PATH)
[vars]
build = "build"

# The patched RTL is synthesized on its own and merged into the routed
# base layout, so files.synth is the patched RTL's netlist.
[files]
synth = "$build/gwyniad_avtp_eco1/synth/netlist.v"
def   = "$build/gwyniad_avtp_eco1/final/final.def"
gds   = "$build/gwyniad_avtp_eco1/final/final.gds"

# ------------------------------------------------------------------
# Start layout
# ------------------------------------------------------------------

# The revision starts from the routed base layout. Pins, pin order,
# outline and the places of the base cells are kept.
[frozen]
start  = "$build/gwyniad_avtp/final/final.def"
keep   = ["pins", "pin_order", "outline", "placement"]

# ------------------------------------------------------------------
# Patch size
# ------------------------------------------------------------------

# Base cells are locked while the new cells are legalized, so no cell
# moves. The bound is the specification's on the cells that an ECO adds
# or moves, and a resized or removed base cell counts as well.
[[goal]]
figure = "cells_changed"
value  = "cells_added + cells_moved + cells_resized + cells_removed"
max    = 300
