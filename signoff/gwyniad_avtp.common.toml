# ===================================================================
# gwyniad_avtp.common.toml
# Sign-off settings shared by the three revisions
# ===================================================================

patience = 3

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

# Behavioural model without the kit model's per-access printing. The
# LEF is the flow's run-time copy, whose input pins carry a gate area
# (0.06 um2) so that antenna rules protect them.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "$build/gwyniad_avtp/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# The macro's Liberty limits address and mask slew to 0.04 ns. No cell of
# the kit meets that on the switching address pins, which the constraints
# hold to 1.5 ns and the flow to 0.5 ns. The mask pins are tied high and
# meet it, so they keep the macro's limit.
[[timing.macro_pin]]
name   = ["u_converter.g_*.u_sram.u_macro/addr0*", "u_converter.g_*.u_sram.u_macro/addr1*"]
reason = "the SRAM view limits address slew to 0.04 ns, which no cell of the kit meets on a switching net"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# APB bridge: the request toggle enters clk, the acknowledge toggle and
# the core-reset flag enter pclk, each through a two-stage gw_sync.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.u_apb.req_toggle", "u_apb_bridge.u_core.ack_toggle",
          "u_apb_bridge.u_core.u_core_sync.q"]
reason = "request and acknowledge toggles and the core-reset flag of the APB bridge"

# The request words are held from the toggle until the acknowledge, and
# the response words from the acknowledge until the next request.
[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.u_apb.req_write", "u_apb_bridge.u_apb.req_addr", "u_apb_bridge.u_apb.req_wdata",
          "u_apb_bridge.u_core.rsp_rdata", "u_apb_bridge.u_core.rsp_error"]
reason = "held request and response words, taken when the synchronized toggles differ or agree"

# Resets are asserted asynchronously and released through gw_reset_sync
# in each domain. In shift mode scan_mode hands them to the flops.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous resets with a two-stage reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers; the tester holds both resets still while it shifts"

# ------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ptp_time[32]", "ptp_time[33]", "ptp_time[34]", "ptp_time[35]", "ptp_time[36]", "ptp_time[37]", "ptp_time[38]", "ptp_time[39]",
          "ptp_time[40]", "ptp_time[41]", "ptp_time[42]", "ptp_time[43]", "ptp_time[44]", "ptp_time[45]", "ptp_time[46]", "ptp_time[47]",
          "ptp_time[48]", "ptp_time[49]", "ptp_time[50]", "ptp_time[51]", "ptp_time[52]", "ptp_time[53]", "ptp_time[54]", "ptp_time[55]",
          "ptp_time[56]", "ptp_time[57]", "ptp_time[58]", "ptp_time[59]", "ptp_time[60]", "ptp_time[61]", "ptp_time[62]", "ptp_time[63]"]
reason = "timestamps are compared modulo 2^32, so the upper half of the gPTP time is unread"
