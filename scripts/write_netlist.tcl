# ===================================================================
# write_netlist.tcl
# Verilog netlist of a stage database
# ===================================================================

read_db $::env(IN)
write_verilog $::env(OUT)
