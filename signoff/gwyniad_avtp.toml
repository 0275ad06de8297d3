# ===================================================================
# gwyniad_avtp.toml
# Sign-off configuration of the base design
# ===================================================================

include  = "signoff/gwyniad_avtp.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/gwyniad_avtp/synth/netlist.v"
def   = "build/gwyniad_avtp/final/final.def"
gds   = "build/gwyniad_avtp/final/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Behavioural model without the kit model's per-access printing
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# The macro's Liberty limits address and mask slew to 0.04 ns, which no
# cell of the kit meets; the constraints hold these pins to 1.5 ns.
[[timing.macro_pin]]
name   = ["u_converter.g_*.u_sram.u_macro/addr0*", "u_converter.g_*.u_sram.u_macro/addr1*",
          "u_converter.g_*.u_sram.u_macro/wmask0*"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, which no cell meets"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
