# ===================================================================
# ci.mk
# Checks run on every landing
# ===================================================================

CONFIG      := signoff/gwyniad_avtp.toml
CI_LOG      := $(B)/ci
CI_CHECKS   := function function-eco1 function-eco2 lanes4 flow early layout layout-eco1 layout-eco2 \
               floorplan floorplan-fault npc npc-fault \
               equiv eco1-equiv eco2-equiv scan-shift four-state reset-access netlist-faults

# The netlist checks take the netlist of the last layout stage, the
# routed layout
FINAL_STAGE := routed

.PHONY: ci $(addprefix ci-,$(CI_CHECKS))

# Each check writes PASS or FAIL to its own file, and the summary counts
# them, so one failure does not hide the checks after it. A project check
# that signoff/pending lists under its own name (a key without a colon)
# is a known miss: it still runs and is printed as MISS, and does not
# fail the run.
ci:
	@rm -rf $(CI_LOG); mkdir -p $(CI_LOG)
	@for check in $(CI_CHECKS); do \
	    echo "=== $$check"; \
	    if $(MAKE) --no-print-directory ci-$$check > $(CI_LOG)/$$check.log 2>&1; then \
	        echo PASS > $(CI_LOG)/$$check.result; tail -5 $(CI_LOG)/$$check.log; \
	    elif grep -q "^$$check[[:space:]]" signoff/pending; then \
	        echo MISS > $(CI_LOG)/$$check.result; tail -10 $(CI_LOG)/$$check.log; \
	    else \
	        echo FAIL > $(CI_LOG)/$$check.result; tail -40 $(CI_LOG)/$$check.log; fi; \
	    echo "$$check: $$(cat $(CI_LOG)/$$check.result)"; \
	done
	@passed=$$(grep -l PASS $(CI_LOG)/*.result | wc -l); \
	 missed=$$(grep -l MISS $(CI_LOG)/*.result | wc -l); \
	 failed=$$(grep -l FAIL $(CI_LOG)/*.result | wc -l); \
	 echo "$$passed passed, $$missed listed misses, $$failed failed"; test $$failed -eq 0

# RTL, bench and the bench's runs, with the pending rows
ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

# The patched RTL and bench of each revision. Make skips pattern rules
# for phony targets, so each revision has a rule of its own: the pattern
# rule that stood here did nothing, and CI printed PASS for it.
ci-function-eco1: $(BUILD)/$(DESIGN)_eco1/src/applied
	signoff run signoff/$(DESIGN)_eco1.toml --only lock,design,bench

ci-function-eco2: $(BUILD)/$(DESIGN)_eco2/src/applied
	signoff run signoff/$(DESIGN)_eco2.toml --only lock,design,bench

# The bench on a build of the RTL with four lanes
ci-lanes4:
	python3 scripts/bench_lanes4.py $(B)/lanes4_bench

# The layout at full size through detailed routing and the final views
ci-flow: final ecos

# Constraints and taps on the placed layout
ci-early: place
	signoff run $(CONFIG) --early $(B)/placed.def

# Legal macros, connected supplies, routed nets, router rules and slack
# on the final layout; misses that signoff/pending lists don't fail
ci-layout: final
	signoff run $(CONFIG) --only placement,macros,grid,routing,antenna,slack

# The same on each revision's final layout, with a rule for each as above
ci-layout-eco1: eco1
	signoff run signoff/$(DESIGN)_eco1.toml --only placement,macros,grid,routing,antenna,slack,frozen

ci-layout-eco2: eco2
	signoff run signoff/$(DESIGN)_eco2.toml --only placement,macros,grid,routing,antenna,slack,frozen

# Known misses of the floorplan check would be listed, one FAIL line
# each, in scripts/floorplan_misses.txt (none at present); any other
# FAIL fails.
ci-floorplan: $(B)/placed.odb
	python3 scripts/check_floorplan.py $(B)/placed.def > $(B)/floorplan_check.txt || true
	@cat $(B)/floorplan_check.txt | tail -5
	@grep '^FAIL' $(B)/floorplan_check.txt | grep -vxFf scripts/floorplan_misses.txt > $(B)/floorplan_new.txt; \
	 if [ -s $(B)/floorplan_new.txt ]; then cat $(B)/floorplan_new.txt; exit 1; fi
	@grep -q '^FLOORPLAN' $(B)/floorplan_check.txt

ci-floorplan-fault: test-check-floorplan

ci-npc: check-npc

ci-npc-fault: test-check-npc

# Own netlist checks on the last netlist of the flow, and their faults
ci-equiv: equiv

ci-eco1-equiv: eco1-equiv

ci-eco2-equiv: eco2-equiv

ci-scan-shift: scan-shift

ci-four-state: four-state

ci-reset-access: reset-access

ci-netlist-faults: test-netlist-checks

# README picture of the final layout, made by scripts/layout_picture.py
picture: final
	klayout -zz -rd def_file=$(B)/final/final.def -rd png_file=doc/layout.png -r scripts/layout_picture.py

# The whole sign-off, outside CI: every stage of the three revisions to
# GDS, the whole run of the sign-off command on each, one at a time, and
# beside those runs the views of each level and the project's own checks
# (floorplan, four-lane bench, netlist checks and their planted faults).
# The views and checks only read the built layouts and netlists, which
# "final ecos" has made before either part starts, and write files of
# their own; no make call runs in the foreground meanwhile. Each part runs
# even when one before it fails; the target fails if any did, or if the
# checks wrote no status.
# ECO_LEVELS comes from eco.mk, which is read after this file, so the list
# is expanded when the recipe runs: with := it held the base alone, and
# make signoff signed off the base and skipped both revisions.
SIGNOFF_LEVELS = $(DESIGN) $(addprefix $(DESIGN)_,$(ECO_LEVELS))

# Cores of each whole sign-off run, pinned so that runs repeat. The
# command's DRC still runs on two threads whatever this says, and takes
# 32 to 36 minutes of each level's 32 to 36, with the other checks
# beside it.
SIGNOFF_CORES := 12

# SIGNOFF_FLAGS=--record writes each level's figures to runs/signoff.csv,
# as the command asks after a change that moves them.
SIGNOFF_FLAGS ?=

# Log and status of the views and own checks of make signoff
SIGNOFF_CHECKS = $(BUILD)/signoff-checks

.PHONY: signoff
signoff: final ecos
	@rm -f $(SIGNOFF_CHECKS).log $(SIGNOFF_CHECKS).status; \
	( status=0; \
	  for level in $(SIGNOFF_LEVELS); do \
	      for target in views views-check pin-order-check; do \
	          $(MAKE) --no-print-directory $$target LEVEL=$(BUILD)/$$level \
	              || { echo "signoff: $$target of $$level FAIL"; status=1; }; \
	      done; \
	  done; \
	  $(MAKE) --no-print-directory path-report LEVEL=$(B) || { echo "signoff: path-report FAIL"; status=1; }; \
	  for check in floorplan floorplan-fault npc npc-fault lanes4 equiv scan-shift four-state reset-access netlist-faults \
	               test-views-check test-pin-order-check \
	               $(foreach level,$(ECO_LEVELS),$(level)-equiv $(level)-scan-shift $(level)-four-state); do \
	      case " $(CI_CHECKS) " in *" $$check "*) target=ci-$$check ;; *) target=$$check ;; esac; \
	      $(MAKE) --no-print-directory $$target || { echo "signoff: $$check FAIL"; status=1; }; \
	  done; \
	  echo $$status > $(SIGNOFF_CHECKS).status ) > $(SIGNOFF_CHECKS).log 2>&1 & \
	checks=$$!; \
	echo "signoff: views and own checks run beside the sign-off, log in $(SIGNOFF_CHECKS).log"; \
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	    signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/$$level.toml || { echo "signoff: $$level FAIL"; status=1; }; \
	done; \
	wait $$checks; \
	grep '^signoff: ' $(SIGNOFF_CHECKS).log; \
	checks_status=$$(cat $(SIGNOFF_CHECKS).status 2>/dev/null || echo "no status written"); \
	if [ "$$checks_status" = 0 ]; then echo "signoff: views and own checks passed"; \
	else echo "signoff: views and own checks FAIL ($$checks_status)"; status=1; fi; \
	if [ $$status = 0 ]; then echo "signoff: every part passed"; else echo "signoff: FAIL"; fi; exit $$status
