# ===================================================================
# shift.sdc
# Scan shift mode constraints of gwyniad_avtp
# ===================================================================

source /opt/signoff/sdc.tcl

# ===================================================================
# Clocks
# ===================================================================

# The tester's shift clock reaches both clock ports.
set shift_period 40.0

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]

set_clock_uncertainty -setup 0.28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# ===================================================================
# Mode
# ===================================================================

# Shift mode: every scan flop takes its scan input, the reset
# synchronizers pass the reset ports straight through and the clock
# gates are held open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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
set half_period [expr {0.5 * $shift_period}]

set clk_in  [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tvalid s_axis_tlast s_axis_tuser
                        ptp_time[*] tdm_frame tdm_ready}]
set clk_out [get_ports {s_axis_tready tdm_valid tdm_sample[*] tdm_channel[*]
                        nco_valid nco_stream[*] nco_word[*]}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_in  [get_ports "scan_in\[$chain\]"]
    lappend clk_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$clk_outside -max $half_period $clk_in
set_input_delay  {*}$clk_outside -min 0.0          $clk_in
set_output_delay {*}$clk_outside -max $half_period $clk_out
set_output_delay {*}$clk_outside -min 0.0          $clk_out

# ===================================================================
# pclk interfaces
# ===================================================================

set pclk_outside [at_mean_arrival pclk]

set pclk_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set pclk_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay  {*}$pclk_outside -max $half_period $pclk_in
set_input_delay  {*}$pclk_outside -min 0.0          $pclk_in
set_output_delay {*}$pclk_outside -max $half_period $pclk_out
set_output_delay {*}$pclk_outside -min 0.0          $pclk_out

# ===================================================================
# Asynchronous resets
# ===================================================================

# With scan_mode set the reset ports reach every flop directly. The
# tester holds them still while it shifts, so their paths are bounded
# by half the shift period.
set_max_delay -ignore_clock_latency $half_period -from [get_ports {rst_n presetn}]
# No hold check from the asynchronous reset ports, as above.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ===================================================================
# APB bridge crossing
# ===================================================================

# Chain 15 holds the pclk flops and chains 0 to 14 the clk flops, so no
# shift path crosses. The functional crossing keeps a bound of half the
# shift period, as its data are not captured while scan_en is 1.
set_max_delay -ignore_clock_latency $half_period -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $half_period -from [get_clocks clk] -to [get_clocks pclk]
# Hold is not checked on the crossing, for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
