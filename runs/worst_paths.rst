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
commit ``b64ce84``. ``make path-report`` ran ``flow/path_report.tcl`` on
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

   === ========== =============================================== ===================================================== ================================ ================================
   No. Slack (ns) Startpoint                                      Endpoint                                              Launch unit                      Capture unit
   === ========== =============================================== ===================================================== ================================ ================================
   1   +0.167     u_media.u_scheduler.channel[2]                  u_media.u_scheduler.rel_pos[45]                       u_media.u_scheduler              u_media.u_scheduler
   2   +0.169     u_media.u_scheduler.channel[3]                  u_media.u_scheduler.rel_windex[6]                     u_media.u_scheduler              u_media.u_scheduler
   3   +0.170     u_converter.u_crossbar.lane_sample[66]          u_converter.g_lane[2].u_mac.sum_q[26]                 u_converter.u_crossbar           u_converter.g_lane[2].u_mac
   4   +0.170     u_converter.g_lane[4].u_interp.coef[13]         u_converter.g_lane[4].u_mac.carry_q[23]               u_converter.g_lane[4].u_interp   u_converter.g_lane[4].u_mac
   5   +0.170     u_media.g_stream[1].u_stream_ctl.ratio_next[3]  u_media.u_scheduler.rel_run                           u_media.g_stream[1].u_stream_ctl u_media.u_scheduler
   6   +0.171     u_media.g_stream[0].u_stream_ctl.ratio_next[3]  u_media.g_stream[0].u_stream_ctl.nco_word[12]         u_media.g_stream[0].u_stream_ctl u_media.g_stream[0].u_stream_ctl
   7   +0.171     u_media.g_stream[6].u_stream_ctl.ratio_next[17] u_media.g_stream[6].u_stream_ctl.u_packet_gate.u_cell u_media.g_stream[6].u_stream_ctl u_media.g_stream[6].u_stream_ctl
   8   +0.177     u_converter.g_lane[1].u_interp.coef[22]         u_converter.g_lane[1].u_mac.sum_q[37]                 u_converter.g_lane[1].u_interp   u_converter.g_lane[1].u_mac
   9   +0.179     u_parser.phase[1]                               u_parser.u_stream_table.match_q[13]                   u_parser                         u_parser
   10  +0.179     u_apb_bridge.u_core.acc_addr[5]                 u_regs.stage_stream_data[22]                          u_apb_bridge                     u_regs
   11  +0.180     u_converter.u_crossbar.lane_sample[31]          u_converter.g_lane[1].u_mac.carry_q[34]               u_converter.u_crossbar           u_converter.g_lane[1].u_mac
   12  +0.180     u_converter.u_crossbar.lane_sample[41]          u_converter.g_lane[1].u_mac.carry_q[33]               u_converter.u_crossbar           u_converter.g_lane[1].u_mac
   13  +0.182     u_converter.g_coef[0].u_sram.p1_rdata[5]        u_converter.g_lane[0].u_interp.delta_q[15]            u_converter.g_coef[0].u_sram     u_converter.g_lane[0].u_interp
   14  +0.183     u_media.u_scheduler.channel[3]                  u_media.u_scheduler.rel_windex[2]                     u_media.u_scheduler              u_media.u_scheduler
   15  +0.184     u_apb_bridge.u_core.acc_addr[5]                 u_regs.stage_stream_data[8]                           u_apb_bridge                     u_regs
   16  +0.185     u_parser.u_rx_buffer.read_sel[1]                u_parser.u_stream_table.match_q[7]                    u_parser                         u_parser
   17  +0.186     u_media.g_stream[0].u_stream_ctl.ratio_next[3]  u_media.g_stream[0].u_stream_ctl.fill[7]              u_media.g_stream[0].u_stream_ctl u_media.g_stream[0].u_stream_ctl
   18  +0.187     u_media.u_scheduler.channel[2]                  u_media.u_scheduler.rel_windex[1]                     u_media.u_scheduler              u_media.u_scheduler
   19  +0.188     u_parser.u_rx_buffer.read_sel[1]                u_parser.u_stream_table.match_q[2]                    u_parser                         u_parser
   20  +0.190     u_converter.u_crossbar.lane_sample[42]          u_converter.g_lane[1].u_mac.sum_q[32]                 u_converter.u_crossbar           u_converter.g_lane[1].u_mac
   === ========== =============================================== ===================================================== ================================ ================================

The endpoints fall into the classes below, worst first.

.. table:: Setup classes at ss

   ========================================================= ================================ ================================ ========= ==========
   Class                                                     Launch unit                      Capture unit                     Endpoints Worst (ns)
   ========================================================= ================================ ================================ ========= ==========
   within release scheduler                                  u_media.u_scheduler              u_media.u_scheduler              4         +0.167
   sample crossbar to MAC lane 2                             u_converter.u_crossbar           u_converter.g_lane[2].u_mac      1         +0.170
   coefficient interpolation 4 to MAC lane 4                 u_converter.g_lane[4].u_interp   u_converter.g_lane[4].u_mac      1         +0.170
   stream control 1 to release scheduler                     u_media.g_stream[1].u_stream_ctl u_media.u_scheduler              1         +0.170
   within stream control 0                                   u_media.g_stream[0].u_stream_ctl u_media.g_stream[0].u_stream_ctl 2         +0.171
   within stream control 6                                   u_media.g_stream[6].u_stream_ctl u_media.g_stream[6].u_stream_ctl 1         +0.171
   coefficient interpolation 1 to MAC lane 1                 u_converter.g_lane[1].u_interp   u_converter.g_lane[1].u_mac      1         +0.177
   within stream parser                                      u_parser                         u_parser                         3         +0.179
   APB bridge to register map                                u_apb_bridge                     u_regs                           2         +0.179
   sample crossbar to MAC lane 1                             u_converter.u_crossbar           u_converter.g_lane[1].u_mac      3         +0.180
   coefficient bank 0 capture to coefficient interpolation 0 u_converter.g_coef[0].u_sram     u_converter.g_lane[0].u_interp   1         +0.182
   ========================================================= ================================ ================================ ========= ==========

The setup class that binds at ss is within release scheduler, with the
worst endpoint at +0.167 ns (``u_media.u_scheduler.channel[2]`` to
``u_media.u_scheduler.rel_pos[45]``) and 4 of the 20 endpoints. Its path
is bound by logic depth: 14 levels of logic take 5.66 ns of the 7.95 ns
data path, 0.82 ns of it in 1 or2_1 cells, against 0.11 ns of wire and
1.26 ns of repeaters. The next classes by slack are sample crossbar to MAC
lane 2 and coefficient interpolation 4 to MAC lane 4.

3. Hold at ff
=============

The 20 worst hold endpoints, one path each, are listed below.

.. table:: Worst hold endpoints at ff

   === ========== ================ =============================================== ============ ================================
   No. Slack (ns) Startpoint       Endpoint                                        Launch unit  Capture unit
   === ========== ================ =============================================== ============ ================================
   1   +0.023     s_axis_tdata[36] u_parser.u_rx_buffer.in_data[36]                s_axis_tdata u_parser
   2   +0.028     s_axis_tdata[34] u_parser.u_rx_buffer.in_data[34]                s_axis_tdata u_parser
   3   +0.030     s_axis_tdata[38] u_parser.u_rx_buffer.in_data[38]                s_axis_tdata u_parser
   4   +0.030     s_axis_tdata[33] u_parser.u_rx_buffer.in_data[33]                s_axis_tdata u_parser
   5   +0.033     s_axis_tdata[39] u_parser.u_rx_buffer.in_data[39]                s_axis_tdata u_parser
   6   +0.033     s_axis_tdata[25] u_parser.u_rx_buffer.in_data[25]                s_axis_tdata u_parser
   7   +0.033     scan_in[2]       u_parser.u_rx_buffer.ready_q                    scan_in      u_parser
   8   +0.041     s_axis_tdata[53] u_parser.u_rx_buffer.in_data[53]                s_axis_tdata u_parser
   9   +0.042     s_axis_tdata[32] u_parser.u_rx_buffer.in_data[32]                s_axis_tdata u_parser
   10  +0.043     s_axis_tdata[59] u_parser.u_rx_buffer.in_data[59]                s_axis_tdata u_parser
   11  +0.048     s_axis_tdata[28] u_parser.u_rx_buffer.in_data[28]                s_axis_tdata u_parser
   12  +0.050     s_axis_tdata[29] u_parser.u_rx_buffer.in_data[29]                s_axis_tdata u_parser
   13  +0.050     scan_in[6]       u_media.g_stream[0].u_stream_ctl.start_time[22] scan_in      u_media.g_stream[0].u_stream_ctl
   14  +0.050     s_axis_tdata[31] u_parser.u_rx_buffer.in_data[31]                s_axis_tdata u_parser
   15  +0.057     s_axis_tdata[19] u_parser.u_rx_buffer.in_data[19]                s_axis_tdata u_parser
   16  +0.058     s_axis_tdata[48] u_parser.u_rx_buffer.in_data[48]                s_axis_tdata u_parser
   17  +0.063     s_axis_tdata[60] u_parser.u_rx_buffer.in_data[60]                s_axis_tdata u_parser
   18  +0.067     s_axis_tdata[54] u_parser.u_rx_buffer.in_data[54]                s_axis_tdata u_parser
   19  +0.068     scan_in[0]       u_parser.u_rx_buffer.in_keep[0]                 scan_in      u_parser
   20  +0.068     s_axis_tdata[21] u_parser.u_rx_buffer.in_data[21]                s_axis_tdata u_parser
   === ========== ================ =============================================== ============ ================================

The endpoints fall into the classes below, worst first.

.. table:: Hold classes at ff

   ================================================ ============ ================================ ========= ==========
   Class                                            Launch unit  Capture unit                     Endpoints Worst (ns)
   ================================================ ============ ================================ ========= ==========
   AXI4-Stream port (s_axis_tdata) to stream parser s_axis_tdata u_parser                         17        +0.023
   scan port (scan_in) to stream parser             scan_in      u_parser                         2         +0.033
   scan port (scan_in) to stream control 0          scan_in      u_media.g_stream[0].u_stream_ctl 1         +0.050
   ================================================ ============ ================================ ========= ==========

The hold class that binds at ff is AXI4-Stream port (s_axis_tdata) to
stream parser, with the worst endpoint at +0.023 ns (``s_axis_tdata[36]``
to ``u_parser.u_rx_buffer.in_data[36]``) and 17 of the 20 endpoints. Its
path is bound by the port budget: the minimum external delay of 0 ns
counts from the mean clock arrival, and the register's clock arrives 0.23
ns after it, against a data path of 0.26 ns through 2 cells. The next
classes by slack are scan port (scan_in) to stream parser and scan port
(scan_in) to stream control 0.

4. ECO cones
============

Each cone below is given as its worst path between the registers that the
ECO changes and their neighbours, setup at ss and hold at ff. The path
column is the setup path's data delay from the launching clock pin or
port. Recovery and removal checks of the resets into the same registers
are left out, and hold across the APB bridge crossing is unchecked by the
constraints.

.. table:: ECO cones

   ===== ======================================================= ========== ========= ========= ===========================================================================================
   ECO   Cone                                                    Setup (ns) Path (ns) Hold (ns) Worst setup path
   ===== ======================================================= ========== ========= ========= ===========================================================================================
   ECO 1 Lane-tree sum to output format register                 +6.160     2.131     +0.322    u_converter.u_tree.sum[48] to u_converter.u_format.overflow_valid
   ECO 1 Output format to output FIFO                            +4.386     4.099     +0.284    u_converter.u_format.out_valid to u_converter.u_out.queue_q[57]
   ECO 1 Output FIFO to ``tdm_sample``                           +1.677     3.400     +0.287    u_converter.u_out.bus_q[0] to tdm_sample[0]
   ECO 1 Overflow flag to the OVERFLOW register                  +2.031     6.054     +1.393    u_converter.u_format.overflow_valid to u_regs.overflow[20]
   ECO 2 Parser ``cm_tu`` to stream control                      +5.573     2.566     +0.550    u_parser.cm_tu to u_media.g_stream[5].u_stream_ctl.tu
   ECO 2 Into stream ``tu``, ``update_due`` and packet registers +0.435     7.528     +0.126    u_media.g_stream[6].u_stream_ctl.ratio_next[17] to u_media.g_stream[6].u_stream_ctl.pending
   ECO 2 Stream ``update_due`` to MCR                            +0.655     7.234     +0.925    u_media.g_stream[0].u_stream_ctl.update_due to u_media.u_mcr.u_multiplier.operand_a[0]
   ECO 2 MCR to integrator, NCO word and ratio registers         +1.499     6.476     +0.181    u_media.u_mcr.write_stream[0] to u_media.g_stream[0].u_stream_ctl.integrator[12]
   ECO 2 Stream status to register map                           +3.555     4.390     +0.197    u_media.g_stream[2].u_stream_ctl.pending to u_regs.stage_stream_data[6]
   ECO 2 Register map to W1C status bits                         +1.054     7.033     +0.236    u_regs.u_taps.q[0] to u_media.g_stream[0].u_stream_ctl.drained
   ECO 2 Register map to bridge response                         +5.614     2.577     +0.279    u_regs.acc_rdata[22] to u_apb_bridge.u_core.rsp_rdata[22]
   ECO 2 Bridge response to ``prdata`` register (crossing)       +7.232     1.357     unchecked u_apb_bridge.u_core.rsp_rdata[13] to u_apb_bridge.u_apb.prdata[13]
   ECO 2 ``prdata`` register to ``apb_prdata``                   +7.843     1.865     +0.283    u_apb_bridge.u_apb.prdata[31] to apb_prdata[31]
   ===== ======================================================= ========== ========= ========= ===========================================================================================

4.1 Room for the ECO 1 rounding
-------------------------------

The 24-bit increment and the saturation select of ECO 1 go between the sum
register and the format register, about 4 to 6 levels of logic. A level is
taken at the larger of two stage delays from this layout at ss: the mean
stage of the lane tree's own carry-propagate adder
(u_converter.u_tree.partial_sum[5] to u_converter.u_tree.sum[43], 22 cells
in 7.286 ns) and the median of the 41 ``mux2`` stages on the reported
paths, each with its input wire.

The estimate is set against the present path below.

.. table:: ECO 1 estimate at ss

   ========================================= ================
   Item                                      ns
   ========================================= ================
   Present data path, sum to format register 2.131
   Present levels of logic and repeaters     3 and 0
   Present setup slack                       +6.160
   Adder stage, mean on the tree adder       0.331
   Mux stage, median                         0.357
   ECO 1 logic, 4 to 6 levels                1.428 to 2.142
   Time left after ECO 1                     +4.018 to +4.732
   ========================================= ================

The new levels are counted in series with the present worst path
(``u_converter.u_tree.sum[48]`` to
``u_converter.u_format.overflow_valid``), although the saturation select
takes the place of part of the wrap check. At 6 levels the rounding fits
in the cycle of the base layout, with +4.018 ns left. This is an estimate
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
   Address                   216   0.351      u_converter.g_coef[3].u_sram.u_macro/addr1[2]  inv_1
   Write mask                48    0.001      u_converter.g_coef[1].u_sram.u_macro/wmask0[0] conb_1 (tie)
   Data in                   384   0.385      u_converter.g_coef[2].u_sram.u_macro/din0[8]   inv_1
   Chip select, write enable 36    0.371      u_converter.g_coef[2].u_sram.u_macro/web0      nand2_4
   Clock                     24    0.322      u_converter.g_ring[2].u_sram.u_macro/clk1      buf_2
   ========================= ===== ========== ============================================== ============

6. Not in this record
=====================

Recovery and removal checks of the asynchronous resets are left out of the
tables above. The worst recovery slack at ss is +0.917 ns, and the worst
removal slack at ff is +0.143 ns. Hold at ss, setup at ff and the shift
mode were not reported. The SRAM paths rest on the typical-only SRAM view,
and the binding reasons above are read from the worst path of each class
alone.
