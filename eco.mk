# ===================================================================
# eco.mk
# Functional ECO revisions on the routed base layout
# ===================================================================

# Each revision is the base RTL and bench with its patches from eco/,
# synthesized on its own and merged into the routed base database by
# flow/eco.tcl. The base stages stay as they are.
ECO_LEVELS  := eco1 eco2
BASE_STAGE  := $(FINAL_STAGE)
BASE_DB     := $(B)/$(BASE_STAGE).odb
BASE_LAYOUT := $(B)/netlists/$(BASE_STAGE).v
SRAM_NAME   := $(SRAM)
CELL_SLOW   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: ecos $(ECO_LEVELS) $(addsuffix -equiv,$(ECO_LEVELS)) $(addsuffix -scan-shift,$(ECO_LEVELS)) \
        $(addsuffix -four-state,$(ECO_LEVELS)) $(addsuffix -checks,$(ECO_LEVELS))

ecos: $(ECO_LEVELS)

# $(call eco_level,LEVEL)
define eco_level
$(1)_B       := $(BUILD)/$(DESIGN)_$(1)
$(1)_src_in  := eco/$(1)_rtl.patch eco/$(1)_bench.patch eco/$(1)_tests.txt $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.v model/*.sv)) \
                design.json scripts/eco_design.py
$(1)_synth_in := tools/synth.tcl flow/settings/common.tcl constraints/func.sdc tools/tools.mk $(KIT_LIB) $(KIT_LEF) $(KIT_CELLS)
$(1)_eco_in  := flow/eco.tcl flow/settings/eco.tcl flow/settings/route.tcl $(PLACE_SETTINGS) $(wildcard $(LAYOUT_HOOKS)/eco_*.tcl) \
                flow/settings/floorplan.tcl scripts/eco_patch.py $(CORNER_INPUTS)

# Keys: each holds the hash of its inputs and the key before it
$$($(1)_B)/src.key: FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $$($(1)_src_in) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "key: $(1) sources changed"; fi

$$($(1)_B)/synth.key: $$($(1)_B)/src.key $(KIT_LIB) $(KIT_LEF) $(KIT_CELLS) FORCE
	@{ sha256sum $$($(1)_synth_in); echo 'LANES=$(LANES)'; cat $$<; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "key: $(1) synthesis changed"; fi

$$($(1)_B)/eco.key: $$($(1)_B)/synth.key $(B)/$(BASE_STAGE).key FORCE
	@{ sha256sum $$($(1)_eco_in); cat $$($(1)_B)/synth.key $(B)/$(BASE_STAGE).key; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "key: $(1) patch changed"; fi

$$($(1)_B)/final.key: $$($(1)_B)/eco.key FORCE
	@{ sha256sum flow/final.tcl flow/merge_gds.py flow/timing.tcl constraints/shift.sdc; cat $$<; } \
	    | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "key: $(1) final changed"; fi

# Patched copy of the RTL, bench and model, and its design description
$$($(1)_B)/src/applied: $$($(1)_B)/src.key
	rm -rf $$($(1)_B)/src
	mkdir -p $$($(1)_B)/src
	cp -r rtl tb model $$($(1)_B)/src/
	patch -d $$($(1)_B)/src -p1 --no-backup-if-mismatch -s < eco/$(1)_rtl.patch
	patch -d $$($(1)_B)/src -p1 --no-backup-if-mismatch -s < eco/$(1)_bench.patch
	python3 scripts/eco_design.py design.json $$($(1)_B)/src $$($(1)_B)/design.json --level $(1)
	@touch $$@

# Synthesis of the patched RTL
$$($(1)_B)/synth/netlist.v: $$($(1)_B)/synth.key | $$($(1)_B)/src/applied $(KIT_LIB) $(KIT_LEF) $(KIT_CELLS)
	$$(call synthesize,$(LANES),$$($(1)_B)/synth,$$($(1)_B)/src/rtl) > $$($(1)_B)/synth.log 2>&1 \
	    || { tail -20 $$($(1)_B)/synth.log; exit 1; }
	@grep -h '^cells\|^registers' $$($(1)_B)/synth/results.txt

# Cones of the changed registers, as a patch script
$$($(1)_B)/patch.tcl: $$($(1)_B)/eco.key | $$($(1)_B)/synth/netlist.v $(BASE_LAYOUT)
	python3 scripts/eco_patch.py --base $(SYNTH_NETLIST) --patched $$($(1)_B)/synth/netlist.v \
	    --layout $(BASE_LAYOUT) --lib $(CELL_SLOW) --lib $(KIT_LIB) --macro $(SRAM_NAME) \
	    --prefix $(1) --out $$@ --summary $$($(1)_B)/patch.txt

# The patch on the routed base database
$$($(1)_B)/eco.odb: $$($(1)_B)/eco.key | $$($(1)_B)/patch.tcl $(BASE_DB)
	ECO_PREFIX=$(1) PATCH=$$($(1)_B)/patch.tcl CHAIN_REPORT=$(CHAIN_REPORT) IN=$(BASE_DB) OUT=$$($(1)_B)/eco \
	    $$(call layout,flow/eco.tcl,$$($(1)_B)/eco.log) > /dev/null 2>&1 \
	    || { tail -20 $$($(1)_B)/eco.log; exit 1; }
	@grep '^eco: .*\(created\|added\|removed\|violations\|diodes\)' $$($(1)_B)/eco.log

# Final views, GDS and routed timing of the revision
$$($(1)_B)/final/final.def: $$($(1)_B)/final.key | $$($(1)_B)/eco.odb
	@mkdir -p $$($(1)_B)/final
	IN=$$($(1)_B)/eco.odb OUT=$$($(1)_B)/final/final \
	    $$(call layout,flow/final.tcl,$$($(1)_B)/final/final.log) > /dev/null 2>&1 \
	    || { tail -20 $$($(1)_B)/final/final.log; exit 1; }

$$($(1)_B)/final/final.gds: $$($(1)_B)/final/final.def
	klayout -zz -r flow/merge_gds.py -rd def_file=$$< -rd gds_file=$$@ > $$($(1)_B)/gds.log 2>&1 \
	    || { tail -20 $$($(1)_B)/gds.log; exit 1; }
	@grep '^merge_gds:' $$($(1)_B)/gds.log

$$($(1)_B)/reports/timing.%.txt: $$($(1)_B)/final/final.def
	@mkdir -p $$(dir $$@)
	MODE=$$(word 1,$$(subst ., ,$$*)) CORNER=$$(word 2,$$(subst ., ,$$*)) IN=$$($(1)_B)/final/final.odb REPORT=$$@ \
	    $$(call layout,flow/timing.tcl,$$($(1)_B)/timing.$$*.log) > /dev/null 2>&1 \
	    || { tail -20 $$($(1)_B)/timing.$$*.log; exit 1; }

$$($(1)_B)/netlists/$(1).v: $$($(1)_B)/eco.odb
	@mkdir -p $$(dir $$@)
	IN=$$< OUT=$$@ $$(call layout,scripts/write_netlist.tcl,$$($(1)_B)/netlists/$(1).log) > /dev/null 2>&1 \
	    || { tail -20 $$($(1)_B)/netlists/$(1).log; exit 1; }

$(1): $$($(1)_B)/final/final.gds $(foreach run,$(TIMING_RUNS),$$($(1)_B)/reports/timing.$(run).txt)
	@grep -h '^timing:' $(foreach run,$(TIMING_RUNS),$$($(1)_B)/reports/timing.$(run).txt)

# Netlist checks of the revision: equivalence with its patched RTL, scan
# shift through its chains and the four-state reset check
$(1)-equiv: $$($(1)_B)/netlists/$(1).v | $(KIT_LIB)
	@$$(call prove_netlist,$(1)-equiv,$$<,$$($(1)_B)/checks/equiv,$$($(1)_B)/synth/stages)

$(1)-equiv: RTL_SOURCES = $$(sort $$(wildcard $$($(1)_B)/src/rtl/*.sv))

$(1)-scan-shift: $$($(1)_B)/netlists/$(1).v
	@$(MAKE) --no-print-directory scan-shift NETLIST=$$< CHAIN_REPORT=$$($(1)_B)/reports/scan_chains.txt

$(1)-four-state: $$($(1)_B)/netlists/$(1).v
	@$(MAKE) --no-print-directory four-state NETLIST=$$<

$(1)-checks: $(1)-equiv $(1)-scan-shift $(1)-four-state
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level,$(level))))
