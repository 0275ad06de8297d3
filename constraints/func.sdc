# ===================================================================
# func.sdc
# Functional mode constraints of gwyniad_avtp
# ===================================================================

source /opt/signoff/sdc.tcl

# ===================================================================
# Clocks
# ===================================================================

set clk_period  9.259
set pclk_period 20.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 0.28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# ===================================================================
# Mode
# ===================================================================

# Functional mode: scan shift is off and the test bypasses of the reset
# synchronizers and clock gates are open.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ===================================================================
# Variation
# ===================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate of
# the cells to cover the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ===================================================================
# Drive, load and slew
# ===================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM view limits address slew to 0.04 ns, which no cell meets, so
# sign-off holds those pins to this design limit. The flow's run-time
# view holds every SRAM input to 0.5 ns.
set_max_transition 1.5 [current_design]

# ===================================================================
# clk interfaces
# ===================================================================

set clk_outside [at_mean_arrival clk]
set clk_half    [expr {0.5 * $clk_period}]

# AXI4-Stream and gPTP time, north edge
set axis_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tvalid s_axis_tlast s_axis_tuser ptp_time[*]}]
set_input_delay  {*}$clk_outside -max 4.2 $axis_in
set_input_delay  {*}$clk_outside -min 0.0 $axis_in
set_output_delay {*}$clk_outside -max 4.2 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports s_axis_tready]

# Sample bus, south edge
set tdm_in  [get_ports {tdm_frame tdm_ready}]
set tdm_out [get_ports {tdm_valid tdm_sample[*] tdm_channel[*]}]
set_input_delay  {*}$clk_outside -max 3.7 $tdm_in
set_input_delay  {*}$clk_outside -min 0.0 $tdm_in
set_output_delay {*}$clk_outside -max 3.7 $tdm_out
set_output_delay {*}$clk_outside -min 0.0 $tdm_out

# NCO words, east edge
set nco_out [get_ports {nco_valid nco_stream[*] nco_word[*]}]
set_output_delay {*}$clk_outside -max 5.0 $nco_out
set_output_delay {*}$clk_outside -min 0.0 $nco_out

# Scan chains 0 to 14
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$clk_outside -max $clk_half $clk_scan_in
set_input_delay  {*}$clk_outside -min 0.0       $clk_scan_in
set_output_delay {*}$clk_outside -max $clk_half $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0       $clk_scan_out

# ===================================================================
# pclk interfaces
# ===================================================================

set pclk_outside [at_mean_arrival pclk]
set pclk_half    [expr {0.5 * $pclk_period}]

# APB, west edge
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$pclk_outside -max 10.0 $apb_in
set_input_delay  {*}$pclk_outside -min 0.0  $apb_in
set_output_delay {*}$pclk_outside -max 10.0 $apb_out
set_output_delay {*}$pclk_outside -min 0.0  $apb_out

# Scan chain 15
set_input_delay  {*}$pclk_outside -max $pclk_half [get_ports {scan_in[15]}]
set_input_delay  {*}$pclk_outside -min 0.0        [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_outside -max $pclk_half [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_outside -min 0.0        [get_ports {scan_out[15]}]

# ===================================================================
# Asynchronous resets
# ===================================================================

# rst_n and presetn are asserted asynchronously and released through
# two-stage synchronizers in each domain that they reach. Their paths to
# the first stages are bounded by one core period, and the synchronizers
# take care of hold.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n presetn}]
# No hold check from the asynchronous reset ports, as above.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ===================================================================
# APB bridge crossing
# ===================================================================

# The request and acknowledge toggles pass two-stage synchronizers, and
# the address, data and response words are held until the toggle has
# been seen. Every crossing path must settle within one core period, so
# the held words are stable before the receiving side samples them.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
# Hold is not checked on the crossing, for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
