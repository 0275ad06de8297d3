# ===================================================================
# netcheck.mk
# Command lines of the netlist checks
# ===================================================================

CHECK_THREADS ?= 4
EQUIV_BUDGET  ?= 3600
SIM_TIMEOUT   ?= 900

# -------------------------------------------------------------------
# Equivalence
# -------------------------------------------------------------------

# $(call prove_netlist,NAME,NETLIST,FOLDER,HINTS[,--different])
prove_netlist = tools/equiv.sh --name $(1) --netlist $(2) --folder $(3) --hints $(4) \
    --top $(DESIGN) --lanes $(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) \
    --threads $(CHECK_THREADS) --budget $(EQUIV_BUDGET) $(5) -- $(RTL_SOURCES)

# -------------------------------------------------------------------
# Gate-level simulation
# -------------------------------------------------------------------

# $(call simulate_netlist,NAME,PREFIX,TOP,FOLDER,OPTIONS,FILES)
simulate_netlist = tools/netsim.sh --name $(1) --prefix $(2) --top $(3) --folder $(4) \
    --seed $(SIM_SEED) --timeout $(SIM_TIMEOUT) --threads $(CHECK_THREADS) \
    $(addprefix --define ,$(SIM_DEFINES)) $(5) -- $(6)
