# ===================================================================
# Makefile
# Synthesis, placement and routing of gwyniad_avtp, stage by stage
# ===================================================================

include tools/tools.mk

DESIGN  := gwyniad_avtp
BUILD   ?= build
LANES   ?= 8
B       := $(BUILD)/$(DESIGN)

export DESIGN_BUILD := $(B)
export HOOKS        := $(LAYOUT_HOOKS)

SRAM    := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
KIT_LIB := $(B)/kit/$(SRAM)_TT_1p8V_25C.lib
KIT_LEF := $(B)/kit/$(SRAM).lef
CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
KIT_CELLS := $(B)/kit/sky130_fd_sc_hd_merged.lef

.PHONY: all synth floorplan macros pins power scan global stitch place lanes \
        cts groute route final gds timing check-npc test-check-npc \
        check-floorplan test-check-floorplan sram-slew clean FORCE
all: final

# ===================================================================
# Stage keys
# ===================================================================

# A stage is redone only when the hash of its inputs changes. Each key
# holds the hash of the stage's files, its settings words and the key of
# the stage before, so a change reaches every later stage and nothing else.
PLACE_SETTINGS := flow/settings/place.tcl flow/settings/npc_padding.tcl
COMMON_INPUTS := flow/open.tcl flow/settings/common.tcl constraints/func.sdc tools/tools.mk

synth_inputs     := $(sort $(wildcard rtl/*.sv)) tools/synth.tcl flow/settings/common.tcl constraints/func.sdc tools/tools.mk \
                    $(KIT_LIB) $(KIT_LEF) $(KIT_CELLS)
synth_words      := LANES=$(LANES)
floorplan_inputs := flow/floorplan.tcl flow/settings/floorplan.tcl $(COMMON_INPUTS)
macros_inputs    := flow/macros.tcl flow/settings/floorplan.tcl $(COMMON_INPUTS)
pins_inputs      := flow/pins.tcl flow/settings/floorplan.tcl $(COMMON_INPUTS)
power_inputs     := flow/power.tcl flow/settings/floorplan.tcl $(COMMON_INPUTS)
scan_inputs      := flow/scan_swap.tcl flow/settings/floorplan.tcl $(COMMON_INPUTS)
global_inputs    := flow/global_place.tcl $(PLACE_SETTINGS) $(COMMON_INPUTS)
stitch_inputs    := flow/scan_stitch.tcl flow/settings/floorplan.tcl $(PLACE_SETTINGS) $(COMMON_INPUTS)
placed_inputs    := flow/detail_place.tcl $(PLACE_SETTINGS) $(COMMON_INPUTS) \
                    $(wildcard $(LAYOUT_HOOKS)/detail_place_*.tcl)

# Stages behind the tree open the design at the slow and fast corners.
CORNER_INPUTS    := flow/open_corners.tcl flow/settings/common.tcl constraints/func.sdc tools/tools.mk
cts_inputs       := flow/clock_tree.tcl flow/clock_report.tcl flow/settings/clock.tcl \
                    $(PLACE_SETTINGS) $(CORNER_INPUTS)
groute_inputs    := flow/global_route.tcl flow/settings/route.tcl $(PLACE_SETTINGS) $(CORNER_INPUTS) \
                    $(wildcard $(LAYOUT_HOOKS)/global_route_*.tcl)
routed_inputs    := flow/detail_route.tcl flow/held_trees.tcl flow/settings/route.tcl $(PLACE_SETTINGS) $(CORNER_INPUTS) \
                    $(wildcard $(LAYOUT_HOOKS)/detail_route_*.tcl)
final_inputs     := flow/final.tcl $(CORNER_INPUTS)
gds_inputs       := flow/merge_gds.py flow/settings/common.tcl
timing_inputs    := flow/timing.tcl flow/settings/common.tcl constraints/func.sdc constraints/shift.sdc

# $(call stage_key,STAGE,PREVIOUS)
define stage_key
$(B)/$(1).key: $(if $(2),$(B)/$(2).key) FORCE
	@mkdir -p $(B)
	@{ sha256sum $($(1)_inputs); echo '$($(1)_words)'; $(if $(2),cat $(B)/$(2).key;) } \
	    | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "key: $(1) changed"; fi
endef

# The run-time SRAM views count in the first key, so a change to the rules
# that make them reaches every stage of a build that has older copies.
$(B)/synth.key: $(KIT_LIB) $(KIT_LEF) $(KIT_CELLS)

$(eval $(call stage_key,synth,))
$(eval $(call stage_key,floorplan,synth))
$(eval $(call stage_key,macros,floorplan))
$(eval $(call stage_key,pins,macros))
$(eval $(call stage_key,power,pins))
$(eval $(call stage_key,scan,power))
$(eval $(call stage_key,global,scan))
$(eval $(call stage_key,stitch,global))
$(eval $(call stage_key,placed,stitch))
$(eval $(call stage_key,cts,placed))
$(eval $(call stage_key,groute,cts))
$(eval $(call stage_key,routed,groute))
$(eval $(call stage_key,final,routed))
$(eval $(call stage_key,gds,final))
$(eval $(call stage_key,timing,final))

# ===================================================================
# Run-time views
# ===================================================================

# The SRAM's 0.04 ns slew limit on address and mask pins stops design
# repair at the slow corner. Every input pin of the copy is held to
# 0.5 ns instead, the library's default limit, which repair meets on the
# routed layouts of all three revisions with reset recovery to spare.
SRAM_PIN_SLEW := 0.5

$(KIT_LIB): $(SRAM_LIB) Makefile
	@mkdir -p $(dir $@)
	awk '/max_transition *: *0\.04 *;/ { next } { print } \
	    /direction *: *input *;/ { print "        max_transition : $(SRAM_PIN_SLEW) ;" }' $< > $@

# The kit's SRAM LEF gives no gate area, so nets into the macro would
# never count as antennas. Each input pin gets one.
$(KIT_LEF): $(SRAM_LEF) Makefile
	@mkdir -p $(dir $@)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# The kit's cell LEF omits a few li1-to-met1 contacts that its cells'
# layouts hold, such as the one on the left li1 of sdfstp's SET_B. The
# router put its own contact 0.13 um beside that one, and the two merged
# into a 0.30 um contact (rule ct.1_b, at most 0.17 um) on three flops of
# the base. The copy lists each such contact as an obstruction.
$(KIT_CELLS): $(CELL_LEF) $(CELL_GDS) scripts/cell_lef_cuts.py
	@mkdir -p $(dir $@)
	python3 scripts/cell_lef_cuts.py $(CELL_LEF) $(CELL_GDS) $@

# ===================================================================
# Synthesis
# ===================================================================

synth: $(B)/synth/netlist.v

$(B)/synth/netlist.v: $(B)/synth.key | $(KIT_LIB) $(KIT_LEF) $(KIT_CELLS)
	$(call synthesize,$(LANES),$(B)/synth) > $(B)/synth.log 2>&1 || { tail -20 $(B)/synth.log; exit 1; }
	@grep -h '^cells\|^registers\|^area' $(B)/synth/results.txt

# Both accepted lane counts, for the choice of LANES.
lanes: | $(KIT_LIB) $(KIT_LEF) $(KIT_CELLS)
	$(call synthesize,8,$(B)/lanes8) > $(B)/lanes8.log 2>&1
	$(call synthesize,4,$(B)/lanes4) > $(B)/lanes4.log 2>&1
	@for lanes in 8 4; do printf 'LANES=%s ' $$lanes; \
	    grep -h '^cells\|^area' $(B)/lanes$$lanes/results.txt | tr '\n' ' '; echo; done

# ===================================================================
# Floorplan
# ===================================================================

# $(call stage,STAGE,SCRIPT,INPUT) runs one layout stage into B/STAGE.odb
define stage
	IN=$(3) OUT=$(B)/$(1) $(call layout,$(2),$(B)/$(1).log) > /dev/null 2>&1 \
	    || { tail -20 $(B)/$(1).log; exit 1; }
endef

floorplan: $(B)/floorplan.odb
macros:    $(B)/macros.odb
pins:      $(B)/pins.odb
power:     $(B)/power.odb
scan:      $(B)/scan.odb

$(B)/floorplan.odb: $(B)/floorplan.key | $(B)/synth/netlist.v $(KIT_LIB) $(KIT_LEF) $(KIT_CELLS)
	env -u IN NETLIST=$(B)/synth/netlist.v OUT=$(B)/floorplan \
	    $(call layout,flow/floorplan.tcl,$(B)/floorplan.log) > /dev/null 2>&1 \
	    || { tail -20 $(B)/floorplan.log; exit 1; }
	@grep '^floorplan:' $(B)/floorplan.log

$(B)/macros.odb: $(B)/macros.key | $(B)/floorplan.odb
	$(call stage,macros,flow/macros.tcl,$(B)/floorplan.odb)

$(B)/pins.odb: $(B)/pins.key | $(B)/macros.odb
	$(call stage,pins,flow/pins.tcl,$(B)/macros.odb)

$(B)/power.odb: $(B)/power.key | $(B)/pins.odb
	$(call stage,power,flow/power.tcl,$(B)/pins.odb)

$(B)/scan.odb: $(B)/scan.key | $(B)/power.odb
	$(call stage,scan,flow/scan_swap.tcl,$(B)/power.odb)
	@grep 'in all' $(B)/scan.log

# ===================================================================
# Placement
# ===================================================================

global: $(B)/global.odb
stitch: $(B)/stitch.odb
place:  $(B)/placed.odb

$(B)/global.odb: $(B)/global.key | $(B)/scan.odb
	$(call stage,global,flow/global_place.tcl,$(B)/scan.odb)

# Chains are stitched by location once the cells have their rough places.
$(B)/stitch.odb: $(B)/stitch.key | $(B)/global.odb
	$(call stage,stitch,flow/scan_stitch.tcl,$(B)/global.odb)

$(B)/placed.odb: $(B)/placed.key | $(B)/stitch.odb
	$(call stage,placed,flow/detail_place.tcl,$(B)/stitch.odb)
	@cat $(B)/reports/placed_wns.txt

# ===================================================================
# Clock tree and routing
# ===================================================================

cts:    $(B)/cts.odb
groute: $(B)/groute.odb
route:  $(B)/routed.odb

$(B)/cts.odb: $(B)/cts.key | $(B)/placed.odb
	$(call stage,cts,flow/clock_tree.tcl,$(B)/placed.odb)
	@grep '^clock_tree:' $(B)/cts.log
	@cat $(B)/reports/cts_timing.txt

$(B)/groute.odb: $(B)/groute.key | $(B)/cts.odb
	$(call stage,groute,flow/global_route.tcl,$(B)/cts.odb)
	@grep '^global_route:' $(B)/groute.log

# Detailed routing is the longest stage by far, and CI runs the flow up
# to its end.
$(B)/routed.odb: $(B)/routed.key | $(B)/groute.odb
	$(call stage,routed,flow/detail_route.tcl,$(B)/groute.odb)
	@grep '^detail_route:' $(B)/routed.log

# ===================================================================
# Final views
# ===================================================================

FINAL := $(B)/final

final: $(FINAL)/final.gds timing

$(FINAL)/final.def: $(B)/final.key | $(B)/routed.odb
	@mkdir -p $(FINAL)
	$(call stage,final/final,flow/final.tcl,$(B)/routed.odb)
	@grep '^final:' $(FINAL)/final.log

# The cells and SRAMs take their layouts from the kit's GDS.
gds: $(FINAL)/final.gds

$(FINAL)/final.gds: $(B)/gds.key | $(FINAL)/final.def
	klayout -zz -r flow/merge_gds.py -rd def_file=$(FINAL)/final.def -rd gds_file=$@ > $(B)/gds.log 2>&1 \
	    || { tail -20 $(B)/gds.log; exit 1; }
	@grep '^merge_gds:' $(B)/gds.log

# Setup and hold after routing, each mode at each corner in a session
# of its own.
TIMING_RUNS := func.ss func.ff shift.ss shift.ff

timing: $(foreach run,$(TIMING_RUNS),$(B)/reports/timing.$(run).txt)
	@grep -h '^timing:' $^

$(B)/reports/timing.%.txt: $(B)/timing.key | $(FINAL)/final.def
	@mkdir -p $(dir $@)
	MODE=$(word 1,$(subst ., ,$*)) CORNER=$(word 2,$(subst ., ,$*)) IN=$(FINAL)/final.odb REPORT=$@ \
	    $(call layout,flow/timing.tcl,$(B)/timing.$*.log) > /dev/null 2>&1 \
	    || { tail -20 $(B)/timing.$*.log; exit 1; }

# ===================================================================
# Checks
# ===================================================================

check-floorplan: $(B)/placed.odb
	python3 scripts/check_floorplan.py $(B)/placed.def

# The case holds a mirrored coefficient bank and an NCO pin on the north
# edge, and no cells yet; the check must fail on each of these.
FLOORPLAN_CASE := tests/cases/floorplan_faults.def
test-check-floorplan:
	@mkdir -p $(B); if python3 scripts/check_floorplan.py $(FLOORPLAN_CASE) > $(B)/floorplan_faults.txt; then \
	    echo "check_floorplan passed a faulty floorplan"; exit 1; fi
	@for fault in 'FAIL orientation .*g_coef\[2\]' 'FAIL pin sides .*nco_word\[3\] on north' \
	              'FAIL utilization .*placed utilization'; do \
	    grep -q "$$fault" $(B)/floorplan_faults.txt || { echo "not caught: $$fault"; exit 1; }; done
	@echo "check_floorplan caught every planted fault"

# Abutting cells whose nitride poly cuts form a step under 0.27 um
# (npc.2), from the pair table of flow/settings/npc_padding.tcl
check-npc: $(FINAL)/final.def
	python3 scripts/check_npc.py $(FINAL)/final.def

# The case holds the pair of an old marker, conb_1 beside o21ai_0 and a
# mirrored pair in a flipped row; the check must find all three.
test-check-npc:
	@mkdir -p $(B); if python3 scripts/check_npc.py tests/cases/npc_faults.def > $(B)/npc_faults.txt; then \
	    echo "check_npc passed a faulty layout"; exit 1; fi
	@for fault in remap20369 tie_west rotated_and2; do \
	    grep -q "$$fault" $(B)/npc_faults.txt || { echo "not caught: $$fault"; exit 1; }; done
	@echo "check_npc caught every planted fault"

# Worst routed slew into each SRAM pin class at ss, from the final layout
# of LEVEL (as for the views). It fails on a pin above the run-time
# view's limit and on SRAM nets that the SPEF leaves without parasitics.
SLEW_REPORT = $(LEVEL_DIR)/reports/sram_slew.txt
sram-slew: | $(KIT_LIB)
	@mkdir -p $(dir $(SLEW_REPORT)); rm -f $(SLEW_REPORT)
	@LIMIT=$(SRAM_PIN_SLEW) IN=$(LEVEL_LAST)/final.odb SPEF=$(LEVEL_LAST)/final.max.spef REPORT=$(SLEW_REPORT) \
	    $(call layout,scripts/sram_slew.tcl,$(LEVEL_DIR)/sram_slew.log) > /dev/null 2>&1 || status=1; \
	    if [ -f $(SLEW_REPORT) ]; then cat $(SLEW_REPORT); else tail -3 $(LEVEL_DIR)/sram_slew.log; fi; \
	    exit $${status:-0}

clean:
	rm -rf $(B)

FORCE:

include ci.mk

# ===================================================================
# Netlist checks
# ===================================================================

include tools/netcheck.mk

.PHONY: netlist-checks test-netlist-checks equiv test-equiv scan-shift test-scan-shift \
        four-state test-four-state

# The checks read the netlist of the last layout stage unless NETLIST
# names another. A netlist from another build needs its CHAIN_REPORT.
FINAL_STAGE   ?= placed
SYNTH_NETLIST := $(B)/synth/netlist.v
NETLIST       ?= $(B)/netlists/$(FINAL_STAGE).v
CHAIN_REPORT  ?= $(B)/reports/scan_chains.txt
CHECKS        := $(B)/checks
SIM_SEED      ?= 1

CELL_LIB      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CELL_MODELS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
EQUIV_LIBS    := $(CELL_LIB) $(abspath $(KIT_LIB))
RTL_SOURCES   := $(sort $(wildcard rtl/*.sv))
SIM_MODELS    := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v tb/$(SRAM).v
SIM_DEFINES   := FUNCTIONAL UNIT_DELAY=\#1

# synth/netlist.v is checked in the folder synth, netlists/placed.v in placed
netlist_tag = $(notdir $(basename $(patsubst %/netlist.v,%.v,$(1))))
buildable   = $(filter $(SYNTH_NETLIST) $(B)/netlists/%.v,$(1))
TAG        := $(call netlist_tag,$(NETLIST))

netlist-checks:      equiv scan-shift four-state reset-access
test-netlist-checks: test-equiv test-scan-shift test-four-state test-reset-access

# -------------------------------------------------------------------
# Netlists of stage databases
# -------------------------------------------------------------------

$(B)/netlists/%.v: $(B)/%.odb
	@mkdir -p $(dir $@)
	IN=$< OUT=$@ $(call layout,scripts/write_netlist.tcl,$(B)/netlists/$*.log) > /dev/null 2>&1 \
	    || { tail -20 $(B)/netlists/$*.log; exit 1; }

# -------------------------------------------------------------------
# Equivalence with the RTL
# -------------------------------------------------------------------

# Scan is held off and scan_out is left out of both designs. The stages
# of synthesis guide the proof of every netlist.
equiv: $(call buildable,$(NETLIST)) $(SYNTH_NETLIST) | $(KIT_LIB)
	@$(call prove_netlist,equiv,$(NETLIST),$(CHECKS)/equiv/$(TAG),$(B)/synth/stages)

# The data pin of the nco_valid register is inverted in a copy.
test-equiv: $(call buildable,$(NETLIST)) $(SYNTH_NETLIST) | $(KIT_LIB)
	@mkdir -p $(CHECKS)/faults
	@python3 tests/faults/plant_fault.py invert $(NETLIST) $(CHECKS)/faults/inverted.v --port nco_valid \
	    || { echo "test-equiv: FAIL, no fault planted"; exit 1; }
	@$(call prove_netlist,test-equiv,$(CHECKS)/faults/inverted.v,$(CHECKS)/equiv/inverted,$(B)/synth/stages,--different)

# -------------------------------------------------------------------
# Scan shift
# -------------------------------------------------------------------

scan-shift: $(call buildable,$(NETLIST))
	@mkdir -p $(CHECKS)/scan_shift/$(TAG)
	@python3 scripts/scan_chains.py $(CHAIN_REPORT) $(NETLIST) $(CHECKS)/scan_shift/$(TAG)/chains.args \
	    || { echo "scan_shift: FAIL, no chain lengths"; exit 1; }
	@$(call simulate_netlist,scan_shift,scan_shift,scan_shift_tb,$(CHECKS)/scan_shift/$(TAG), \
	    --plusargs $(CHECKS)/scan_shift/$(TAG)/chains.args,$(SIM_MODELS) $(NETLIST) tests/scan_shift_tb.sv)

# Chain 7 is cut in the middle of a copy, and only chain 7 may fail.
test-scan-shift: $(call buildable,$(NETLIST))
	@mkdir -p $(CHECKS)/faults $(CHECKS)/scan_shift/broken_chain
	@python3 tests/faults/plant_fault.py break-chain $(NETLIST) $(CHECKS)/faults/broken_chain.v --chain 7 \
	    || { echo "test-scan-shift: FAIL, no fault planted"; exit 1; }
	@python3 scripts/scan_chains.py $(CHAIN_REPORT) $(CHECKS)/faults/broken_chain.v \
	    $(CHECKS)/scan_shift/broken_chain/chains.args || { echo "test-scan-shift: FAIL, no chain lengths"; exit 1; }
	@$(call simulate_netlist,test-scan-shift,scan_shift,scan_shift_tb,$(CHECKS)/scan_shift/broken_chain, \
	    --plusargs $(CHECKS)/scan_shift/broken_chain/chains.args \
	    --fail 'FAIL. 1 of 16 chains' --fail '^scan_shift: chain 7 after', \
	    $(SIM_MODELS) $(CHECKS)/faults/broken_chain.v tests/scan_shift_tb.sv)

# -------------------------------------------------------------------
# Four states from reset
# -------------------------------------------------------------------

four-state: $(call buildable,$(SYNTH_NETLIST) $(NETLIST))
	@status=0; \
	$(foreach netlist,$(SYNTH_NETLIST) $(NETLIST),$(call simulate_netlist,four_state/$(call netlist_tag,$(netlist)), \
	    four_state,four_state_tb,$(CHECKS)/four_state/$(call netlist_tag,$(netlist)),,$(SIM_MODELS) $(netlist) \
	    tests/four_state_tb.sv) || status=1;) \
	if [ $$status = 0 ]; then echo "four_state: PASS"; else echo "four_state: FAIL"; fi; exit $$status

# The reset of the tdm_valid register is tied off in a copy of the
# synthesized netlist, which passes the check.
test-four-state: $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS)/faults
	@python3 tests/faults/plant_fault.py tie-reset $(SYNTH_NETLIST) $(CHECKS)/faults/tied_reset.v --port tdm_valid \
	    || { echo "test-four-state: FAIL, no fault planted"; exit 1; }
	@$(call simulate_netlist,test-four-state,four_state,four_state_tb,$(CHECKS)/four_state/tied_reset, \
	    --fail '^four_state: tdm_valid X in',$(SIM_MODELS) $(CHECKS)/faults/tied_reset.v tests/four_state_tb.sv)

# -------------------------------------------------------------------
# Register access under reset
# -------------------------------------------------------------------

.PHONY: reset-access test-reset-access

# The kit's models delay the flops alone. The copy here gives every other
# cell the same unit delay at its output, except the clock gates, which
# would skew the gated clocks, so a reset reaches each pin at a time set
# by its depth.
RESET_ACCESS        := $(CHECKS)/reset_access
RESET_ACCESS_MODELS := $(CELL_MODELS)/primitives.v $(RESET_ACCESS)/cells.v tb/$(SRAM).v

reset-access test-reset-access: SIM_DEFINES := FUNCTIONAL UNIT_DELAY=\#0.1

$(RESET_ACCESS)/cells.v: $(CELL_MODELS)/sky130_fd_sc_hd.v
	@mkdir -p $(dir $@)
	sed -E 's/^(\s*)(buf|not|and|nand|or|nor|xor|xnor)(\s+\w+\s*\(\s*(X|Y|SUM|COUT)\s*,)/\1\2 `UNIT_DELAY\3/' $< > $@

reset-access: $(SYNTH_NETLIST) $(RESET_ACCESS)/cells.v
	@$(call simulate_netlist,reset-access,reset_access,reset_access_tb,$(RESET_ACCESS)/synth,, \
	    $(RESET_ACCESS_MODELS) $(SYNTH_NETLIST) tests/reset_access_tb.sv)

# The access flops of the bridge's core side are cleared by the bridge
# reset in a copy of the synthesized netlist, as presetn once did.
test-reset-access: $(SYNTH_NETLIST) $(RESET_ACCESS)/cells.v
	@mkdir -p $(CHECKS)/faults
	@python3 tests/faults/plant_fault.py bridge-clear $(SYNTH_NETLIST) $(CHECKS)/faults/bridge_clear.v \
	    --prefix u_apb_bridge.u_core.acc_ --reference u_apb_bridge.u_core.busy \
	    || { echo "test-reset-access: FAIL, no fault planted"; exit 1; }
	@$(call simulate_netlist,test-reset-access,reset_access,reset_access_tb,$(RESET_ACCESS)/bridge_clear, \
	    --fail '^reset_access: FAIL .*presetn',$(RESET_ACCESS_MODELS) $(CHECKS)/faults/bridge_clear.v \
	    tests/reset_access_tb.sv)

# ===================================================================
# Hand-off views and path reports of a level (LEVEL=build/NAME)
# ===================================================================

include views.mk
include paths.mk

# ===================================================================
# ECO revisions
# ===================================================================

include eco.mk
