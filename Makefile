# ===================================================================
# Makefile
# Synthesis and placement of gwyniad_avtp, stage by stage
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
KIT_LIB := $(B)/kit/$(SRAM)_TT_1p8V_25C.lib

.PHONY: all synth floorplan macros pins power scan global stitch place lanes \
        check-floorplan test-check-floorplan clean FORCE
all: place

# ===================================================================
# Stage keys
# ===================================================================

# A stage is redone only when the hash of its inputs changes. Each key
# holds the hash of the stage's files, its settings words and the key of
# the stage before, so a change reaches every later stage and nothing else.
COMMON_INPUTS := flow/open.tcl flow/settings/common.tcl constraints/func.sdc tools/tools.mk

synth_inputs     := $(sort $(wildcard rtl/*.sv)) tools/synth.tcl flow/settings/common.tcl constraints/func.sdc tools/tools.mk
synth_words      := LANES=$(LANES)
floorplan_inputs := flow/floorplan.tcl flow/settings/floorplan.tcl $(COMMON_INPUTS)
floorplan_words  := CORE_OUTLINE=$(CORE_OUTLINE)
macros_inputs    := flow/macros.tcl flow/settings/floorplan.tcl $(COMMON_INPUTS)
pins_inputs      := flow/pins.tcl flow/settings/floorplan.tcl $(COMMON_INPUTS)
power_inputs     := flow/power.tcl flow/settings/floorplan.tcl $(COMMON_INPUTS)
scan_inputs      := flow/scan_swap.tcl flow/settings/floorplan.tcl $(COMMON_INPUTS)
global_inputs    := flow/global_place.tcl flow/settings/place.tcl $(COMMON_INPUTS)
stitch_inputs    := flow/scan_stitch.tcl flow/settings/floorplan.tcl flow/settings/place.tcl $(COMMON_INPUTS)
placed_inputs    := flow/detail_place.tcl flow/settings/place.tcl $(COMMON_INPUTS) \
                    $(wildcard $(LAYOUT_HOOKS)/detail_place_*.tcl)

# $(call stage_key,STAGE,PREVIOUS)
define stage_key
$(B)/$(1).key: $(if $(2),$(B)/$(2).key) FORCE
	@mkdir -p $(B)
	@{ sha256sum $($(1)_inputs); echo '$($(1)_words)'; $(if $(2),cat $(B)/$(2).key;) } \
	    | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "key: $(1) changed"; fi
endef

$(eval $(call stage_key,synth,))
$(eval $(call stage_key,floorplan,synth))
$(eval $(call stage_key,macros,floorplan))
$(eval $(call stage_key,pins,macros))
$(eval $(call stage_key,power,pins))
$(eval $(call stage_key,scan,power))
$(eval $(call stage_key,global,scan))
$(eval $(call stage_key,stitch,global))
$(eval $(call stage_key,placed,stitch))

# ===================================================================
# Run-time views
# ===================================================================

# The SRAM's 0.04 ns pin slew limit stops design repair at the slow
# corner; the constraints hold those pins to the design limit instead.
$(KIT_LIB): $(SRAM_LIB)
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# ===================================================================
# Synthesis
# ===================================================================

synth: $(B)/synth/netlist.v

$(B)/synth/netlist.v: $(B)/synth.key | $(KIT_LIB)
	$(call synthesize,$(LANES),$(B)/synth) > $(B)/synth.log 2>&1 || { tail -20 $(B)/synth.log; exit 1; }
	@grep -h '^cells\|^registers\|^area' $(B)/synth/results.txt

# Both accepted lane counts, for the choice of LANES.
lanes: | $(KIT_LIB)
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

$(B)/floorplan.odb: $(B)/floorplan.key | $(B)/synth/netlist.v $(KIT_LIB)
	env -u IN NETLIST=$(B)/synth/netlist.v OUT=$(B)/floorplan CORE_OUTLINE='$(CORE_OUTLINE)' \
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

clean:
	rm -rf $(B)

FORCE:

include ci.mk
