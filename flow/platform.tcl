# ASAP7 KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# Threshold flavours in the order that synthesis prefers them
set vt_tags {R L SL}

# CORNERS
set corner_names {slow fast typ}
array set corner_code {slow SS fast FF typ TT}

set cell_lefs {}
foreach vt $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc corner_libs {corner} {
    global lib_dir vt_tags corner_code
    set code $corner_code($corner)
    set libs {}
    foreach vt $vt_tags {
        foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
            lassign [split $group _] name date
            lappend libs $lib_dir/asap7sc7p5t_${name}_${vt}VT_${code}_nldm_${date}.lib.gz
        }
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib
    }
    return $libs
}

# SRAM MACROS
# The kit gives them one typical Liberty view, used at every corner.
set sram_macros {fakeregfile_128x64 fakeram_256x64}
set sram_lefs [lmap name $sram_macros {set _ $platform_dir/lef/$name.lef}]
set sram_libs [lmap name $sram_macros {set _ $lib_dir/$name.lib}]

# CELL CHOICES
# DFFHQx4 has no scan twin, so every flop maps to DFFHQNx1 for the SDFHx1 swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* *DFFASRHQN*}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set tap_cell TAPCELL_ASAP7_75t_R
set port_buffer BUFx4_ASAP7_75t_R
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# SPARE CELLS
# Kind, cell and count of each spare group, chosen for the usual late
# fixes: a wrong or missing gate, an inverted polarity, a missing enable, a
# register added on a path, a mux (AO22 with an inverter) and a buffer for a
# long new wire. RVT, the flavour that leaks least.
set spare_prefix spare_
set spare_mix {
    flop SDFHx1_ASAP7_75t_R 2
    icg ICGx1_ASAP7_75t_R 1
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R 2
    inv INVx1_ASAP7_75t_R 2
    and2 AND2x2_ASAP7_75t_R 1
    or2 OR2x2_ASAP7_75t_R 1
    aoi21 AOI21x1_ASAP7_75t_R 1
    oai21 OAI21x1_ASAP7_75t_R 1
    aoi22 AOI22x1_ASAP7_75t_R 1
    oai22 OAI22x1_ASAP7_75t_R 1
    ao22 AO22x1_ASAP7_75t_R 1
    xor2 XOR2x1_ASAP7_75t_R 1
    buf2 BUFx2_ASAP7_75t_R 1
    buf4 BUFx4_ASAP7_75t_R 1
}
