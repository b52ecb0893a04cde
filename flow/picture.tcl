source $::env(FLOW_DIR)/load.tcl
read_views
read_db $out/$::env(PICTURE_STAGE).odb

# LAYOUT PICTURE
# About 1,000 pixels across whatever the die size
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set ::picture_resolution [expr {$width / 1000.0}]
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $::picture_resolution $::env(PICTURE)
} false
