.. ===================================================================
.. route_signoff.rst
.. Clock tree, routing and the first whole sign-off
.. ===================================================================

================================================
Run record: clock tree, routing and sign-off
================================================

1. Flow
=======

The layout now runs from the placed database to GDS in six more stages,
each keyed on its inputs like those before it. The table below gives the
wall time of each stage in a clean build on 8 threads, LANES = 8.

.. table:: Stage times

   ====================== ============================ ==========
   Stage                  Script                       Time (s)
   ====================== ============================ ==========
   Synthesis to placement (unchanged)                  28
   Clock tree and repair  ``flow/clock_tree.tcl``      26
   Global route, antennas ``flow/global_route.tcl``    51
   Detailed route, fill   ``flow/detail_route.tcl``    228
   Final views, SPEF      ``flow/final.tcl``           9
   GDS merge (KLayout)    ``flow/merge_gds.py``        38
   Timing, four runs      ``flow/timing.tcl``          8
   ====================== ============================ ==========

The whole flow takes about 6.5 minutes. Most of the routing stage is the
repair on extracted wires, whose rounds vary with the layout (two to four
minutes so far).

2. Clock tree
=============

``clk`` is buffered from its pin on the north edge straight down the centre
gap of the ring row to the middle of the band between the macro rows
(y = 647.5 um), and along a spine that halves at each level down to eight
taps. The trunk and spine hold 19 ``clkbuf_16`` repeaters, at most 600 um
apart. Every sink goes to the tap of its column, and the tree builder
builds the trees below the taps, balancing the clock gates' branches and
the SRAM clock pins with the registers. ``pclk`` gets a tree of its own
from its pin on the west edge.

Three other structures were tried on the same placement. The table below
gives the latency and skew of ``clk`` at the slow corner after the tree,
on estimated wires.

.. table:: Tree structures

   ================================================== ============== ==========
   Structure                                          Latency (ns)   Skew (ns)
   ================================================== ============== ==========
   Tree builder alone, from the pin                   3.26 to 3.85   0.59
   Spine, trees built on the tap and gate nets only   3.58 to 7.11   3.54
   Spine and trunk nets kept from the builder         4.11 to 5.37   1.26
   Spine, builder free below and on its nets (final)  4.82 to 4.99   0.17
   ================================================== ============== ==========

Built only on the listed nets, the gated branches were not balanced
against the rest. With the spine nets closed to the builder, the taps
could not be evened out. The final tree costs about 1 ns of latency over
the builder alone.

The clock report of each stage (``reports/clock_tree.txt`` and
``reports/timing.*.clock.txt``) gives the arrival at the port registers by
interface and at each SRAM clock pin against the registers that drive or
capture that port. The table below gives the figures of routed layout B
(section 4) at the slow corner.

.. table:: Routed clock arrival, slow corner

   ====================================== ===================
   Item                                   Value
   ====================================== ===================
   Registers on ``clk``                   4.905 to 5.634 ns
   Port registers, from the mean          -0.241 to -0.050 ns
   SRAM clock pins, from their registers  -0.186 to +0.366 ns
   Registers on ``pclk``                  0.661 to 0.675 ns
   ====================================== ===================

The skew grows from 0.17 ns on estimated wires to 0.73 ns once routed,
mostly on the west end, where the clocks of ring banks 0 and 1 come
0.27 to 0.37 ns after their registers. The sign-off check of clocks
passes.

3. Routing
==========

At the placement density of 0.50 the logic filled the middle band and the
gaps between the banks, and global routing overflowed whatever capacity
was held back. The table below gives the global routes on the placed and
tree-built design.

.. table:: Global routing against placement density

   ========= ========================= =========================================
   Density   Layer adjustment          Result
   ========= ========================= =========================================
   0.50      0.45, 0.35, 0.10, 0.10    overflow, 9% of the die over capacity
   0.50      0.10 on every layer       overflow, up to 389% at a bank gap
   0.30      0.10 on every layer       overflow, up to 175%
   0.35      0.10 on every layer       routed, no gcell over its tracks
   ========= ========================= =========================================

The placement density is now 0.35, which cost 0.07 ns of placed slack
(+0.28 ns). Global routing stops on overflow, so detailed routing never
starts from an overfull route. After repair the incremental route still
reports 61 crowded gcell edges near the west ring gaps, which detailed
routing clears.

The SRAM LEF used by the flow is a run-time copy in which every input pin
has a gate area of 0.06 um2. Antenna repair after global routing with a
30% margin left no violation, with repeaters and load gates in place of
most diodes, and detailed routing ends with 0 violations and 0 antenna
nets by the flow's own check.

Moving the 353 read capture registers that the placer had pulled away
from their SRAM pins back beside them was tried at the tree stage. The
incremental global route then overflowed the gap between ring banks 0 and
1 (380 nets across 332 tracks), so the move was dropped.

4. Timing after routing
=======================

Many late paths on global routes take long detours out of the ring gaps
and the middle band. Repair on extracted wires after detailed routing,
run from the routing hook, recovers most of them. Three routed layouts
were judged, each on the flow of its day. The table below gives the
worst setup slack at the slow corner in functional mode.

.. table:: Routed layouts

   ====== ============================================ ========= ========= ==========
   Layout Flow                                         Flow WNS  Flow TNS  Sign-off
   ====== ============================================ ========= ========= ==========
   A      detailed route alone                         -2.921    -84.37    -3.293
   B      port buffers, repair up to ten rounds        -0.215    -3.57     -0.279
   C      new scan outputs, conb_1 padding, all gains  -0.035    -0.06     -0.101
   ====== ============================================ ========= ========= ==========

The flow's own timing of layout C is given below, from SPEF extracted with
the maximum RC rules at ss and the minimum at ff, 5% OCV on cells and nets
and 10% on the SRAMs.

.. table:: Timing of layout C by mode and corner

   ======= ======= =========== =========== ========== ==========
   Mode    Corner  Setup WNS   Setup TNS   Hold WNS   Hold TNS
   ======= ======= =========== =========== ========== ==========
   func    ss      -0.035      -0.059      +0.420     0.000
   func    ff      +2.731      0.000       +0.130     0.000
   shift   ss      +10.860     0.000       +0.586     0.000
   shift   ff      +16.826     0.000       +0.131     0.000
   ======= ======= =========== =========== ========== ==========

Hold is repaired at both corners in one session with ``scan_en`` free, so
the shift paths are repaired with the rest. The late paths left are the
MCR's stream select to its NCO words, which runs across the die.

5. Sign-off
===========

The whole run on layout B ended in SIGNOFF FAIL. LVS, routing, clocks,
equivalence, crossings, placement, grid, IR drop and power pass. The
table below lists what failed, by class.

.. table:: Failing checks of layout B

   ============ ========================= ==============================================
   Class        Check                     Figure
   ============ ========================= ==============================================
   Function     bench, gatesim            4 of 12 runs fail (formats, coef, reset_core,
                                          reset_apb), on the RTL and both netlists
   Function     coverage, mutants         cannot run while a bench run fails
   Timing       slack                     setup func ss -0.279 ns, 26 ends, TNS -2.43 ns
   Timing       electrical                4 pins over the 1.5 ns slew at ss (1.596 ns)
   Timing       electrical                16 ``scan_out`` ports driven by their gates
   Decks        drc                       1 marker, npc.2 at (1748.33, 485.00)
   ============ ========================= ==============================================

Excerpts of the report follow.

::

   FAIL  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.27937 ns (at least 0),
         u_media.u_mcr.stream[1]$_DFFE_PP0P_/Q to u_media.u_mcr.nco_word[25]$_DFFE_PP0P_/D;
         26 of 21951 endpoints miss, by 2.43 ns in all
   FAIL  electrical   16 of 19 items passed
         fail slew/func/ss_100C_1v60: 4 pins over; worst _082986_/A2 1.596 ns (at most 1.5)
         fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0] ...
   FAIL  drc          3 of 4 items passed
         fail rule/npc.2: 1 of 'npc.2 : min. npc spacing ...' at (1748.33, 485.00)
   PASS  lvs          10 of 10 items passed

The npc.2 marker lies between a ``conb_1`` and an ``o21ai_0`` that the
repair on extracted wires placed against it. The routing stage now keeps
one free site each side of ``conb_1``, as the placement stages do. The
run on layout A failed setup by 3.293 ns (178 ends) and slew and load on
144 and 25 pins, every port lacked its buffer, and its DRC was clean.

Layout C was judged with ``--only slack,electrical,clocks,drc,routing,antenna``.
DRC, routing and clocks pass, setup misses by 0.101 ns on 5 ends (TNS
-0.28 ns), and two new faults appear.

::

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: u_parser.ring_data[20] on met4 at
         u_converter.g_ring[0].u_sram.u_macro/din0[20] (ratio 3629.20, at most 400.00)
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn

The flow's own antenna check reads that SRAM pin with a met4 ratio of 150
against 2,778 allowed, counting a diode, where sign-off reads 3,629
against 400 without it.

6. Open points
==============

The ring gaps and the middle band are the limit of this floorplan.
Detours out of them set most of the late paths, and a capture register
beside its SRAM cannot be routed out of the west gaps. Wider gaps, or a
partial blockage inside them that keeps other logic out, would address
both.

The repair on extracted wires varies from layout to layout, and stopped
after one round on one of them until ``-all_gains`` was added. The flow's
antenna check and sign-off's disagree on nets into SRAM pins that the
repair reroutes. ``presetn`` lost its port buffer on layout C.

The routed clock skew (0.73 to 0.75 ns at ss) has not been repaired, and
the NCO port registers arrive 0.31 ns before the mean. Density fill on
the metal layers was not added, and the decks ran without density rules.
