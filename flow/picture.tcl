source $::env(FLOW_DIR)/load.tcl
read_views
read_db $out/$::env(PICTURE_STAGE).odb

# LAYOUT PICTURE
# About 1,000 pixels across whatever the die size, or PICTURE_PIXELS. The
# viewer leaves out cells drawn smaller than about a pixel, so the top, at
# about 0.5 um a pixel, is drawn at 3,000 and scaled down afterwards.
set pixels 1000
if {[info exists ::env(PICTURE_PIXELS)]} {
    set pixels $::env(PICTURE_PIXELS)
}
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set ::picture_resolution [expr {$width / double($pixels)}]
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
