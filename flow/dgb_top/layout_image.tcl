# Picture of a dgb_top database (DGB_IMAGE_DB) into DGB_IMAGE_OUT: partitions and placement regions,
# with DGB_IMAGE_DENSITY set the placement density of the top's cells, with DGB_IMAGE_ROUTING the signal
# wires on M2 to M7. DGB_IMAGE_AREA (x0 y0 x1 y1 in um) limits the picture to a window, and the nets named
# in the file DGB_IMAGE_HIGHLIGHT are drawn alone, highlighted over the cells.

read_db $::env(DGB_IMAGE_DB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
if { [info exists ::env(DGB_IMAGE_DENSITY)] } {
  gui::set_display_controls "Misc/Regions" visible false
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
if { [info exists ::env(DGB_IMAGE_ROUTING)] } {
  gui::set_display_controls "Misc/Regions" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/*" visible true
}
if { [info exists ::env(DGB_IMAGE_HIGHLIGHT)] } {
  # Only the named nets' wires, over the cells and the partitions
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  set names [open $::env(DGB_IMAGE_HIGHLIGHT)]
  foreach name [split [read $names] "\n"] {
    if { $name ne "" } {
      select -type Net -name [string map {\\ {}} $name] -highlight 0
    }
  }
  close $names
}
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set resolution 0.4
if { [info exists ::env(DGB_IMAGE_AREA)] } {
  set area $::env(DGB_IMAGE_AREA)
  set resolution 0.02
}
save_image -area $area -resolution $resolution $::env(DGB_IMAGE_OUT)
