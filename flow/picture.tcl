source [file dirname [info script]]/load.tcl

foreach view [list [kit_file lef sg13g2_stdcell sg13g2_tech.lef] [kit_file lef sg13g2_stdcell sg13g2_stdcell.lef] \
        [kit_file lef sg13g2_sram $queue_macro.lef] [kit_file lef sg13g2_sram $table_macro.lef]] {
    read_lef $view
}
read_def $::env(PICTURE_DEF)

# the whole die at the asked width; a finer scale gives no image here
set die [[ord::get_db_block] getDieArea]
set microns_per_pixel [expr {[$die dx] / 1000.0 / $::env(PICTURE_WIDTH)}]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Special nets" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true

# signal wires of a routed design on top of the cells
if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)} {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/TopMetal1" visible false
    gui::set_display_controls "Layers/TopMetal2" visible false
}
save_image -resolution $microns_per_pixel $::env(PICTURE_PNG)
