# Layout picture of a database
# Usage: LAYOUT_DB=<odb> LAYOUT_PNG=<png> QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl

read_db $::env(LAYOUT_DB)

# Draw inside the viewer, which exists only once shown
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible [expr {[info exists ::env(LAYOUT_ROUTING)] && $::env(LAYOUT_ROUTING)}]
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 3 $::env(LAYOUT_PNG)
} false
