# REVISION BIT PAIRS
# The scan stage removes every tie cell left without a load, the open tie
# of each revision bit's pair among them. Each bit whose pair lost a cell
# gets it back under its own name, unconnected, so that a metal change can
# still move the bit to it.
source $::env(FLOW_DIR)/load.tcl
read_db $out/3_scan.odb
set block [ord::get_db_block]
set partners [dict create u_tie_high [list u_tie_low [lindex $tie_low 0]] u_tie_low [list u_tie_high [lindex $tie_high 0]]]
set restored 0
set pairs 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $revision_bit_cells $name] || ![regexp {^(.*)\.(u_tie_high|u_tie_low)$} $name -> bit cell]} {
        continue
    }
    incr pairs
    lassign [dict get $partners $cell] partner master
    if {[$block findInst $bit.$partner] eq "NULL"} {
        odb::dbInst_create $block [[ord::get_db] findMaster $master] $bit.$partner
        incr restored
    }
}
if {!$pairs} {
    error "REVISION no revision bit tie cells match $revision_bit_cells"
}
puts "REVISION $pairs revision bits, $restored open tie cells put back"
write_db $out/3_scan.odb
