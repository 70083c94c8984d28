# ============================================================================
# flow_images.tcl : placement pictures of a stage, headless
# ============================================================================
# Run as openroad -gui with QT_QPA_PLATFORM=offscreen, SAKER_ODB and
# SAKER_IMAGES set.

read_db $::env(SAKER_ODB)
set images $::env(SAKER_IMAGES)
file mkdir $images
set stem [file rootname [file tail $::env(SAKER_ODB)]]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/Pins" visible true

# Units in colour, supply straps out of the way
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
# The highlight groups 0 to 7 have fixed colours
set groups {u_residual 0 u_covariance 1 u_inverter 2 u_weights 3 u_apply 4
            u_sequencer 5 u_regs 6 u_tone_buffer 7 u_chest_buffer 7 u_weight_buffer 7}
foreach inst [[ord::get_db_block] getInsts] {
  set unit [lindex [split [$inst getName] /] 0]
  if { [dict exists $groups $unit] } {
    gui::highlight_inst [$inst getName] [dict get $groups $unit]
  }
}
save_image -resolution 0.1 $images/${stem}_units.png
gui::clear_highlights -1

# Placement density
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -resolution 0.1 $images/${stem}_density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

# Supply grid
gui::set_display_controls "Shape Types/Special Routing/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -resolution 0.1 $images/${stem}_grid.png

exit
