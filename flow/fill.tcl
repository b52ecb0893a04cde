# FILL
# Decap first, then fillers in what is left of each row, each threshold
# flavour with fill of its own implant, after routing.
set fill_cells {}
foreach vt $vt_tags {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
