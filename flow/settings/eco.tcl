# ===================================================================
# eco.tcl
# Functional patch settings
# ===================================================================

# Nets read inverted by a patch get one inverter each
set inverter_master sky130_fd_sc_hd__inv_2

# Nets with more pins than this do not pull a new cell's first place
set eco_wide_net    64

# The base's own hold slack at the fast corner is 0.063 ns in the flow,
# so a smaller margin buffers only the new paths.
set eco_hold_margin 0.05

# Free sites beside each new cell. Packed at the mean place of its nets,
# a patch of 200 cells in the middle band left the router over 5,000
# first-pass violations; spread, it routed in under a minute.
set eco_padding     2

# Signal nets of base cells within this distance of a new cell (um) are
# routed again with the patch. 5 um for ECO 2: at 20 um its stage routed
# 6,400 base nets again, and a base net into a stream's packet clock gate
# came back longer (-0.015 ns at ss); at 5 um it read +0.088 ns after
# repair with 157 cells added (ECO stage trials, section 10).
set eco_ripup_window [expr {$::env(ECO_PREFIX) eq "eco1" ? 20 : 5}]

# Setup margin of the patch's repair on placed wires, for the detours that
# its nets take through the crowded south band once routed. At 0.5 ns the
# repair added about 200 buffers to ECO 1 and the routed repair hundreds
# more to both; the flow's own routed margin is kept instead.
set eco_setup_margin 0.15

# A new cell within this distance (um) of an SRAM's side, beside it, is
# taken to lie in a gap between SRAMs and is moved out of it. Off ({})
# for ECO 1: the adder tree's sum registers and the output registers that
# its patch joins lie in the gap between coefficient banks 2 and 3, and
# its 204 cells moved out of the gap put some 200 um of wire on each end
# of the rounding chain (-11.2 ns routed, -2.9 ns after repair). Left in
# the gap, the patch routed clean and met timing (ECO stage trials,
# section 10).
set eco_channel     [expr {$::env(ECO_PREFIX) eq "eco1" ? {} : 40}]

# Setup margin of the repair on extracted routes. Sign-off's timer read
# long paths up to 0.14 ns slower than the flow's, so a little is kept.
set eco_routed_margin 0.05

# New flops a clock leaf may take, and the pins it may reach with them.
# The base's leaves hold up to 30 sinks, each buffer sized by the tree
# for its own load; ECO 1 joined 18 new flops to one leaf of 16 by
# nearness alone, and that leaf's slew at tt rose to 206.6 ps against
# 150, about 6 ps a pin. Four more pins stay within some 25 ps of the
# leaf's base slew.
set eco_leaf_new    4
set eco_leaf_sinks  24

# Leaf drivers that take new flops get the next drive strength (1) or
# keep theirs (0). ECO 2's register flops joined a buf_4 leaf whose input
# already had 0.27 ns of slew at ss, and its pins reached 177.8 ps at tt
# at sign-off, against 150. ECO 1's leaves stayed within the limit.
set eco_leaf_upsize [expr {$::env(ECO_PREFIX) eq "eco1" ? 0 : 1}]

# Weight of a base net's pins in a new cell's first place, against 1 for
# a net of the patch alone. With equal weights ECO 2's eight update_due
# gates sat 200 to 300 um west of their registers, pulled by the new
# packet_uncertain flops beside the parser, and the late base nets that
# they read (within 0.5 ns of the clock) crossed that distance on the
# base's buf_2 repeaters: -0.44 ns at the routed stage.
#
# Per revision, as measured (run record "ECO stage trials", section 7):
# ECO 1's patch reads the adder tree's late sum bits and extends the
# base's own critical paths, so it keeps equal weights, no isolation
# buffers and no anchored gates (with all three, its stage added 1,077
# cells against 558, 569 of them in the routed repair); ECO 2's patch
# reads late base nets for terms off its own critical paths, and gains.
set eco_base_pull   [expr {$::env(ECO_PREFIX) eq "eco1" ? 1 : 4}]

# A base net whose new loads lie farther than this from its driver (um,
# Manhattan) is read through a buffer of its own beside the driver.
# ECO 2's patch hung 300 to 420 um of wire on base buf_2 repeaters within
# 0.5 ns of the clock, and its base endpoints behind them fell to -0.30 ns.
# Off ({}) for ECO 1, as above.
set eco_isolate_reach    [expr {$::env(ECO_PREFIX) eq "eco1" ? {} : 40}]
set eco_isolation_master sky130_fd_sc_hd__buf_2

# A gate on a changed input's present net starts at that input's register
# (1), or at the weighted mean of its pins like any new cell (0). ECO 2's
# update enables met with it; ECO 1's eight select gates, each at its
# out_sample register, began routing further from timing and its routed
# repair added 463 cells (933 in all, against 558 without).
set eco_anchor      [expr {$::env(ECO_PREFIX) eq "eco1" ? 0 : 1}]

# Percent of area that one percent of the period is worth to the patch's
# setup repairs. At the repair's default price the routed repair of ECO 2
# stopped at -0.606 ns after resizing three cells, and left a buf_2 on
# 109 fF (0.99 ns) and a nand2_1 on 35 fF (0.88 ns) on its paths. The
# patch is about 120 cells in a core with room, so its area counts for
# little. Off ({}) for ECO 1, which meets timing and whose count is over
# its goal.
set eco_repair_area_weight [expr {$::env(ECO_PREFIX) eq "eco1" ? {} : 30}]

# New logic cells whose worst input slack on placed wires is under this
# (ns) are placed by their critical connections, and inputs within the
# window (ns) of the worst count as critical. The placed-wire estimate
# read ECO 2's read path for bit 3 at +0.42 ns, and its routes at
# -0.61 ns, so the threshold lies a nanosecond above the target. Off ({})
# for ECO 1, whose stage is kept as signed off.
set eco_refine_slack    [expr {$::env(ECO_PREFIX) eq "eco1" ? {} : 1.0}]
set eco_critical_window 0.3

# Registers whose clock leaf takes no new flop (string match patterns).
# ECO 2's four new flops on the leaf of the core reset synchronizer made
# its clock 0.053 ns later and its output 0.021 ns slower, and the reset
# tree's recovery at the MCR's NCO word fell from +0.102 ns (base) to
# -0.026 ns at sign-off. Kept off for both revisions: with the
# synchronizers' leaves kept free ECO 2's recovery in the flow rose from
# +0.07 to +0.10 ns, but its new flops started beside other leaves and
# its setup at ss fell from +0.061 to -0.468 ns, on base fill counters
# and the TU_SEEN flops (ECO stage trials, section 9).
set eco_leaf_keep {}
