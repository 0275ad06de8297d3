.. ===================================================================
.. sram_slew.rst
.. SRAM input slew limit and the core reset tree
.. ===================================================================

==================================================
Run record: SRAM input slew (S0 to S4, H0 to H2)
==================================================

1. Limit
========

The SRAM view characterizes its inputs up to a slew of 0.04 ns, and
limits the address and mask pins to that figure. The run-time copy of
the view that the flow reads gives every input pin a limit of 0.5 ns
instead, the library's own default, so repair holds the address, mask,
data, control and clock pins of all twelve SRAMs to it from global
placement on. The routing stage writes the worst slew of each pin class
at ss (``reports/routed_sram_slew.txt``), and ``make sram-slew`` prints
the same table from any level's final layout and fails on a pin above
the limit or on an SRAM net that the SPEF leaves without parasitics.

Sign-off reads the kit's own view. Its entry for macro pins lists the
216 address pins alone, which it holds to the design limit of 1.5 ns.
The 48 mask pins are tied high and keep the view's 0.04 ns.

2. Runs
=======

Every run below is a clean build of the base on 8 threads, from
synthesis to the flow's timing stage. Runs S0 to S4 use the present
RTL, and H0 to H2 the RTL of commit ``9817b72``, from which the
release layout was built. "Old view" is the run-time view without any
pin limit, as at the release. A held synchronizer is the trial of
section 4, which the flow does not keep.

.. table:: Runs

   ===== ============ ============= ================= ===========
   Run   RTL          SRAM pin      Synchronizer      Place seed
                      limit
   ===== ============ ============= ================= ===========
   S0    present      old view      free              1
   S1    present      0.5 ns        free              1
   S2    present      0.5 ns        free              2
   S3    present      0.5 ns        held              1
   S4    present      0.5 ns        held              2
   H0    ``9817b72``  old view      free              1
   H1    ``9817b72``  0.5 ns        free              1
   H2    ``9817b72``  0.5 ns        held              1
   ===== ============ ============= ================= ===========

S1 is the flow as left, and a second build of it gave the same final
DEF (MD5 ``0fa4bf94...``). H0 rebuilt the release layout exactly: +0.163 ns
setup at ss and +0.046 ns hold at ff in the flow, and 1.368, 1.262 and
1.092 ns on the worst address, data and control pins.

Three further runs gave every input pin the design limit of 1.5 ns in
the run-time view, which was meant to stand for the old view. Repair
treats a pin with a limit of its own otherwise (0.82 to 0.88 ns on the
worst address pin, against 1.19 to 1.37 ns with the old view), and the
layouts differ from the old view's from global placement on, so those
runs are left out of the comparison.

3. Results
==========

The table below gives the flow's figures of each run: setup of the data
paths and reset recovery at ss, hold at ff, the worst SRAM input on the
routed layout at ss, and the worst slack of the global route stage after
its repair.

.. table:: Flow figures

   ===== ========== ========== ========= ====================== ===========
   Run   Setup ss   Recovery   Hold ff   Worst SRAM input, ss   Global
         (ns)       ss (ns)    (ns)      (ns)                   route (ns)
   ===== ========== ========== ========= ====================== ===========
   S0    -0.032     +1.31      +0.055    1.344 (data in)        -1.308
   S1    +0.097     +0.82      +0.082    0.383 (data in)        -0.044
   S2    -0.070     +1.16      +0.037    0.358 (data in)        -1.095
   S3    +0.18      +0.16      +0.135    0.425 (address)        -5.628
   S4    n/a        n/a        n/a       not routed             stopped
   H0    +0.16      +0.16      +0.046    1.368 (address)        -0.089
   H1    -0.53      -0.67      +0.102    0.384 (data in)        -1.781
   H2    +0.15      +0.32      +0.071    0.378 (address)        +0.167
   ===== ========== ========== ========= ====================== ===========

The limit is met on every routed run that has it, by 0.075 ns or more.
Without it the address, data and control pins read 1.0 to 1.4 ns, as
on the release layout. S0 and S2 miss setup by 0.032 and 0.070 ns on a
stream controller's fill counter and on the packet clock gates, paths
that no SRAM pin is on. The global route figures after repair range
from +0.167 to -5.628 ns with and without the limit, and say little of
the routed ones.

The worst SRAM input of each pin class on S1 is given below, from
``make sram-slew``.

::

   class     pins worst ns  over  pin
   address    216    0.366     0  u_converter.g_ring[5].u_sram.u_macro/addr0[4]
   mask        48    0.001     0  u_converter.g_coef[3].u_sram.u_macro/wmask0[2]
   data       384    0.383     0  u_converter.g_coef[1].u_sram.u_macro/din0[19]
   control     36    0.323     0  u_converter.g_ring[5].u_sram.u_macro/csb1
   clock       24    0.276     0  u_converter.g_coef[2].u_sram.u_macro/clk1
   sram_slew: PASS, 12 SRAMs, every input pin within 0.5 ns

On a copy of the placed database read with S1's SPEF, the same command
failed as it must::

   sram_slew: FAIL 107 SRAM nets without parasitics, first _011775_; 49 SRAM input pins above 0.5 ns

S1 was judged by ``signoff run signoff/gwyniad_avtp.toml --only
slack,electrical`` (4.5 minutes), with the narrowed macro pin entry::

   PASS  electrical   19 of 19 items passed, 268 s
         note: 216 listed macro pins are held to the SDC's limits in place of their own
   PASS  slack        45 of 45 items passed, 268 s
   figures: period_ns=9.259 setup_slack_ns=0.073973 hold_slack_ns=0.10065

Recovery at ss is +0.943 ns (``u_core_reset_sync.stages[1]`` to
``u_converter.u_out.bus_q[3]/RESET_B``), the worst setup path is
``scan_in[4]`` to a stream controller's scan data pin, and the worst
SRAM pin is ``g_ring[5]`` ``addr0[4]`` at 0.367 ns. The tied mask pins
passed against their own 0.04 ns limit.

4. Cause
========

Release attempt 1 lost 0.74 ns of reset recovery at sign-off with the
limit (run record "Release sign-off attempts", section 2). H1 repeats it
in the flow, at the same endpoint, through 35 buffers, nearly all of one
fanout::

        2    0.01    0.16    0.76    6.64 ^ u_core_reset_sync.stages[1]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
        2    0.03    0.13    0.39    7.03 ^ _054620_/X (sky130_fd_sc_hd__mux2_8)
        2    0.04    0.10    0.25    7.28 ^ rebuffer13132/X (sky130_fd_sc_hd__buf_12)
        1    0.04    0.10    0.22   15.41 ^ load_slew32890/X (sky130_fd_sc_hd__buf_12)
                     0.10    0.01   15.41 ^ u_regs.u_taps.q[2]$_DFF_PP1_/SET_B (sky130_fd_sc_hd__sdfstp_1)
                                    -0.67   slack (VIOLATED)

The core reset reaches about 4,800 reset pins over the whole core, and
no stage builds a tree for it: repair buffers it from wherever the
synchronizer lands, as it buffers any other net. On the release RTL the
synchronizer lands at the west end of the middle band (x = 825 to
880 um) with or without the limit, so the far branches cross 3.9 mm of
core, and how deep repair makes them varies with the rest of the
placement: 23 stages in H0 (+0.16 ns) and 36 in H1 (-0.67 ns). On the
present RTL the synchronizer lands near the middle (x = 1,810 to
2,420 um), and its trees are 22 and 21 stages deep in S0 and S1. The
limit moves the placement, and with it the tree, but it is not what
lengthens the tree, and on the present RTL every run with the limit and
a free synchronizer keeps more than 0.8 ns of recovery.

Holding both synchronizer stages in a 100 um square at the middle of the
band between the macro rows (a region set at the pin stage) was tried.
It took the release RTL from -0.67 to +0.32 ns of recovery with the
limit (H1 to H2). On the present RTL the tree came out 29 stages deep and
recovery fell from +0.82 to +0.16 ns (S1 to S3), and with seed 2 (S4)
global routing stopped on 417 nets across 332 tracks in the gap between
ring banks 1 and 2, the overflow that the and2_0 padding once caused
there. It is not kept.

5. ECO revisions
================

Both ECO stages ran on S1 and, for comparison, on S0 and S3 (``make
ecos``). The limit is met on every level. The table below gives the
worst SRAM input of each routed level at ss and the flow's setup,
recovery and hold.

.. table:: ECO levels

   ===== ======== ==================== ========== ========== =========
   Base  Level    Worst SRAM input     Setup ss   Recovery   Hold ff
                  (ns)                 (ns)       ss (ns)    (ns)
   ===== ======== ==================== ========== ========== =========
   S1    ECO 1    0.383 (data in)      -2.908     +0.81      +0.082
   S1    ECO 2    0.396 (data in)      -0.592     +0.72      +0.079
   S0    ECO 1    1.344 (data in)      -1.829     +1.23      +0.057
   S0    ECO 2    1.354 (data in)      -0.107     +0.97      +0.056
   S3    ECO 1    0.436 (address)      +0.092     +0.18      +0.135
   S3    ECO 2    0.425 (address)      -0.174     +0.13      +0.136
   ===== ======== ==================== ========== ========== =========

ECO 1 on S1 added 547 cells and ECO 2 158, and neither moved a base
cell. The setup misses are on the patches' own paths, and no SRAM pin is
on them: ECO 1's rounding logic from ``u_tree.sum`` into
``u_format.out_sample``, and ECO 2's read path into
``u_regs.stage_stream_data[3]`` and the ``tu_seen`` flops. ECO 1 misses
on S0 as well, without the limit, and S0's ECO 2 misses on the base's
own fill counter. These figures follow the base placement, as the held
synchronizer's runs (S3) show: there ECO 1 met setup. The ECO stage was
changed afterwards for both misses on S1 (run record "ECO stage
trials", section 10).

6. Stage times
==============

The table below gives the wall time of each stage of S1 from an empty
build, on 8 threads.

.. table:: Stage times, run S1

   ========================================= ==========
   Stage                                     Time (s)
   ========================================= ==========
   Synthesis                                 8
   Floorplan, macros, pins, grid, scan swap  1
   Global placement and repair               12
   Scan stitch                               2
   Detailed placement and setup repair       8
   Clock tree and repair                     30
   Global route, repair and antennas         46
   Detailed route, repair and held trees     146
   Final views and SPEF                      6
   GDS merge                                 50
   Timing, four runs                         9
   ========================================= ==========

The base took 5 minutes 18 seconds, and both ECO stages 9 minutes more.

7. Not met or not checked
=========================

* ECO 1 and ECO 2 miss setup in the flow on S1 (-2.908 and -0.592 ns) on
  their patches' paths (section 5). The pending list's row for ECO 2
  names the release layout's recovery miss, which S1's ECO 2 does not
  have in the flow (+0.72 ns).
* The margin at sign-off is +0.074 ns, on a scan input port path, below
  the release layout's +0.102 ns.
* Recovery rests on a tree that repair builds as chains, 21 to 36 stages
  deep over these runs. A synchronizer that lands at an end of the core
  can miss again (H1), and the held synchronizer of section 4 is the
  tried remedy.
* No whole sign-off, view check or own netlist check was run on these
  layouts, and the sign-off groups other than slack and electrical were
  not run on S1.
