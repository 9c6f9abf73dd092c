# Reset distribution in the DFI band
# rst_n reaches each channel's station 0 directly (stall, valid and the reset register), spread across the
# band's 300 um. Left to repair, its port buffer drove the whole band through repeaters placed for slew, and
# hold repair at FF then padded the port end, which cost up to 145 ps of setup at SS on every load
# (runs/top_route_08.rst). The port buffer now drives one buffer for each half of the band, and each of those
# one buffer beside each station 0 lane's loads. Hold repair then pads behind the lane buffers, at the loads.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dgb_reset_buffer { block master_name name x y input output } {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  return $inst
}

set port_net [[$block findBTerm rst_n] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
    set port_buffer [$iterm getInst]
  }
}
if { $port_buffer eq "" } {
  utl::error FLW 950 "rst_n has no port buffer"
}
set reset_net [[$port_buffer findITerm Y] getNet]

# Loads by station 0 lane; a load outside station 0 stays on the port buffer
set lanes [dict create]
set others 0
foreach iterm [$reset_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  # The database keeps the brackets of generate blocks escaped in instance names
  if { [regexp {^g_spine\\?\[(\d+)\\?\]\.u_station0/} [[$iterm getInst] getName] -> channel] } {
    dict lappend lanes $channel $iterm
  } else {
    incr others
  }
}

# Lane centres, and the band's two halves split at the port
lassign [$port_buffer getLocation] port_x port_y
set halves [dict create west {} east {}]
set centres [dict create]
dict for {channel loads} $lanes {
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre [list [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]]
  dict set centres $channel $centre
  dict lappend halves [expr { [lindex $centre 0] < $port_x ? "west" : "east" }] $channel
}

dict for {half channels} $halves {
  if { ![llength $channels] } {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach channel $channels {
    lassign [dict get $centres $channel] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set half_net [odb::dbNet_create $block rst_n_band_$half]
  dgb_reset_buffer $block BUFx8_ASAP7_75t_L rst_n_band_buffer_$half [expr { $sum_x / [llength $channels] }] \
    [expr { $sum_y / [llength $channels] }] $reset_net $half_net
  foreach channel $channels {
    set lane_net [odb::dbNet_create $block rst_n_station0_$channel]
    foreach iterm [dict get $lanes $channel] {
      $iterm disconnect
      $iterm connect $lane_net
    }
    lassign [dict get $centres $channel] x y
    dgb_reset_buffer $block BUFx4_ASAP7_75t_L rst_n_station0_buffer_$channel $x $y $half_net $lane_net
  }
}
utl::info FLW 951 "rst_n: [dict size $lanes] station 0 lane buffers under two band buffers, $others loads left on the port buffer"
