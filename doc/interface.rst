.. ===================================================================
.. interface.rst
.. Ports, registers and behaviour of Gwyniad-AVTP
.. ===================================================================

=========================================
Gwyniad-AVTP interface specification
=========================================

1. Design
=========

Gwyniad-AVTP receives AVTP audio frames (AAF) from the TSN bridge, keeps
the samples of up to 8 streams and 32 channels in ring buffers, recovers
the media clock of each stream against the bridge's gPTP time and converts
every channel to the output sample rate with a 128-tap, 32-phase
polyphase filter. Converted samples leave on a valid/ready bus to the TDM
serializer, and each stream's NCO frequency word goes to the audio clock
generator. Software configures the block over APB.

All numbers that a test needs are given here once. ``L`` is the number of
MAC lanes (parameter ``LANES``, 8 or 4) and ``G = 128 / L`` is the number
of cycles that one output takes. Sample indices, read positions and write
indices are 16-bit values and wrap. A comparison written ``a >= b`` on
them means ``(a - b) mod 2^16 < 2^15``.

2. Ports
========

Every input is sampled, and every output is driven, by a register of the
stated clock beside the pin, unless the table says otherwise.

.. table:: Ports

   ===================== === ===== ======= ===========================================
   Port                  Dir Width Clock   Function
   ===================== === ===== ======= ===========================================
   ``clk``               in  1     \-      Core clock, 108 MHz
   ``rst_n``             in  1     async   Core reset, active low
   ``s_axis_tdata``      in  64    clk     Frame bytes, byte 0 in bits 7:0
   ``s_axis_tkeep``      in  8     clk     Valid bytes of the last beat
   ``s_axis_tvalid``     in  1     clk     Beat valid
   ``s_axis_tlast``      in  1     clk     Last beat of a frame
   ``s_axis_tuser``      in  1     clk     Frame bad, read with ``s_axis_tlast``
   ``s_axis_tready``     out 1     clk     Beat accepted
   ``ptp_time``          in  64    clk     gPTP time in nanoseconds
   ``tdm_frame``         in  1     clk     One-cycle pulse at each output frame
   ``tdm_valid``         out 1     clk     Sample valid
   ``tdm_ready``         in  1     clk     Sample taken
   ``tdm_sample``        out 24    clk     Output sample, two's complement
   ``tdm_channel``       out 5     clk     Channel of the sample
   ``nco_valid``         out 1     clk     One-cycle pulse, new word of one stream
   ``nco_stream``        out 3     clk     Stream of the word
   ``nco_word``          out 32    clk     NCO frequency word
   ``pclk``              in  1     \-      APB clock, 50 MHz
   ``presetn``           in  1     async   APB reset, active low
   ``apb_psel``          in  1     pclk    APB select
   ``apb_penable``       in  1     pclk    APB enable
   ``apb_pwrite``        in  1     pclk    APB write
   ``apb_paddr``         in  16    pclk    APB byte address
   ``apb_pwdata``        in  32    pclk    APB write data
   ``apb_prdata``        out 32    pclk    APB read data
   ``apb_pready``        out 1     pclk    APB ready
   ``apb_pslverr``       out 1     pclk    APB error
   ``scan_en``           in  1     static  Scan shift enable
   ``scan_mode``         in  1     static  Scan test mode
   ``scan_in``           in  16    clk     Scan chain inputs (chain 15 on pclk)
   ``scan_out``          out 16    clk     Scan chain outputs (chain 15 on pclk)
   ===================== === ===== ======= ===========================================

In functional mode ``scan_en`` and ``scan_mode`` are 0 and ``scan_out`` is
0. The AXI4-Stream port follows the AXI4-Stream rules: a beat transfers on
a rising edge of ``clk`` at which ``s_axis_tvalid`` and ``s_axis_tready``
are both 1. ``s_axis_tready`` may be low in any cycle. The parser writes
one ring word a cycle, so ``s_axis_tready`` stays low while it writes a
gap's zeros (``d x P x C`` cycles, at most 4,096, see 4.4) and whenever
samples arrive faster than one a cycle. The output bus transfers a sample
on an edge at which ``tdm_valid`` and ``tdm_ready`` are both 1.

3. Clocks and resets
====================

3.1 Clocks
----------

``clk`` (9.259 ns) and ``pclk`` (20 ns) are asynchronous. The APB bridge
is the only crossing. All registers of section 10 belong to ``clk``.
``pclk`` may run at any rate up to 50 MHz and may stop between accesses
while both resets are high.

3.2 What each reset does
------------------------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in each domain that they reach.

.. table:: Resets

   =========== ======================================= =======================================
   Reset       Clears                                  Keeps
   =========== ======================================= =======================================
   ``rst_n``   Every ``clk`` register: settings,       The bridge's core-side request
               stream table, stream state, MCR,        synchronizer, acknowledge and response;
               converter, output stage, counters       the SRAM contents; the ``pclk`` side
   ``presetn`` The bridge's ``pclk`` side, and,        Every other register and the SRAMs
               through a synchronizer in ``clk``,
               the bridge's core-side request
               synchronizer, acknowledge and response
   =========== ======================================= =======================================

While the core is in reset, ``s_axis_tready``, ``tdm_valid`` and
``nco_valid`` are 0, and the bridge completes each APB access in its first
access cycle with ``apb_pslverr`` set, ``apb_prdata`` 0 and no effect.
While the ``pclk`` side is in reset, ``apb_pready`` and ``apb_pslverr``
are 0.

3.3 Minimum reset length
------------------------

A reset must be low for three cycles of the slowest clock that it reaches,
which is two synchronizer stages plus one cycle for the asynchronous edge
to be seen by the other domain's synchronizer. Both resets reach ``pclk``
(``rst_n`` through the core-reset status synchronizer of the bridge), so
both need at least 60 ns. Both may be low together.

3.4 Transfers across a reset
----------------------------

An APB access is performed at most once and never in part. An access
refused with ``apb_pslverr`` has no effect, except as the ``rst_n`` bullet
below states.

* ``rst_n`` low while an access waits for the core: the access completes
  with ``apb_pslverr`` unless the core loaded its response before the
  reset. A response loaded up to three ``clk`` cycles before the reset may
  be taken or refused, and is whole either way. A write refused this way
  may have been performed: ``rst_n`` then clears what it wrote to a
  register, and a coefficient word keeps its new value.
* After ``rst_n`` rises, an access whose setup phase starts within 100 ns
  may still be refused, until the core's release has passed both
  synchronizers. Every later access is performed.
* ``presetn`` low during an access: the access is performed once or not at
  all, and its completion is not signalled. An access that starts while
  the ``pclk`` side is in reset waits (``apb_pready`` 0) and is performed
  once the reset has passed its synchronizer.
* Either reset asserted at any point of the cycle in which the core
  performs an access or loads its response: the access is performed whole
  or not at all, and a read never completes with part of its word. A
  response that ``rst_n`` may have met is refused with ``apb_pslverr``.
* A frame on the AXI4-Stream port when ``rst_n`` falls is lost and is
  counted nowhere. A frame whose first beat follows the release is
  received normally. Beats of a frame that had begun before the reset are
  taken as a new frame and will normally be counted as bad or unknown.

4. Frame reception
==================

4.1 Accepted frames
-------------------

A frame is the bytes from the first beat to the beat with
``s_axis_tlast``, starting at the destination address and without FCS.
Every beat but the last carries 8 bytes. The last carries the bytes whose
``s_axis_tkeep`` bits are set, which are the low bytes. An 802.1Q tag
(TPID 0x8100) after the source address is skipped, so the AVTPDU starts at
byte ``o = 14`` untagged or ``o = 18`` tagged. Multi-byte fields are big
endian.

.. table:: AAF fields that are checked (byte offsets from the AVTPDU)

   ============== ================== =============================================
   Bytes          Field              Accepted
   ============== ================== =============================================
   o-2, o-1       EtherType          0x22F0
   0              subtype            0x02 (AAF)
   1 bit 7        sv                 1
   1 bits 6:4     version            0
   1 bit 0        tv                 timestamp valid
   2              sequence_num       see 4.4
   3 bit 0        tu                 timestamp uncertain, recorded only
   4 to 11        stream_id          a valid entry of the stream table
   12 to 15       avtp_timestamp     low 32 bits of the presentation time
   16             format             2 (INT_32BIT) or 3 (INT_24BIT)
   17 bits 7:4    nsr                5 (48 kHz) or 7 (96 kHz), as the stream's RATE96
   17 bits 1:0,18 channels_per_frame the stream's COUNT + 1
   19             bit_depth          24
   20, 21         stream_data_length P x C x B (B = 3 for INT_24BIT, 4 for INT_32BIT)
   24 onwards     samples            interleaved by channel, P samples per channel
   ============== ================== =============================================

``P`` is the stream's SPF + 1 and ``C`` its COUNT + 1. Each sample is 3
bytes (INT_24BIT) or 4 bytes of which the first three are the sample
(INT_32BIT). Sample ``j`` of frame channel ``k`` is written to channel
``BASE + k``. A channel number above 31 is discarded. Bytes after the
payload are ignored.

4.2 Dropped frames and counters
-------------------------------

Each frame increments exactly one of these counters, within 16 cycles
after its last beat, by the first row that applies.

.. table:: Frame outcomes

   =============== ==================================================================
   Counter         Frame
   =============== ==================================================================
   RX_BAD          ``s_axis_tuser`` at the last beat, or the frame ends before its
                   EtherType, before byte ``o + 24`` whatever its EtherType, or
                   before its payload (``P x C x B`` bytes, checked only for a
                   frame that the RX_UNKNOWN and RX_FORMAT rows pass)
   RX_UNKNOWN      EtherType or subtype differ, no valid table entry matches, or
                   the entry's stream is disabled
   RX_FORMAT       sv, version, format, nsr, channels_per_frame, bit_depth or
                   stream_data_length differ from 4.1
   RX_UNALIGNED    the stream waits for alignment and the frame has tv = 0, or the
                   stream is in ALIGN
   RX_EARLY        the frame fails the room check of 4.5
   RX_GOOD         committed
   =============== ==================================================================

RX_GAP counts committed frames that filled a sequence gap, and RX_RESTART
counts committed frames that restarted a running stream. Counters are 16
bits, stop at 0xFFFF, and are cleared by any write to their address.

4.3 Stream table
----------------

The table has 16 entries, each a 64-bit stream ID, a valid bit and a
stream number 0 to 7. A frame belongs to the stream of the lowest-numbered
valid entry whose ID equals its stream_id. The lookup uses the table as it
stands in the cycle in which the parser takes the last stream_id byte. An
entry is written from the staging registers in one cycle (TABLE_CMD), so a
lookup sees it wholly before or wholly after the update.

4.4 Sequence numbers
--------------------

A running stream expects ``E`` = the last committed sequence_num + 1 (mod
256). With ``d = (sequence_num - E) mod 256``:

* ``d = 0``: the frame is in order.
* ``d >= 1`` and ``d x P <= 128``: ``d`` frames are missing. Zeros are
  written to the ``d x P`` sample indices from ``W`` for each channel of
  the stream, before the frame's own samples, which start at
  ``W + d x P``.
* Any other ``d``: the frame restarts the stream (4.6).

4.5 Write index and room check
------------------------------

Each stream has a write index ``W`` (the next index to commit) and a fill
``F`` (0 to 128, the number of committed indices below ``W`` that hold
samples of the current run). Sample index ``t`` of channel ``ch`` is
stored in ring bank ``t mod 8``, word ``16 x ch + (t div 8) mod 16``, bits
23:0. Bits 31:24 are written as 0.

A running stream's frame whose first sample index is ``w`` (``W``, plus
``d x P`` after a gap) is written only if

    ``n + 128 - TAPS >= w + P - 1``

where ``n`` is the integer part of the stream's position (section 5) and
TAPS is the value in the frame snapshot of the last accepted tick (5.3),
which the converter reads in the frame in progress. This is decided at the
header, and a frame that fails is dropped (RX_EARLY)
without any write or change of state, and the port does not stall for it.
The stream's state, ``W``, ``E``, ``n`` and that TAPS are read in one cycle between
the beat that holds the last stream_id byte and 16 cycles after the
header's last beat, after any earlier frame's commit has taken effect. A
frame that passes writes its samples whatever its end brings.

A frame is committed if no earlier row of 4.2 applies when it is counted.
One decision gives both its counter and its commit, and the commit takes
effect within 16 cycles after the last beat is transferred, in whatever
state the stream then has (4.6). It sets ``W = w + P``, ``F = min(F + (d + 1) x P, 128)`` and ``E`` =
sequence_num + 1, and records tu. A frame that is not committed changes
no sequence, index, fill, timestamp or loop state, although its samples
and gap zeros may already lie at and beyond ``W``.

From the position rule of section 5, a frame fits when it arrives between
``TAPS/2 + 1`` and ``128 - TAPS/2 - P + 1`` input sample periods before
the presentation time of its first sample (PRES_OFFSET = TAPS/2). This is
the talker's presentation-offset rule. At 96 kHz with TAPS = 64 and
P = 12 it is 33 to 85 periods (0.34 ms to 0.89 ms), so a class A offset of
2 ms does not fit. The window is empty unless TAPS is at most 128 - P, so
software lowers TAPS from its reset value before it enables a stream.

4.6 Stream states
-----------------

.. table:: Stream states

   ======= ===== ==============================================================
   State   Code  Meaning
   ======= ===== ==============================================================
   IDLE    0     EN = 0; frames are RX_UNKNOWN
   WAIT    1     waits for a start frame
   ALIGN   2     a start frame is committed; the position is set at the next
                 accepted tick
   RUN     3     the position advances and the converter reads the ring
   ======= ===== ==============================================================

EN rising enters WAIT. EN falling enters IDLE at once, and a frame of the
stream in progress is not committed (it counts as RX_UNKNOWN). A frame is
in progress until it is counted (4.2). A frame counted RX_GOOD is committed
even if EN falls or a tick drains the stream before its commit takes
effect. ``W``, ``F`` and ``E`` are then set by the commit. With EN low the
stream stays in IDLE. After a drain, a start frame's commit enters ALIGN
as usual, and any other frame's commit leaves the stream in WAIT and takes
no pending packet. If EN
falls after a tick and before that tick's alignment or loop update of the
stream, that update and its ``nco_valid`` pulse may still be made. In WAIT
and IDLE the stream's word and integrator follow NCO_NOMINAL.

A start frame is a frame with tv = 1 in WAIT, or a restart frame (4.4) with
tv = 1 in RUN that passes the room check. It is written from ``W`` with no
sequence check, and no room check in WAIT. Its commit sets ``W = W + P``,
``F = P``, ``E`` = sequence_num + 1, clears the pending packet, stores
``w0`` (its first index) and ``T0`` (its avtp_timestamp), and enters ALIGN.
A restart frame with tv = 0 is RX_UNALIGNED and changes nothing.

At each accepted tick, after its advance, a running stream is drained if its
oldest tap has passed its write index, ``n - (TAPS - 1) >= W``, or if the
ratio that becomes active at the tick is 0 (8.3). A drained stream enters WAIT with
``F = 0`` and no pending packet, and its channels give zeros until it is
aligned again. Its sticky DRAINED bit is set. A running stream with
``n >= W`` at a tick sets its sticky UNDERRUN bit.

5. Release schedule and positions
=================================

5.1 Ticks
---------

A pulse on ``tdm_frame`` is an accepted tick when CONV_EN is 1 and the
previous accepted tick is at least ``32 x G`` cycles earlier. Any other
pulse while CONV_EN is 1 is ignored and counted (TICK_IGNORED). Pulses
while CONV_EN is 0 are neither accepted nor counted, but they are
measured (8.1). ``t_tick``
is the value of ``ptp_time[31:0]`` in the cycle in which ``tdm_frame`` is 1.

5.2 Positions
-------------

Each stream has one position ``S``, 48 bits: a 16-bit integer ``n``
(bits 47:32) and a 32-bit fraction ``f``. All channels of a stream read
with it, so a channel enabled late takes the stream's position at once.
At an accepted tick, each stream in RUN advances by the ratio that becomes
active at that tick (8.1):
``S = (S + 4 x R) mod 2^48`` (``R`` in 2.30 format). This update completes
in one cycle.

A stream in ALIGN is set at an accepted tick from its start frame:

    ``D = max(0, (T0 - t_tick) as signed 32 bits)``

    ``S = (((w0 + PRES_OFFSET) mod 2^16) x 2^32 - ((D x K) >> 8)) mod 2^48``

with ``K`` = 52,776,558 at 48 kHz and 105,553,116 at 96 kHz (samples per
nanosecond x 2^40). The stream enters RUN when its position is set, within
``32 x G`` cycles of the tick, and from the next accepted tick it advances.
A frame whose header is decided before then is RX_UNALIGNED. The channels
of the stream give zeros in the frame of the alignment.

5.3 Frame snapshot
------------------

At each accepted tick, after the advance of 5.2 and the checks of 4.6, the
converter takes a snapshot for the whole frame: for each stream ``S``,
``W``, ``F`` and RUN, and CH_ENABLE, CH_STREAM and TAPS. RUN is 1 for a
stream that was in RUN before the tick and was not drained at it, so a
stream aligned at the tick gives zeros in that frame. Later changes take
effect at the next accepted tick.

5.4 Release slots and latency
-----------------------------

Channel ``c`` has release slot ``c x G`` cycles after the accepted tick.
An enabled channel is released there, and an enabled channel of a stream
not in RUN gives a zero sample. A disabled channel leaves its slot idle.
If ``tdm_frame`` is sampled 1 at rising edge ``k`` and the output stage is
empty with ``tdm_ready`` 1, the sample of channel ``c`` is sampled with
``tdm_valid`` 1 at edge ``k + c x G + G + 12``. The latency from slot to
``tdm_valid`` is therefore ``G + 12`` for every channel. Samples leave in
channel order.

BUSY is 1 from an accepted tick until the release slot of channel 31 has
passed and every released sample of the frame has entered the output
stage.

6. Converter arithmetic
=======================

The output of channel ``c`` in a frame, from the snapshot of its stream
``s``: ``n`` = ``S[47:32]``, phase ``p`` = ``S[31:27]``, interpolation
fraction ``a`` = ``S[26:19]``. ``H[q][k]`` is the 16-bit signed
coefficient of phase ``q`` (0 to 31) and tap ``k`` (0 to 127).

For each tap ``k`` from 0 to 127:

* ``h0 = H[p][k]``. ``h1 = H[p+1][k]`` for ``p < 31``, else ``H[0][k+1]``,
  and 0 for ``p = 31, k = 127``.
* ``c_k = h0 x (256 - a) + h1 x a``, a 24-bit signed value.
* ``t = (n - k) mod 2^16``. The sample ``x_k`` is ring word ``t`` of
  channel ``c`` (bits 23:0, signed) if the stream is in RUN, ``k < TAPS``
  and ``1 <= (W - t) mod 2^16 <= F``; otherwise ``x_k = 0``.
* The product ``c_k x x_k`` is 48 bits signed.

Lane ``i`` of 8 sums the products of taps ``k mod 8 = i``. With 4 lanes,
lane ``j`` sums taps ``k mod 8`` = ``2j`` and ``2j + 1``. Each lane sums
into a 48-bit two's-complement accumulator that wraps. The sum of the lane
accumulators, sign extended, is the 51-bit value ``Y``. A realistic
filter never makes a lane wrap.

The output sample is ``Y[46:23]`` (truncation). If ``Y[50:46]`` are not
all equal, the sample has wrapped and the channel's sticky OVERFLOW bit is
set.

7. Output stage
===============

The output stage holds up to four samples, including the one on the bus,
and presents them in order. A sample that arrives while it holds four is
dropped and counted (OUT_DROPPED). A transfer and an arrival in the same
cycle do not drop.

8. Media clock recovery
=======================

8.1 Words and ratios
--------------------

Each stream has an NCO word ``V`` (32 bits unsigned) and an integrator
``I`` (32 bits unsigned). ``V`` is the stream's media sample rate
relative to ``clk``, scaled by ``2^32`` and by ``2^NCO_SHIFT``, so the
clock generator, whose reference is ``clk``, runs at ``2^NCO_SHIFT``
times the media rate. The converter ratio follows from ``V`` and the
measured output frame period ``M`` (in ``clk`` cycles x 1024):

    ``R = min((V x M) >> (12 + NCO_SHIFT), 2^32 - 1)``

``M`` is the number of ``clk`` cycles in 1024 consecutive ``tdm_frame``
periods, from one pulse to the 1024th pulse after it, measured in
back-to-back windows from the first pulse after reset. Until the first
window ends, ``M`` is TDM_NOMINAL. After each accepted tick, streams are
handled in ascending order: an alignment (5.2) or a loop update (8.3),
then the ratio from the new ``V``. Every stream is handled, whatever its
state, and a stream in IDLE or WAIT gets the ratio of NCO_NOMINAL. That
ratio becomes the active ratio at the next accepted tick. All of this ends
within ``32 x G`` cycles of the tick.

The updates after a tick use PRES_OFFSET, LOOP_KP, LOOP_KI, NCO_SHIFT and
LOOP_EN as they stood at the tick, ``M`` (or TDM_NOMINAL) as it stands in
the cycle after the tick, and NCO_NOMINAL as it stands when the stream is
handled.

8.2 Phase detector
------------------

A committed frame of a running stream with tv = 1 becomes the pending
packet if none is pending: ``w_p`` is its first sample index and ``T_p``
its avtp_timestamp. At each accepted tick, after the advance of 5.2, the
pending packet of a running stream has been reached when

    ``X = (S - ((w_p + PRES_OFFSET) mod 2^16) x 2^32) mod 2^48 < 2^47``

It is then used once and cleared. A stream drained at a tick (4.6) makes
no loop update at it. With ``Q = min(X >> 16, 2^17 - 1)`` and ``N`` =
20,833 at 48 kHz and 10,417 at 96 kHz (nanoseconds per sample):

    ``e = sat32(((t_tick - T_p) mod 2^32 as signed 32 bits) - ((Q x N) >> 16))``

The timestamp comparison modulo 2^32 equals a comparison of the
timestamp extended to 64 bits with ``ptp_time`` for any presentation time
within 2.1 s of ``ptp_time``.

8.3 Loop
--------

If the stream's LOOP_EN is 1:

    ``I = clamp(I + ((e x KI) >>> 16), 0, 2^32 - 1)``

    ``V = clamp(I + ((e x KP) >>> 16), 0, 2^32 - 1)``

``>>>`` is an arithmetic shift of the signed product. A positive ``e``
(the read position reached the packet late) raises ``V``. With LOOP_EN 0
the packet is used and nothing else changes.

A ``V`` of 0, or one small enough that ``R`` is 0 (8.1), would hold the
position still, so that no packet and no drain mark is ever reached. Such
a ratio drains the stream at the tick at which it would become active
(4.6), and the stream aligns again on its next frame with tv = 1. This
holds however the ratio came to be 0: a clamped loop update after a
timestamp step, a small NCO_NOMINAL, or a small ``M``.

8.4 NCO output
--------------

After each loop update, and when a stream is aligned (``V = I =
NCO_NOMINAL``), the block pulses ``nco_valid`` for one cycle with
``nco_stream`` and the new ``nco_word``. Streams are handled in ascending
order after each accepted tick, and all pulses of a tick come within
``32 x G`` cycles of it.

9. Coefficient window
=====================

The prototype has 4,096 coefficients, ``H[q][k]``. APB word address
``A = (paddr - 0x2000) >> 2`` (0 to 2047) holds taps ``2m`` (bits 15:0)
and ``2m + 1`` (bits 31:16) of phase ``q``, with ``q = A[10:6]`` and
``m = A[5:0]``. It is stored in coefficient bank ``A[1:0]``, word
``16 x q + A[5:2]``. An access to the window while CONV_EN or BUSY is 1 is
refused with ``apb_pslverr``: a write has no effect and a read returns 0.

10. Register map
================

Addresses are byte addresses, and accesses are 32-bit. An address that is
not listed, or an access that the table refuses, completes with
``apb_pslverr`` and, for a read, 0. Writes to read-only registers and
fields are ignored and complete without ``apb_pslverr``. Sticky bits
(W1C) are cleared by writing 1, and an event in the same cycle wins over
the clear. A counter clear in the same cycle as an event wins over the
event.

.. table:: Global registers

   ======== ============== ==== ============ ==========================================
   Address  Name           Acc  Reset        Fields
   ======== ============== ==== ============ ==========================================
   0x0000   ID             RO   0x47574156   Block identifier
   0x0004   CTRL           RW   0            [0] CONV_EN
   0x0008   STATUS         RO   0, L         [0] BUSY, [15:8] L (lanes)
   0x000C   TAPS           RW   15           [3:0] TAPS/8 - 1
   0x0010   PRES_OFFSET    RW   64           [7:0] samples
   0x0014   LOOP_KP        RW   256          [15:0]
   0x0018   LOOP_KI        RW   16           [15:0]
   0x001C   NCO_SHIFT      RW   8            [3:0]
   0x0020   TDM_NOMINAL    RW   1,152,000    [23:0] cycles x 1024
   0x0024   TDM_MEASURED   RO   TDM_NOMINAL, [23:0] M in use (TDM_NOMINAL until a
                                0            window has ended), [31] a window has
                                             ended
   0x0028   CH_ENABLE      RW   0            [31:0] one bit a channel
   0x0030   CH_STREAM0     RW   0            stream of channels 0 to 7, 4 bits each
   0x0034   CH_STREAM1     RW   0            channels 8 to 15
   0x0038   CH_STREAM2     RW   0            channels 16 to 23
   0x003C   CH_STREAM3     RW   0            channels 24 to 31
   0x0040   OVERFLOW       W1C  0            [31:0] one bit a channel
   0x0080   RX_GOOD        CNT  0            [15:0]
   0x0084   RX_UNKNOWN     CNT  0            [15:0]
   0x0088   RX_FORMAT      CNT  0            [15:0]
   0x008C   RX_BAD         CNT  0            [15:0]
   0x0090   RX_EARLY       CNT  0            [15:0]
   0x0094   RX_UNALIGNED   CNT  0            [15:0]
   0x0098   RX_GAP         CNT  0            [15:0]
   0x009C   RX_RESTART     CNT  0            [15:0]
   0x00A0   TICK_IGNORED   CNT  0            [15:0]
   0x00A4   OUT_DROPPED    CNT  0            [15:0]
   0x0100   TABLE_ID_LO    RW   0            stream ID bits 31:0
   0x0104   TABLE_ID_HI    RW   0            stream ID bits 63:32
   0x0108   TABLE_CMD      RW   0            [3:0] entry, [6:4] stream, [8] valid,
                                             [31] write entry, [30] read entry
   ======== ============== ==== ============ ==========================================

In CH_STREAMx the stream of channel ``8x + j`` is bits ``4j+2:4j``, and
bit ``4j+3`` reads 0. A TABLE_CMD write with bit 31 writes the entry
from TABLE_ID_HI, TABLE_ID_LO and the stream and valid fields in one
cycle. With bit 30 it loads the entry into those registers. Bits 31 and
30 read 0.

Each stream ``s`` has eight registers at ``0x0200 + 0x20 x s``.

.. table:: Stream registers

   ======= ============== ==== ============ ===========================================
   Offset  Name           Acc  Reset        Fields
   ======= ============== ==== ============ ===========================================
   0x00    STREAM_CFG     RW   0            [4:0] BASE, [9:5] COUNT, [15:10] SPF,
                                            [16] RATE96, [17] EN, [18] LOOP_EN
   0x04    STREAM_STATUS  RO,  0            [1:0] state, [2] tu of the last commit,
                          W1C               [3] TU_SEEN in ECO 2, [4] UNDERRUN,
                                            [5] DRAINED, [6] packet pending,
                                            [15:8] expected sequence_num
   0x08    NCO_NOMINAL    RW   488,671,835  [31:0] word for the nominal rate
   0x0C    NCO_WORD       RO   488,671,835  [31:0] V
   0x10    INTEGRATOR     RO   488,671,835  [31:0] I
   0x14    RATIO          RO   0            [31:0] active R, 2.30
   0x18    POSITION       RO   0            [31:0] S[47:16]
   0x1C    WRITE_INDEX    RO   0            [15:0] W, [23:16] F
   ======= ============== ==== ============ ===========================================

Bits 4 and 5 of STREAM_STATUS are W1C. The reset value of NCO_NOMINAL is
the word of 48 kHz at NCO_SHIFT = 8 and a 108 MHz ``clk``.

11. Requests that meet
======================

.. table:: Outcome where requests meet on one resource

   +----------------------------------------------+----------------------------------------------------+
   | Requests                                     | Outcome                                            |
   +==============================================+====================================================+
   | Parser write and converter read of one ring  | The read falls on a tap that takes a zero sample,  |
   | word in one cycle                            | and its data is not used, except after the         |
   |                                              | stream's EN was cleared and set since the last     |
   |                                              | accepted tick, when that stream's samples are      |
   |                                              | unspecified until the next accepted tick           |
   +----------------------------------------------+----------------------------------------------------+
   | Table update and lookup in one cycle         | The lookup sees the old entry                      |
   +----------------------------------------------+----------------------------------------------------+
   | STREAM_CFG write during a frame of the       | The frame uses the settings read at its header,    |
   | stream                                       | and EN falling drops it (4.6)                      |
   +----------------------------------------------+----------------------------------------------------+
   | Settings changed in a frame                  | Used from the next accepted tick, except as 8.1    |
   |                                              | states                                             |
   +----------------------------------------------+----------------------------------------------------+
   | Coefficient access and converter             | Refused while CONV_EN or BUSY is 1                 |
   +----------------------------------------------+----------------------------------------------------+
   | Sticky event and W1C clear in one cycle      | The bit stays set                                  |
   +----------------------------------------------+----------------------------------------------------+
   | Counter event and clear in one cycle         | The counter is 0                                   |
   +----------------------------------------------+----------------------------------------------------+
   | Output arrival and transfer in one cycle     | Both happen, and nothing is dropped                |
   +----------------------------------------------+----------------------------------------------------+
   | Two NCO updates after one tick               | Pulses in ascending stream order                   |
   +----------------------------------------------+----------------------------------------------------+
   | ``tdm_frame`` within ``32 x G`` cycles       | Ignored and counted                                |
   +----------------------------------------------+----------------------------------------------------+
   | APB access and ``rst_n`` or ``presetn``      | Section 3.4                                        |
   +----------------------------------------------+----------------------------------------------------+
   | Commit and accepted tick for one stream in   | The tick is applied first, then the commit         |
   | one cycle                                    |                                                    |
   +----------------------------------------------+----------------------------------------------------+
   | Header of a frame within 16 cycles of the    | The header checks see the earlier frame's commit   |
   | previous frame's commit                      |                                                    |
   +----------------------------------------------+----------------------------------------------------+

12. Scan
========

In shift mode ``scan_en`` and ``scan_mode`` are 1 and both clock ports
carry the 25 MHz shift clock. ``scan_mode`` makes the internal resets
follow ``rst_n`` and ``presetn`` directly and holds the clock gates open.
Chains 0 to 14 hold the ``clk`` domain and chain 15 the ``pclk`` domain.

13. RTL freeze and outline
==========================

The RTL is frozen at commit ``a586c56`` ("Give the NCO word a register
stage of its own"), with ``LANES`` = 8. From then on an RTL change needs a
reason from a report, a review finding or a failing test, and the outline
below is fixed.

The outline gives 54% utilization to the cells and macros of the placed
layout of the frozen RTL (flow run D, on the commit above, with the
placement repair in place), at an aspect ratio of 3:1. The core is
rounded to whole placement sites (0.46 um) and rows (2.72 um), and the die
adds the core margin of 10.12 um on the west and east and 10.88 um on the
north and south.

.. table:: Outline at RTL freeze

   ============================================= ============================
   Item                                          Value
   ============================================= ============================
   Twelve SRAMs, 12 x 683.1 x 416.54 um          3,414,462 um2
   Cells, taps, scan flops and placement repair  781,230 um2
   Placed cells and macros                       4,195,692 um2
   Core area at 54%                              7,769,800 um2
   Core width, sqrt(3 x area), to 10,496 sites   4,828.16 um
   Core height, area / width, to 592 rows        1,610.24 um
   Core                                          4,828.16 x 1,610.24 um,
                                                 7,774,496 um2 (53.97%)
   Die                                           4,848.40 x 1,632.00 um,
                                                 7,912,589 um2 (7.91 mm2)
   Aspect ratio of the die                       2.97 : 1
   ============================================= ============================

Clock trees, routing repair and fill come on top of the placed area, so
the final utilization is higher than 54%.

The base holds four repairs made after the freeze, for the failures
listed below. The design review names the test that covers each.

.. table:: Repairs after the freeze

   +------------------------------------------+------------------------------------------------+
   | Failure                                  | Repair                                         |
   +==========================================+================================================+
   | A clamped loop update (``V = 0``) left a | A ratio of 0 drains the stream (4.6, 8.3)      |
   | running stream's position still for good |                                                |
   +------------------------------------------+------------------------------------------------+
   | ``presetn`` or ``rst_n`` asserted in an  | The access words are free of the other reset,  |
   | access's register cycle could perform it | and an access or response that a reset may     |
   | in part                                  | have torn is dropped or refused (3.4)          |
   +------------------------------------------+------------------------------------------------+
   | A tick's drain or EN falling after the   | One decision gives the counter and the commit  |
   | last beat refused a commit that RX_GOOD  | (4.5, 4.6)                                     |
   | had counted                              |                                                |
   +------------------------------------------+------------------------------------------------+
   | The room check used TAPS as written, not | The room check uses the TAPS of the frame      |
   | the frame snapshot's                     | snapshot (4.5)                                 |
   +------------------------------------------+------------------------------------------------+

14. Revisions
=============

The block ships in three revisions with the same ports and the same
register map. The base revision is the frozen RTL with the repairs of
section 13. ECO 1 and ECO 2 each
change the base alone, so either can ship without the other.

.. table:: Revisions

   ========== ====================== ===========================================
   Revision   Level                  Change from the base
   ========== ====================== ===========================================
   Base       ``gwyniad_avtp``       None
   ECO 1      ``gwyniad_avtp_eco1``  Output rounding and saturation (14.1)
   ECO 2      ``gwyniad_avtp_eco2``  Timestamp-uncertain hold and TU_SEEN (14.2)
   ========== ====================== ===========================================

14.1 ECO 1, output rounding
---------------------------

In ECO 1 the output sample is ``Y`` divided by ``2^23``, rounded to the
nearest integer with ties to even, and saturated to 24 bits. With ``T =
Y >>> 23`` (28 bits, signed, rounded toward minus infinity) and ``F =
Y[22:0]``:

* ``U = T + 1`` if ``F > 2^22``, or if ``F = 2^22`` and ``T`` is odd;
  otherwise ``U = T``.
* The sample is ``0x7FFFFF`` if ``U > 2^23 - 1``, ``0x800000`` if ``U <
  -2^23``, and ``U[23:0]`` otherwise.

The channel's sticky OVERFLOW bit is set when the sample is saturated,
that is when ``U`` lies outside ``-2^23`` to ``2^23 - 1``. A sum that
rounds up to exactly ``2^23`` therefore saturates and sets OVERFLOW. The
rounding and the saturation lie between the sum register and the format
register, in the same cycle as the truncation of the base, so the latency
from the release tick to ``tdm_valid`` is the same as in the base for
every sample (5.4).

14.2 ECO 2, timestamp-uncertain hold
------------------------------------

In ECO 2 the pending packet (8.2) also keeps the ``tu`` bit of its
frame. A pending packet whose frame had ``tu`` = 1 is used and cleared
when it is reached, as in the base, but the loop update of 8.3 is not
made for it. ``I`` and ``V`` keep their values, no ``nco_valid`` pulse is
given for the stream at that tick, and the ratio is computed from the
unchanged ``V``, as for a stream with LOOP_EN 0. A frame with ``tu`` = 1
and ``tv`` = 0 never becomes a pending packet, so it changes nothing in
the loop in either revision.

Bit 3 of STREAM_STATUS becomes TU_SEEN, a sticky bit that is set when
the stream accepts a frame with ``tu`` = 1 (a commit, tv = 0 included).
As for UNDERRUN and DRAINED, the event is registered in the stream first,
so the bit reads 1 from the second ``clk`` cycle after the commit. Writing 1 to bit 3 of the stream's STREAM_STATUS clears it.
A set and a clear in the same cycle leave it set, as for the other
sticky bits (11).

.. table:: TU_SEEN under each reset

   ========================== ==================
   Event                      TU_SEEN
   ========================== ==================
   ``rst_n`` low              0
   ``presetn`` low alone      Keeps its value
   Both low                   0
   ========================== ==================

In the base, bit 3 reads 0 and a write to it has no effect.
