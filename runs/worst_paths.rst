.. ===================================================================
.. worst_paths.rst
.. Worst paths by unit class, from scripts/path_classes.py
.. ===================================================================

=====================================
Run record: worst paths by unit class
=====================================

1. Layout
=========

The paths below come from the final layout
``build/gwyniad_avtp/final/final.odb`` of ``gwyniad_avtp``, built from
commit ``41b8537``. ``make path-report`` ran ``flow/path_report.tcl`` on
it in the func mode, once at ss with the maximum-RC SPEF for setup and
once at ff with the minimum-RC SPEF for hold, and
``scripts/path_classes.py`` wrote this record from the two reports. Every
figure here is from that run.

A unit is the instance prefix of a register (the second level inside the
converter and the media block, the first elsewhere), an SRAM instance or a
port. A class is the pair of launching and capturing units. Names are
given without the register type that synthesis appends (such as
``$_DFFE_PP0P_``).

2. Setup at ss
==============

The 20 worst setup endpoints, one path each, are listed below.

.. table:: Worst setup endpoints at ss

   === ========== ============================================== ===================================================== ================================ ================================
   No. Slack (ns) Startpoint                                     Endpoint                                              Launch unit                      Capture unit
   === ========== ============================================== ===================================================== ================================ ================================
   1   +0.163     u_media.g_stream[1].u_stream_ctl.position[2]   u_media.g_stream[1].u_stream_ctl.u_packet_gate.u_cell u_media.g_stream[1].u_stream_ctl u_media.g_stream[1].u_stream_ctl
   2   +0.169     u_converter.g_lane[6].u_interp.coef[15]        u_converter.g_lane[6].u_mac.sum_q[29]                 u_converter.g_lane[6].u_interp   u_converter.g_lane[6].u_mac
   3   +0.170     u_media.u_scheduler.channel[3]                 u_media.u_scheduler.rel_pos[33]                       u_media.u_scheduler              u_media.u_scheduler
   4   +0.171     u_media.g_stream[0].u_stream_ctl.ratio_next[1] u_media.g_stream[0].u_stream_ctl.u_packet_gate.u_cell u_media.g_stream[0].u_stream_ctl u_media.g_stream[0].u_stream_ctl
   5   +0.174     u_apb_bridge.u_core.acc_addr[3]                u_regs.stage_stream_data[20]                          u_apb_bridge                     u_regs
   6   +0.176     u_media.u_mcr.stream[1]                        u_media.u_mcr.u_multiplier.operand_a[2]               u_media.u_mcr                    u_media.u_mcr
   7   +0.177     u_media.u_mcr.u_multiplier.operand_b[19]       u_media.u_mcr.u_multiplier.partial_2[38]              u_media.u_mcr                    u_media.u_mcr
   8   +0.177     u_media.g_stream[1].u_stream_ctl.position[2]   u_media.g_stream[1].u_stream_ctl.fill[5]              u_media.g_stream[1].u_stream_ctl u_media.g_stream[1].u_stream_ctl
   9   +0.179     u_media.g_stream[1].u_stream_ctl.position[2]   u_media.g_stream[1].u_stream_ctl.fill[6]              u_media.g_stream[1].u_stream_ctl u_media.g_stream[1].u_stream_ctl
   10  +0.181     u_converter.g_lane[1].u_interp.frac_q[1]       u_converter.g_lane[1].u_interp.coef[17]               u_converter.g_lane[1].u_interp   u_converter.g_lane[1].u_interp
   11  +0.181     u_parser.beat_index[0]                         u_parser.u_stream_table.match_q[11]                   u_parser                         u_parser
   12  +0.182     u_converter.g_lane[2].u_interp.frac_q[0]       u_converter.g_lane[2].u_interp.coef[21]               u_converter.g_lane[2].u_interp   u_converter.g_lane[2].u_interp
   13  +0.184     u_converter.g_lane[4].u_interp.frac_q[1]       u_converter.g_lane[4].u_interp.coef[15]               u_converter.g_lane[4].u_interp   u_converter.g_lane[4].u_interp
   14  +0.185     u_apb_bridge.u_core.acc_addr[5]                u_regs.stage_stream_data[3]                           u_apb_bridge                     u_regs
   15  +0.185     u_converter.u_crossbar.lane_sample[75]         u_converter.g_lane[3].u_mac.sum_q[12]                 u_converter.u_crossbar           u_converter.g_lane[3].u_mac
   16  +0.186     u_media.u_mcr.u_multiplier.operand_b[10]       u_media.u_mcr.u_multiplier.partial_1[38]              u_media.u_mcr                    u_media.u_mcr
   17  +0.193     u_converter.u_crossbar.lane_sample[12]         u_converter.g_lane[0].u_mac.sum_q[31]                 u_converter.u_crossbar           u_converter.g_lane[0].u_mac
   18  +0.193     u_media.g_stream[0].u_stream_ctl.ratio_next[1] u_media.g_stream[0].u_stream_ctl.fill[4]              u_media.g_stream[0].u_stream_ctl u_media.g_stream[0].u_stream_ctl
   19  +0.196     u_media.u_scheduler.channel[3]                 u_media.u_scheduler.rel_pos[27]                       u_media.u_scheduler              u_media.u_scheduler
   20  +0.197     u_media.u_scheduler.channel[0]                 u_media.u_scheduler.rel_windex[5]                     u_media.u_scheduler              u_media.u_scheduler
   === ========== ============================================== ===================================================== ================================ ================================

The endpoints fall into the classes below, worst first.

.. table:: Setup classes at ss

   ========================================= ================================ ================================ ========= ==========
   Class                                     Launch unit                      Capture unit                     Endpoints Worst (ns)
   ========================================= ================================ ================================ ========= ==========
   within stream control 1                   u_media.g_stream[1].u_stream_ctl u_media.g_stream[1].u_stream_ctl 3         +0.163
   coefficient interpolation 6 to MAC lane 6 u_converter.g_lane[6].u_interp   u_converter.g_lane[6].u_mac      1         +0.169
   within release scheduler                  u_media.u_scheduler              u_media.u_scheduler              3         +0.170
   within stream control 0                   u_media.g_stream[0].u_stream_ctl u_media.g_stream[0].u_stream_ctl 2         +0.171
   APB bridge to register map                u_apb_bridge                     u_regs                           2         +0.174
   within MCR                                u_media.u_mcr                    u_media.u_mcr                    3         +0.176
   within coefficient interpolation 1        u_converter.g_lane[1].u_interp   u_converter.g_lane[1].u_interp   1         +0.181
   within stream parser                      u_parser                         u_parser                         1         +0.181
   within coefficient interpolation 2        u_converter.g_lane[2].u_interp   u_converter.g_lane[2].u_interp   1         +0.182
   within coefficient interpolation 4        u_converter.g_lane[4].u_interp   u_converter.g_lane[4].u_interp   1         +0.184
   sample crossbar to MAC lane 3             u_converter.u_crossbar           u_converter.g_lane[3].u_mac      1         +0.185
   sample crossbar to MAC lane 0             u_converter.u_crossbar           u_converter.g_lane[0].u_mac      1         +0.193
   ========================================= ================================ ================================ ========= ==========

The setup class that binds at ss is within stream control 1, with the
worst endpoint at +0.163 ns
(``u_media.g_stream[1].u_stream_ctl.position[2]`` to
``u_media.g_stream[1].u_stream_ctl.u_packet_gate.u_cell``) and 3 of the 20
endpoints. Its path is bound by logic depth: 25 levels of logic take 4.12
ns of the 6.70 ns data path, 1.23 ns of it in 9 nand2_4 cells, against
0.13 ns of wire and 1.57 ns of repeaters. The capture clock also arrives
2.04 ns before the launch clock, 0.35 ns of it returned as reconvergence
pessimism. The next classes by slack are coefficient interpolation 6 to
MAC lane 6 and within release scheduler.

3. Hold at ff
=============

The 20 worst hold endpoints, one path each, are listed below.

.. table:: Worst hold endpoints at ff

   === ========== ================ ================================ ============ ============
   No. Slack (ns) Startpoint       Endpoint                         Launch unit  Capture unit
   === ========== ================ ================================ ============ ============
   1   +0.046     s_axis_tdata[23] u_parser.u_rx_buffer.in_data[23] s_axis_tdata u_parser
   2   +0.051     s_axis_tdata[50] u_parser.u_rx_buffer.in_data[50] s_axis_tdata u_parser
   3   +0.052     s_axis_tdata[16] u_parser.u_rx_buffer.in_data[16] s_axis_tdata u_parser
   4   +0.052     s_axis_tdata[58] u_parser.u_rx_buffer.in_data[58] s_axis_tdata u_parser
   5   +0.053     s_axis_tdata[27] u_parser.u_rx_buffer.in_data[27] s_axis_tdata u_parser
   6   +0.054     s_axis_tdata[45] u_parser.u_rx_buffer.in_data[45] s_axis_tdata u_parser
   7   +0.061     s_axis_tdata[60] u_parser.u_rx_buffer.in_data[60] s_axis_tdata u_parser
   8   +0.062     s_axis_tdata[56] u_parser.u_rx_buffer.in_data[56] s_axis_tdata u_parser
   9   +0.063     s_axis_tdata[15] u_parser.u_rx_buffer.in_data[15] s_axis_tdata u_parser
   10  +0.065     s_axis_tkeep[6]  u_parser.u_rx_buffer.in_keep[6]  s_axis_tkeep u_parser
   11  +0.065     s_axis_tdata[18] u_parser.u_rx_buffer.in_data[18] s_axis_tdata u_parser
   12  +0.066     scan_in[3]       u_parser.frame_bytes[1]          scan_in      u_parser
   13  +0.066     s_axis_tkeep[1]  u_parser.u_rx_buffer.in_keep[1]  s_axis_tkeep u_parser
   14  +0.066     s_axis_tdata[30] u_parser.u_rx_buffer.in_data[30] s_axis_tdata u_parser
   15  +0.068     s_axis_tdata[11] u_parser.u_rx_buffer.in_data[11] s_axis_tdata u_parser
   16  +0.069     s_axis_tdata[49] u_parser.u_rx_buffer.in_data[49] s_axis_tdata u_parser
   17  +0.070     scan_in[1]       u_parser.u_rx_buffer.in_keep[6]  scan_in      u_parser
   18  +0.070     s_axis_tdata[12] u_parser.u_rx_buffer.in_data[12] s_axis_tdata u_parser
   19  +0.070     s_axis_tdata[13] u_parser.u_rx_buffer.in_data[13] s_axis_tdata u_parser
   20  +0.070     s_axis_tdata[29] u_parser.u_rx_buffer.in_data[29] s_axis_tdata u_parser
   === ========== ================ ================================ ============ ============

The endpoints fall into the classes below, worst first.

.. table:: Hold classes at ff

   ================================================ ============ ============ ========= ==========
   Class                                            Launch unit  Capture unit Endpoints Worst (ns)
   ================================================ ============ ============ ========= ==========
   AXI4-Stream port (s_axis_tdata) to stream parser s_axis_tdata u_parser     16        +0.046
   AXI4-Stream port (s_axis_tkeep) to stream parser s_axis_tkeep u_parser     2         +0.065
   scan port (scan_in) to stream parser             scan_in      u_parser     2         +0.066
   ================================================ ============ ============ ========= ==========

The hold class that binds at ff is AXI4-Stream port (s_axis_tdata) to
stream parser, with the worst endpoint at +0.046 ns (``s_axis_tdata[23]``
to ``u_parser.u_rx_buffer.in_data[23]``) and 16 of the 20 endpoints. Its
path is bound by the port budget: the minimum external delay of 0 ns
counts from the mean clock arrival, and the register's clock arrives 0.20
ns after it, against a data path of 0.26 ns through 2 cells. The next
classes by slack are AXI4-Stream port (s_axis_tkeep) to stream parser and
scan port (scan_in) to stream parser.

4. ECO cones
============

Each cone below is given as its worst path between the registers that the
ECO changes and their neighbours, setup at ss and hold at ff. The path
column is the setup path's data delay from the launching clock pin or
port. Recovery and removal checks of the resets into the same registers
are left out, and hold across the APB bridge crossing is unchecked by the
constraints.

.. table:: ECO cones

   ===== ======================================================= ========== ========= ========= =============================================================================================
   ECO   Cone                                                    Setup (ns) Path (ns) Hold (ns) Worst setup path
   ===== ======================================================= ========== ========= ========= =============================================================================================
   ECO 1 Lane-tree sum to output format register                 +4.278     3.917     +0.337    u_converter.u_tree.sum[48] to u_converter.u_format.overflow_valid
   ECO 1 Output format to output FIFO                            +4.028     3.940     +0.388    u_converter.u_format.out_valid to u_converter.u_out.bus_q[8]
   ECO 1 Output FIFO to ``tdm_sample``                           +2.338     2.753     +0.251    u_converter.u_out.bus_q[13] to tdm_sample[13]
   ECO 1 Overflow flag to the OVERFLOW register                  +3.530     4.734     +1.070    u_converter.u_format.overflow_valid to u_regs.overflow[4]
   ECO 2 Parser ``cm_tu`` to stream control                      +4.865     3.192     +0.706    u_parser.cm_tu to u_media.g_stream[4].u_stream_ctl.tu
   ECO 2 Into stream ``tu``, ``update_due`` and packet registers +0.451     7.582     +0.095    u_media.g_stream[2].u_stream_ctl.ratio_next[1] to u_media.g_stream[2].u_stream_ctl.update_due
   ECO 2 Stream ``update_due`` to MCR                            +0.475     7.704     +0.753    u_media.g_stream[1].u_stream_ctl.update_due to u_media.u_mcr.u_multiplier.operand_a[2]
   ECO 2 MCR to integrator, NCO word and ratio registers         +1.644     6.505     +0.204    u_media.u_mcr.write_stream[1] to u_media.g_stream[1].u_stream_ctl.nco_word[26]
   ECO 2 Stream status to register map                           +2.837     5.305     +0.216    u_media.g_stream[7].u_stream_ctl.pending to u_regs.stage_stream_data[6]
   ECO 2 Register map to W1C status bits                         +1.466     6.672     +0.282    u_regs.u_taps.q[0] to u_media.g_stream[2].u_stream_ctl.drained
   ECO 2 Register map to bridge response                         +4.135     4.073     +0.346    u_regs.acc_done to u_apb_bridge.u_core.rsp_rdata[1]
   ECO 2 Bridge response to ``prdata`` register (crossing)       +7.253     1.337     unchecked u_apb_bridge.u_core.rsp_rdata[21] to u_apb_bridge.u_apb.prdata[21]
   ECO 2 ``prdata`` register to ``apb_prdata``                   +7.762     1.946     +0.295    u_apb_bridge.u_apb.prdata[19] to apb_prdata[19]
   ===== ======================================================= ========== ========= ========= =============================================================================================

4.1 Room for the ECO 1 rounding
-------------------------------

The 24-bit increment and the saturation select of ECO 1 go between the sum
register and the format register, about 4 to 6 levels of logic. A level is
taken at the larger of two stage delays from this layout at ss: the mean
stage of the lane tree's own carry-propagate adder
(u_converter.u_tree.partial_sum[9] to u_converter.u_tree.sum[31], 18 cells
in 7.171 ns) and the median of the 21 ``mux2`` stages on the reported
paths, each with its input wire.

The estimate is set against the present path below.

.. table:: ECO 1 estimate at ss

   ========================================= ================
   Item                                      ns
   ========================================= ================
   Present data path, sum to format register 3.917
   Present levels of logic and repeaters     4 and 2
   Present setup slack                       +4.278
   Adder stage, mean on the tree adder       0.398
   Mux stage, median                         0.396
   ECO 1 logic, 4 to 6 levels                1.594 to 2.390
   Time left after ECO 1                     +1.888 to +2.684
   ========================================= ================

The new levels are counted in series with the present worst path
(``u_converter.u_tree.sum[48]`` to
``u_converter.u_format.overflow_valid``), although the saturation select
takes the place of part of the wrap check. At 6 levels the rounding fits
in the cycle of the base layout, with +1.888 ns left. This is an estimate
from stage delays, not a synthesized or routed result.

5. SRAM input slews at ss
=========================

The worst slew at each class of SRAM input pin, over all twelve macros, is
given below with the cell that drives it. The kit's SRAM view limits the
address and mask pins to 0.04 ns, which no cell meets, so the run-time
view drops that limit and the SDC's design limit holds every pin.

.. table:: SRAM input slews at ss

   ========================= ===== ========== ============================================== ============
   Pins                      Count Worst (ns) Pin                                            Driver
   ========================= ===== ========== ============================================== ============
   Address                   216   1.368      u_converter.g_coef[0].u_sram.u_macro/addr1[2]  inv_4
   Write mask                48    0.001      u_converter.g_coef[1].u_sram.u_macro/wmask0[0] conb_1 (tie)
   Data in                   384   1.262      u_converter.g_coef[3].u_sram.u_macro/din0[22]  inv_4
   Chip select, write enable 36    1.092      u_converter.g_ring[4].u_sram.u_macro/csb1      clkinv_4
   Clock                     24    0.265      u_converter.g_coef[1].u_sram.u_macro/clk0      clkbuf_4
   ========================= ===== ========== ============================================== ============

6. Not in this record
=====================

Recovery and removal checks of the asynchronous resets are left out of the
tables above. The worst recovery slack at ss is +0.165 ns, and the worst
removal slack at ff is +0.136 ns. Hold at ss, setup at ff and the shift
mode were not reported. The SRAM paths rest on the typical-only SRAM view,
and the binding reasons above are read from the worst path of each class
alone.
