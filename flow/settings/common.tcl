# ===================================================================
# common.tcl
# Platform files and cell choices for every stage
# ===================================================================

# -------------------------------------------------------------------
# Platform
# -------------------------------------------------------------------

set platform_dir  $::env(FLOW_HOME)/platforms/sky130hd
set pdk_cells     $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set pdk_srams     $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# The cell LEF and the SRAM views are run-time copies. The cell LEF lists
# the contacts that the kit's omits. The SRAM LEF gives each input pin a
# gate area, which the kit's lacks, so antenna repair protects them. The
# SRAM Liberty holds every input pin to 0.5 ns in place of the 0.04 ns
# limit on its address and mask pins, which no cell can meet.
set tech_lef      $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef      $::env(DESIGN_BUILD)/kit/sky130_fd_sc_hd_merged.lef
set sram_master   sky130_sram_2kbyte_1rw1r_32x512_8

set sram_lef      $::env(DESIGN_BUILD)/kit/$sram_master.lef
set slow_lib      $pdk_cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib      $pdk_cells/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_lib      $::env(DESIGN_BUILD)/kit/${sram_master}_TT_1p8V_25C.lib
set sram_gds      $pdk_srams/gds/$sram_master.gds
set cell_gds      $pdk_cells/gds/sky130_fd_sc_hd.gds

set site          unithd
set tap_master    sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master    sky130_fd_sc_hd__conb_1
set fill_masters  {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2
                   sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# -------------------------------------------------------------------
# Cells kept out of repair
# -------------------------------------------------------------------

set dont_use {
    sky130_fd_sc_hd__probe_p_*  sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*   sky130_fd_sc_hd__edfxtp_*
    sky130_fd_sc_hd__edfxbp_*   sky130_fd_sc_hd__sedfxtp_*
    sky130_fd_sc_hd__sedfxbp_*
}

# -------------------------------------------------------------------
# Constraints and layers
# -------------------------------------------------------------------

set flow_sdc      constraints/func.sdc
set signal_layers met1-met4
set clock_layers  met3-met4
set supply_layer  met5
