# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
set root [file dirname [file dirname [file normalize [info script]]]]

# Technology, cells, macros and the sensor
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $root/views/pvt_sensor.lef
read_def $::env(LAYOUT_DEF)

# Show cells, macros, pins, blockages and the clock wiring
# Signal and supply wires would cover the whole die at this size, so only clock nets are drawn.
# Cells of a few pixels are drawn only in the detailed view.
# The display controls exist only in the graphical session, which runs these steps and closes.
# Size the picture by its width in pixels, 800 unless LAYOUT_WIDTH says otherwise
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set ::picture_area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set pixels [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 800}]
set ::picture_resolution [expr {$width / double($pixels)}]
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/Placement" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area $::picture_area -resolution $::picture_resolution $::env(LAYOUT_PNG)
} false
puts "layout_picture: $::env(LAYOUT_PNG)"
