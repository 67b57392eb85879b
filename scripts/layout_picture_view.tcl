set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/*" visible [expr {[info exists ::env(NETS)] && $::env(NETS)}]
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false

save_image -resolution [expr {$height / 2000.0}] $::env(OUT)
