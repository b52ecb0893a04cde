source $::env(FLOW_DIR)/load.tcl

read_views slow
read_verilog $out/1_synth.v
link_design $top_module
save_stage 1_synth
