.. ===================================================================
.. freeze_signoff.rst
.. Closure at RTL freeze and the whole sign-off of the frozen design
.. ===================================================================

===========================================================
Run record: closure, RTL freeze and sign-off (layouts D, E)
===========================================================

1. Starting point
=================

Layout C, the last layout of the run record "Clock tree, routing and
sign-off", was rebuilt from its commit (``064956f``) and judged again with
``signoff run signoff/gwyniad_avtp.toml --only slack,electrical,antenna``.
The figures repeated exactly: setup at ss_100C_1v60 -0.1011 ns on 5
endpoints, one antenna net and ``presetn`` without a port buffer. The
flow's own timing of the same layout read +0.04 ns on the worst of those
endpoints, ``u_media.u_mcr.nco_word[23]``.

The worst path, from sign-off's report::

   u_media.u_mcr.stream[2]$_DFFE_PP0P_/CLK   5.7724
   ... stream select, 28-fanout inverter ...  8.1321
   ... NCO word multiplexer ...               9.9628
   rebuffer7266/Y  (inv_12,   439 fF)        10.4412
   rebuffer7264/Y  (clkinv_8, 333 fF)        11.5049
   remap31254/Y    (inv_12,   367 fF)        12.3645
   remap31255/X    (a22o_1)                  13.5676
   u_media.u_mcr.nco_word[23]$_DFFE_PP0P_/D  13.5731   required 13.4721
   slack (VIOLATED)                          -0.1011

The multiplexer stood at x = 767 to 1,075 um, beside the stream state in
the west, and the port register at x = 4,554 um by the NCO pins on the
east edge: 3.8 mm of wire, 3.6 ns of it in the last three stages. The
extracted capacitances of sign-off and the flow agreed on these nets
within 2%; the two timers differ by up to 0.14 ns on such long-wire
paths.

Two further findings of that layout:

* ``u_media.g_stream[1].u_stream_ctl.u_packet_gate`` missed its clock
  gating check by 0.052 ns. The gate's clock arrives 2.1 ns before the
  clock of the register that launches its enable, which sits behind
  another gate, and one net on the path had a slew of 1.34 ns.
* ``presetn`` reached the two flops of its synchronizer directly: setup
  repair had taken out the buffer that ``buffer_ports`` had put there.

2. Changes
==========

.. table:: Changes after layout C

   ====================================================== ========================================
   Change                                                 Reason
   ====================================================== ========================================
   NCO word, stream and valid pass one more register      the path above (RTL, ``a586c56``); the
   stage inside the MCR                                   pulses come one cycle later, inside the
                                                          32 x G bound of the specification
   Setup margin 0.20 ns at placement and after the tree,  sign-off read long-wire paths up to
   0.15 ns on global and extracted routes (0.10, 0.05,    0.14 ns slower than the flow
   0.02 and 0.02 before)
   Nets from ports to their buffers kept (dont-touch),    presetn lost its port buffer
   case-analysis ports left free
   Nets into SRAM input pins on met1 to met3 (540 to 544  one met4 run of 129 um into a met4 pin
   nets), but for the way into the pin                    of 0.06 um2 read a side-area ratio of
                                                          3,629 against 400
   Outline fixed at 4,828.16 x 1,610.24 um of core        RTL freeze (section 3)
   Full paths in the GDS merge's view list, and a merge   see section 5
   that stops on a view it cannot find
   ====================================================== ========================================

The bench also changed: it now starts with both resets released for
100 ns before applying them, so that the gate-level and RTL runs from
random starts see the reset's falling edge (section 5).

3. Outline at RTL freeze
========================

Layout D is the frozen RTL with the changes above except the SRAM net
layers, on an outline derived from layout C's placed area. Its placed
area gave the outline that is now fixed; the interface specification
derives it in section 13.

.. table:: Outline

   ============================================= ============================
   Item                                          Value
   ============================================= ============================
   Placed cells and macros, layout D             4,195,692 um2
   Core area at 54%                              7,769,800 um2
   Core, 10,496 sites x 592 rows                 4,828.16 x 1,610.24 um
   Die                                           4,848.40 x 1,632.00 um
   Placed utilization, layout E                  54.01% (floorplan check)
   ============================================= ============================

4. Layouts D and E
==================

The table gives the flow's timing and sign-off's slack at the slow
corner in functional mode, and the checks that failed, each from
``--only slack,electrical,antenna`` (layout E also with ``routing``).
Sign-off's hold slack was +0.069 ns on D and +0.043 ns on E.

.. table:: Routed layouts at freeze

   ====== =========================================== ======== ========= ===========================================
   Layout Flow                                        Flow WNS Sign-off  Failed
   ====== =========================================== ======== ========= ===========================================
   D      NCO stage, margins, port nets kept          +0.160   +0.230    slew at the 16 ``scan_out`` gates (3.85 ns
                                                                         at ss): ``scan_mode``'s net was kept too
   E      frozen outline, SRAM nets below met4,       +0.186   +0.067    none
          case ports free
   ====== =========================================== ======== ========= ===========================================

Layout E, flow timing by mode and corner (SPEF with the maximum RC rules
at ss and the minimum at ff):

.. table:: Flow timing of layout E

   ======= ======= =========== =========== ========== ==========
   Mode    Corner  Setup WNS   Setup TNS   Hold WNS   Hold TNS
   ======= ======= =========== =========== ========== ==========
   func    ss      +0.186      0.000       +0.418     0.000
   func    ff      +2.906      0.000       +0.063     0.000
   shift   ss      +8.773      0.000       +0.418     0.000
   shift   ff      +16.048     0.000       +0.063     0.000
   ======= ======= =========== =========== ========== ==========

Global routing of layout E leaves no gcell edge over its tracks, but
3,398 edges (3,827 tracks, at most 2 an edge, 4% of the die) use part of
the 10% of capacity that the layer adjustment keeps back for detailed
routing, mostly on met3 and met1 in the middle band near x = 1,600 um;
after repair the incremental route reads 3,869 such edges. Layout C had
61. Detailed routing ends with 0 violations and 0 antenna nets. The
estimate on global routes reads -1.28 ns after repair (-1.96 before),
where layout D read +0.06 ns; the routed repair then reaches +0.186 ns.
The nets held below met4 are the likely cause of the lower estimate and
were not separated from the rest.

Clock tree of layout E: ``clk`` reaches its 10,606 registers in 5.07 to
5.24 ns after the tree on estimated wires (skew 0.17 ns), and in 5.05 to
5.88 ns once routed (0.83 ns at ss, 0.23 ns at ff); ``pclk`` 92
registers, skew 0.01 ns.

5. Whole sign-off
=================

A whole run, ``signoff run signoff/gwyniad_avtp.toml --record``, judged
layout E as built from commit ``d8f01d3`` (run 5), in both modes and at
the three corners. It took 39 minutes and ended in
SIGNOFF FAIL on one DRC marker; 28 checks passed and five had nothing to
judge (frozen, rebuilt, levels, faults, record).

::

   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  antenna      1 of 1 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 4 items passed
         fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually
         merged if less than : 0.27um' at (743.44, 139.82) in gwyniad_avtp
   figures: synth_cells=60881 die_area_um2=7.9126e+06 core_area_um2=7.7745e+06
   cell_area_um2=7.8188e+05 wire_length_um=6.1996e+06 power_mw=198.38
   period_ns=9.259 setup_slack_ns=0.067239 hold_slack_ns=0.043229

.. table:: Main figures of the whole run on layout E

   ======================================= ==========================================
   Item                                    Figure
   ======================================= ==========================================
   Setup slack, worst of modes and corners +0.067 ns (func, ss_100C_1v60)
   Hold slack, worst of modes and corners  +0.043 ns
   Clock port skew, clk at ss              0.434 ns (at most 0.5)
   Static IR drop                          0.055 % VDD, 0.037 % VSS (at most 3 %)
   Power, workload at tt                   198.4 mW (SRAMs 131.8 mW, clock 26.2 mW)
   Mutants                                 29 of 30 caught, control 19 of 20
   DRC                                     1 marker, npc.2
   ======================================= ==========================================

The marker lies where an ``o21ai_0`` (``remap20369``) and an ``and2_0``
(``remap20368``), both placed by the repair on extracted routes, abut in
row 47. Both cells' nitride poly cut spans their width, at different
heights (0.855 to 1.705 um and 0.745 to 1.9 um), so the joined shape has
steps of 0.195 and 0.11 um, under the 0.27 um of npc.2. It stands in
``signoff/pending``.

An earlier whole run (run 4) on layout E before the GDS fix
(``c09f241``) found all twelve SRAMs away from their places in the GDS
(``lvs``): the merge had made empty dummies of them, as KLayout looked for
the run-time SRAM LEF beside the DEF. It was stopped in its DRC step. The
gate-level runs, which had failed from random starts before the bench
change, passed in runs 4 and 5, so that pending row was removed.

6. Rule fix on the routed layout
================================

A scripted stage, ``drcfix`` (``flow/drc_eco.tcl``), now follows detailed
routing. It opens the routed database, takes the fillers out, moves each
cell that ``flow/settings/drc_eco.tcl`` lists by whole sites, away from
the cell that it abuts, destroys the wires of its nets, routes them again
incrementally (global, then detailed), and puts the fillers back. It
stops if a listed cell no longer abuts the named neighbour or its new
sites are taken; a reversed entry was seen to stop it.

On layout E it moved ``remap20368`` (and2_0) one site east of
``remap20369`` (o21ai_0), leaving 0.46 um between their nitride poly cuts.
Three nets were routed again in about ten seconds, with 0 router
violations and 0 antenna nets; the flow's timing is unchanged (+0.186 ns
setup at ss, +0.063 ns hold at ff), and the project's equivalence,
scan-shift and four-state checks pass on the stage's netlist.

Run 6, a whole run with ``--record`` on the layout after the fix
(commit ``f6037ec``), took 41 minutes. Every check that had anything to
judge passed, DRC among them; the run ended in SIGNOFF FAIL only because
the npc.2 row in ``signoff/pending`` no longer had a failure under it::

   PASS  lvs          10 of 10 items passed
   FAIL  drc          3 of 4 items passed
         fail pending/rule/npc.2: nothing fails under the pending row
         gwyniad_avtp:drc:rule/npc.2: remove the row
   figures: setup_slack_ns=0.073418 hold_slack_ns=0.043221 power_mw=198.38
   wire_length_um=6.1993e+06
   SIGNOFF FAIL gwyniad_avtp (not signed off): 28 passed; failed: drc

The row was removed, and ``signoff/pending`` is empty.

Run 7, a whole run with ``--record`` on the same layout and commit
``3847e03`` (the empty pending list), took 42 minutes and ended in
SIGNOFF PASS::

   PASS  slack        45 of 45 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
         note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
         note: density was not checked
   figures: synth_cells=60881 die_area_um2=7.9126e+06 core_area_um2=7.7745e+06
   cell_area_um2=7.8188e+05 wire_length_um=6.1993e+06 power_mw=198.38
   period_ns=9.259 setup_slack_ns=0.073418 hold_slack_ns=0.043221
   SIGNOFF PASS gwyniad_avtp: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

Setup slack +0.073 ns, hold +0.043 ns, static IR drop 0.055 % (VDD) and
0.037 % (VSS), power 198.4 mW on the workload at tt. The DRC deck ran
without density rules and does not look inside the SRAMs, whose kit
layouts stand as black boxes.

7. Open points
==============

* The global route of layout E uses part of the capacity kept back for
  detailed routing on 3,398 gcell edges (section 4).
* Routed clock skew of 0.83 ns at ss is not repaired; sign-off's clock
  check passes.
* Two mutants survive (29 and 104 of the draw); the bench catches 29 of
  30 and 19 of 20.
* No functional ECO has been made yet, and ``make signoff`` has not been
  run as one command; runs 5 to 7 were started by hand on the built
  layout.
* Metal density fill was not added, and the decks ran without density
  rules.
* The SRAM timing and power rest on typical-only views.
