.. ===================================================================
.. plan.rst
.. Specification, floorplan and clocking of Gwyniad-AVTP
.. ===================================================================

===========================
Gwyniad-AVTP design plan
===========================

1. Design
=========

Gwyniad-AVTP is the AVTP audio listener of the automotive TSN audio SoC.
It takes AAF frames from the TSN bridge on a 64-bit AXI4-Stream port,
keeps the samples of up to 8 streams and 32 channels in ring buffers,
recovers the media clock of each stream against the bridge's gPTP time and
converts every channel to the output rate with a 128-tap, 32-phase
polyphase filter. Samples leave on a valid/ready bus to the TDM
serializer, and each stream's NCO word goes to the audio clock generator.
What is seen at the ports and registers is defined in the interface
specification. This document gives the implementation that meets it.

The block is built flat, as one level named ``gwyniad_avtp``. About
61,000 synthesized cells and twelve SRAMs (planned at 88,000 before the
first synthesis, section 11) fit one sign-off run, so no partition is
hardened.
The MAC lanes get placement regions of their own instead.

The main figures of the design are listed below.

.. table:: Design summary

   ====================== ==================================================
   Item                   Value
   ====================== ==================================================
   Process                sky130, ``sky130_fd_sc_hd``
   Level and top module   ``gwyniad_avtp``, flat
   Core clock             ``clk``, 108 MHz (9.259 ns) at ss_100C_1v60
   APB clock              ``pclk``, 50 MHz, asynchronous to ``clk``
   Scan shift             25 MHz on both clock ports
   Cells                  60,893 synthesized at ``LANES`` = 8, frozen RTL (section 11)
   Memories               12 x ``sky130_sram_2kbyte_1rw1r_32x512_8``
   Streams and channels   8 and 32, at 48 or 96 kHz
   Filter                 128 taps x 32 phases, 16-bit coefficients
   MAC lanes              ``LANES`` = 8 (planned) or 4
   Core outline           4,828.16 x 1,610.24 um, fixed at RTL freeze (7.1)
   Routing                signals on met1 to met4, supply straps on met5
   ====================== ==================================================

2. Units and data flow
======================

Each unit below is one module and is placed beside the interface or
memory that it works with. The regions are those of section 7.2.

.. table:: Units

   ======================== ============================================= ===============
   Unit                     Function                                      Region
   ======================== ============================================= ===============
   Stream parser            Frame alignment, header checks, 16-entry      North-west
                            stream table in flops, sequence and room
                            checks, one ring write a cycle, and per
                            stream the state, write index ``W``, fill
                            ``F`` and expected sequence number
   Stream positions         Per stream the position ``S``, advanced at    Middle band,
                            the tick in one cycle                         centre
   Media clock recovery     One shared datapath (a 32 x 32 multiplier     North-east
                            and a 64-bit adder) for alignment, the PI
                            loops and the ratios, NCO port registers
   Release scheduler        Tick acceptance, frame snapshot, release      Middle band,
                            slots, ``BUSY``, measurement of ``M``         centre
   Converter                Address generation, ring and coefficient      Middle band,
                            reads, sample crossbar, coefficient           over the
                            interpolation, MAC lanes, adder tree,         coefficient
                            output format                                 row
   Output stage             Four-entry output FIFO, sample bus registers  South centre
   APB bridge and registers Clock crossing, register map, coefficient     Middle band,
                            window                                        west
   ======================== ============================================= ===============

Data runs from north to south. Frames enter at the north-west, and the
parser writes each sample over the write bus in the north channel into
port 0 of a ring bank, at the north end of the banks. The converter reads
the ring banks on port 1 at their south end, captures the data in the gaps
between the banks and takes it through the crossbar in the centre of the
middle band to the lanes. Each lane sits over the coefficient bank that
feeds it. The adder tree joins the lanes in the centre, and the output
stage and the sample bus pins sit below it in the centre gap of the
coefficient row. Timestamps go from the parser to the MCR in the
north-east, and the NCO words leave on the east edge. ``tdm_frame`` enters
at the south centre and is registered beside its pin before the scheduler
sees it.

3. Memories
===========

3.1 Macro
---------

Every SRAM is ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.54 um,
512 words of 32 bits) behind one wrapper module. Port 0 reads and writes,
and port 1 only reads. Read data comes after the falling edge, so every
read is captured by a register placed beside the macro's data pins, with
no logic in between. Addresses and controls are registered beside the
macro's control pins. A port that is not in use keeps its chip select high.

3.2 Ring banks
--------------

Ring banks 0 to 7 hold 128 samples for each of the 32 channels. Sample
index ``t`` of channel ``c`` lies in bank ``t mod 8``, word
``16c + (t div 8) mod 16``, bits 23:0. The parser writes on port 0 and the
converter reads on port 1. For tap ``k = 8g + i`` of read position ``n``,
lane ``i`` reads bank ``(n - i) mod 8`` at word
``16c + ((n - i) div 8 - g) mod 16``, so the eight taps of one group come
from eight different banks at two neighbouring words. The bank rotation
is fixed for the ``G`` cycles of one output, and the carry of the
position update sets it.

Tap groups at and beyond ``TAPS/8`` do not read the ring (port 1 chip
select stays high), so their slots may hold samples that arrived early.
Zeros are selected, never multiplied, so the data of an unwritten word
never reaches a lane. A read that meets a parser write on one word falls
on a tap that takes a zero sample, and its data is discarded. The
exception is a stream whose EN was cleared and set since the last
accepted tick. It keeps RUN in the frame's snapshot, while its start
frame is written with no room check and can land on words that the frame
in progress still reads as valid taps, so that stream's samples are
unspecified until the next accepted tick.

3.3 Coefficient banks
---------------------

Coefficient banks 0 to 3 hold the 4,096 coefficients in their 2,048 words.
Word ``16p + g`` of bank ``j`` holds taps ``8g + 2j`` (bits 15:0) and
``8g + 2j + 1`` (bits 31:16) of phase ``p``, which is the placement of the
coefficient window in the interface specification, section 9. APB accesses
use port 0. During conversion port 0 reads phase ``p`` and port 1 reads
phase ``(p + 1) mod 32`` at the same group, both once for each tap group. Tap groups
run from 15 down to 0.

The top 5 fraction bits of the position select the phase and the next 8
give the interpolation fraction, so the interpolated coefficient has 24
bits and each lane does a 24 x 24 multiply with a 48-bit accumulate.

3.4 Lane mapping at 8 lanes
---------------------------

At 8 lanes bank ``j`` feeds lanes ``2j`` and ``2j + 1``, so no coefficient
crosses the strip. The mapping for tap group ``g`` is given below. The
coefficient column names the half of the port 0 word that gives ``h0``
and of the port 1 word that gives ``h1``.

.. table:: Lane mapping at 8 lanes

   ==== ====== ============= =============== ======================================
   Lane Tap    Ring bank     Coefficient     Phase-31 upper neighbour
   ==== ====== ============= =============== ======================================
   0    8g     n mod 8       bank 0, 15:0    bank 0 port 1, 31:16
   1    8g + 1 (n - 1) mod 8 bank 0, 31:16   bank 1 port 1, 15:0
   2    8g + 2 (n - 2) mod 8 bank 1, 15:0    bank 1 port 1, 31:16
   3    8g + 3 (n - 3) mod 8 bank 1, 31:16   bank 2 port 1, 15:0
   4    8g + 4 (n - 4) mod 8 bank 2, 15:0    bank 2 port 1, 31:16
   5    8g + 5 (n - 5) mod 8 bank 2, 31:16   bank 3 port 1, 15:0
   6    8g + 6 (n - 6) mod 8 bank 3, 15:0    bank 3 port 1, 31:16
   7    8g + 7 (n - 7) mod 8 bank 3, 31:16   bank 0 port 1, 15:0, previous cycle
   ==== ====== ============= =============== ======================================

For phase 31 the upper neighbour of tap ``k`` is phase 0 at tap ``k + 1``.
Port 1 then reads phase 0, and each lane takes the half word one lane
up. Lane 7 needs tap ``8g + 8``, which is the low half of bank 0's port 1
word of group ``g + 1``, read in the previous cycle. A register holds that
half word for one cycle, and it is zero in the first cycle of an output
(``k = 127``). It crosses about 2.2 mm from bank 0 to lane 7, so the
register is placed halfway along the path, which adds no latency.

3.5 Lane mapping at 4 lanes
---------------------------

At 4 lanes lane ``j`` sits over bank ``j`` and takes the two taps of its
bank's word in two cycles, from one read of the coefficient words. A tap
group then takes two cycles and the ring reads four banks in each.

.. table:: Lane mapping at 4 lanes (lane j)

   ===== ============ ================== =============== ===========================================
   Cycle Tap          Ring bank          Coefficient     Phase-31 upper neighbour
   ===== ============ ================== =============== ===========================================
   1     8g + 2j      (n - 2j) mod 8     bank j, 15:0    bank j port 1, 31:16
   2     8g + 2j + 1  (n - 2j - 1) mod 8 bank j, 31:16   bank j + 1 port 1, 15:0, for j = 0 to 2
   2     8g + 7       (n - 7) mod 8      bank 3, 31:16   bank 0 port 1, 15:0 of the previous group
   ===== ============ ================== =============== ===========================================

The last row is lane 3. Its held half word is kept for the two cycles of
a group, by the same register as at 8 lanes. The RTL supports both values
of ``LANES``.

4. Throughput and latency
=========================

With ``L`` lanes one output takes ``G = 128/L`` cycles. A 96 kHz output
frame lasts 1,125 cycles of ``clk``, and 32 channels then need one output
every 35 cycles, which both values of ``L`` meet.

.. table:: Throughput

   ===== ===== ======================= =========================
   L     G     Slots of 32 channels    Free cycles of 1,125
   ===== ===== ======================= =========================
   8     16    512 cycles              613
   4     32    1,024 cycles            101
   ===== ===== ======================= =========================

Channel ``c`` is released in its slot ``c x G`` cycles after the accepted
tick, and its sample reaches ``tdm_valid`` a fixed ``G + 12`` cycles
later, whatever other channels are enabled. The limit is ``G + 14``. The
budget is given below.

.. table:: Latency from release slot to ``tdm_valid``

   ========================================================== ========
   Step                                                       Cycles
   ========================================================== ========
   ``tdm_frame`` register beside its pin                      1
   Position update at the tick (snapshot read at later slots) 1
   Address generation, registered at the SRAM pins            1
   SRAM read, captured beside the macro                       1
   Sample crossbar, beside the coefficient interpolation      2
   24 x 24 multiply                                           2
   Accumulation                                               G
   Lane adder tree                                            2
   Output format (truncation in the base design)              1
   Output register                                            1
   Total                                                      G + 12
   ========================================================== ========

The total is 28 cycles at 8 lanes and 44 at 4, two cycles inside the
limit. The workload run of the testbench reports the excess over ``G`` as
``latency_excess_cycles``.

5. Timing budgets
=================

5.1 Core clock
--------------

The core clock is constrained as below. The SRAM views are typical only,
so every SRAM figure in this section is an estimate.

.. table:: Core clock constraints

   ========================== ==============================
   Item                       Value
   ========================== ==============================
   Period                     9.259 ns
   Setup uncertainty          0.28 ns
   Hold uncertainty           0.05 ns
   OCV on cells and nets      5%
   OCV on the SRAMs           10%
   Setup corner               ss_100C_1v60, maximum RC
   Hold corners               ss_100C_1v60 and ff_n40C_1v95
   ========================== ==============================

No multicycle path is planned, and every timing exception in the
constraints carries its written reason.

5.2 SRAM read
-------------

An SRAM read leaves the least room in the cycle. Its budget is derived
below (estimate, typical-only SRAM model).

.. table:: SRAM read budget

   ============================================== ============
   Item                                           ns
   ============================================== ============
   Period                                         9.259
   Setup uncertainty                              -0.28
   Clock to read data, 5.2 ns with 10% derate     -5.72
   Capture register setup and clock skew          about -0.26
   Left for the wire to the capture register      about 3.0
   ============================================== ============

The capture register is placed beside the data pins, so its wire is well
under 0.2 mm (0.1 ns), and the remaining 2.9 ns is margin against the
SRAM model. Nothing else is allowed in the path.

The macro's view characterizes its inputs up to a slew of 0.04 ns, which
no cell of the kit meets on a switching net. The flow holds every SRAM
input pin to 0.5 ns, the library's own default limit, and reads the
delays beyond the tables by extrapolation, so they are estimates too.
Sign-off holds the address pins to the design limit of 1.5 ns instead of
the view's, and the mask pins, which are tied high, to the view's own
0.04 ns. The worst slew into each pin class on the routed base layout at
the slow corner is given below (run S1 of the run record "SRAM input
slew"). Both ECO revisions read the same figures within 0.013 ns.

.. table:: SRAM input pin slew, routed, ss

   ========== ====== ========== =================================
   Class      Pins   Worst (ns) Pin
   ========== ====== ========== =================================
   Address    216    0.366      ring bank 5, ``addr0[4]``
   Mask       48     0.001      tied high
   Data in    384    0.383      coefficient bank 1, ``din0[19]``
   Control    36     0.323      ring bank 5, ``csb1``
   Clock      24     0.276      coefficient bank 2, ``clk1``
   ========== ====== ========== =================================

5.3 Wire and register stages
----------------------------

Buffered wire costs about 0.5 ns/mm at the slow corner. A path gets a
register stage where its wire and logic together exceed about 6 ns. The
long paths of the floorplan are listed below, with lengths estimated from
the regions of section 7.2.

.. table:: Long paths

   ===================================== ====== ======== ===================
   Path                                  mm     Wire ns  Stages
   ===================================== ====== ======== ===================
   Ring bank 7 to lane 0 (crossbar)      4.1    2.05     2
   Held phase-31 word, bank 0 to lane 7  2.2    1.1      1, placed halfway
   Lane 0 or 7 to the adder tree centre  1.4    0.7      2
   Parser to ring bank 7 (write bus)     3.8    1.9      by the rule
   Register file to the MCR (settings)   5.0    2.5      by the rule
   gPTP time to the scheduler            3.2    1.6      by the rule
   MCR stream select to NCO port regs    3.8    1.9      1 (added after routing)
   ===================================== ====== ======== ===================

The crossbar gets its two stages because it runs beside the two stages of
the coefficient interpolation, and each stage then carries about half of
its wire. The last three paths are below 6 ns in wire alone, so the logic
at their ends decides their stages after synthesis. The MCR's stream
select was placed with the stream state in the west, away from its
planned north-east region, and its NCO word missed setup by 0.101 ns at
the slow corner in sign-off (run 3), so the word got a register stage of
its own before the port registers. None of them is on
the path of section 4, so they do not change the latency.

5.4 Port budgets
----------------

Every input and output passes through a register placed beside its pin.
Port budgets are counted from the mean clock arrival at the port
registers, so a balanced insertion delay does not reduce them. The
remaining time inside the block is the period less the external delay
and the setup uncertainty.

.. table:: Port budgets

   ============= ============================== ====== ============= ============
   Interface     Ports                          Edge   External      Inside
   ============= ============================== ====== ============= ============
   AXI4-Stream   ``s_axis_*``                   north  4.2 ns        4.78 ns
   gPTP time     ``ptp_time``                   north  4.2 ns        4.78 ns
   Sample bus    ``tdm_*``                      south  3.7 ns        5.28 ns
   NCO words     ``nco_*``                      east   5.0 ns        3.98 ns
   APB           ``apb_*``                      west   10.0 ns       9.72 ns
   Other ports   scan and static ports          any    half period   half period
                                                                     less 0.28 ns
   ============= ============================== ====== ============= ============

The minimum external delay is 0 ns on every port, and hold is met at the
slow and fast corners. Every input is driven by
``sky130_fd_sc_hd__buf_2`` and every output drives 20 fF.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The two clocks are asynchronous, and the APB bridge is their only
crossing (a request and acknowledge toggle handshake with held address
and data). Every register of the map is in the ``clk`` domain, so the
parser, the MCR and the converter read their settings without a crossing.

.. table:: Clocks

   ======== ========= ======= ===================================================
   Clock    Period    Mode    Registers
   ======== ========= ======= ===================================================
   ``clk``  9.259 ns  func    Core, registers of the map, core side of the bridge
   ``pclk`` 20 ns     func    APB side of the bridge
   both     40 ns     shift   Every flop, on the chains of its own clock
   ======== ========= ======= ===================================================

The SDC names the clocks ``clk`` and ``pclk`` in both modes.

6.2 Resets
----------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in every domain that it reaches. A reset must stay low for
the two synchronizer stages plus one cycle in which the other domain's
synchronizer sees the asynchronous edge, that is three cycles of the
slowest clock that it reaches (the interface specification, section 3.3).

.. table:: Reset lengths

   =========== ======================================== ============ ============
   Reset       Synchronized in                          Slowest      Minimum low
   =========== ======================================== ============ ============
   ``rst_n``   ``clk`` (core), and ``pclk`` (core-reset ``pclk``,    60 ns
               status of the bridge)                    20 ns
   ``presetn`` ``pclk`` (APB side), and ``clk`` (core   ``pclk``,    60 ns
               side of the handshake)                   20 ns
   =========== ======================================== ============ ============

``rst_n`` never resets the core side's request synchronizer and
acknowledge toggle. At its release the acknowledge is loaded from the
synchronized request, and accesses are refused until then, so a reset of
either side leaves both ends of the handshake aligned. SRAM contents are
kept through both resets.

Within ``clk`` the two resets meet where the register file, reset by
``rst_n``, takes an access from the core side of the bridge, reset by
``presetn``, and where the bridge takes the response. An asynchronous
clear in one domain must not reach a register of the other in mid-cycle.
The access words therefore have no reset and load only on the bridge's
issue pulse, which ``presetn`` can clear but never set. The access valid
bit belongs to ``rst_n``, and it is passed on two cycles after the issue
only if the bridge reset was still high a cycle after the words were
loaded. The bridge takes a response two cycles after the register file
gives it, once its core-reset status shows any reset that could have
torn the response, and refuses it then. Each access costs five more
``clk`` cycles than a direct handshake would.

6.3 Modes
---------

The block has the two modes below.

.. table:: Modes

   ======= =========== ============= =================================================
   Mode    ``scan_en`` ``scan_mode`` Behaviour
   ======= =========== ============= =================================================
   func    0           0             Functional, clocks of section 6.1
   shift   1           1             25 MHz shift clock on both clock ports, resets
                                     follow their ports, clock gates held open
   ======= =========== ============= =================================================

7. Floorplan
============

7.1 Outline
-----------

The block sits in a channel between the TSN bridge to the north and the
audio serial ports to the south, so the outline is a rectangle of about
3:1 with its long edges north and south. It is sized at 54% utilization
of cells and macros. The first column is the estimate made before the RTL
existed, and the second follows from the first synthesis at ``LANES`` = 8
(run record "First synthesis and placement"). The third is the outline
fixed at RTL freeze, from the placed cells and macros of the frozen RTL;
the interface specification derives it in its section "RTL freeze and
outline", and the floorplan script takes it as set.

.. table:: Core size

   ================================ ================= ===================== =====================
   Item                             Estimate          First synthesis       RTL freeze (placed)
   ================================ ================= ===================== =====================
   SRAM area, 12 x 683.1 x 416.54   3.41 mm2          3.414 mm2             3.414 mm2
   Cell area                        1.1 mm2           0.590 mm2             0.781 mm2
   Placed area                      4.51 mm2          4.004 mm2             4.196 mm2
   Core area at 54%                 8.35 mm2          7.416 mm2             7.770 mm2
   Core at 3:1, 3h x h              5,000 x 1,670 um  4,716.8 x 1,572.2 um  4,828.16 x 1,610.24 um
   ================================ ================= ===================== =====================

7.2 Regions
-----------

The regions follow the data flow from north to south. Coordinates are in
micrometres from the south-west corner of the core.

.. table:: Regions

   ========================= ============== ============== ===================================
   Region                    x              y              Contents
   ========================= ============== ============== ===================================
   North-west                0 to 620       900 to 1,670   AXI4-Stream registers, parser,
                                                           stream table
   North channel             620 to 4,380   1,590 to 1,670 Ring write bus, pin access
   North row                 620 to 4,380   900 to 1,590   Ring banks 0 to 7, standing,
                                                           capture registers in the gaps
   North-east                4,380 to 5,000 900 to 1,670   gPTP time registers, MCR, NCO
                                                           registers by the east edge
   Middle band               0 to 5,000     470 to 900     APB bridge and registers (west),
                                                           stream positions, scheduler and
                                                           crossbar (centre), lanes 0 to 7
                                                           over their banks, adder tree
                                                           (centre)
   South row                 990 to 3,910   50 to 470      Coefficient banks 0 to 3, flat
   South channel             990 to 3,910   0 to 50        Port 1 buses and capture
                                                           registers of the coefficient banks
   Centre gap                2,420 to 2,480 0 to 470       Output stage, sample bus registers
   South-west and south-east 0 to 990 and   0 to 470       Ends of the middle band's west and
                             3,910 to 5,000                east units, repair buffers
   ========================= ============== ============== ===================================

The placer leaves room for the ECO cells around the output stage, the MCR
and the status read path (section 12).

7.3 Macro rows
--------------

Each row is centred in its region with 60 um between banks. Its width is
derived below.

.. table:: Macro rows

   =========== ====== =========== ============================== ========= ==========
   Row         Banks  Orientation Width                          Region    Spare
   =========== ====== =========== ============================== ========= ==========
   Ring        8      E (R270)    8 x 416.54 + 7 x 60 = 3,752.32 3,760 um  7.68 um
   Coefficient 4      FS (MX)     4 x 683.1 + 3 x 60 = 2,912.4   2,920 um  7.6 um
   =========== ====== =========== ============================== ========= ==========

The ring banks are 683.1 um tall in a 690 um row, and the coefficient
banks 416.54 um in a 420 um row. The ring row then spans 623.84 to
4,376.16 um, and its centre gap, between banks 3 and 4, lies at 2,470 to
2,530 um. The coefficient row spans 993.8 to 3,906.2 um, and its centre
gap at 2,420 to 2,480 um.

The ring banks stand rotated by 90 degrees (E) so that port 0 control
lies at their north end, toward the parser, and port 1 control and
``clk1`` at their south end, toward the converter. Their data pins run
along the long sides, write data on the west side and port 1 read data on
the east side. Each 60 um gap therefore holds the capture registers of
one bank's read data and the write data of the next. A gap offers about
130 vertical tracks on met2 and 65 on met4 against about 60 signals
(estimate).

The coefficient banks lie flat and mirrored (FS), so that port 0 data
faces north toward the lanes. Their port 1 data leaves on the south edge,
is captured in the south channel and rises to the lanes through the gaps.

The macros block met1 to met4, so soft blockages keep logic out of the
mouths of the gaps, where the buses leave them. Macros sit on the
manufacturing grid, and every row of cells beside a macro is at least
14 um wide so that taps fit.

7.4 Pin edges
-------------

Every interface sits on the edge of its neighbour, as below. Pins are on
met2 on the north and south edges and on met3 on the east and west edges.
Their order along each edge is given in the integration notes, section 6.

.. table:: Pin edges

   =============================== ====== =========================== ======
   Interface                       Edge   Position                    Pins
   =============================== ====== =========================== ======
   AXI4-Stream (``s_axis_*``)      north  over the north-west         76
   ``clk``, ``rst_n``              north  centre                      2
   gPTP time (``ptp_time``)        north  over the north-east         64
   ``scan_in``                     north  along the edge              16
   Sample bus (``tdm_*``)          south  centre gap                  32
   ``scan_out``                    south  beside the coefficient row  16
   NCO words (``nco_*``)           east   beside the north-east       36
   APB, ``pclk``, ``presetn``      west   beside the middle band      87
   ``scan_en``, ``scan_mode``      west   south of the APB pins       2
   =============================== ====== =========================== ======

The block has 331 signal pins, 158 of them on the north edge.

8. Power grid
=============

The grid has met1 rails along the cell rows, met4 straps running north
to south over the cell regions and in the gaps, and met5 straps running
east to west over the whole core. The met5 straps are the SoC's, so they
are also the block's supply pins. They cross the SRAMs, which the grid
reaches on the macros' own met4 rings. The flat coefficient banks have
their met4 ring sides at their east and west ends, across the met5
straps. Note that the standing ring banks have theirs at the north and
south ends, parallel to met5, so met5 straps of each supply are placed
over those ends of the ring row.

Static IR drop stays within 3% of the supply on each rail at the
workload's power, with 5 mW for each SRAM (60 mW for the twelve),
measured from the met5 pins. The block is one level, so this figure is
its whole drop. In a hierarchy the limit is shared out between the
levels, because the drop of the grid above adds to the drop of the grid
below, and the SoC's drop up to the met5 pins comes on top of the
block's.

9. Clock tree
=============

``clk`` enters at the centre of the north edge, runs down through the
centre gap of the ring row to a spine along the middle of the middle band
(y about 685 um), and is built below the spine taps by the tree builder.
A leaf's registers span at most 150 um, which keeps every register clock
pin within the 150 ps slew limit at tt (141 ps on the base at sign-off).
The SRAM clock pins are balanced against the registers that they talk to,
``clk0`` of each ring bank against its write registers at the north end,
``clk1`` against its address and capture registers at the south end, and
both clocks of each coefficient bank against its address and capture
registers. ``pclk`` has a small tree of its own at the west end.

Clock gates (``sky130_fd_sc_hd__sdlclkp`` behind a wrapper) cover the
stream table, the stream and channel state, the settings and the lanes
while they are idle, and synthesis infers more where enables allow.
``scan_mode`` holds them open.

9.1 Routed skew target
----------------------

The skew of ``clk`` is judged on the routed layout, with wires extracted
by the maximum RC rules at the slow corner, as the spread of clock
arrival over every register. The target is 0.35 ns, derived below from
the clock port skew limit, which the port registers must meet at
sign-off.

.. table:: Routed skew target

   ================================================= ========
   Item                                              ns
   ================================================= ========
   Clock port skew limit at ss                       0.50
   Difference of the flow's and sign-off's timers    -0.15
   Routed skew target, every register                0.35
   ================================================= ========

The port registers are a subset of all registers, so a tree within the
target keeps them within the limit even where sign-off reads a path up
to 0.14 ns slower than the flow does. The clock report of the routed
layout gives the spread at the registers, at the SRAM clock pins and at
the port registers, and each SRAM clock pin against the registers that
drive and capture its port.

10. Scan
========

Every flop is a scan flop on one of 16 chains, stitched by placement. No
chain crosses a clock, so no lockup latch is needed between domains.

.. table:: Scan chains

   ============ ======== ============================ ============ ============
   Chains       Clock    Flops                        ``scan_in``  ``scan_out``
   ============ ======== ============================ ============ ============
   0 to 14      ``clk``  about 700 each (estimate)    north        south
   15           ``pclk`` about 95, the whole domain   north        south
   ============ ======== ============================ ============ ============

The longest of chains 0 to 14 is at most 10% longer than the shortest.
Chain 15 is as long as the ``pclk`` domain. The two stages of every
synchronizer are stitched in order, so that a first stage drives nothing
but its second stage, and no chain ends on a first stage. ``scan_en``
and ``scan_mode`` each get a buffer tree from the west edge.

``scan_mode`` is held by case analysis in both modes, so the timing
repair never sees its tree's slew. Global routing builds the tree with the
case lifted and a 20 % slew margin, and after the repair on extracted
routes the routing stage extracts once more with the case lifted and
splits every tree net above 85 % of the 1.5 ns limit: the loads beyond
the median distance from the driver get a buffer of their own. Only the
new buffers are legalized and only the split nets are routed again.

11. Sizing parameter
====================

``LANES`` is the number of MAC lanes. It is planned at 8, and 4 is the
only other value in the accepted range of 4 to 8 for which ``128/L`` is a
whole number of cycles. Synthesis is run at both values, and
after the first synthesis ``LANES`` is set to the value whose cell count
comes nearest 88,000. The testbench runs at both values.

The first synthesis gave 61,321 cells at ``LANES`` = 8 and 48,064 at 4,
so ``LANES`` stays at 8 (run record "First synthesis and placement"). The
planned 88,000 cells was an estimate made before any RTL existed, and the
design needs less logic than assumed: one 48-bit position per stream in
place of one per channel, one shared 33 x 27 multiplier in the MCR, and
multipliers of 24 x 24 bits in carry-save form. The planned size is
therefore corrected to about 61,000 synthesized cells (0.59 mm2 of cell
area), and no logic is added to reach the earlier figure. The frozen RTL
synthesizes to 60,893 cells (flow run D). The outline was first derived
from the synthesized area, and is now fixed from the placed area at RTL
freeze (section 7.1).

12. ECO readiness
=================

The base design keeps what the two ECOs need within reach.

The output format stage is one module that takes the whole 51-bit sum of
the adder tree. Besides truncating, it flags a sum that does not fit 24
bits in the channel's sticky OVERFLOW bit, so the upper bits of the sum
stay live in the base netlist. ECO 1 (round half to even with saturation)
was planned to add only the guard and sticky terms, the rounding
increment and the saturation select, about 110 cells (estimate). The
flag keeps bits 50:23 of the sum live, but not bits 22:0: synthesis
removed the 23 low sum registers and their part of the adder from the
base netlist, so ECO 1 restores them as well (section 13).

The parser carries ``tu`` of every committed frame to the MCR and to bit 2
of STREAM_STATUS. Bit 3, next to it, is reserved for the sticky flag of
ECO 2 (timestamp uncertain). The MCR keeps its per-packet loop update
enable as one net, so that ECO 2 holds the loop by gating that net with
``tu``.

Each ECO applies to the routed base database alone, adds or moves at most
300 cells, and puts its new flops on existing clock leaves and scan
chains.

13. ECO implementation
======================

13.1 Patch
----------

Each ECO is an RTL and bench patch in ``eco/`` and a stage on the routed
base database, so the base scripts stay as they are. The patched RTL is
synthesized with the base's settings. The registers, SRAM inputs and
clock-gate inputs whose next-state function changed are found by
comparing every register's input in the two netlists under 1,024 random
patterns of the start points (ports, register and SRAM outputs), drawn
from each start point's name, in blocks with one half, one eighth and
seven eighths of ones so that compares and state decodes are also
exercised. An input that reads a register which the base lacks counts as
changed whatever its patterns. The cone of each changed input is then
copied from the patched netlist, down to nets that the routed layout
already computes (equal patterns, or their complement through one
inverter); a net that reads a new register is never taken from the
base. Equal patterns only propose a reuse: each reused net, complement
and constant tie is proven equal by z3 as a function of the shared start
points before it is taken, and one that is not proven (different, or no
answer within 60 s) is refused, so that its cell is copied and the copy
goes on below it. Reuses are taken from, and proven against, the netlist
written from the routed base database (fill and tap cells, which have no
pins, left out), not the synthesized base: the routed base's repair can
keep a net's name on another function, and it did in ECO 2 (an ``and2``
remapped to a ``nand2`` and an inverter kept the name on the ``nand2``'s
output, and stream 1's TU_SEEN flop read it). Before any patch, every
register and SRAM input of the routed netlist is compared with the
synthesized base under the patterns, and the script stops on any
difference (seen to stop on a copy of the routed netlist with one
``nand2`` made a ``nor2``: 15 inputs differ). The counterexample of each refused proof is added to
the patterns, and the patch is found again, until a round refuses
nothing (at most six rounds): a rare condition, such as a decode of a
packet field that random patterns never meet, then finds its base net
instead of a copy of its cone. A changed input keeps its present net F,
the base cone's output and usually its latest signal, behind one new
gate where z3 proves the form: G = F & h or F | h (``and2``, ``or2``, or
with h complemented), G = F | (s & h) (``a21o``), G = F & !(s & h)
(``a21boi``), or G = s ? h : F (``mux2``), with s and h nets of the
patched netlist or their complements, those that the layout already has
or that are register outputs first. ECO 2's update enables (``update_due
<= packet_hit && !packet_uncertain`` under the enable) each become one
``a21boi`` on the base net with the enable and the new flop, and its read
data bit 3 one ``a21o`` with the bus's valid and the new status term. Random patterns alone had taken wide decodes for
constants and an ``or3`` for the complement of a stream's commit
acceptance in ECO 2, and its netlist failed the workload (section 5 of
the ECO trial record). Which register inputs changed is still decided by
the patterns alone; equivalence of the final netlist with the patched RTL
is the proof of the whole revision.

13.2 Layout
-----------

The stage locks every base cell, so that only new cells are legalized.
New logic cells start at the weighted mean place of the drivers of their
inputs and the loads of their outputs, a base net's pins weighing four
times those of a net of the patch alone: a base cone's arrival is late,
a new register's output leaves at the clock edge. With equal weights,
ECO 2's update enable gates sat 200 to 300 um from their registers,
pulled by the new flops beside the parser. In ECO 2 a cell whose first
place falls in one of the 60 um gaps between SRAMs, which are blocked on
met1 to met4 on both sides, goes to the nearer open end of the gap; ECO
1's patch stays in the gap between coefficient banks 2 and 3, where the
registers that it joins lie. A gate on a changed
input's present net starts at that input's register, where the present
net's driver already sits. An input that reads a
buffered base net (a reset or a select) is moved to the tree's nearest
net. A base net whose new loads lie more than 40 um from its driver is
then read through a buffer of its own placed beside the driver, so that
the base net gains one pin and a short wire and the base paths through it
keep their timing; the patch's own wire hangs on the new buffer. A new flop joins the clock leaf of the nearest flop of its own clock
root (the ``clk`` port or the RTL's clock gate) whose leaf has taken
fewer than four new flops and has fewer than 24 pins, starts beside that
flop and enters its scan chain just ahead of it. Joined by nearness
alone, ECO 1 put 18 of its 23 new flops on one leaf of 16 pins, and that
leaf's slew at tt reached 206.6 ps against the limit of 150 ps. In ECO 2
each leaf driver that takes new flops gets the next drive strength and
may move a few microns to fit. The patch's cells are sized and buffered on
placed wires with every base cell and net held, and again on extracted
wires after routing. Both repairs only size and buffer the patch: they
move no cell, copy no gate, rebuild no logic and leave the clock tree
as it is, so that the base keeps its places. Routing is incremental, with the nets of base cells
within 20 um (ECO 1) or 5 um (ECO 2) of a new cell routed again, and the diodes, fill and final
views follow as for the base.

13.3 ECO 1 timing
-----------------

The rounding increment and the saturation select sit between the sum
register and the format register, in the cycle that the truncation of the
base takes, so the latency is unchanged for every sample. On the base
layout the cone from the sum register to the format register has 3.085 ns
of slack at ss with a data path of 5.063 ns (worst-path record, section
6), and a 24-bit increment with a saturation select adds about 1.6 to
2.4 ns at ss. Should the routed patch not meet the cycle, the fallback is
a register stage on the rounded sample ahead of the output FIFO, which
takes the fixed latency from ``G + 12`` to ``G + 13`` cycles, inside the
limit of ``G + 14``, for every sample alike.
