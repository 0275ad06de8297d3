# ===================================================================
# gwyniad_avtp_eco2.toml
# Sign-off configuration of ECO 2, timestamp-uncertain hold
# ===================================================================

include = ["signoff/gwyniad_avtp.limits.toml", "signoff/gwyniad_avtp.common.toml"]
design  = "$build/gwyniad_avtp_eco2/design.json"

# The build folder, for a run on another engineer's build (-D build=PATH)
[vars]
build = "build"

# The patched RTL is synthesized on its own and merged into the routed
# base layout, so files.synth is the patched RTL's netlist.
[files]
synth = "$build/gwyniad_avtp_eco2/synth/netlist.v"
def   = "$build/gwyniad_avtp_eco2/final/final.def"
gds   = "$build/gwyniad_avtp_eco2/final/final.gds"

# ------------------------------------------------------------------
# Start layout
# ------------------------------------------------------------------

# The revision starts from the routed base layout. Pins, pin order,
# outline and the places of the base cells are kept, but for the four
# clock leaf drivers that the stage upsizes and moves.
[frozen]
start  = "$build/gwyniad_avtp/final/final.def"
keep   = ["pins", "pin_order", "outline", "placement"]
except = ["clkbuf_leaf_0__000852_", "clkbuf_leaf_2__000853_", "clkbuf_leaf_46_clock_spine_3_3_1_clk",
          "clkbuf_leaf_57_clock_spine_3_3_1_clk"]
reason = "leaf drivers of the clock tree that take new flops get the next drive strength, and four of them move up to 6 um to fit"

# ------------------------------------------------------------------
# Patch size
# ------------------------------------------------------------------

# Base cells are locked while the new cells are legalized, but for the
# upsized leaf drivers. The bound is the specification's on the cells
# that an ECO adds or moves, and a resized or removed base cell counts as
# well.
[[goal]]
figure = "cells_changed"
value  = "cells_added + cells_moved + cells_resized + cells_removed"
max    = 300
