yosys -import
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(DESIGN).tcl
set out $::env(OUT)

# LIBRARIES
set slow_libs [corner_libs slow]
foreach lib [concat $slow_libs $sram_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}

# Only the flavours before SLVT are offered to the mapper. SLVT enters at
# placement through the repair of critical paths, to keep it under its share.
lappend dont_use_args -dont_use *_ASAP7_75t_SL

# READ
set slang_args [list -D SYNTHESIS --top $top_module --keep-hierarchy --ignore-assertions]
foreach module [concat $sram_macros $hard_blocks] {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top_module

# HIERARCHY
# Units under the level's top module keep their boundary, so cells and paths
# can be traced to a unit. Wrappers below them are flattened into the unit.
foreach unit [tee -q -s result.string select -list-mod $top_module/* %M =A:blackbox %d] {
    setattr -mod -set keep_hierarchy 1 $unit
}
# The coarse steps of synth run one by one, without memory_bmux2rom and
# opt_mem_widen, so that registers keep the names that the RTL comparison
# looks for. The first turns a constant table read through registers into a
# ROM with output flops of its own, and the second folds a register array
# that is written whole every cycle into a few wide words.
synth -top $top_module -flatten -run :coarse
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
opt_mem
opt_mem_priority
opt_mem_feedback
memory_dff
opt_clean
memory_share
opt_clean
memory_collect
opt_clean

# CLOCK GATES
# A flop group whose reset comes before its enable gets an enable that reset
# asserts too, so its gate is open while reset is asserted. SE is tied low
# here and joined to scan_enable with the scan flops.
if {$clock_gating} {
    techmap -map $::env(FLOW_DIR)/sdffe_gate.v t:\$sdffe
}
synth -top $top_module -run fine: -noabc
if {$clock_gating} {
    clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
}

# MAPPING
opt -purge
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}$dont_use_args
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints
set lib_args {}
foreach lib $slow_libs {
    lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $out/abc.constr -D 1000

# CLEAN UP
# Hardened blocks are instantiated without parameters, which the front end
# copies onto the black box and the netlist reader refuses.
foreach module $hard_blocks {
    set cells [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
        setparam -unset $name t:$module
    }
}
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y
check
check -assert -mapped

# REPORTS
foreach lib $sram_libs {
    lappend lib_args -liberty $lib
}
tee -q -o $out/1_synth_stat.txt stat -top $top_module {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
