# Supply feed points of dgb_top for signoff/dgb_top.toml, printed as TOML from a database with its grid (DGB_DB).
# The package is assumed to have a bump array on M9 with each rail's bumps 50 um apart in both directions,
# VSS offset from VDD by half a pitch, and 16 um pads: each bump feeds the M9 straps of its rail under its pad.

read_db $::env(DGB_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set pitch 50.0
set pad 16.0

foreach net_name {VDD VSS} offset {25.0 50.0} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$box getDX] } {
        lappend straps [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
      }
    }
  }
  set points {}
  for { set y $offset } { $y < $height - 1.0 } { set y [expr { $y + $pitch }] } {
    for { set x $offset } { $x < $width - 1.0 } { set x [expr { $x + $pitch }] } {
      foreach strap [lsort -real -unique $straps] {
        if { abs($strap - $x) <= $pad / 2 } {
          lappend points [format {["M9", %.3f, %.3f]} $strap $y]
        }
      }
    }
  }
  # One line a point: OpenROAD's log drops part of a single long line
  puts "sources.$net_name = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
}
