# Run as: openroad -no_init -no_splash -exit scripts/layout_picture.tcl (DB and OUT in the environment)
read_db $::env(DB)
gui::show "source [file dirname [info script]]/layout_picture_view.tcl" false
