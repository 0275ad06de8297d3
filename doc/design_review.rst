.. ===================================================================
.. design_review.rst
.. Design review findings of Gwyniad-AVTP and their cover
.. ===================================================================

============================
Gwyniad-AVTP design review
============================

1. Result
=========

The design plan of Gwyniad-AVTP was reviewed against the requirements
before design work, by working concrete cases through it and recomputing
its budgets. Findings DR-1 to DR-17 come from that review. A second
review of the plan raised four more cases (SR-1 to SR-4), whose fixes are
the places where the interface specification departs from the first
plan. Every finding is listed below with its failing case, its severity,
the fix or the reason for none, and the test or run that covers it.

``L`` is the number of MAC lanes and ``G = 128/L``. A bench run is named
by its test (``test=window``). ``make bench-lanes4`` builds the RTL with
``LANES`` = 4 and runs the testbench on it, and ``make synth-lanes`` runs
synthesis at both values of ``LANES``.

.. table:: Review findings

   ===== ======================================== ======== ========================================= ========================== ============
   ID    Failing case                             Severity Fix, or reason for none                   Covered by                 State
   ===== ======================================== ======== ========================================= ========================== ============
   DR-1  TAPS 64, 96 kHz, 12 samples a frame,     Serious  The room check covers the frame's last    ``test=window``            Bench test
         read position 1,000. A frame from                 sample, ``w + P - 1 <= n + 128 - TAPS``,
         sample 1,064 passed a check of its                decided at the header (interface
         first sample, and samples 1,065 to                specification, section 4.5).
         1,075 overwrote taps 63 to 53.
   DR-2  A class A 2 ms offset at 96 kHz puts a   Serious  An early frame is dropped and counted at  ``test=window``            Bench test
         frame about 168 samples ahead of the              its header and the port never stalls.
         read position. Holding ``s_axis_tready``          The talker's offset rule for each rate
         for it held the shared port, so a                 is in the integration notes, section 3.
         second stream came late on every packet.
   DR-3  Channels released in turn. At 8 lanes    Serious  Channel ``c`` has a fixed release slot    ``test=workload``,         Bench tests
         the 32nd channel left 523 cycles after            ``c x G`` after the tick, idle when       ``test=enable``
         the tick, and enabling channels 0 to 6            disabled, and a latency of ``G + 12``
         moved channel 7 by 112 cycles.                    from its slot.
   DR-4  At 4 lanes coefficient banks 2 and 3     Serious  Lane ``j`` sits over bank ``j`` and takes ``make ci-lanes4``,        Project
         fed no lane, so half of the taps were             taps ``8g + 2j`` and ``8g + 2j + 1`` in   ``make lanes``             scripts
         never summed.                                     two cycles (design plan, section 3.5).
   DR-5  48 kHz, TAPS 32, a stream stopped after  Serious  A tap at or beyond the write index takes  ``test=stop``              Bench test
         sample 9,999. From read position                  a zero sample and sets UNDERRUN. See
         10,031 every tap read a stale sample,             also SR-3.
         and the last lap looped as a 375 Hz
         buzz.
   DR-6  48 kHz, 6 samples a frame. A frame not   Serious  The next committed frame finds the gap by ``test=sequence``          Bench test
         committed made every later frame land             its sequence number and writes zeros to
         6 slots (125 us) early until the loop             the missing indices before its own
         slipped it, about 1.25 s at 100 ppm.              samples. See also SR-2.
   DR-7  ``rst_n`` alone after an odd number of   Serious  ``rst_n`` never resets the core side's    ``test=reset_core``        Bench test
         APB accesses cleared the core side's              request synchronizer and acknowledge. At
         synchronizer and acknowledge. The last            release the acknowledge is loaded from
         access was replayed, and an access just           the synchronized request, and accesses
         after release was lost.                           are refused until then.
   DR-8  A coefficient written just after         Serious  A coefficient access is refused while     ``test=coef``              Bench test
         CONV_EN was cleared reached port 0 in             CONV_EN or BUSY is 1, and BUSY is
         the last cycles of a channel's reads,             readable.
         so lanes took an undefined coefficient.
   DR-9  With truncation only bits 46:23 of the   Serious  The output format stage takes the whole   ECO 1 whole sign-off of    Open: 387
         51-bit sum were used, so synthesis                sum and flags overflow per channel, so    release attempt 7          added, 0
         removed the rest. Restoring them for              the upper bits stay live. The flag keeps  (``b64ce84``), goal        moved
                                                                                                     ``cells_changed``
         ECO 1 came to about 240 cells plus                bits 50:23 live but not 22:0, so ECO 1
         moved cells, at or over 300.                      restores 23 registers and their adder
                                                           (about 275 cells before repair).
   DR-10 The latency table left out the           Minor    The tick register is counted and stages   ``test=workload``,         Bench test
         ``tdm_frame`` register, and a 1.5 mm              follow a delay rule (0.5 ns/mm, a stage   ``latency_excess_cycles``
         distance rule added crossbar and                  past about 6 ns), giving ``G + 12``.
         address stages, leaving no margin.
   DR-11 TAPS 64. A sample 40 ahead was written   Minor    Port 1 chip select stays high for the     ``test=window``            Bench test
         into the slot of tap 88 while group 11            tap groups at and beyond ``TAPS/8``.
         read that word.
   DR-12 The coefficient row, 4 x 683.1 + 3 x 60  Minor    The row's region spans 990 to 3,910 um    Floorplan check script     Project
         = 2,912.4 um, was wider than its                  (2,920 um).                                                          script
         2,900 um region.
   DR-13 The phase-31 half word for lane 7        Minor    Its one-cycle register is placed halfway  Placement of the           Not run yet
         crossed about 2.2 mm in one cycle.                along the path, adding no latency.        converter's held-word
                                                                                                     register
   DR-14 ECO 2 could not ship without ECO 1.      Minor    Each ECO applies to the routed base       ``make eco1``, ``make      Met (release
                                                           database alone.                           eco2`` on the base's       run, flow)
                                                                                                     routed database
   DR-15 The ``pclk`` domain has about 95 flops   Minor    Chains 0 to 14 are balanced within 10%,   Scan chain check           Project
         against about 700 per ``clk`` chain,              and chain 15 is as long as its domain.                               script
         so chain 15 could not be balanced.
   DR-16 The SRAM read budget left out the 10%    Minor    About 3.0 ns is left for the wire to the  Sign-off timing of the     Met (run 3)
         SRAM derate.                                      capture register, with nothing else in    SRAM read paths
                                                           the path (estimate, typical-only model).
   DR-17 About 3.1 ns of clock insertion delay    None     Not a fault. Port budgets are counted     Sign-off timing of the     Met (run 3)
         at the east edge against the 3.98 ns              from the mean clock arrival, so a         ``nco_*`` ports
         left for the ``nco_*`` ports.                     balanced insertion delay cancels. No
                                                           change.
   SR-1  A stream started, restarted, or had a    Serious  One position per stream, shared by its    ``test=enable``,           Bench tests
         channel enabled late. Nothing set the             channels, and the stream states IDLE,     ``test=workload``
         channel's read position, so it read               WAIT, ALIGN and RUN. The position is
         from wherever it had been left, out of            aligned at a tick from the start frame's
         step with the presentation time.                  presentation time, and a late channel
                                                           takes it at once.
   SR-2  A frame marked bad (``s_axis_tuser``)    Serious  A frame that is not committed changes no  ``test=sequence``          Bench test
         or truncated still had its header                 sequence, index, fill or loop state.
         trusted, so a corrupt sample count or             The next good frame fills any gap by its
         sequence number moved the write index.            own sequence number.
   SR-3  A stopped stream at 48 kHz. After 2^15   Serious  The stream drains to WAIT once its whole  ``test=stop``              Bench test
         samples (0.68 s) the 16-bit comparison            tap window has passed the write index,
         of read position and write index                  and in WAIT every tap is zero, whatever
         wrapped, and the last ring lap played             the wrapped difference. The wrap is
         again.                                            longer than a bench run, so the run
                                                           checks the drain to WAIT.
   SR-4  The NCO word was derived from the ratio  Serious  ``V`` is the media rate against ``clk``,  ``test=loop``              Bench test
         to ``tdm_frame``, while the clock                 the clock generator's reference, and the
         generator that the word steers may set            ratio follows as ``R = V x M``. The word
         the output frame rate itself.                     never depends on the output rate.
   ===== ======================================== ======== ========================================= ========================== ============

2. Findings after the freeze
============================

Simulation of the frozen RTL against the interface specification and a
reading of the flow found five more cases, listed below. The RTL repairs
are those of the interface specification, section 13.

.. table:: Findings after the freeze

   ===== ======================================== ======== ========================================= ========================== ============
   ID    Failing case                             Severity Fix                                       Covered by                 State
   ===== ======================================== ======== ========================================= ========================== ============
   RF-1  A locked stream at 48 kHz (NCO_SHIFT 0)  Serious  A ratio of 0 drains the stream at the     ``test=loop,timestep``     Bench test
         got frames whose timestamps stepped by            tick at which it would become active,
         1.5 s. The loop clamped V and I to 0,             however it came to be 0 (interface
         the ratio became 0, and the position,             specification, sections 4.6 and 8.3).
         the drain test and the loop all stood
         still until EN was cleared.
   RF-2  presetn asserted late in the cycle in    Serious  The access words have no reset, the valid ``make reset-access``      Gate-level
         which the bridge presented a write to             bit belongs to rst_n and is passed on     (presetn);                 check; rst_n
         the register file cleared the access              only if presetn was still high a cycle    ``test=reset_apb``,        half not
         words there asynchronously, so a setting          after the load, and a response is taken   ``test=reset_core``        shown
         or coefficient word could load part of            two cycles late and refused if the core
         its data or go to another address. The            reset may have met it (design plan,
         same shape held for rst_n and the                 section 6.2).
         response.
   RF-3  A tick drained a stream between a        Moderate One decision gives the counter and the    ``test=stop,commit_drain`` Bench tests
         frame's header and its commit, or EN              commit, and the commit is taken in every  and ``test=enable,``
         fell in the commit cycle. RX_GOOD                 state (interface specification, sections  ``commit_enable``
         counted the frame, but the stream                 4.5 and 4.6).
         controller refused its commit, so W, F
         and E stayed.
   RF-4  TAPS written lower between ticks let a   Moderate The room check uses the TAPS of the frame ``test=window,room``       Bench test
         frame pass the room check at once and             snapshot, read with the position
         write ring words that the frame in                (interface specification, section 4.5).
         progress still read.
   RF-5  The flow's run-time SRAM view had lost   Moderate Every SRAM input is held to 0.5 ns again  ``make sram-slew`` on each Project
         its 0.5 ns input limit, and the release           in the flow (design plan, section 5.2).   final layout               script
         layout read up to 1.368 ns on an SRAM
         address pin.
   ===== ======================================== ======== ========================================= ========================== ============

3. State of the cover
=====================

A row marked bench test is covered by a run of the self-checking
testbench, and a row marked project script by a script of the
repository. Every bench run named here passes on the RTL in the sign-off
command's bench check. The gate-level runs were last judged before the
bench's final fixes, so they are not claimed here. A row marked met was judged by the sign-off timing of the
routed layout (run 3 of the run record "Clock tree, routing and
sign-off"), where no SRAM read path and no ``nco_*`` port path misses. A
row marked not run yet waits for the ECO runs or for a placement check of
the held-word register, which has not been written.

The bench runs without delays, so ``test=reset_apb`` and
``test=reset_core`` place the reset edge before every ``clk`` edge of an
access but cannot show a torn access. ``make reset-access`` runs the
synthesized netlist with a unit delay on every cell and sweeps the
``presetn`` or ``rst_n`` edge through each cycle of an access. On the
netlist of the frozen RTL it failed 10 of 1,548 trials, all with
``presetn`` (a setting loaded with 0, and a coefficient written at
another word), and on the repaired netlist it passes all of them. It
does not show the ``rst_n`` half of RF-2, because its unit delays clear
the response's valid bit no later than its data bits. That half rests on
the structure of the repair alone: no run with the layout's own delays
has been made.
