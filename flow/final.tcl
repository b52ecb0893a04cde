source $::env(FLOW_DIR)/load.tcl
load_stage 9_route

# HAND-OFF VIEWS
# The database, DEF and netlist are written before any extraction, which
# would drop the router's patches. The netlist leaves out fill and taps.
save_stage 6_final
write_def $out/6_final.def
write_verilog -remove_cells [concat {DECAP* FILLER* TAPCELL*}] $out/6_final.v
