.. ===================================================================
.. integration.rst
.. Integration notes for the Gwyniad-AVTP listener
.. ===================================================================

================================
Gwyniad-AVTP integration notes
================================

1. Design
=========

Gwyniad-AVTP is the AVTP audio listener of the SoC. It receives AAF
frames from the TSN bridge, recovers each stream's media clock against
the bridge's gPTP time, converts up to 32 channels to the output rate and
hands the samples to the TDM serializer. Each stream's NCO word goes to
the audio clock generator, and software controls the block over APB.

The block is one flat level, ``gwyniad_avtp``, with a die of 4,848.40 x
1,632.00 um and a core of 4,828.16 x 1,610.24 um, inset by 10.12 um on
the west and east and by 10.88 um on the north and south. The outline was
fixed at RTL freeze and is derived in the interface specification,
section 13. It sits in the channel between the TSN bridge to the north
and the audio serial ports to the south, with the clock generator to the
east and the APB interconnect to the west. Its ports and registers are
defined in the interface specification, and the external delays that the
SoC must meet at its ports are in the design plan, section 5.4. The
block ships in three revisions with the same ports, pins and outline
(section 13).

2. Clock generator and NCO words
================================

The clock generator's reference is ``clk``. Each stream's word ``V`` is
its media sample rate relative to ``clk``, scaled by ``2^32`` and by
``2^NCO_SHIFT``, so a generator that runs from ``clk`` produces
``2^NCO_SHIFT`` times the media rate. The generator must take ``clk``
itself as its reference, because a generator on another source gives a
media clock that is off by the difference between the two.

A new word is marked by a one-cycle ``nco_valid`` with ``nco_stream``, so
the generator keeps eight words. Words come when a stream is aligned and
after each loop update, all within ``32 x G`` cycles of an accepted tick
(interface specification, section 8.4).

``V`` must stay below ``2^32``, so ``2^NCO_SHIFT`` times the media rate
must stay below 108 MHz. ``NCO_SHIFT`` is therefore at most 11 for
48 kHz streams and at most 10 for 96 kHz streams. The nominal words at
``NCO_SHIFT`` = 8 are given below.

.. table:: Nominal NCO words at ``NCO_SHIFT`` = 8

   ============ ================ ===============
   Media rate   NCO_NOMINAL      Generator clock
   ============ ================ ===============
   48 kHz       488,671,835      12.288 MHz
   96 kHz       977,343,669      24.576 MHz
   ============ ================ ===============

The converter ratio does not feed back into the word. It follows from
``V`` and the measured output frame period ``M`` as ``R = V x M``
(interface specification, section 8.1), so the generator may also clock
the serializer. ``tdm_frame`` must reach the block as a one-cycle pulse
synchronous to ``clk``, so a serializer on the generated clock must
synchronize it into ``clk`` before the port.

3. Talker presentation offset
=============================

The ring holds 128 samples of each channel, and the filter reads each
sample close to its presentation time. With ``PRES_OFFSET`` set to
``TAPS/2``, a frame must therefore arrive between ``TAPS/2 + 1`` and
``128 - TAPS/2 - P + 1`` input sample periods before the presentation
time of its first sample, where ``P`` is the number of samples per
channel in the frame. This is the talker's presentation-offset rule. A
frame that arrives earlier is dropped and counted in RX_EARLY. A frame
that arrives later misses the newest taps, and the stream's UNDERRUN bit
may be set.

The windows for the usual rates and frame sizes are given below.

.. table:: Arrival windows before the presentation time

   ====== ===== ===== ================ =========================
   Rate   TAPS  P     Sample periods   Window
   ====== ===== ===== ================ =========================
   48 kHz 64    6     33 to 91         687.5 to 1,895.8 us
   48 kHz 64    12    33 to 85         687.5 to 1,770.8 us
   48 kHz 128   6     65 to 59         none
   48 kHz 128   12    65 to 53         none
   96 kHz 64    6     33 to 91         343.8 to 947.9 us
   96 kHz 64    12    33 to 85         343.8 to 885.4 us
   96 kHz 128   6     65 to 59         none
   96 kHz 128   12    65 to 53         none
   ====== ===== ===== ================ =========================

The window is ``128 - TAPS - P`` sample periods wide, so it is empty
when ``TAPS`` is above ``128 - P``. At ``TAPS`` = 128, the reset value,
no frame fits, and software must set ``TAPS`` to at most 120 for ``P`` =
6 and at most 112 for ``P`` = 12.

A class A offset of 2 ms does not fit 128 samples at 96 kHz, where it is
192 sample periods. At 48 kHz it is 96 sample periods, which fits only
with ``TAPS`` of 48 or less at ``P`` = 6. Talkers that feed this block
must use an offset inside the window of their stream.

4. Software sequences
=====================

4.1 Start-up
------------

After power-up the block is brought up in this order.

#. Hold ``rst_n`` and ``presetn`` low for at least 60 ns, then release
   them.
#. Read ID until it returns 0x47574156 without ``apb_pslverr``. An access
   that starts within 100 ns of the release of ``rst_n`` may be refused.
#. With CONV_EN at 0, write the 2,048 words of the filter prototype to
   0x2000 to 0x3FFC. The SRAMs are not reset, so the window holds no
   defined data until it has been loaded.
#. Write TAPS, PRES_OFFSET (``TAPS/2``), LOOP_KP, LOOP_KI, NCO_SHIFT and
   TDM_NOMINAL (the output frame period in ``clk`` cycles x 1024, which is
   1,152,000 for 96 kHz frames and 2,304,000 for 48 kHz).
#. For each stream, write NCO_NOMINAL and STREAM_CFG with EN at 0. Write
   each stream ID to TABLE_ID_LO and TABLE_ID_HI, then TABLE_CMD with the
   entry, the stream, the valid bit and bit 31.
#. Write CH_STREAM0 to CH_STREAM3 and then CH_ENABLE. Every enabled
   channel must name the stream whose BASE and COUNT cover it, because a
   channel reads the ring words that its stream writes.
#. Set CONV_EN, then EN of each stream.

4.2 Streams
-----------

A stream whose EN is set waits for a frame with ``tv`` = 1, aligns at the
next accepted tick and runs from the tick after. Its channels give zeros
until then, and the state field of STREAM_STATUS reads 3 once it runs. A
stream whose talker stops drains back to WAIT by itself (DRAINED is set)
and aligns again on its next frame with ``tv`` = 1. Clearing EN stops a
stream at once.

4.3 Channels
------------

A channel can be enabled while its stream runs. Write its CH_STREAM field
first and then set its CH_ENABLE bit. From the next accepted tick it
reads with its stream's position and plays the samples already in the
ring.

4.4 Coefficient load
--------------------

The converter reads both ports of the coefficient SRAMs in every cycle of
a release slot, so a coefficient access is refused with ``apb_pslverr``
while CONV_EN or BUSY is 1. A new prototype is loaded in this order.

#. Clear CONV_EN.
#. Read STATUS until BUSY is 0.
#. Write the words of the prototype to 0x2000 to 0x3FFC.
#. Set CONV_EN.
#. Clear and set EN of each running stream.

No tick is accepted while CONV_EN is 0, so the stream positions stand
still during the load, and the last step aligns each stream again. The
output bus carries no samples during the load.

5. Resets
=========

The two resets are asserted asynchronously and released through two-stage
synchronizers inside the block. The SoC's reset controller can therefore
assert and release them at any time relative to either clock. Their
effects are defined in the interface specification, section 3. The
controller must meet the rules below.

.. table:: Reset rules

   =========== ==================== ==========================================
   Reset       Domains it reaches   Minimum low time
   =========== ==================== ==========================================
   ``rst_n``   ``clk`` and ``pclk`` Three ``pclk`` cycles, 60 ns at 50 MHz
   ``presetn`` ``pclk`` and ``clk`` Three ``pclk`` cycles, 60 ns at 50 MHz
   =========== ==================== ==========================================

Both clocks must run while a reset is low, because the other domain's
synchronizer must see the asserting edge within the minimum time. Each
reset may be asserted alone, and both may be low together, with no order
at release. In shift mode the reset ports reach every flop directly, so
both resets must be held high while the tester shifts.

6. Pins
=======

Every interface sits on the edge that faces its neighbour. The signal
pins lie on met2 (0.14 um wide) on the north and south edges and on met3
(0.30 um wide) on the east and west edges. Within a group they are spaced
2.76 um apart on met2 and 2.72 um apart on met3. The bits of a bus are in
ascending order from west to east and from south to north.

The groups are listed below in the order in which they follow each other
along each edge. The offsets are those of the pin centres from the west
end of the north and south edges and from the south end of the east and
west edges. They are taken from the pin order files of the base layout
(section 8.5), which the pin order check holds every revision to.

.. table:: Pin groups along each edge

   ===== ================= ======= ====================
   Edge  Pins              Bits    Centre offset (um)
   ===== ================= ======= ====================
   North ``s_axis_tvalid``         119.83
   North ``s_axis_tlast``          122.59
   North ``s_axis_tuser``          125.35
   North ``s_axis_tready``         128.11
   North ``s_axis_tkeep``  0 to 7  130.87 to 150.19
   North ``s_axis_tdata``  0 to 63 152.95 to 326.83
   North ``scan_in``       0 to 15 369.61 to 411.01
   North ``clk``                   2,423.05
   North ``rst_n``                 2,425.81
   North ``ptp_time``      0 to 63 4,315.03 to 4,488.91
   South ``scan_out``      0 to 15 2,297.47 to 2,338.87
   South ``tdm_frame``             2,381.65
   South ``tdm_ready``             2,384.41
   South ``tdm_valid``             2,387.17
   South ``tdm_channel``   0 to 4  2,389.93 to 2,400.97
   South ``tdm_sample``    0 to 23 2,403.73 to 2,467.21
   East  ``nco_valid``             1,197.14
   East  ``nco_stream``    0 to 2  1,199.86 to 1,205.30
   East  ``nco_word``      0 to 31 1,208.02 to 1,292.34
   West  ``pclk``                  547.06
   West  ``presetn``               549.78
   West  ``apb_psel``              552.50
   West  ``apb_penable``           555.22
   West  ``apb_pwrite``            557.94
   West  ``apb_paddr``     0 to 15 560.66 to 601.46
   West  ``apb_pwdata``    0 to 31 604.18 to 688.50
   West  ``apb_prdata``    0 to 31 691.22 to 775.54
   West  ``apb_pready``            778.26
   West  ``apb_pslverr``           780.98
   West  ``scan_en``               783.70
   West  ``scan_mode``             786.42
   ===== ================= ======= ====================

The block has 331 signal pins, 158 on the north edge, 48 on the south, 36
on the east and 89 on the west. The bridge should place its AXI4-Stream
ports over the west end of the north edge and its gPTP time near the east
end, and the serializer its sample bus over the centre of the south edge.
``scan_in`` lies just east of the AXI4-Stream group, ``scan_out`` just
west of the sample bus, and ``scan_en`` and ``scan_mode`` at the north
end of the APB group.

7. Supply and keep-outs
=======================

7.1 Supply pins
---------------

The block's supply pins are its met5 straps, nets ``VDD`` and ``VSS`` in
the abstract. They run from west to east across the core, and their
number, width and extent are given in section 8.2. The straps alternate
between the nets at half the pitch, and one extra pair lies over the
south ends of the ring banks, whose met4 supply bars run parallel to
met5. The positions of the straps are given below as the lower edge of
each, in die coordinates.

.. table:: met5 supply straps

   ====== ============== =========== ======================= ====================
   Net    Regular straps Pitch (um)  Lower edges, y (um)     Extra strap, y (um)
   ====== ============== =========== ======================= ====================
   VSS    59             27.2        23.53 to 1,601.13       858.23
   VDD    59             27.2        37.13 to 1,614.73       861.63
   ====== ============== =========== ======================= ====================

The SoC's met5 grid must overlap and join every strap with met5 of the
same net, either by continuing its own straps across the block on the
same tracks or by laying straps over the block's. A grid of the same
pitch lines up when the block is placed with its straps on the SoC's
tracks. The block has no supply pins on any other layer, and its cells
reach the straps through its own met1 rails and met4 straps.

7.2 Static IR drop
------------------

The block's own static IR drop, measured from the met5 pins at the
workload's power, is 0.055% of the supply on ``VDD`` and 0.037% on
``VSS`` (sign-off run 7, run record "Closure, RTL freeze and sign-off",
section 6). It is an estimate, because the SRAM power rests on the
typical-only view (section 12), and it holds when every strap is joined.
The limit is 3% on each rail. The drop of the SoC's grid up to the met5
pins adds to the block's own and must fit in what remains of the limit.

7.3 Routing over the block
--------------------------

The block routes its signals on met1 to met4 only, and these layers are
fully used inside the core. The abstract obstructs li1 and met1 to met4
over the whole outline. The SoC must place no cells and route no wires on
these layers inside it. The signal pins are reached from outside the
outline on their own layer.

The SoC may route signals over the block on met5 only, from west to east
in the gaps between the straps, at the kit's met5 spacing from them. The
gaps are 12.0 um wide between regular straps and 3.5 um wide on either
side of the extra pair, and the 1.8 um between the two straps of the
pair takes no wire. Because the block's parasitics were extracted with
nothing above met4 but its own straps, a SoC wire on met5 adds coupling
to the block's met4 wires that its views do not hold.

7.4 SRAM positions
------------------

The obstructions of the abstract cover the whole outline and do not show
the SRAMs. Their positions are therefore given here with the abstract.
The positions below are the lower-left corners of the macros in die
coordinates, from the final layout of the base design. The ECO revisions
leave the macros in place.

.. table:: SRAM positions

   ======================================== =========== ========== ========== ===================
   Instance                                 Orientation x (um)     y (um)     Size, x by y (um)
   ======================================== =========== ========== ========== ===================
   ``u_converter.g_ring[0].u_sram.u_macro`` E           547.86     856.80     416.54 x 683.10
   ``u_converter.g_ring[1].u_sram.u_macro`` E           1,024.42   856.80     416.54 x 683.10
   ``u_converter.g_ring[2].u_sram.u_macro`` E           1,500.98   856.80     416.54 x 683.10
   ``u_converter.g_ring[3].u_sram.u_macro`` E           1,977.54   856.80     416.54 x 683.10
   ``u_converter.g_ring[4].u_sram.u_macro`` E           2,454.10   856.80     416.54 x 683.10
   ``u_converter.g_ring[5].u_sram.u_macro`` E           2,930.66   856.80     416.54 x 683.10
   ``u_converter.g_ring[6].u_sram.u_macro`` E           3,407.22   856.80     416.54 x 683.10
   ``u_converter.g_ring[7].u_sram.u_macro`` E           3,883.78   856.80     416.54 x 683.10
   ``u_converter.g_coef[0].u_sram.u_macro`` FS          967.84     59.84      683.10 x 416.54
   ``u_converter.g_coef[1].u_sram.u_macro`` FS          1,711.20   59.84      683.10 x 416.54
   ``u_converter.g_coef[2].u_sram.u_macro`` FS          2,454.10   59.84      683.10 x 416.54
   ``u_converter.g_coef[3].u_sram.u_macro`` FS          3,197.46   59.84      683.10 x 416.54
   ======================================== =========== ========== ========== ===================

Each is ``sky130_sram_2kbyte_1rw1r_32x512_8`` and uses met1 to met4.

8. Hand-off views
=================

The repository's Makefile builds one set of views from the routed
database of each revision (the base design, ECO 1 and ECO 2). Each ECO
revision is made from the base database alone, so either can be taken
without the other. The revisions have the same ports, pins and outline,
so their views carry the same names.

8.1 Files
---------

``make views`` writes the views of the base design into
``build/gwyniad_avtp/views/``, and ``make views LEVEL=gwyniad_avtp_eco1``
(or ``gwyniad_avtp_eco2``) those of an ECO revision into its own build
folder. The files are listed below with the corner and RC of each.

.. table:: Hand-off views

   ========================== ======= ======================================================= ========================
   File                       View    Contents                                                Corner and RC
   ========================== ======= ======================================================= ========================
   ``gwyniad_avtp.gds``       GDS     Final layout of the block with the SRAMs merged         none
   ``gwyniad_avtp.v``         Netlist Final gate-level Verilog with the scan chains and SRAMs none
   ``gwyniad_avtp.lef``       LEF     Outline, signal pins, met5 supply pins, obstructions    none
   ``gwyniad_avtp.ss.spef``   SPEF    Extracted parasitics                                    maximum RC
   ``gwyniad_avtp.tt.spef``   SPEF    Extracted parasitics                                    nominal RC
   ``gwyniad_avtp.ff.spef``   SPEF    Extracted parasitics                                    minimum RC
   ``gwyniad_avtp.ss.lib``    Liberty Timing model                                            ss_100C_1v60, maximum RC
   ``gwyniad_avtp.tt.lib``    Liberty Timing model                                            tt_025C_1v80, nominal RC
   ``gwyniad_avtp.ff.lib``    Liberty Timing model                                            ff_n40C_1v95, minimum RC
   ``gwyniad_avtp.func.sdc``  SDC     Functional mode constraints                             ss and ff
   ``gwyniad_avtp.shift.sdc`` SDC     Scan shift constraints                                  ss and ff
   ========================== ======= ======================================================= ========================

The nominal parasitics are extracted from the final database with the
PDK's nominal rules, and the other two are the flow's own extractions.
The SRAM has a typical view only, and that view is used at every corner.

8.2 Abstract
------------

The signal pins lie on met2 on the north and south edges and on met3 on
the east and west edges. The supply pins ``VDD`` and ``VSS`` are the
block's met5 straps, 60 of each net, each 1.6 um wide and running across
the core (x 10.12 to 4,838.28 um). The cells' ``VPWR`` and ``VGND`` pins
are joined to these nets inside the block. Obstructions cover the whole
outline on li1 and met1 to met4. met5 carries no obstruction, because
the block uses it for the supply straps alone, so the SoC can run its own
met5 between them.

8.3 Timing models
-----------------

Each model is written in a layout session that holds only its corner's
libraries and parasitics, from the functional constraints without the
``set_driving_cell`` line. The ports are therefore modelled from an ideal
input transition, and each output arc is a table over the load. The
models hold no power data.

The setup and hold arcs of the inputs include the block's derate (0.95
early and 1.05 late, 0.90 and 1.10 on the SRAMs) and leave out the clock
uncertainty. The clock-to-output arcs carry no derate, so the SoC must
apply its own derate of 0.95 early and 1.05 late to the block's cell, as
a global ``set_timing_derate -cell_delay`` does. The load axis of an
output arc counts the pin's own capacitance.

The models describe the functional mode only. ``ptp_time[63:32]`` reach
no register and have no arc, and ``scan_out`` is held low in this mode,
so it has none either.

8.4 Constraints
---------------

The SDC of each mode is written by the layout tool after it has read the
mode's constraints on the final database, with the slow and fast
corners loaded. The port budgets are tied to the register clock pin
nearest the mean clock arrival, so the file needs no sign-off helper. In
the base design these are the clock pins of ``u_regs.counter[3][9]`` for
``clk`` and of ``u_apb_bridge.u_apb.req_addr[10]`` for ``pclk``. The
file keeps the driving cell of the block's constraints, which names the
slow library.

8.5 Pin order
-------------

The files ``north.txt``, ``south.txt``, ``east.txt`` and ``west.txt`` in
``doc/pin_order/`` list every signal pin of the base design by edge, with
its layer, the offset of its centre from the west or south end of the
edge, and its width, in um. They are generated from the final DEF by
``scripts/pin_order.py`` (``make pin-order``).

8.6 Checks
----------

The checks of the views are listed below. Each has a fault target that
passes only when the check fails on a planted fault.

.. table:: View checks

   ==================== ============================================== =================================
   Target               Compares                                       Passes when
   ==================== ============================================== =================================
   ``views-check``      64 arcs of each model, a sample of every       every arc is found and agrees
                        interface, with the same corner's port paths   within 0.020 ns
                        on the final database
   ``pin-order-check``  A revision's pin order with ``doc/pin_order``  the files are identical
   ==================== ============================================== =================================

``test-views-check`` raises the setup arc of ``s_axis_tdata[0]`` in a
copy of the ff model by 0.2 ns, and ``test-pin-order-check`` moves
``tdm_frame`` 10 um east in a copy of the final DEF.

The SRAM timing in these views rests on typical-only SRAM models, with a
10% derate on timing, so every figure that involves an SRAM is an
estimate.

9. Clock insertion delay
========================

The chip's clock tree must allow for the delay from each clock pin to the
block's registers. The figures below are the rising-edge clock tree
paths of each revision's timing models (``min_clock_tree_path`` and
``max_clock_tree_path``) at an ideal transition on the pin, without
derate. They come from the views of release attempt 6 (run record
"Release sign-off attempts", section 9): the base built from commit
``c0ca366``, ECO 1 from ``a39757e`` and ECO 2 from ``bbe6124``. ``make clock-insertion``
(``scripts/clock_insertion.py``) wrote the table from those models. The
corners are those of section 8.1. The skew is the spread inside the
block, and the models' setup and hold arcs already include it.

.. table:: Clock insertion delay of the three revisions (generated)

   ================= ======== ====== ============ ============ =========
   Level             Clock    Corner Minimum (ns) Maximum (ns) Skew (ns)
   ================= ======== ====== ============ ============ =========
   gwyniad_avtp      ``clk``  ss     4.978        5.821        0.843
   gwyniad_avtp      ``clk``  tt     2.765        3.177        0.411
   gwyniad_avtp      ``clk``  ff     1.847        2.079        0.233
   gwyniad_avtp      ``pclk`` ss     0.457        0.462        0.005
   gwyniad_avtp      ``pclk`` tt     0.264        0.271        0.008
   gwyniad_avtp      ``pclk`` ff     0.186        0.195        0.008
   gwyniad_avtp_eco1 ``clk``  ss     4.982        5.821        0.839
   gwyniad_avtp_eco1 ``clk``  tt     2.765        3.177        0.412
   gwyniad_avtp_eco1 ``clk``  ff     1.848        2.079        0.231
   gwyniad_avtp_eco1 ``pclk`` ss     0.457        0.462        0.005
   gwyniad_avtp_eco1 ``pclk`` tt     0.264        0.271        0.008
   gwyniad_avtp_eco1 ``pclk`` ff     0.186        0.195        0.008
   gwyniad_avtp_eco2 ``clk``  ss     4.979        5.870        0.891
   gwyniad_avtp_eco2 ``clk``  tt     2.766        3.204        0.438
   gwyniad_avtp_eco2 ``clk``  ff     1.847        2.094        0.247
   gwyniad_avtp_eco2 ``pclk`` ss     0.457        0.462        0.005
   gwyniad_avtp_eco2 ``pclk`` tt     0.264        0.272        0.008
   gwyniad_avtp_eco2 ``pclk`` ff     0.186        0.195        0.008
   ================= ======== ====== ============ ============ =========

The delay grows with the transition at the pin, and the models give it
as a table over that transition. With the driving cell of the block's
constraints on the pin, the sign-off's mean clock arrival at the block's
registers, from which the port budgets count, is 5.632 ns (``clk``) and
0.692 ns (``pclk``) at ss and 2.064 ns and 0.279 ns at ff for the base,
5.636, 0.692, 2.066 and 0.279 ns for ECO 1, and 5.655, 0.692, 2.070 and 0.279 ns for ECO 2
(whole sign-offs of release attempt 6).

10. Scan
========

Every flop of the block is a scan flop on one of 16 chains. Chains 0 to
14 hold the ``clk`` domain and chain 15 the ``pclk`` domain, and no chain
crosses between the clocks. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``. The modes are set as below.

.. table:: Scan modes

   ======== =========== ============= =============================================
   Mode     ``scan_en`` ``scan_mode`` Clock ports and resets
   ======== =========== ============= =============================================
   func     0           0             ``clk`` and ``pclk`` at their own rates,
                                      ``scan_out`` reads 0
   shift    1           1             25 MHz shift clock on both clock ports,
                                      both resets held high
   ======== =========== ============= =============================================

Chains 0 to 14 hold about 700 flops each, and the longest is at most 10%
longer than the shortest. Chain 15 holds the whole ``pclk`` domain. The
lengths of the base layout are given below, from its chain report
(``build/gwyniad_avtp/reports/scan_chains.txt`` of the base layout named
in section 9).

.. table:: Chain lengths of the base layout

   ========= ======== ========================
   Chains    Clock    Flops in each chain
   ========= ======== ========================
   0 to 13   ``clk``  707
   14        ``clk``  708
   15        ``pclk`` 92
   ========= ======== ========================

The ECO revisions add their new flops to existing chains, about 23 in
ECO 1 and 24 in ECO 2, and the chain lengths therefore differ between
revisions. Each revision's chain report comes with its views, in
``build/LEVEL/reports/scan_chains.txt`` of its build folder, and the
tester's pattern set must take the lengths of the revision that it
tests.

Only the shift mode is constrained. The block's checks shift through
every chain, and the block comes with no pattern set and no timing of
the capture cycles.

11. Fill
========

The block carries no metal density fill. The chip fills it at the top
level after assembly, so that the fill sees the SoC's met5 grid and the
neighbours' wires, and the block's DEF and GDS stay as the block's
sign-off judged them. Every free site in the block's rows holds a filler
cell (``sky130_fd_sc_hd__fill_1`` to ``fill_8``), beside the well taps.
The block holds no decap cells.

The block's sign-off ran its DRC without density rules. The density of
met1 to met4 inside the block has therefore not been checked against the
kit's rules (run record "Closure, RTL freeze and sign-off", section 6).
The block's timing must be checked again on the filled layout, because
fill inside the outline adds capacitance that the block's parasitics and
timing models do not hold.

12. SRAM estimates
==================

The SRAMs have a typical view only (1.8 V, 25 C), which every corner
uses with a derate of 0.90 early and 1.10 late (section 8.3). Every
figure that involves an SRAM is therefore an estimate, in particular the
items below.

.. table:: Figures resting on the SRAM view

   ============================== ====================================================
   Item                           Estimate
   ============================== ====================================================
   SRAM timing at every corner    Typical view with the derate above
   SRAM power                     131.8 mW of the block's 198.4 mW, workload at tt
                                  (sign-off run 7)
   SRAM power in the IR estimate  5 mW for each SRAM, 60 mW for the twelve
                                  (design plan, section 8)
   Static IR drop                 0.055% on ``VDD``, 0.037% on ``VSS`` (section 7.2)
   ============================== ====================================================

The worst transitions at the SRAM input pins at ss on the base layout
are given below, from the run record "Worst paths by unit class",
section 5. They are estimates too, because the pin capacitances come
from the same view.

.. table:: SRAM input pin transitions at ss

   ========================= ============
   Pins                      Worst (ns)
   ========================= ============
   Address                   1.25
   Data in                   1.28
   Chip select, write enable 1.02
   Clock                     0.20
   ========================= ============

The constraints allow 1.5 ns at every pin, the address and mask pins
included, while the kit's view limits these pins to 0.04 ns and its
tables end at 0.04 ns. The SRAM timing at these transitions is therefore
taken beyond the view's tables.

13. Revisions
=============

The block ships in three revisions, the base, ECO 1 and ECO 2, which the
interface specification defines in section 14. They have identical ports,
pins and outline. What differs at the ports and in the register map is
given below.

.. table:: Differences between the revisions

   ======================== =================== ===================== ======================
   Item                     Base                ECO 1                 ECO 2
   ======================== =================== ===================== ======================
   Level                    ``gwyniad_avtp``    ``gwyniad_avtp_eco1`` ``gwyniad_avtp_eco2``
   ``tdm_sample``           Truncated sum       Rounded half to even, As the base
                                                saturated to 24 bits
   OVERFLOW                 Set when the sample Set when the sample   As the base
                            wraps               saturates
   Latency to ``tdm_valid`` ``G + 12`` cycles   As the base           As the base
   STREAM_STATUS bit 3      Reads 0             Reads 0               TU_SEEN, sticky, W1C
   Loop update, ``tu`` = 1  Made                Made                  Held, no ``nco_valid``
                                                                      pulse
   Scan flops               Base lengths        About 23 more         24 more
   ======================== =================== ===================== ======================

TU_SEEN is set when the stream accepts a frame with ``tu`` = 1 and reads
1 from the second ``clk`` cycle after the commit. A held update leaves
the stream's integrator, word and ratio unchanged, as for a stream with
LOOP_EN at 0.

The views, chain lengths and timing models differ between the revisions.
Each revision has its own build folder, ``build/gwyniad_avtp``,
``build/gwyniad_avtp_eco1`` or ``build/gwyniad_avtp_eco2``, and the chip
must take every view and the chain report from the folder of the
revision that it integrates.
