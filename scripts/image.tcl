# Picture of a database, for the records
# Usage: IN=<odb> OUT=<png> openroad -gui scripts/image.tcl

read_db $::env(IN)
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Blockages/*" visible true
save_image -resolution 0.1 $::env(OUT)
exit
