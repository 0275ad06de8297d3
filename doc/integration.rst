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

The block is one flat level, ``gwyniad_avtp``, of about 5,000 x 1,670 um
(first estimate, fixed at RTL freeze). It sits in the channel between the
TSN bridge to the north and the audio serial ports to the south, with the
clock generator to the east and the APB interconnect to the west. Its
ports and registers are defined in the interface specification, and the
external delays that the SoC must meet at its ports are in the design
plan, section 5.4.

2. Clock generator and NCO words
================================

The clock generator's reference is ``clk``. Each stream's word ``V`` is
its media sample rate relative to ``clk``, scaled by ``2^32`` and by
``2^NCO_SHIFT``, so a generator that runs from ``clk`` produces
``2^NCO_SHIFT`` times the media rate. The generator must take ``clk`` itself as its
reference, because a generator on another source gives a media clock
that is off by the difference between the two.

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
a release slot, so a coefficient access is refused with ``apb_pslverr`` while
CONV_EN or BUSY is 1. A new prototype is loaded in this order.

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

The two resets are asserted asynchronously and released through
synchronizers inside the block. Their minimum lengths and effects are
given below, and both may be low together.

.. table:: Resets

   =========== =========== ============================================ ================================
   Reset       Minimum low While low                                    Kept
   =========== =========== ============================================ ================================
   ``rst_n``   60 ns       ``s_axis_tready``, ``tdm_valid`` and         SRAM contents, the APB side and
                           ``nco_valid`` are 0, and every APB access    the core side of the APB
                           completes at once with ``apb_pslverr``       handshake
   ``presetn`` 60 ns       ``apb_pready`` and ``apb_pslverr`` are 0     SRAM contents and every core
                                                                        register
   =========== =========== ============================================ ================================

After ``rst_n`` rises, an APB access that starts within 100 ns may still
be refused. An access is never performed twice or in part (interface
specification, section 3.4). A frame in progress on the AXI4-Stream port
when ``rst_n`` falls is lost.

6. Pins
=======

Every interface sits on the edge that faces its neighbour. Pins run from
west to east on the north and south edges and from south to north on the
east and west edges, and the bits of a bus are in ascending order in that
direction. The groups follow each other along each edge as below. The
exact coordinates come from the layout, and the LEF of each revision
carries them.

.. table:: Pin order along each edge

   ====== ====================== ===============================================================
   Edge   Neighbour              Groups in order
   ====== ====================== ===============================================================
   North  TSN bridge             ``scan_in[15]``, then ``s_axis_tvalid``, ``s_axis_tready``,
                                 ``s_axis_tlast``, ``s_axis_tuser``, ``s_axis_tkeep``,
                                 ``s_axis_tdata`` over x 0 to 620 um, then ``scan_in[0]`` to
                                 ``scan_in[7]``, ``clk`` and ``rst_n`` at the centre (x about
                                 2,500 um), ``scan_in[8]`` to ``scan_in[14]``, and
                                 ``ptp_time`` over x 4,380 to 5,000 um
   South  Audio serial ports     ``scan_out[15]`` and ``scan_out[0]`` to ``scan_out[7]`` over x
                                 0 to 990 um, then ``tdm_frame``, ``tdm_ready``, ``tdm_valid``,
                                 ``tdm_channel``, ``tdm_sample`` centred on x about 2,450 um,
                                 and ``scan_out[8]`` to ``scan_out[14]`` over x 3,910 to 5,000 um
   East   Audio clock generator  ``nco_valid``, ``nco_stream``, ``nco_word`` over y 900 to
                                 1,670 um
   West   APB interconnect       ``scan_mode``, ``scan_en``, then ``presetn``, ``pclk``,
                                 ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``,
                                 ``apb_pslverr``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``
                                 over y 470 to 900 um
   ====== ====================== ===============================================================

The bridge should place its AXI4-Stream ports over the block's north-west
corner and its gPTP time over the north-east corner, and the serializer
its sample bus over the centre of the south edge.

7. Power
========

The block's supply pins are its met5 straps, which run from west to east
across the whole block and continue the SoC's met5 straps. The block uses
met1 to met4 for its own signals, so no SoC signal crosses it. Static IR
drop is held within 3% of the supply on each rail from the met5 pins.
The drop of the SoC's grid up to those pins adds to the block's own, so
the SoC must allow for it when the limit is shared out between the
levels.

8. Hand-off views
=================

The repository's Makefile builds one set of views from the routed
database of each revision (the base design, ECO 1 and ECO 2). Each ECO
revision is made from the base database alone, so either can be taken
without the other. The views are listed below.

.. table:: Hand-off views

   ========= ======================================================================
   View      Contents
   ========= ======================================================================
   GDS       Layout of the block with the SRAMs merged
   LEF       Outline, signal pins, met5 supply pins, obstructions on met1 to met4
   Liberty   Timing and power model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   Netlist   Gate-level Verilog with the scan chains and the SRAM instances
   SPEF      Extracted parasitics at the maximum, nominal and minimum RC corners
   SDC       Constraints of the ``func`` and ``shift`` modes
   ========= ======================================================================

The SRAM timing and power in these views rest on typical-only SRAM
models, with a 10% derate on timing, so every figure that involves an
SRAM is an estimate.
