# PARASITICS FOR FLAT TIMING
# Each level's final database extracted with the kit's rules, which serve
# the slow and the fast corner alike.
foreach name {DATABASE SPEF FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "EXTRACT ERROR: $name is not set"
        exit 1
    }
}
if {![file readable $::env(DATABASE)]} {
    puts "EXTRACT ERROR: cannot read $::env(DATABASE)"
    exit 1
}
read_db $::env(DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
puts "EXTRACT wrote $::env(SPEF)"
