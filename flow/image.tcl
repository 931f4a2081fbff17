# ==============================================================================
# image.tcl  Layout picture for the README
# ==============================================================================

read_db $::env(IMAGE_ODB)

# The supply mesh is hidden, so that the macros and the hazard fence show.
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 700}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file normalize $::env(FLOW_OUT)/reports/layout.png]
