# Picture of a database's cells and macros without its supply nets, for runs/ (make placed-picture).
# Reads PICTURE_DB and writes PICTURE_OUT at PICTURE_RESOLUTION um a pixel, in the GUI run offscreen.
read_db $::env(PICTURE_DB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set die [[ord::get_db_block] getDieArea]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] \
  -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_OUT)
exit
