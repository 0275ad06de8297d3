# ===================================================================
# views.mk
# Hand-off views of one revision's final layout
# ===================================================================

.PHONY: views views-check test-views-check pin-order pin-order-check test-pin-order-check

# LEVEL names a revision by its folder under BUILD, or by the path of
# that folder. Every revision has the same top cell, ports and outline,
# so its views carry the same names.
VIEW_LEVEL := $(or $(LEVEL),$(DESIGN))
LEVEL_DIR  := $(if $(findstring /,$(VIEW_LEVEL)),$(VIEW_LEVEL),$(BUILD)/$(VIEW_LEVEL))
LEVEL_LAST := $(LEVEL_DIR)/final
VIEWS      := $(LEVEL_DIR)/views
VIEW_WORK  := $(VIEWS)/work
VIEW       := $(VIEWS)/$(DESIGN)

VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
VIEW_FILES   := $(VIEW).gds $(VIEW).v $(VIEW).lef \
                $(foreach corner,$(VIEW_CORNERS),$(VIEW).$(corner).spef $(VIEW).$(corner).lib) \
                $(foreach mode,$(VIEW_MODES),$(VIEW).$(mode).sdc)

# The layout sessions of the views share the machine, so they run on
# four threads whatever the flow's count.
$(VIEWS)/%: THREADS := 4

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES) | awk '{ printf "views: %12d %s\n", $$5, $$NF }'

$(VIEW_WORK):
	@mkdir -p $@

# ===================================================================
# Copies of the final layout
# ===================================================================

# Only files that no rule of the flow makes are named as prerequisites,
# so that a copied build is never rebuilt from here. The GDS is merged
# after the database is written, so it follows the database.
$(VIEW).gds: $(LEVEL_LAST)/final.odb | $(VIEW_WORK)
	cp $(LEVEL_LAST)/final.gds $@

$(VIEW).v: $(LEVEL_LAST)/final.v | $(VIEW_WORK)
	cp $< $@

$(VIEW).ss.spef: $(LEVEL_LAST)/final.max.spef | $(VIEW_WORK)
	cp $< $@

$(VIEW).ff.spef: $(LEVEL_LAST)/final.min.spef | $(VIEW_WORK)
	cp $< $@

# ===================================================================
# Layout sessions
# ===================================================================

# $(call view_session,SCRIPT,LOG)
view_session = $(call layout,$(1),$(2)) > /dev/null 2>&1 || { tail -20 $(2); exit 1; }

# Abstract and nominal parasitics, from one session
$(VIEW).lef $(VIEW).tt.spef &: $(LEVEL_LAST)/final.odb flow/views.tcl flow/settings/common.tcl \
                              flow/settings/floorplan.tcl flow/settings/route.tcl | $(VIEW_WORK) $(KIT_LIB)
	IN=$< OUT=$(VIEW) $(call view_session,flow/views.tcl,$(VIEW_WORK)/views.log)
	@grep '^views:' $(VIEW_WORK)/views.log

# The driving cell of the inputs would be counted into every arc of a
# model, so the models are written from a copy of the functional
# constraints without it.
$(VIEW_WORK)/model.sdc: constraints/func.sdc | $(VIEW_WORK)
	grep -v '^ *set_driving_cell' $< > $@

# One session for each corner, with only that corner's libraries and
# parasitics loaded. It also writes the port report that views-check
# reads.
$(VIEW).%.lib: $(VIEW).%.spef $(VIEW_WORK)/model.sdc $(LEVEL_LAST)/final.odb flow/timing_model.tcl \
               flow/settings/common.tcl | $(KIT_LIB)
	CORNER=$* IN=$(LEVEL_LAST)/final.odb SPEF=$< SDC=$(VIEW_WORK)/model.sdc OUT=$(VIEW) \
	    REPORT=$(VIEW_WORK)/ports.$*.txt $(call view_session,flow/timing_model.tcl,$(VIEW_WORK)/model.$*.log)
	@grep '^timing_model:' $(VIEW_WORK)/model.$*.log

# Each mode's constraints as the final database reads them, with the
# port budgets tied to a register clock pin of the routed tree.
$(VIEW).%.sdc: constraints/%.sdc $(VIEW).ss.spef $(VIEW).ff.spef $(LEVEL_LAST)/final.odb \
               flow/mode_sdc.tcl flow/settings/common.tcl | $(KIT_LIB)
	MODE=$* IN=$(LEVEL_LAST)/final.odb SLOW_SPEF=$(VIEW).ss.spef FAST_SPEF=$(VIEW).ff.spef OUT=$@ \
	    $(call view_session,flow/mode_sdc.tcl,$(VIEW_WORK)/sdc.$*.log)
	@grep '^mode_sdc:' $(VIEW_WORK)/sdc.$*.log

# ===================================================================
# Model check
# ===================================================================

VIEW_CHECK := python3 scripts/check_views.py --sdc $(VIEW_WORK)/model.sdc

views-check: $(foreach corner,$(VIEW_CORNERS),$(VIEW).$(corner).lib)
	@status=0; for corner in $(VIEW_CORNERS); do \
	    $(VIEW_CHECK) --corner $$corner $(VIEW).$$corner.lib $(VIEW_WORK)/ports.$$corner.txt || status=1; \
	done; exit $$status

# A copy of the ff model with the setup arc of s_axis_tdata[0] raised
# by 0.2 ns must fail, on that arc alone.
VIEW_FAULT := $(VIEW_WORK)/faults
test-views-check: $(VIEW).ff.lib
	@mkdir -p $(VIEW_FAULT)
	@python3 tests/cases/views_fault.py $(VIEW).ff.lib $(VIEW_FAULT)/shifted.ff.lib \
	    --pin 's_axis_tdata[0]' --type setup_rising --shift 0.2 \
	    || { echo "test-views-check: FAIL, no fault planted"; exit 1; }
	@if $(VIEW_CHECK) --corner ff $(VIEW_FAULT)/shifted.ff.lib $(VIEW_WORK)/ports.ff.txt \
	    > $(VIEW_FAULT)/check.txt; then \
	    echo "test-views-check: FAIL, the check passed a shifted model"; exit 1; fi
	@grep -q '^MISMATCH ff setup  *s_axis_tdata\[0\] ' $(VIEW_FAULT)/check.txt \
	    || { echo "test-views-check: FAIL, the shifted arc was not named"; exit 1; }
	@test "$$(grep -c '^MISMATCH' $(VIEW_FAULT)/check.txt)" = 1 \
	    || { echo "test-views-check: FAIL, other arcs mismatched too"; exit 1; }
	@tail -1 $(VIEW_FAULT)/check.txt
	@echo "test-views-check: PASS, the check failed on the shifted arc alone"

# ===================================================================
# Pin order
# ===================================================================

PIN_ORDER      := $(VIEWS)/pin_order
PIN_ORDER_DOC  := doc/pin_order
PIN_EDGES      := north south east west

$(PIN_ORDER)/north.txt: $(LEVEL_LAST)/final.odb scripts/pin_order.py | $(VIEW_WORK)
	python3 scripts/pin_order.py $(LEVEL_LAST)/final.def $(PIN_ORDER)

pin-order: $(PIN_ORDER)/north.txt

# $(call compare_pin_order,FOLDER) compares a folder's files with the
# committed ones
compare_pin_order = status=0; for edge in $(PIN_EDGES); do \
    if diff -u $(PIN_ORDER_DOC)/$$edge.txt $(1)/$$edge.txt > $(1)/$$edge.diff; then \
        echo "pin_order: $$edge, $$(grep -vc '^\#' $(1)/$$edge.txt) pins, same"; \
    else echo "pin_order: $$edge differs"; grep '^[-+][^-+]' $(1)/$$edge.diff | head -20; status=1; fi; \
    done; if [ $$status = 0 ]; then echo "pin_order: PASS"; else echo "pin_order: FAIL"; fi; exit $$status

# The committed files come from the base revision, and every revision
# must keep its pins where they are.
pin-order-check: $(PIN_ORDER)/north.txt
	@$(call compare_pin_order,$(PIN_ORDER))

# A copy of the final DEF with tdm_frame moved 10 um east must fail.
PIN_FAULT := $(VIEW_WORK)/faults/pin_order
test-pin-order-check: $(PIN_ORDER)/north.txt
	@mkdir -p $(PIN_FAULT)
	@python3 tests/cases/views_fault.py --def $(LEVEL_LAST)/final.def $(PIN_FAULT)/moved_pin.def \
	    --pin tdm_frame --move 10 || { echo "test-pin-order-check: FAIL, no fault planted"; exit 1; }
	@python3 scripts/pin_order.py $(PIN_FAULT)/moved_pin.def $(PIN_FAULT) > /dev/null
	@if ( $(call compare_pin_order,$(PIN_FAULT)) ) > $(PIN_FAULT)/check.txt 2>&1; then \
	    echo "test-pin-order-check: FAIL, the check passed a moved pin"; exit 1; fi
	@grep -q '^+tdm_frame ' $(PIN_FAULT)/check.txt \
	    || { echo "test-pin-order-check: FAIL, the moved pin was not shown"; exit 1; }
	@grep '^pin_order:' $(PIN_FAULT)/check.txt
	@echo "test-pin-order-check: PASS, the check failed on the moved pin"

# ===================================================================
# Clock insertion table
# ===================================================================

# The table of the integration notes, section 9, from the Liberty models
# of every level's views; it fails if a level has no views.
.PHONY: clock-insertion
clock-insertion:
	python3 scripts/clock_insertion.py $(addprefix $(BUILD)/,$(SIGNOFF_LEVELS))
