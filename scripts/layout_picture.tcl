# ============================================================================
# layout_picture.tcl   PNG picture of a placed or routed database
# ============================================================================

# Usage: openroad -exit scripts/layout_picture.tcl with ODB, PNG and WIDTH set
# (make pictures writes the pictures under runs/img)

read_db $::env(ODB)

# Supply nets would hide the cells
proc save_layout_picture { path width } {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $width $path
}

gui::show [list save_layout_picture $::env(PNG) $::env(WIDTH)] false
