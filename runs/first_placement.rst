.. ===================================================================
.. first_placement.rst
.. First synthesis and placement at full size
.. ===================================================================

==========================================
Run record: first synthesis and placement
==========================================

1. Synthesis
============

The RTL was synthesized at the slow corner with both accepted lane counts
as soon as it elaborated. The table below gives the counts, with the
twelve SRAMs (3,414,462 um2) in the area.

.. table:: First synthesis

   ======= ======= =========== ============ ======================
   LANES   Cells   Registers   Area (um2)   Estimated slack (ns)
   ======= ======= =========== ============ ======================
   8       61,321  10,666      4,006,710    +0.24
   4       48,064   9,675      3,897,728    +0.09
   ======= ======= =========== ============ ======================

LANES = 8 comes nearer the planned 88,000 cells and is the default. The RTL
was still being written, so later runs of the same day differ by a few
hundred cells.

2. Floorplan
============

The core is sized from the synthesized cells (590,454 um2) and the macros
at 54 % and an aspect ratio of 3, which gives 4,716.8 x 1,572.2 um. The
cells are about half of the planned 1.1 mm2, so the middle band between the
macro rows is 343 um high instead of 430 um.

3. Placement
============

Three changes were needed before the placed slack came within reach. The
table below gives the worst setup slack after detailed placement. The RTL
changed between some of these runs, so the rows compare the flows only
roughly.

.. table:: Placed setup slack

   =================================================== =========== ===========
   Flow                                                WNS (ns)    TNS (ns)
   =================================================== =========== ===========
   Timing-driven placement alone                       -0.30       -0.82
   MCR held in the north-east corner as a unit         -2.54       -291.7
   Port registers held beside their pins               -0.18       -0.31
   Chains stitched, no repair of the new nets          -2.37       -164.5
   Stitched nets repaired for slew and load only       -0.59       -6.00
   Setup repair at placement (final flow)              +0.36        0.00
   =================================================== =========== ===========

Without guidance the NCO output registers were placed 3.3 to 3.8 mm from
their pins on the east edge:

::

   nco_word   nco_word[5]   u_media.u_mcr.nco_word[5]$_DFFE_PP0P_/CLK   output_delay
   slack -297.0 ps   buffer 2781.4 ps   wire 707.7 ps   distance 3839.85 um

Holding the whole MCR in the north-east corner moved the multiplier away
from the stream controllers, whose operand paths then ran over 6 mm. Only
the registers that sample or drive each pin group are now held in a band
beside it.

After stitching, the last flop of each chain drove its scan output pin up
to 2.4 mm away without a buffer (0.356 pF on one flop output). The new nets
are now repaired for slew and load after stitching. A wire length limit of
600 um in the same repair strung buffers along every long net and made the
worst slack -4.91 ns, so it was dropped.

4. Paths for the RTL
====================

The paths below still miss before setup repair, in the last run. Logic and
wire (with buffers) are those of each unit's worst path.

.. table:: Late paths before repair, by unit

   ========================= ====== ========= ========= ========= ========= ==========
   Unit                      Ends   WNS (ns)  TNS (ns)  Logic     Wire      Reach (mm)
   ========================= ====== ========= ========= ========= ========= ==========
   u_media.u_mcr             1      -1.177    -1.177    3.42      5.24      3.93
   u_media.g_stream[]        21     -1.028    -5.909    6.77      1.82      0.41
   u_media.u_scheduler       4      -0.842    -2.280    5.14      3.21      1.67
   u_converter.g_lane[]      9      -0.246    -0.976    5.76      2.15      0.67
   u_regs                    1      -0.216    -0.216    3.29      4.65      0.62
   u_parser.u_stream_table   1      -0.111    -0.111    5.09      2.98      0.42
   ========================= ====== ========= ========= ========= ========= ==========

The MCR's path to the NCO port registers is wire-bound across the die and
needs a register stage. The stream controllers and the MAC lanes are
logic-bound. In earlier runs the ring banks' write data from the parser ran
3.4 mm without a stage, and ``tdm_ready`` reached the output stage's
registers through 2.7 ns of logic.

5. Checks
=========

The floorplan check passed on the placed design, with 16 chains stitched
(clk chains of 704 and 705 flops, 92 flops on pclk). An early sign-off run
on the placed DEF passed its sdc, constrained, exceptions and placement
checks in both modes, with a provisional configuration. Clock trees, hold
repair, routing and parasitics were not run.
