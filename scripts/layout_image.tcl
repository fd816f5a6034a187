# Layout and congestion pictures

# Read the inputs named in the environment
foreach name {IMAGE_DEF IMAGE_PNG IMAGE_LEFS} {
  if {![info exists ::env($name)]} {
    puts stderr "layout_image: set $name"
    exit 2
  }
}
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
puts "layout_image: read $::env(IMAGE_DEF)"

# Route globally for the congestion map
# The map is drawn by the GUI, which only takes routes made in this session.
set congestion_png {}
if {[info exists ::env(IMAGE_CONGESTION_PNG)]} {
  set congestion_png $::env(IMAGE_CONGESTION_PNG)
  set_routing_layers -signal M2-M7
  global_route -allow_congestion
}

# Draw the pictures in an offscreen GUI
gui::show {
  gui::fit
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -width 1600 $::env(IMAGE_PNG)
  puts "layout_image: wrote $::env(IMAGE_PNG)"
  if {$congestion_png ne {}} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -width 1600 $congestion_png
    puts "layout_image: wrote $congestion_png"
  }
} false
