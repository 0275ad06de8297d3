.. ===================================================================
.. eco_trials.rst
.. Trial runs of the ECO stage on the layout E base
.. ===================================================================

=====================================
Run record: ECO stage trials (T1-T21)
=====================================

1. Setting
==========

The ECO stage (``flow/eco.tcl``) was developed on the routed database of
layout E, the base of sign-off run 7, rebuilt by the flow at commit
``a3ccab7`` (its timing stage read +0.186 ns setup at ss and +0.063 ns
hold at ff, as layout E did). The trials ran the stage by hand on that
database with the RTL patches of ``eco/`` and the scripts of the working
tree of the time, one change of placement or routing between trials.
Figures are the flow's own: the ECO stage's log, and for T2 the timing
stage of the ECO's final database at ss with the maximum RC. No trial was
signed off.

The patch of ECO 1 is 23 restored sum registers and 233 copied cells
(253 when its inverters and ties are counted), and that of ECO 2 is 24
flops and 42 cells.

2. Trials
=========

T1. New cells started at the mean place of every pin on their nets, and
the incremental global route of the 355 changed nets of ECO 1 left an
overflow of 2,553 tracks. Detailed routing began with 6,669 violations
(2,644 met1 shorts) and still had 4 to 7 after 25 minutes, when it was
stopped. The crowded gcells were those of the new cells, with a capacity
of 2 to 4 tracks.

T2. Signal nets of base cells within 20 um of a new cell were routed
again with the patch (4,641 nets). Detailed routing then ended clean, but
the timing stage read -15.27 ns at ss: a reused base net pulls a new cell
toward all of its loads, so ``eco1_172``, which drives the format register
at (3,143.6, 127.8) um, stood at (2,527.7, 481.4) um::

   eco1_174/Y (xnor2_1)     cap 0.13 pF  slew 4.59 ns  delay 3.72 ns
   eco1_172/Y (a21oi_1)     cap 0.22 pF  slew 6.83 ns  delay 5.94 ns
   slack (VIOLATED)                                   -15.27 ns

ECO 2 read -5.58 ns in the same trial: its 16 new flops with a reset took
their reset from ``_054620_``, the root of the reset tree, whose output
load rose from 0.01 to 0.13 pF with a fanout of 18.

T3. New cells were pulled only by the drivers of their inputs and the
loads of their outputs. The patch of ECO 1 then sat at x 3,140 to 3,190
um, y 277 to 321 um, inside the 60 um gap between coefficient banks 2 and
3, and the routed stage still read -11.7 ns on detoured nets.

T4. A new cell whose first place falls in a gap between SRAMs goes to the
nearer open end, an input reading a buffered base net moves to the
tree's nearest net, and the patch is sized on placed wires with the base
held, then repaired on extracted wires. ECO 1 routed clean with 7,287
nets routed again, and its repair on extracted wires took setup from
-1.103 to +0.156 ns with 82 cells. The stage then counted 591 cells added
and 61 base cells moved: the sizing on placed wires had added 97 buffers
for slew and load and 204 for setup (RSZ-0038, RSZ-0040), since the
placed estimate read the patch's long nets as far worse than they
routed, and the repair on extracted wires legalizes its own cells
without the stage's locks, which moved 61 base cells. ECO 2 routed clean and ended at -0.410 ns (round 1 kept,
later rounds undone for too little gain) on two paths: the register read
multiplexer into ``u_regs.stage_stream_data[3]``, whose base slack left
no room for the new term, and the new ``tu_seen`` pulse flop of a stream,
which shares the tight cone of the commit acceptance.

T5. Anchoring every new cell at the mean place of the re-driven inputs
instead overflowed global routing for ECO 1 (GRT-0232) and read
-3.506 ns for ECO 2, so it was dropped.

.. table:: ECO trials on the layout E base

   ===== ======== ========== ========== ======== =============================
   Trial Level    Cells      Nets       Setup    Result
                  added      rerouted   (ns, ss)
   ===== ======== ========== ========== ======== =============================
   T1    ECO 1    274        381        n/a      routing stopped, 4 to 7 left
   T2    ECO 1    274        4,641      -15.27   clean route, long detours
   T2    ECO 2    66         4,528      -5.58    reset root loaded
   T3    ECO 1    274        4,773      -11.7    patch in an SRAM gap
   T4    ECO 1    591 (+61   7,287      +0.156   clean, far over 300 cells
                  moved)
   T4    ECO 2    104 (+3    5,340      -0.410   clean, two paths short
                  moved)
   ===== ======== ========== ========== ======== =============================

3. Open
=======

ECO 1 needs about 275 cells before any repair because the base netlist
lacks the 23 low sum registers (section 12 of the design plan), and the
repairs of T4 more than doubled that. Sizing on placed wires should be
limited to the patch's own nets with a margin from routed figures, and
the repair on extracted wires held to the stage's locks. ECO 2's two short
paths need either a different RTL placement of the hold (gating the
MCR's held loop enable, whose cone has slack) and of the TU_SEEN event, or
base slack on the read multiplexer; neither was tried.

4. Trials on the release base (T6-T10)
======================================

T6 to T9 ran the stage on the base of release attempt 3 (section 4 of
the record "Release sign-off attempts"), rebuilt by the flow at commit
``36801fb`` in a build of its own with 4 threads; its routed database
and timing are those of the release build at ``5221415``. Each trial
changed the repair or the first places only. Figures are the ECO stage's
log and the timing stage of its final database.

T6. The setup repair on placed wires went through a hook that allows no
cell moves, gate copies, logic rebuilt or pin swaps, and the repair on
extracted routes kept 3 rounds without ``-all_gains``. Base cells were
locked only while the stage legalized. ECO 2 added 108 cells and moved 4
base cells, which the repair on extracted routes legalized, and ended at
-0.444 ns; ECO 1 added 558 cells and moved 103 and was stopped before its
timing stage.

T7. Every placed base cell was locked from the start of the stage to its
end, and both repairs were allowed to move the patch's cells. ECO 1 moved
no base cell and added 505 cells, but after three rounds on extracted
routes stood at -1.935 ns: the rounds put most of their changes back
where the new wires did not route clean. ECO 2's detailed routing of the
patch did not close (two violations left after repeated calls), and the
trial was stopped: cells that the repair moved had lost the padding of
their legalization.

T8. As T7, with the setup repair on placed wires back to sizing and
buffering only, and ten rounds with the extra ones on extracted routes.
ECO 1 added 520 cells, moved none, and went from -1.887 ns after routing
to +0.133 ns in three rounds (+0.116 ns in the timing stage). ECO 2 added
104 cells, moved none, and stopped at -0.452 ns after one round (-0.460
ns in the timing stage), since the repair found nothing that a further
round could win. These are the committed settings, and the release build
gave the same figures with 8 threads.

T9. A new flop was pulled by the drivers of its inputs only, and a new
cell that drives a base register's data pin was pulled toward it with
four times the weight of any other pin. ECO 2 read -0.651 ns after
routing and -0.459 ns after one round, no better than T8, and the change
was dropped.

T10. ECO 2's RTL patch was changed to leave the read multiplexer as in
the base and stage the addressed stream's TU_SEEN bit in a flop of its
own beside ``stage_stream_data``, ORed into bit 3 of the response one
stage later. The stage added 93 cells (40 copied and 25 flops before
repair), but the new flop's decode and 8-to-1 multiplexer read the
address nets of the base's read multiplexer, and their load took the
base's own bits of ``stage_stream_data`` down to -0.70 ns (-0.704 ns and
-14.3 ns TNS in the timing stage). The patch was not kept.

.. table:: ECO trials on the release base

   ===== ======== ========== ========== ======== ================================
   Trial Level    Cells      Base cells Setup    Result
                  added      moved      (ns, ss)
   ===== ======== ========== ========== ======== ================================
   T6    ECO 2    108        4          -0.444   moves by the routed repair
   T6    ECO 1    558        103        n/a      stopped before timing
   T7    ECO 1    505        0          -1.935   rounds put back for routing
   T7    ECO 2    n/a        0          n/a      routing did not close, stopped
   T8    ECO 1    520        0          +0.116   committed
   T8    ECO 2    104        0          -0.460   committed, 3 endpoints short
   T9    ECO 2    112        0          -0.459   no gain, dropped
   T10   ECO 2    93         0          -0.704   address nets loaded, dropped
   ===== ======== ========== ========== ======== ================================

ECO 2's failing path after T8 runs from ``acc_addr`` through the base's
read multiplexer to the patch's copy of its last gates: the base cone
arrives at 13.28 ns, and a slew buffer, an inverter taken for a reused
net of the other polarity, an ``o21ai`` and an ``a22o`` add 1.28 ns before
``u_regs.stage_stream_data[3]``, against a required time of 14.12 ns. The
same term ORed at the register with one gate would fit. The TU_SEEN pulse
flops read ``commit_accept`` late, as T4 found.

5. Equivalence of ECO 2
=======================

The proof of ECO 2's netlist against its patched RTL gave no answer in
three forms of the job, all on the netlist of release attempt 2 with 4
threads:

.. table:: Equivalence trials of ECO 2

   ===== ======================================= ======== ================================
   Trial Job                                     Seconds  Outcome
   ===== ======================================= ======== ================================
   E1    as for the base (no reset named)        970      no answer: no relation between
                                                          the registers; asks for a reset
   E2    reset ``rst_n`` and ``presetn`` held    1,389    no answer: 1,292 golden registers
         for 4 cycles                                     left unknown
   E3    as E2, unset registers chosen after     1,453    no answer; a difference at the data
         the reset                                        of the TU_SEEN pulse flops of
                                                          streams 0 and 1, not shown reachable
   ===== ======================================= ======== ================================

In E3 the checker named as suspects the pulse flop of stream 0 and the
``nor2`` that drives it, ``eco2_0``. The ECO stage built that gate on two
base nets that matched the patched netlist's nets on every random
pattern: ``u_parser.cm_tu`` inverted, and ``_001606_``, the output of an
``or3`` that the stage took for the complement of the stream's commit
acceptance. Whether the two agree on every reachable state was not
settled: random patterns only choose where the copy stops, and the proof
is what decides. The 24 golden registers without a partner are the two
low bits of each stream's position and the eight low bits of the MCR
multiplier's ``partial_0``, which synthesis drops as constant in both
revisions. Neither the job nor the stage was changed for this.

6. Proven reuse and clock leaves (T11-T13)
==========================================

T11 to T13 ran the ECO stages on the routed base of release attempt 3
(the release build of ``5221415``; the base's inputs are unchanged
since), each in a build of its own, with the scripts of the working tree
between ``cdc87b4`` and ``fc35cf3``. Figures are the ECO stage's log and,
where named, the timing stage of its final database.

T11. Each net that the patch script takes from the base, each
complement and each tie is proven with z3 before it is taken; a refused
one is copied. The z3 proofs refused 124 of 247 candidates of ECO 2 as
different, among them the ``or3`` that had stood in for the complement of
a stream's commit acceptance and a number of wide packet decodes that
the random patterns had taken for constants, so the proof fails where
the patterns misled the patch. ECO 1's 31 candidates were all proven.
ECO 2's patch then copied 211 cells (34 before). Its stage added 350
cells, rerouted 13,646 nets around them, and took about 25 minutes in
detailed routing; it ended at -0.557 ns after one round on extracted
routes. The patch was not kept as it stood.

T12. The counterexample of each refused proof is added to the patterns,
and the patch is found again until a round refuses nothing. ECO 2 took
three rounds (124 patterns added, then 8 more) and ended at 43 copied
cells with all 46 reuses proven; ECO 1 took two rounds and kept its 233
copied cells. At commit ``fc35cf3``, ECO 2's stage added 141 cells and
moved none, and its timing stage read -0.521 ns at ss (TNS -4.04 ns on 29
endpoints): the read data bit 3 (-0.52 ns) and the TU_SEEN pulse flops
through the patch's copies, the update enables of the streams, and base
endpoints near them (``offset_msb``, ``pending``, the reset recovery of
``nco_word``, -0.02 ns), likely through the loads that the patch adds to
the nets it reuses (not traced path by path). This is the
committed patch. It is still not correct: the proofs compare the patched
netlist with the synthesized base netlist, while the patch is applied to
the routed base, whose repair gave the name ``_050666_`` to another
function (an ``and2`` remapped to a ``nand2`` and an inverter). Stream
1's TU_SEEN flop reads that net, and the sign-off of attempt 4 found its
next state wrong (run record "Release sign-off attempts", section 7). A
z3 check of all 46 reused nets against the routed netlist found this one
alone. The proofs must be made against the routed netlist.

T13. A new flop joins the nearest flop's clock leaf only while that leaf
has taken fewer than a set number of new flops and has fewer than 24
pins. With four, ECO 1's 23 flops went to seven leaves of 17 to 20 pins
(one had taken 18 on a leaf of 16 before); the stage added 776 cells,
302 of them by the repair on extracted routes (265 in its fourth round),
moved none and ended at +0.069 ns (+0.065 ns in the timing stage at
``fc35cf3``). With six, five leaves of 17 to 22 pins took them; the stage
added 488 cells and stopped at -0.173 ns, its fourth round undone for too
little gain. Four is the committed setting. A one-gate form on a changed
input's present net (AND, OR or mux2 with one term of the patched
netlist) was also tried; for ECO 2's read data bit the only pair proven
used the register's own enable as select and kept the copy, and the
narrowest selects found no data term, so neither ECO uses it.

.. table:: ECO trials T11-T13

   ===== ======== ========== ========== ======== ================================
   Trial Level    Cells      Base cells Setup    Result
                  added      moved      (ns, ss)
   ===== ======== ========== ========== ======== ================================
   T11   ECO 2    350        0          -0.557   proven reuse, 211 copied cells
   T12   ECO 2    141        0          -0.521   added patterns, 43 copied; kept
   T13   ECO 1    776        0          +0.065   four flops a leaf; kept
   T13   ECO 1    488        0          -0.173   six flops a leaf, dropped
   ===== ======== ========== ========== ======== ================================

7. Reuse proven against the routed netlist (T14-T16)
====================================================

T14 to T16 ran the ECO stages on the routed base of release attempt 4
(base inputs unchanged since attempt 3), in builds of their own, with
the working tree between ``8f38f67`` and ``3ab2a60``; T16 is
``3ab2a60``. Figures are the ECO stage's log and the timing stage of its
final database at ss.

T14. The patch script takes each reuse, complement, tie and present net
from the netlist written from the routed base, and proves them against
it. Its check that the routed netlist computes what the synthesized
base does at every register and SRAM input passed on both revisions,
and stopped the script on a copy of the routed netlist with one
``nand2`` made a ``nor2`` (15 inputs differ). ECO 2's patch copied 42
cells with 45 proven reuses, none of them ``_050666_``; some reuses are
now the repair's buffered copies of a net. ECO 2's stage added 118 cells
and ended at -0.609 ns (TNS -3.75 ns): read data bit 3, the eight update
enables through their copied ``o2bb2ai`` gates, the new TU_SEEN flops
and base endpoints near them, whose base nets the patch loaded with
300 to 420 um of wire on ``buf_2`` repeaters (for example
``rebuffer30471``, 0.955 ns for 0.115 pF). ECO 1's patch copied 232
cells (233 before); its stage added 558 cells, moved none and ended at
+0.107 ns.

T15. Present-net gates with two literals, G = F | (s & h) (``a21o``) and
G = F & !(s & h) (``a21boi``), and a base net's pins weighing four times
a patch net's in a new cell's first place. All eight update enables
became one ``a21boi`` on the base net with the shared enable and the
stream's new ``packet_uncertain`` flop. Read data bit 3 took an ``a21o``
whose h was a copy of the late read tree, and the ``a21boi`` gates sat
between their register and the enable's far driver: -0.904 ns (TNS
-5.06 ns), 193 cells added. Not kept as it stood.

T16. As T15, with h also the OR of two literals (none was found for
bit 3, whose status term is split by the stream select below the
address decode), each present-net gate starting at its register, and a
base net whose new loads lie over 40 um from its driver read through a
buffer of its own beside the driver (41 in ECO 2). ECO 2 added 121
cells, moved none and ended at -0.610 ns (TNS -3.07 ns, 12 endpoints):
the update enables and the ``nco_word`` reset recovery now meet; read
data bit 3 (-0.61 ns, the base read tree's ``a41oi`` at 13.72 ns and
the copied last gates), the sixteen new TU_SEEN flops (down to -0.35 ns,
``commit_accept`` from the parser over 300 um through the isolation
buffer) and one base bit of ``stage_stream_data`` (-0.15 ns, bit 17,
through base nets re-routed beside the patch) remain short. The repair
on placed wires read +0.196 ns for the same paths, so the placed-wire
estimate was about 0.8 ns optimistic here. ECO 1 with the same stage
isolated 93 base nets, the adder tree's sum bits among them, whose
buffers sat on its own critical paths: routing began at -1.435 ns, and
the routed repair took nine rounds and 569 cells to reach +0.160 ns
(1,077 cells added in all, against 558 in T14).

T17. The weight and the isolation set per revision: ECO 2 keeps T16's
(built again in another build with six threads: the same 121 cells and
-0.610 ns), ECO 1 equal weights and no isolation, as in T14, with its
eight present-net select gates starting at their ``out_sample``
registers. ECO 1 then added 933 cells (463 in the routed repair) and
ended at +0.150 ns, so the anchoring is set per revision too, and ECO 1
keeps T14's stage. T14's ECO 1 had a whole sign-off (section 8).

.. table:: ECO trials T14-T17 (timing stage at ss)

   ===== ======== ========== ========== ======== ================================
   Trial Level    Cells      Base cells Setup    Result
                  added      moved      (ns, ss)
   ===== ======== ========== ========== ======== ================================
   T14   ECO 2    118        0          -0.609   routed-netlist reuse
   T14   ECO 1    558        0          +0.107   kept for ECO 1
   T15   ECO 2    193        0          -0.904   two-literal gates, weights
   T16   ECO 2    121        0          -0.610   anchored gates, isolation; kept
   T16   ECO 1    1,077      0          +0.160   isolation on its own paths
   T17   ECO 1    933        0          +0.150   anchored gates alone, dropped
   ===== ======== ========== ========== ======== ================================

8. Whole sign-off of both revisions at ``8c33cac``
==================================================

Each revision's whole sign-off (``signoff run -j 8
signoff/gwyniad_avtp_ecoN.toml``) ran on a build of its own, one after
the other, outside a make call, and the project's own netlist checks
(``make eco1-checks eco2-checks``) ran on a third build.

ECO 1's final layout was built from the working tree of T14, before
``3ab2a60``; ``8c33cac`` builds the same patch script output and the same
final DEF byte for byte (MD5 ``7cf04e06...`` for both), so the run stands
for ``8c33cac``. Sign-off from 22:52 to 00:26 (94 minutes): SIGNOFF OPEN,
30 checks passed, open on goals alone (``cells_added`` 572 against 300,
``cells_moved`` 0); setup +0.082 ns at ss, hold +0.041 ns at ff, clock
skew 1.075 ns, IR drop 0.055 %, 197.7 mW, DRC and LVS clean, equivalence
and 24 gate-level runs passed.

ECO 2 at ``8c33cac``, from 00:31 to 01:58 (87 minutes): SIGNOFF FAIL, 26 checks
passed. The three failed checks (equiv, rtl, gatesim) failed only on
pending rows under which nothing fails any more, the rows of attempt 4's
TU_SEEN fault (since removed); all their items on the design passed: the
netlist equals the patched RTL and all 26 gate-level bench runs passed.
Open: setup -0.555 ns at ss on 12 endpoints
(``u_regs.stage_stream_data[3]``, the new TU_SEEN flops to -0.19 ns),
recovery -0.026 ns on four ``nco_word`` reset pins, and the record of
``power_mw``, which ``signoff run ... --only power,slack --record`` then
wrote to ``runs/signoff.csv`` (197.45 mW, setup -0.555 ns, hold
+0.033 ns; the same run read slack as above). Goals passed (121 cells added, 0 moved), DRC and LVS
clean, hold +0.033 ns, clock skew 1.123 ns, 197.4 mW, 78,441 placed
cells.

Own checks on the same final layouts (the ECO 2 layout rebuilt in the
third build has the same DEF, MD5 ``3f311fd6...``): ``eco1-equiv`` and
``eco2-equiv`` equivalent (26 s and 28 s; attempt 4's ECO 2 netlist had
given no answer in 1,064 s), scan shift through 16 chains and the
four-state reset check passed for both.

On the third build, ``make views views-check pin-order-check`` for both
revisions at ``4ac17f7`` (stage inputs as ``8c33cac``): each Liberty
model's 64 port arcs lie within 0.020 ns of the block's own timing at
ss, tt and ff, and every edge's pin order is the same as the base's.

9. Critical places and the repair's area price (T18-T21)
========================================================

T18 to T21 ran ECO 2's stage on the routed base of release attempt 5
(base inputs unchanged since attempt 3; its routed DEF has the same MD5,
``ef7668f4...``, in both builds), in a build of their own, while the
attempt's whole sign-offs ran. Figures are the ECO stage's log and the
timing stage of its final database at ss. The ECO 2 stage of T16 had
left two causes visible in its sign-off paths:

* Read data bit 3: the base ``a41oi`` at (950, 691) um and the register
  at (949, 653) um sit together, but the patch's ``o21ai`` between them
  was at (571, 639) um, drawn west by its other input, address bit 4
  (6.2 ns of slack on placed wires), so the late path crossed 380 um
  twice (1.33 ns of patch cells and repeaters).
* The routed repair stopped after resizing three cells, pricing further
  steps at more area than the period that they gained, and left a
  ``buf_2`` on 109 fF (0.99 ns) and a ``nand2_1`` on 35 fF (0.88 ns) on
  the TU_SEEN flops' clear path.

T18. The repairs price area lightly for ECO 2 (30 % of area for 1 % of
the period, against the repair's default of 1.2 %). 125 cells added,
-0.591 ns (TNS -3.09 ns): a little better.

T19. As T18, and each new logic cell whose worst input slack on placed
wires is under 1.0 ns goes, over four rounds, to the mean place of its
critical connections (the drivers of inputs within 0.3 ns of its worst
input slack, and its output's loads); registers, isolation buffers and
anchored gates stay. 29 cells moved. The routed repair then took three
rounds and 168 cells to reach +0.068 ns; the stage added 283 cells,
moved none, and the timing stage read +0.061 ns setup at ss (TNS 0),
+0.045 ns hold at ff and +0.07 ns recovery on the ``nco_word`` resets.
Kept.

T20. As T19, and no new flop joins the clock leaf of a reset
synchronizer: ECO 2's four new flops on the core synchronizer's leaf had
made its clock 0.053 ns later and its output 0.021 ns slower at
sign-off. Recovery in the flow rose to +0.10 ns, but the new flops
started beside other leaves, the routed repair stopped after one round,
and setup fell to -0.468 ns (TNS -5.89 ns) on base fill counters of
stream 7 and the TU_SEEN flops; 196 cells added. Dropped (the setting is
kept, off).

T21. As T20, but each new flop starts where T19 started it (the leaf
choice without the kept leaves, with counts of its own), so that only
its clock and scan joins change. Recovery read +0.11 ns, but setup fell
to -0.413 ns (TNS -5.52 ns) on the same fill counters of stream 7: the
four flops that the synchronizer's leaf no longer takes load leaves 17
and 64 instead, which clock base registers of those paths. 115 cells
added. Dropped; it ran on a working tree that was not committed.

ECO 1's stage is unchanged by these settings (each is off for it): at
``52af857`` it built the same final DEF, MD5 ``7cf04e06...``, as at
``41b8537`` and ``8c33cac``.

.. table:: ECO trials T18-T20 (timing stage at ss)

   ===== ======== ========== ========== ======== ================================
   Trial Level    Cells      Base cells Setup    Result
                  added      moved      (ns, ss)
   ===== ======== ========== ========== ======== ================================
   T18   ECO 2    125        0          -0.591   area priced lightly
   T19   ECO 2    283        0          +0.061   critical places; kept
   T20   ECO 2    196        0          -0.468   synchronizer leaves kept free
   T21   ECO 2    115        0          -0.413   as T20, first places of T19
   ===== ======== ========== ========== ======== ================================


10. The repaired base (T22-T35)
===============================

The RTL repairs of the interface specification, section 13, and the
0.5 ns SRAM input limit (run record "SRAM input slew") gave a new base
placement, and both ECO stages missed timing on it with the settings of
section 9: ECO 1 read -11.190 ns once routed and -2.908 ns after repair,
and ECO 2 -0.592 ns. Trials T22 to T29 ran the ECO stage by hand on the
routed base of run S1 (the patch scripts of ``make ecos``, 4 to 6
threads; results do not depend on the count), T30 through ``make eco2``.

ECO 1. On this base the adder tree's sum registers and the output
registers that its patch joins lie in the 60 um gap between coefficient
banks 2 and 3, where the tdm ports' registers also sit. The stage moved
204 of the patch's 289 cells out of the gap to its north end, some
200 um from both ends of the rounding chain::

        3    0.455    0.510    0.471    7.102 v eco1_inverter11/Y (sky130_fd_sc_hd__inv_8)
        2    0.315    0.823    0.837   15.638 ^ load_slew57389/X (sky130_fd_sc_hd__clkbuf_8)
                                       -2.908   slack (VIOLATED)

With ``eco_channel`` off for ECO 1 (T23) the patch stayed beside its
registers, routed with 0 violations after one repair round, and the
timing stage read +0.022 ns setup at ss with 387 cells added and none
moved (572 on the old base).

ECO 2. Its worst path is the base's stream data read path from
``acc_addr`` into ``u_regs.stage_stream_data[3]``, which has +0.254 ns in
the base; the patch's gate for TU_SEEN (an ``a21o_1``, 0.33 ns) stood at
its end, and rerouting the base nets near the patch lengthened one of
its 0.8 mm wires (0.237 to 0.312 pF). Keeping ECO 2's cells in the gaps
(T24), ECO 1's placement weights (T25) and freeing the critical base
cells for sizing (T28) changed nothing; a ripup window of 1 or 5 um took
it to -0.374 and -0.299 ns (T26, T27). A routed repair free to move the
registers' clocks (T29) met it, +0.052 ns with 234 cells, but it moves
base clocks, so the patch itself was changed instead (T30): the selected
TU_SEEN bit is registered beside the first read stage in the access
cycle and ORed into ``acc_rdata``, so no new gate stands on the read
multiplexer's path. T30 read +0.050 ns setup at ss and +0.091 ns hold at
ff with the stage's own settings, 204 cells added and none moved.

The base itself then changed for its clock slew and a contact rule
(commit ``c0ca366``). On that base ECO 1 read +0.074 ns, and ECO 2
-0.015 ns at stream 6's packet clock gate, whose enable comes from the
base's position adder and ends on a base net that the stage had routed
again. With a 5 um ripup window (T31) ECO 2 read +0.088 ns after two
repair rounds, with 157 cells added; a routed repair free to move clocks
(T32) stayed at -0.013 ns.

ECO 2's whole sign-off of T31 then failed clock slew at tt (177.84 ps at
``u_regs.tu_seen[4]/CLK``, against 150). Its four register flops had
joined a ``buf_4`` leaf of the scheduler's ``rel_pos`` registers whose
input slew is 0.27 ns at ss, and the leaf's pins read 0.30 ns at ss with
seven loads, against 0.163 ns with three. Two new flops a leaf at most
(T34) and no new flop on a leaf slow on the base (T35, 0.19 ns at ss)
left the same leaf at 0.32 and 0.30 ns, since that leaf was not slow
before. In T33 each leaf driver that takes new flops gets the next drive
strength (ten inverters and buffers) and may move to make room: the
worst register clock pin reads 0.251 ns at ss, the base's own worst,
with +0.059 ns setup and +0.024 ns hold, 247 cells added and 4 moved.
The ECO figures of the release are in the run record "Release sign-off
attempts".

.. table:: ECO trials T22-T35 on the repaired base (flow at ss)

   ===== ======== ========== ========== ======== ====================================
   Trial Level    Cells      Base cells Setup    Change
                  added      moved      (ns, ss)
   ===== ======== ========== ========== ======== ====================================
   T22   ECO 1    547        0          -2.908   settings of section 9
   T23   ECO 1    387        0          +0.022   eco_channel off; kept
   T24   ECO 2    158        0          -0.581   eco_channel off
   T25   ECO 2    123        0          -0.590   ECO 1's weights, no anchors
   T26   ECO 2    158        0          -0.374   ripup window 1 um
   T27   ECO 2    158        0          -0.299   ripup window 5 um
   T28   ECO 2    159        0          -0.304   as T27, critical base cells free
   T29   ECO 2    234        0          +0.052   as T27, repair may move clocks
   T30   ECO 2    204        0          +0.050   TU_SEEN at the response; kept
   T31   ECO 2    157        0          +0.088   final base, ripup window 5 um; kept
   T32   ECO 2    232        0          -0.013   final base, repair may move clocks
   T33   ECO 2    247        4          +0.059   T31 with leaf drivers upsized; kept
   T34   ECO 2    153        0          +0.072   T31, two new flops a leaf (slew 0.32)
   T35   ECO 2    155        0          +0.041   T31, no flop on slow leaves (slew 0.30)
   ===== ======== ========== ========== ======== ====================================

T24 to T29 ran on a working tree with trial switches that was not
committed, and so did T34 and T35; T24 to T29, T31 and T32 give the last
repair round of the stage log, the others the timing stage's.
