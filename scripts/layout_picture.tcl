# ============================================================================
# layout_picture.tcl  Layout picture of a database for the README
# ============================================================================

# Usage: openroad -exit scripts/layout_picture.tcl with LAYOUT_DB and
# LAYOUT_PNG set, and QT_QPA_PLATFORM=offscreen. Cells are drawn only when
# they span a few pixels, so the picture is taken at 0.12 um per pixel and
# scaled down afterwards.

read_db $::env(LAYOUT_DB)

proc save_layout_picture {} {
  gui::fit
  gui::set_display_controls "*"                   visible false
  gui::set_display_controls "Layers/*"            visible true
  gui::set_display_controls "Nets/*"              visible true
  gui::set_display_controls "Instances/*"         visible true
  gui::set_display_controls "Shape Types/*"       visible true
  gui::set_display_controls "Misc/Instances/*"    visible false
  gui::set_display_controls "Nets/Power"          visible false
  gui::set_display_controls "Nets/Ground"         visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -resolution 0.12 $::env(LAYOUT_PNG)
}

gui::show "save_layout_picture" false
