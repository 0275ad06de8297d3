.. ===================================================================
.. release_signoff.rst
.. The make signoff runs of the three revisions
.. ===================================================================

=====================================
Run record: release sign-off attempts
=====================================

1. Runs
=======

``make signoff`` was started five times from a clean checkout (empty
build folder, 8 threads pinned in ``tools/tools.mk``), beside the
repository so that the lock check reads the locked limits. It builds the
base and both ECO revisions to GDS, then runs the whole sign-off of each
level one at a time, then the views and the project's own checks.
Attempt 3 ended (exit 2) but its list of levels held the base alone;
attempt 4 was stopped after ECO 1's whole sign-off (section 7). The base
is signed off in attempts 3 and 4; ECO 1 ends open on its cell goal
alone. Attempt 5 (section 8) signed off the base again and ended ECO 1
open on its cell goal; its ECO 2 level was rebuilt with a new ECO stage
during the run, and ECO 2's whole sign-off ran on that layout after the
make call.

.. table:: Release attempts

   ======== ========= ============================================ =====================================
   Attempt  Commit    Reached                                      Outcome
   ======== ========= ============================================ =====================================
   1        3fd157c   base sign-off, up to the timing checks       stopped: base -0.742 ns recovery and
                                                                   -0.312 ns setup at ss
   2        d1cfdc3   base sign-off whole; ECO levels built,       base SIGNOFF FAIL on one slew pin;
                      ECO 1 sign-off started                       ECO checks run with --only (section 3)
   3        5221415   base sign-off whole; ECO 1 sign-off whole    base SIGNOFF PASS (section 4)
                      (section 4 gives how far the rest got)
   4        4c39f23   base and ECO 1 sign-off whole; views and     base SIGNOFF PASS, ECO 1 SIGNOFF OPEN;
            (f03fb94) own checks of all levels beside it           ECO 2 by --only runs (section 7)
   5        41b8537   all three levels built; base and ECO 1       base SIGNOFF PASS, ECO 1 SIGNOFF OPEN;
            (903d47c) sign-off whole; views and own checks of      ECO 2 rebuilt at 52af857, whole
                      all levels beside them                       sign-off at 903d47c: OPEN (recovery)
   ======== ========= ============================================ =====================================

2. Attempt 1
============

The commit that added the npc.2 padding also carried, by mistake, a
0.5 ns limit on every SRAM input pin in the run-time Liberty. With both
changes the base layout missed timing at sign-off::

   fail recovery/func/ss_100C_1v60: -0.74191 ns, u_core_reset_sync.stages[1]
        to u_regs.u_taps.q[2]/SET_B; 8 of 4946 endpoints miss
   fail setup/func/ss_100C_1v60: -0.31219 ns, u_media.g_stream[6].u_stream_ctl
        .ratio_next[28] to u_packet_gate.u_cell/GATE; 85 of 22023 endpoints miss
   fail slew/func/ss_100C_1v60: 3 pins over; worst rebuffer11641/A 1.569 ns

The recovery path ran through 38 buffers of the reset tree, where layout
E's had 24. Each change alone was tried in a build of its own: the 0.5 ns
limit on layout E's placement (closure run C4) read +0.181 ns in the flow
and passed sign-off's slack and electrical groups, and the and2_0 padding
alone read +0.157 ns setup and +0.046 ns hold in the flow. The limit was
taken out again (commit ``d1cfdc3``) and the run started afresh.

3. Attempt 2
============

The base's whole sign-off ended in SIGNOFF FAIL with 29 checks passed
and one failed, electrical, on a single pin::

   fail slew/func/ss_100C_1v60: 1 pins over; worst
        u_media.u_mcr.u_tick_gate.u_cell/SCE 1.539 ns (at most 1.5)

The pin is the test-enable input of the MCR's tick clock gate, on the
``scan_mode`` tree, which the flow's repair reads under the limit. The
table below compares the base with run 7, the last whole run that
passed (layout E, before the npc.2 padding).

.. table:: Base, run 7 against attempt 2

   =========================== ================ ================
   Figure                      Run 7 (fd1bca8)  Attempt 2
   =========================== ================ ================
   Verdict                     SIGNOFF PASS     SIGNOFF FAIL
   Setup slack, ss             +0.073 ns        +0.102 ns
   Hold slack, ff              +0.043 ns        +0.038 ns
   Router violations           0                0
   DRC markers                 0 (drcfix stage) 0 (no named move)
   Clock skew, sign-off        n/a              1.098 ns
   Static IR drop              0.055 %          0.055 %
   Power, workload, tt         198.4 mW         197.3 mW
   Cell area                   781,876 um2      779,748 um2
   Wire length                 6.199 m          6.177 m
   Mutants, all and control    29/30, 19/20     30/30, 19/20
   Electrical                  pass             1 slew pin over
   =========================== ================ ================

The npc.2 marker of run 7 no longer needs the named move: the layout is
clean in DRC with the and2_0 and conb_1 padding at every legalization.

The ECO stages ran in the same make call on the base's routed database.
The table below gives the flow's figures of each level; the timing stage
reads the final database with each corner's extracted SPEF.

.. table:: Flow figures of attempt 2

   ======== =========== ========== ========== ============ ============ ===========
   Level    Setup ss    Hold ff    Router     Cells added  Base cells   Cells
            (ns)        (ns)       DRC        by the ECO   moved        removed
   ======== =========== ========== ========== ============ ============ ===========
   Base     +0.157      +0.046     0          n/a          n/a          n/a
   ECO 1    +0.141      +0.048     0          550          72           0
   ECO 2    +0.045      +0.046     0          1,541        1,316        0
   ======== =========== ========== ========== ============ ============ ===========

Both ECO stages route clean and meet timing in the flow, but neither
keeps to 300 cells added and moved. ECO 1's patch is 274 cells before
repair (23 restored sum registers among them); sizing on placed wires
and repair on extracted wires added the rest, and the repair's own
legalization moved 72 base cells past the stage's locks. ECO 2's patch is
66 cells, and its repair on extracted wires kept a round that inserted
1,232 buffers for 0.08 ns on the read multiplexer and the TU_SEEN pulse
paths (-0.617 ns before repair).

The project's own checks of the three netlists were run on this build
outside the make call, since the make call would have reached them only
after the three sign-off runs. The table below gives them.

.. table:: Own checks of attempt 2

   ================= ========= ===========================================================
   Check             Result    Note
   ================= ========= ===========================================================
   equiv, base       PASS      routed netlist equal to the RTL, 30 s
   equiv, ECO 1      FAIL      the netlist has a combinational loop through ``eco1_143``
   equiv, ECO 2      FAIL      no answer (exit 2): 24 new registers found no partner
   scan-shift        PASS      all three levels (10,698, 10,721 and 10,722 flops)
   four-state        PASS      all three levels
   ================= ========= ===========================================================

The loop came from the ECO stage's search for the nearest tap of a
buffered base net, which followed a buffer of the patch itself, so a
copied buffer was moved to read its own output. The fix, to take base
buffers only, was written (commit ``7bc7fea``) and taken back until it
has run through the stage, so that CI reproduces this run's layouts.
ECO 2's proof was not diagnosed further.

The make call did not start either ECO level's whole sign-off: its list
of levels held the base alone (section 4), so the sentence that stood
here, that it started them, was wrong. Each ECO level's layout checks
were run with ``--only frozen,slack,electrical,goals`` on the same build,
and its bench with ``--only lock,design,bench``. The table below gives
them.

.. table:: ECO checks of attempt 2 (partial runs)

   ======== ======== ======== ============ ============== ==========================
   Level    slack    bench    electrical   frozen         goals
                                           placement
   ======== ======== ======== ============ ============== ==========================
   ECO 1    pass     pass     2 pins over  72 moved       564 added, 72 moved
   ECO 2    pass     pass     1 pin over   1,315 moved    1,522 added, 1,315 moved
   ======== ======== ======== ============ ============== ==========================

4. Attempt 3
============

Two changes since attempt 2 reach the base. The routing stage now lifts
the case analysis on ``scan_mode`` alone after the repair on extracted
routes, extracts, and splits each net of its buffer tree whose worst load
slew is above 85 % of the limit (specification, section 10): it added two
buffers and took the tree's worst slew from 1.468 to 1.240 ns in the
flow's extraction. The floorplan check follows ``bufinv`` cells on scan
wires; it had stopped chain 4 at its 433rd flop and failed CI. The ECO
stage locks every base cell for its whole run and holds both of its
repairs to the patch's cells (run record "ECO stage trials", T8).

``make signoff`` started at 05:14 UTC. The base reached GDS in 17
minutes and both ECO stages ended 31 minutes later. The make call's list
of levels was set before the ECO levels were known and held the base
alone (fixed in commit ``ae9378e``), so the call ran the base's whole
sign-off, the base's views, pin order and path report, and the own
checks of all three levels, but no whole sign-off of ECO 1 or ECO 2. The
base's whole sign-off ran from 06:03 to 07:20 UTC (77 minutes) and ended
in::

   SIGNOFF PASS gwyniad_avtp: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. table:: Base, run 7 and attempt 2 against attempt 3

   =========================== ================= ================= =================
   Figure                      Run 7 (fd1bca8)   Attempt 2         Attempt 3
                                                 (d1cfdc3)         (5221415)
   =========================== ================= ================= =================
   Verdict                     SIGNOFF PASS      SIGNOFF FAIL      SIGNOFF PASS
   Setup slack, ss             +0.073 ns         +0.102 ns         +0.102 ns
   Hold slack, ff              +0.043 ns         +0.038 ns         +0.038 ns
   Router violations           0                 0                 0
   DRC markers                 0 (drcfix stage)  0 (no named move) 0 (no named move)
   Clock skew, sign-off        n/a               1.098 ns          1.100 ns
   Port skew, sign-off         n/a               n/a               0.395 ns
   Static IR drop              0.055 %           0.055 %           0.055 %
   Power, workload, tt         198.4 mW          197.3 mW          197.3 mW
   Cell area                   781,876 um2       779,748 um2       779,780 um2
   Placed cells                n/a               78,302            78,305
   Wire length                 6.199 m           6.177 m           6.177 m
   Mutants, all and control    29/30, 19/20      30/30, 19/20      30/30, 19/20
   Electrical                  pass              1 slew pin over   pass
   =========================== ================= ================= =================

After the base's sign-off the make call built the base's views and ran
its own checks; it ended with exit 2 after 9,605 s (2 hours 40 minutes),
failing on ECO 2's proof alone:

.. table:: The make call's views and own checks, attempt 3

   ============================== ======== ==========================================
   Part                           Result   Note
   ============================== ======== ==========================================
   views, base                    built    LEF, Liberty at ss, tt, ff, SPEF, SDC, GDS
   views-check, base              PASS     64 port arcs at each corner within 0.02 ns
   pin-order-check, base          PASS     every edge the same as ``doc/pin_order``
   path-report, base              written  ``runs/worst_paths.rst``
   floorplan, floorplan-fault     PASS     0 failed; every planted fault caught
   npc, npc-fault                 PASS     0 bad pairs in 593,027 abutments
   lanes4                         PASS     12 of 12 bench runs
   equiv, base                    PASS     17 s
   scan-shift, four-state         PASS     base, ECO 1 and ECO 2
   netlist-faults, test-*         PASS     each planted fault was found
   eco1-equiv                     PASS     26 s
   eco2-equiv                     FAIL     no answer after 1,020 s
   ============================== ======== ==========================================

The make call then started ECO 2's proof a second time, since its loop
tried a check's plain target after its CI target failed; that run was
stopped after 500 s, and the loop now runs each check once (commit
``e6dd587``).

The flow's timing stage read +0.163 ns setup at ss and +0.046 ns hold at
ff on the base. The class that the held-tree step moved is the
``scan_mode`` tree's slew, which no timed path sees; setup and hold are
those of attempt 2 within a picosecond.

.. table:: Flow figures of attempt 3

   ======== =========== ========== ========== ============ ============ ===========
   Level    Setup ss    Hold ff    Router     Cells added  Base cells   Cells
            (ns)        (ns)       DRC        by the ECO   moved        removed
   ======== =========== ========== ========== ============ ============ ===========
   Base     +0.163      +0.046     0          n/a          n/a          n/a
   ECO 1    +0.116      +0.048     0          520          0            0
   ECO 2    -0.460      +0.046     0          104          0            0
   ======== =========== ========== ========== ============ ============ ===========

The ECO levels' checks were run on the same build beside the make call,
since the make call reaches them only after the three whole sign-off
runs: ``signoff run --only frozen,slack,electrical,goals`` with an output
folder of its own, the project's equivalence check of each revision, and
``--only`` runs with ``--record`` that wrote each revision's figures into
``runs/signoff.csv``.

.. table:: ECO checks of attempt 3 (partial runs on the release build)

   ======== =============== ======== ========== ============== ======================= =================
   Level    slack           hold     electrical frozen         goals                   equivalence
   ======== =============== ======== ========== ============== ======================= =================
   ECO 1    +0.062 ns       +0.041   pass       4 of 4 pass    524 added, 0 moved      PASS, 39 s
   ECO 2    -0.381 ns,      +0.036   pass       4 of 4 pass    pass (cells)            no answer,
            3 endpoints                                                                1,158 s
   ======== =============== ======== ========== ============== ======================= =================

ECO 2's proof named a difference at the data of the TU_SEEN pulse flops
of streams 0 and 1, which it did not show reachable (run record "ECO
stage trials", section 5).

The ``--record`` run of ECO 1 could not measure power: the sign-off's
extracted nets named the 23 new sum registers with escaped brackets and
its netlist without, since the ECO stage created those instances with
plain brackets where the base's names carry escaped ones. The stage now
stores new names as the base does (commit ``9b8f6c9``); a power run
of ECO 1 built that way read 197.7 mW, and its layout, timing and
equivalence came out the same. The whole sign-off of ECO 1 in this make
call still runs on the build of ``5221415``.

5. Full rule decks
==================

A sign-off run of the DRC check alone with Magic's full sky130 rules
(``[decks] magic = true``, in a configuration outside the repository)
was started on layout E's GDS. KLayout's deck ended after 66 minutes with
no marker. Magic had not finished reading the flattened 1.6 GB layout
after 1 hour 42 minutes, and was stopped to free the machine for the
release run, so it reached no rule. Magic's full rules are therefore left
out of the configuration and of ``make signoff``.

ECO 1's whole sign-off was then run by hand on that rebuild (``signoff
run signoff/gwyniad_avtp_eco1.toml``, 08:04 to 09:09 UTC) and ended in::

   SIGNOFF FAIL gwyniad_avtp_eco1 (not signed off): 28 passed; failed: clocks, record; open: goals

Setup +0.062 ns and hold +0.041 ns, DRC and LVS clean with no router
violation, IR drop 0.055 %, power 197.7 mW, frozen pins, outline and
placement kept, equivalence, rtl and gate-level simulation passed. The
three misses:

* clocks: clock slew at tt of 206.6 ps against 150 on the 34 sinks of
  ``clknet_leaf_64_clock_spine_3_4_1_clk``, which had 16 in the base. The
  stage joins each new flop to the leaf of its nearest flop, so 18 of the
  23 new sum registers went onto that one leaf.
* goals: 524 cells added against 300 (listed in ``signoff/pending``).
* record: five figures (the constraint counts and power) were missing
  from ``runs/signoff.csv``, since the ``--record`` run of section 4 did
  not measure them; a ``--record`` run of those checks followed.

6. Not done
===========

* Attempt 3's make call ran no whole sign-off of the ECO levels and
  built no views for them (section 4); their checks above were run beside
  it. After the call, both revisions were rebuilt on the same base at
  ``e6dd587`` (ECO 1: 520 cells added, none moved, +0.116 ns in the flow;
  ECO 2: 104 added, none moved, -0.460 ns, as at ``5221415``), and ``make
  views``, ``views-check`` (64 port arcs within 0.02 ns at each corner)
  and ``pin-order-check`` passed for each. ECO 2's whole sign-off was not
  run. Its ``--record`` run of the power check found a functional fault:
  the workload fails on ECO 2's final netlist (missing NCO word of stream
  6 at 933.7 us), which fits the proof's difference at the TU_SEEN pulse
  data (run record "ECO stage trials", section 5). It is listed in
  ``signoff/pending``; ECO 2's netlist must not ship as it is.
* Until commit ``99fc33d`` the CI rules of the ECO levels' bench and
  layout checks were pattern rules for phony targets, which make never
  runs, so CI printed PASS for checks that did not run, in this attempt's
  CI and before. Each revision now has rules of its own, and the bench
  checks of both were seen to run and pass.

7. Attempt 4
============

Three changes since attempt 3 reach the ECO levels, none the base (run
record "ECO stage trials", section 6). The patch script proves every net
that it reuses and every tie with z3, adds the counterexamples of the
refused proofs to its patterns for another round, and tries one gate on
a changed input's present net; ECO 2's patch is now 43 copied cells, all
46 reuses proven, where 34 unproven ones had made a netlist that failed
the workload. The ECO stage joins a new flop to a clock leaf only while
that leaf has taken fewer than four new flops and has fewer than 24
pins. ``make signoff`` runs each whole sign-off with ``-j 12``; the
command's DRC still ran on two threads, so this gained little.

``make signoff`` started at 15:46:55 UTC from a clean checkout of
``4c39f23`` with an empty build folder. At 16:12, while the base's
layout stages ran, the checkout was fast-forwarded to ``f03fb94``, which
changes only ``signoff/pending`` (two rows of ECO 1's clock slew and
ECO 2's workload that no longer fail) and a run record; no stage reads
either file, and every stage key stayed the same. The base reached GDS,
and both ECO stages ended, by 16:38 (51 minutes). The flow's timing
stage read:

.. table:: Flow figures of attempt 4

   ======== =========== ========== ========== ============ ============ ===========
   Level    Setup ss    Hold ff    Router     Cells added  Base cells   Cells
            (ns)        (ns)       DRC        by the ECO   moved        removed
   ======== =========== ========== ========== ============ ============ ===========
   Base     +0.163      +0.046     0          n/a          n/a          n/a
   ECO 1    +0.056      +0.048     0          518          0            0
   ECO 2    -0.521      +0.045     0          141          0            0
   ======== =========== ========== ========== ============ ============ ===========

ECO 1's patch script put eight of its 25 changed inputs behind a mux2 on
their present nets (select: the sum's valid strobe), each proven with
z3; its stage added 518 cells, 776 in trial T13 without that form.

The base's whole sign-off ran from 16:38 to 18:02 UTC (84 minutes) and ended
in::

   SIGNOFF PASS gwyniad_avtp: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the figures of attempt 3 to the last digit (setup +0.102 ns, hold
+0.038 ns, power 197.3 mW, clock skew 1.100 ns, port skew 0.395 ns, IR
drop 0.055 %, 78,305 placed cells). Its DRC ran 62 minutes, longer than
before, since a second sign-off run of the base, started by mistake in
another checkout at 17:26 by a ``make -pn`` that ran the recipe's
sub-make lines, competed with it for 34 minutes before it was stopped.

ECO 1's whole sign-off ran from 18:03 UTC and ended in::

   SIGNOFF OPEN gwyniad_avtp_eco1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

It ran to 19:32 UTC (89 minutes, 53 of them the DRC deck on two
threads). Setup +0.063 ns and hold +0.041 ns, clock slew within the limit
at every corner (worst leaf 143.9 ps), clock skew 1.077 ns, DRC and LVS
clean, IR drop 0.055 %, power 197.7 mW, frozen pins, outline and
placement kept, the netlist equal to its RTL, and every gate-level bench
run passed. The one open item is the goal on cells added and moved: 531
added (518 counted by the stage), none moved, against 300, listed in
``signoff/pending``.

ECO 2's whole sign-off would have ended after the working session, so
the make call was stopped at 19:33 UTC, just after ECO 1's verdict. ECO 2 was judged instead by one
``--only`` run of every check but ``lvs`` and ``drc`` on a copy of the
release build (same commit, same files):

::

   SIGNOFF FAIL gwyniad_avtp_eco2 (not signed off): 24 passed; failed: gatesim, equiv, rtl, slack, record; not run: drc, lvs, rebuilt, levels, faults

* equiv and rtl: 1 of 10,722 registers, ``u_media.g_stream[1].
  u_stream_ctl.tu_seen``, has a next state that differs from the patched
  netlist and RTL. Its data is a ``nor2`` of two base nets that the patch
  script proved against the synthesized base netlist. A z3 check of all
  46 reused nets against the routed base netlist then found one,
  ``_050666_``, whose function differs there: the base's repair had
  remapped its ``and2`` to a ``nand2`` and an inverter and left the name
  on another net. The proofs must be made against the routed netlist.
* gatesim: ``final/test=formats`` and ``final/test=loop,tu_hold`` fail
  on the final netlist, stream 1's STREAM_STATUS reading 0x174b for
  0x1743 (its TU_SEEN bit), the same fault.
* slack: setup -0.450 ns on 10 endpoints (``acc_addr[2]`` to
  ``u_regs.stage_stream_data[3]``), and reset recovery -0.078 ns on 4
  ``nco_word`` flops of the MCR, whose reset tree took the new flops.
* record: ``power_mw`` (197.44 mW) was not recorded for ECO 2.

Hold +0.035 ns, clock slew, electrical, frozen, placement, routing,
antenna, IR drop, power and the RTL bench passed.

The views, pin order, path report and own checks of the make call's
recipe ran by hand beside it, on that copy of the build, from 18:08 to
18:43 UTC (``make views``, ``views-check`` and ``pin-order-check`` for
each level, ``make path-report``, then the own checks in the recipe's
order, 4 threads):

.. table:: Views and own checks of attempt 4

   ============================== ======== ==========================================
   Part                           Result   Note
   ============================== ======== ==========================================
   views, all three levels        built    LEF, Liberty at ss, tt, ff, SPEF, SDC, GDS
   views-check, all three levels  PASS     64 port arcs at each corner within 0.02 ns
   pin-order-check, all levels    PASS     every edge the same as ``doc/pin_order``
   path-report, base              written  ``runs/worst_paths.rst``, paths unchanged
   floorplan, floorplan-fault     PASS     every planted fault caught
   npc, npc-fault                 PASS     0 bad pairs in 593,027 abutments
   lanes4                         PASS     365 s
   equiv, base                    PASS     31 s
   scan-shift, four-state         PASS     base, ECO 1 (10,721 flops), ECO 2
   netlist-faults, test-*         PASS     each planted fault was found
   eco1-equiv                     PASS     35 s
   eco2-equiv                     FAIL     no answer after 1,064 s (listed)
   ============================== ======== ==========================================

ECO 2's proof was also run in the form of trial E3 (reset named, unset
registers chosen after it, 2,400 s budget) on ECO 2's netlist as
rebuilt at ``f03fb94`` in a build of its own (the same patch): no answer, and unlike E3 on the old netlist the search found
no run in which the two designs part.

8. Attempt 5
============

Two changes since attempt 4 reach the ECO levels, none the base: the
ECO stage of ``8c33cac`` (reuse proven against the routed netlist,
present-net gates, per-revision weights; run record "ECO stage trials",
sections 7 and 8), and ``make signoff`` runs the views and own checks
beside the whole sign-offs instead of after them (``41b8537``).

``make signoff`` started at 04:52:02 UTC from a clean checkout of
``41b8537`` with an empty build folder. The base reached GDS at 05:11,
its views at 05:31, and both ECO stages ended by 05:40 (48 minutes). The
flow's timing stage read:

.. table:: Flow figures of attempt 5

   ======== =========== ========== ========== ============ ============
   Level    Setup ss    Hold ff    Router     Cells added  Base cells
            (ns)        (ns)       DRC        by the ECO   moved
   ======== =========== ========== ========== ============ ============
   Base     +0.163      +0.046     0          n/a          n/a
   ECO 1    +0.107      +0.048     0          558          0
   ECO 2    -0.610      +0.044     0          121          0
   ======== =========== ========== ========== ============ ============

The views, path report and own checks then ran beside the sign-off loop
and passed by 05:46 (log ``build/signoff-checks.log``):

.. table:: Views and own checks of attempt 5

   ============================== ======== ==========================================
   Part                           Result   Note
   ============================== ======== ==========================================
   views, all three levels        built    LEF, Liberty at ss, tt, ff, SPEF, SDC, GDS
   views-check, all three levels  PASS     64 port arcs at each corner within 0.02 ns
   pin-order-check, all levels    PASS     158, 48, 36 and 89 pins, as the base
   path-report, base              written  ``runs/worst_paths.rst``, paths unchanged
   floorplan, floorplan-fault     PASS     every planted fault caught
   npc, npc-fault                 PASS     0 bad pairs in 593,027 abutments
   lanes4                         PASS     12 bench runs at four lanes
   equiv, base                    PASS     28 s
   scan-shift, four-state         PASS     base, ECO 1 (10,721 flops), ECO 2
   netlist-faults, test-*         PASS     each planted fault was found
   eco1-equiv, eco2-equiv         PASS     28 s and 25 s
   ============================== ======== ==========================================

The base's whole sign-off ran from 05:41 to 06:53 UTC (72 minutes) and
ended in::

   SIGNOFF PASS gwyniad_avtp: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the figures of attempts 3 and 4 (setup +0.102 ns, hold +0.038 ns,
power 197.3 mW, clock skew 1.100 ns, IR drop 0.055 %, 78,305 placed
cells).

ECO 1's whole sign-off ran from 06:53 to 08:11 UTC (78 minutes) and
ended in::

   SIGNOFF OPEN gwyniad_avtp_eco1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

with the figures of its sign-off at ``8c33cac`` (setup +0.082 ns, hold
+0.041 ns, clock skew 1.075 ns, 197.7 mW, DRC and LVS clean, 572 cells
added, none moved; the final DEF has the same MD5, ``7cf04e06...``).

While ECO 1 was signed off, trials T18 to T21 of ECO 2's stage ran in
a build of their own (run record "ECO stage trials", section 9). T19
(critical places and a light area price for ECO 2's repairs) read
+0.061 ns setup at ss in the flow. The release checkout was
fast-forwarded twice while ECO 1's sign-off ran, each time to commits
that change only the ECO stage's inputs, and ``make eco2`` rebuilt ECO 2
in the release build; the base's keys were unchanged and nothing else
was rebuilt. The first, at ``031289b`` (T19 with T20's leaf rule,
07:29 to 07:43), read -0.468 ns like T20; the second, at ``52af857``
(T19's form, 07:49 to 07:56), read +0.061 ns setup, +0.045 ns hold,
283 cells added and none moved, as T19. The make call's loop started
ECO 2's sign-off at 08:11 on that layout. It was stopped at 08:18 by
hand, since the checkout's pending list still held ECO 2's setup row,
which the new layout no longer fails, and the sign-off fails a row under
which nothing fails. The make call then ended with exit 2 (``signoff:
gwyniad_avtp_eco2 FAIL``; ``views and own checks passed``).

A ``--only slack,goals`` run on its own output folder (08:20 to 08:29)
read setup met at ss and recovery at -0.006 ns on three ``nco_word``
reset pins, hold +0.035 ns. ``signoff/pending`` was updated at
``903d47c`` (setup row removed, recovery row at its new figure), and a
``--only slack --record`` run wrote ECO 2's new slack figures to
``runs/signoff.csv``. The views, view check, pin-order check and own
checks of the rebuilt ECO 2 passed (08:20 to 08:23: 64 arcs within
0.020 ns at each corner, pin order as the base's, ``eco2-equiv``
equivalent in 26 s, scan shift through 16 chains of 10,722 flops, four
states).

ECO 2's whole sign-off ran by hand in the release checkout at
``903d47c`` (``signoff run -j 12 signoff/gwyniad_avtp_eco2.toml``, the
loop's command) from 08:31 to 09:47 UTC (76 minutes) and ended in::

   SIGNOFF OPEN gwyniad_avtp_eco2 (not signed off): 30 passed; open: slack; not applicable: rebuilt, levels, faults

   fail recovery/func/ss_100C_1v60: -0.006354 ns (at least 0), u_core_reset_sync.stages[1]$_DFF_PN0_/Q
        to u_media.u_mcr.nco_word[20]$_DFFE_PP0P_/RESET_B; 3 of 4962 endpoints miss, by 0.01867 ns in all

The data paths meet setup at ss with +0.158 ns (``u_apb_bridge.u_core
.acc_addr[5]`` to ``u_regs.stage_stream_data[3]``, the path that missed
by 0.555 ns at ``8c33cac``). Hold +0.035 ns at ff, clock slew within the
limit (worst leaf 145.8 ps), clock skew 1.134 ns, port skew 0.410 ns,
IR drop 0.055 %, power 197.4 mW, 78,600 placed cells, DRC and LVS
clean, frozen pins, outline and placement kept, the netlist equal to its
RTL, every gate-level bench run passed, goals passed (282 cells added,
none moved) and the record passed against the figures written above.

In the same working session ECO 1's stage was built again at
``52af857`` in the trials' build (four threads): the same final DEF,
MD5 ``7cf04e06...``, as the release build's at ``41b8537``.

9. Attempt 6
============

Attempt 6 is the first on the repaired RTL (interface specification,
section 13) with the 0.5 ns limit on every SRAM input pin (run record
"SRAM input slew"). Every level was built anew with ``make final
timing``, ``make ecos`` and ``make eco2`` (section 9.8 says from what),
and each whole sign-off ran by hand with the command of ``make signoff``
(``signoff run -j N --record``), one at a time, from a checkout of the
commit named. The flow takes about 5 minutes for the base and 9 more for
both ECO stages on 8 threads.

9.1 Base at ``bf3f0c3``
-----------------------

The first whole sign-off of the new base (run S1 of the SRAM record)
ran from 01:44 to 02:20 UTC and failed two checks of 29::

   SIGNOFF FAIL gwyniad_avtp (not signed off): 27 passed; failed: drc, clocks

   fail slew/func/tt_025C_1v80: 160.53 ps (at most 150), u_media.g_stream[4].u_stream_ctl.packet_index[6]$_DFF_P_/CLK; 25 of 10708 pins over
   fail rule/ct.1_b: 6 of 'ct.1_b : maximum length of mcon : 0.17um' at (1038.33, 784.98) ...

The tree builder had put five of stream 4's packet registers, 420 um
apart, on one leaf. At three ``sdfstp_1`` flops the router had put its
own li1-to-met1 contact 0.13 um beside the one that the cell's layout
holds on the left li1 of SET_B, which the kit's LEF omits, and the two
merged into a 0.30 um contact. Commit ``c0ca366`` bounds a leaf's span
to 150 um and gives the router a cell LEF that lists each such contact
as an obstruction (23 contacts in 22 cells); the new GDS holds no
contact longer than 0.17 um, and the worst register clock pin reads
0.250 ns at ss in the flow, against 0.272 ns.

9.2 Base at ``c0ca366``
-----------------------

The flow's timing stage read setup +0.167 ns and recovery +0.92 ns at
ss, and hold +0.023 ns at ff (``s_axis_tdata`` input paths), with 0
router violations. The whole sign-off ran from 02:40 to 03:13 UTC (32
minutes) and ended in::

   SIGNOFF PASS gwyniad_avtp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.192 ns at ss (the worst of setup and recovery), hold
+0.020 ns at ff and +0.025 ns at tt, clock slew 141.0 ps at tt, clock
skew 0.925 ns, IR drop 0.055 %, power 196.1 mW, 60,686 synthesized and
80,961 placed cells, DRC (1,934 s) and LVS clean, and every gate-level
bench run passed. The run wrote its figures to ``runs/signoff.csv``
(record: not compared). While it ran, the checkout was moved to
``a39757e``, which changes only ECO stage settings, run records and the
pending list, none of which the base's checks read.

9.3 ECO 1 at ``a39757e``
------------------------

ECO 1's stage (``eco_channel`` off, run record "ECO stage trials",
section 10) read +0.074 ns setup and +0.74 ns recovery at ss and
+0.023 ns hold at ff in the flow, 386 cells added and none moved, 0
router violations. A ``--only`` run of its slack, electrical, clocks,
frozen, goals, placement, routing, antenna, equiv and rtl checks (02:53
to 03:01 UTC) passed every item but the cell goal. The whole sign-off
ran from 03:34 to 04:08 UTC (34 minutes) and ended in::

   SIGNOFF OPEN gwyniad_avtp_eco1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

   fail cells_added: 387 (at most 300) [open: 386 against 300 in the flow ...]

with setup +0.191 ns at ss, hold +0.022 ns at ff and +0.027 ns at tt,
clock slew 141.0 ps, clock skew 0.912 ns, port skew 0.379 ns, IR drop
0.055 %, power 196.3 mW, 60,981 synthesized and 81,348 placed cells, 387
cells added and none moved or resized, DRC (2,049 s) and LVS clean.
Later commits change ECO 1's stage only by settings that are off for it
(``eco_ripup_window`` stays 20 um, ``eco_leaf_upsize`` 0); ECO 1 built
again at ``bbe6124`` in another build gave the final DEF MD5 ``f067f434...``,
against the same for the signed-off layout.

9.4 ECO 2 at ``585840b``
------------------------

ECO 2's stage (TU_SEEN at the response register, 5 um ripup window;
run record "ECO stage trials", section 10) read +0.082 ns setup and
+0.92 ns recovery at ss and +0.022 ns hold at ff in the flow, 157 cells
added and none moved. ``signoff/pending`` lost its recovery row at
``585840b``. The whole sign-off started at 03:16 UTC and had passed 26
checks, slack among them, when clocks failed::

   fail slew/func/tt_025C_1v80: 177.84 ps (at most 150), u_regs.tu_seen[4]$_DFF_PP0_/CLK; 9 of 10733 pins over

The run was stopped by hand at 03:34, with DRC and LVS still running,
so that ECO 1's whole run could start. Trials T33 to T35 found the cause
in the leaf that four new flops had joined (run record "ECO stage
trials", section 10), and ``bbe6124`` gives each leaf driver that takes
new flops of ECO 2 the next drive strength.

9.5 ECO 2 at ``bbe6124``
------------------------

``make eco2`` rebuilt ECO 2 in the release build (04:11 to 04:20 UTC),
and the same commit built the same final DEF in another build (MD5
``12da6ffd...``). The flow read +0.059 ns setup at ss, +0.024 ns hold
at ff, 247 cells added and 4 moved (the upsized leaf drivers), and a
worst register clock pin of 0.251 ns at ss. Its views, view check
(64 arcs within 0.020 ns at each corner), pin-order check and own
checks (``eco2-equiv`` equivalent in 12 s, scan shift through 16 chains
of 10,733 flops, four states) passed. The whole sign-off started at
04:21 and had passed slack and clocks when frozen failed::

   fail placement: 4 changes: clkbuf_leaf_0__000852_ (was 714.84 826.88 R0, is 714.84 829.6 MX), ...

The four are the upsized leaf drivers. The run was stopped at 04:33, and
``05505e2`` lists them under the frozen entry's ``except`` with the
reason, in ECO 2's sign-off configuration.

9.6 ECO 2 at ``05505e2``
------------------------

The same layout's whole sign-off ran from 04:34 to 05:10 UTC and
ended in::

   SIGNOFF FAIL gwyniad_avtp_eco2 (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

with setup +0.132 ns at ss (the worst of setup and recovery), hold +0.014 ns at ff and +0.014 ns at tt, clock slew 141.2 ps at tt, clock skew 0.979 ns, port skew 0.410 ns, IR drop 0.055 %, power 196.3 mW, 61,931 synthesized and 81,210 placed cells, 173 cells added, 4 moved and 13 resized, DRC and LVS clean. The items that did not pass::

   FAIL  goals        4 of 5 items passed, 0 s
         fail cells_moved: 4 (at most 0)

The four moved cells are the upsized leaf drivers. The requirement lets
existing cells move by legalization and caps cells added and moved at
300 (177 here), while ECO 2's configuration allows no move. The goal
stays as it is; ``signoff/pending`` gained a row for it after the run,
and the run was not repeated, so ECO 2 is not signed off at this
commit.

9.7 Views and own checks
------------------------

The views, view checks, pin-order checks, path report and own checks of
``make signoff``'s recipe ran by hand in the release build beside the
base's and ECO 1's sign-offs (02:53 to 03:12 UTC), and those of ECO 2
again on its last layout (04:21 to 04:26). Every one passed:

.. table:: Views and own checks of attempt 6

   ============================== ======== ==========================================
   Part                           Result   Note
   ============================== ======== ==========================================
   views, all three levels        built    LEF, Liberty at ss, tt, ff, SPEF, SDC, GDS
   views-check, all three levels  PASS     64 port arcs at each corner within 0.02 ns
   pin-order-check, all levels    PASS     158, 48, 36 and 89 pins, as the base
   path-report, base              written  ``runs/worst_paths.rst``
   floorplan, floorplan-fault     PASS     every planted fault caught
   npc, npc-fault                 PASS     0 bad pairs in 595,459 abutments
   lanes4                         PASS     bench runs at four lanes
   equiv, base                    PASS     routed netlist equal to the RTL
   scan-shift, four-state         PASS     base, ECO 1 and ECO 2
   reset-access                   PASS     3,053 trials, every access whole
   netlist-faults, test-*         PASS     each planted fault was found
   eco1-equiv, eco2-equiv         PASS     each revision's netlist equal to its RTL
   ============================== ======== ==========================================

``make sram-slew`` on the three final layouts read 0.351, 0.343 and
0.351 ns on the worst address pin, 0.385, 0.384 and 0.385 ns on data in,
0.371, 0.370 and 0.371 ns on control and 0.322, 0.322 and 0.351 ns on
clock (base, ECO 1, ECO 2), every pin within 0.5 ns; the mask pins are
tied (0.001 ns).

9.8 Not done
------------

No single ``make signoff`` call made these results, and none ran from a
clean checkout of the final commit. The release build folder began as
a copy of a trial build whose inputs differed only in a comment of the
clock settings, and make built the clock tree stage and every later one
again, to the same final DEF as the trial's (MD5 ``829bc53a...``). The
CI of the final commit was not reproduced here.

10. Attempt 7
=============

Attempt 7 is one ``make signoff SIGNOFF_FLAGS=--record`` call from a
clean checkout of commit ``b64ce84`` into an empty build folder, with
no other make call on that folder. Commit ``726310a`` before it changed
one RTL comment and the interface specification, section 3.4, and left
the synthesized netlist byte for byte as it was. Commit ``b64ce84``
replaced each ECO configuration's two patch goals (at most 300 cells
added, no cell moved) by the specification's one bound on the cells
that an ECO adds or moves, ``cells_changed = cells_added + cells_moved
+ cells_resized + cells_removed`` at most 300, and removed ECO 2's
pending row. The frozen placement check still fails on any moved base
cell that a configuration does not list.

10.1 Flow
---------

The flow ran from 07:38 to 07:56 UTC on 8 threads and built the same
final DEF at every level as attempt 6 (MD5 ``829bc53a...`` base,
``f067f434...`` ECO 1, ``12da6ffd...`` ECO 2), so every figure of the
layouts in section 9 holds for these.

10.2 Sign-off
-------------

The three whole sign-offs ran one after another on 12 cores, and the
call ended with ``signoff: every part passed`` after 121 minutes::

   SIGNOFF PASS gwyniad_avtp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN gwyniad_avtp_eco1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS gwyniad_avtp_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

   fail cells_changed: 387 (at most 300) [open: 387 against 300 at sign-off (386 in the flow) ...]

The table below gives the figures of each run.

.. table:: Whole sign-offs of attempt 7

   ======================== ============= ============= =============
   Figure                   Base          ECO 1         ECO 2
   ======================== ============= ============= =============
   Verdict                  PASS          OPEN (goals)  PASS
   Run (UTC)                07:56-08:28   08:28-09:02   09:02-09:38
   DRC / LVS time (s)       1,949 / 1,202 2,034 / 1,287 2,130 / 1,306
   Setup at ss (ns)         +0.192        +0.191        +0.132
   Hold, worst corner (ns)  +0.020 (ff)   +0.022 (ff)   +0.014 (ff, tt)
   Clock slew at tt (ps)    141.0         141.0         141.2
   Clock skew (ns)          0.925         0.912         0.979
   Port skew (ns)           0.388         0.379         0.410
   IR drop (%)              0.055         0.055         0.055
   Power, tt (mW)           196.1         196.3         196.3
   Synthesized cells        60,686        60,981        61,931
   Placed cells             80,961        81,348        81,210
   Cells changed (goal)     n/a           387 (387      190 (173
                                          added)        added, 13
                                                        resized, 4
                                                        moved)
   DRC / LVS                clean         clean         clean
   ======================== ============= ============= =============

The figures equal those of attempt 6 to the last digit written, so
``runs/signoff.csv`` gained only the two ``cells_changed`` rows. ECO 2's
four moved cells are the upsized clock leaf drivers that its frozen
entry lists.

10.3 Views and own checks
-------------------------

The views, view checks, pin-order checks, path report and own checks of
the recipe ran beside the base's sign-off (07:56 to 08:06 UTC) and all
passed: views of the three levels with 64 port arcs within 0.020 ns at
ss, tt and ff, the pin order of each level as the base's, the floorplan
and npc checks and their planted faults, the four-lane bench,
equivalence of each level's netlist with its RTL, scan shift through 16
chains (10,708, 10,731 and 10,733 flops), four-state reset, the
reset-access check (3,053 trials) and every planted netlist fault. The
path report rewrote ``runs/worst_paths.rst``, whose figures did not
change.

10.4 Not done
-------------

ECO 1 stays open on its cell bound, as in section 9. The commits after
``b64ce84`` change only run records, documents and a comment of
``ci.mk``, and were not signed off again. ``.ci/run`` ran on a clean
checkout of ``f4da1f0`` with an empty HOME and an empty build folder
(10:17 to 11:21 UTC) and ended in::

   20 passed, 0 listed misses, 0 failed

A first try of it with an emptied environment stopped at the flow,
since the kit's flow folder was unset; the machine's CI keeps that
variable.
