# Partition pins on M4, lane by lane, at the same heights on both edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set half [expr {$core_height / 2.0}]

# Lane slots: the four DQ lanes of one retry RAM span its 28 um and the 9 um gap to the next one.
# The rest of each half holds the byte's DBI and EDC lanes, and the west edge's control pins there:
# at least 6 um, so that its 57 pins are two M4 tracks apart. In a shorter outline the gap gives way.
set lane_slot [expr {min((28.0 + 9.0) / 4.0, ($half - 6.0) / 8.0)}]
set byte_rest [expr {$half - 8.0 * $lane_slot}]

# Pins are 240 nm long, centred on M4 tracks (offset 12 nm, pitch 48 nm)
proc place_edge_run {side names bottom top} {
  set count [llength $names]
  set step [expr {($top - $bottom) / $count}]
  set x [expr {$side eq "west" ? 0.12 : $::channel_die_width - 0.12}]
  set index 0
  foreach name $names {
    set y [expr {$bottom + ($index + 0.5) * $step}]
    set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.24 0.024}
    incr index
  }
}
set ::channel_die_width $die_width

proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# DQ lanes: UI by UI, write bit then read bit; DFI bit 64(u/4) + 16(u%4) + d carries UI u of DQ d
for {set lane 0} {$lane < 16} {incr lane} {
  set byte [expr {$lane / 8}]
  set bottom [expr {$core_bottom + $byte * $half + ($lane % 8) * $lane_slot}]
  set top [expr {$bottom + $lane_slot}]
  set west {}
  set east {}
  for {set ui 0} {$ui < 16} {incr ui} {
    set dfi_bit [expr {64 * ($ui / 4) + 16 * ($ui % 4) + $lane}]
    set phy_bit [expr {16 * $lane + $ui}]
    lappend west "dfi_wrdata\[$dfi_bit\]" "dfi_rddata\[$dfi_bit\]"
    lappend east "phy_wrdata\[$phy_bit\]" "phy_rddata\[$phy_bit\]"
  }
  place_edge_run west $west $bottom $top
  place_edge_run east $east $bottom $top
}

# DBI and EDC lanes of each byte on the east edge, then the per-UI enables of its half of the word positions
for {set byte 0} {$byte < 2} {incr byte} {
  set dbi_lane [expr {16 + $byte}]
  set edc_lane [expr {18 + $byte}]
  set east {}
  for {set ui 0} {$ui < 16} {incr ui} {
    lappend east "phy_wrdata\[[expr {16 * $dbi_lane + $ui}]\]" "phy_rddata\[[expr {16 * $dbi_lane + $ui}]\]"
  }
  set east [concat $east [bits phy_rddata [expr {16 * $edc_lane}] [expr {16 * $edc_lane + 15}]]]
  if {$byte == 0} {
    set east [concat $east phy_rddata_valid [bits phy_wrdata_en 0 7]]
  } else {
    set east [concat $east [bits phy_wrdata_en 8 15]]
  }
  set bottom [expr {$core_bottom + $byte * $half + 8 * $lane_slot}]
  place_edge_run east $east $bottom [expr {$bottom + $byte_rest}]
}

# West edge beside byte 0's DBI and EDC lanes: DFI control, reset and the configuration request
set west [concat [bits dfi_wrdata_en 0 3] [bits dfi_rddata_en 0 3] dfi_retry_stall dfi_wrdata_sent \
  [bits dfi_wrdata_slot 0 5] [bits dfi_rddata_valid 0 3] dfi_rddata_crc_error rst_n \
  cfg_req_valid cfg_rsp_ready [bits cfg_req_data 0 31]]
set bottom [expr {$core_bottom + 8 * $lane_slot}]
place_edge_run west $west $bottom [expr {$bottom + $byte_rest - 0.5}]

# Clock at the middle of the west edge
set y [expr {0.012 + round(($core_bottom + $half - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M4 -location [list 0.12 $y] -pin_size {0.24 0.024}

# West edge beside byte 1's DBI and EDC lanes: configuration response and scan
set west [concat cfg_req_ready cfg_rsp_valid [bits cfg_rsp_data 0 31] scan_en test_mode \
  [bits scan_in 0 7] [bits scan_out 0 7]]
set bottom [expr {$core_bottom + $half + 8 * $lane_slot}]
place_edge_run west $west $bottom [expr {$bottom + $byte_rest}]

# Every pin must have found its place
set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: [lrange $unplaced 0 9]"
}
