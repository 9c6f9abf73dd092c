# Port cells beside their ports, after global placement
# Global placement spreads cells to its target density. The DFI band holds station 0 of every channel, and
# the placer pushed the DFI inputs' port buffers out of it, up to 180 um up the spine: each of those nets
# then ran up the spine and back down to its station 0 register, 1,018 extra wires across the foot of the
# spine where the DFI buses are densest (runs/top_route_02.rst). At the north end, the router region pushed
# the north ports' buffers and the scan outputs' inverters out, up to 270 um down the spine, and the
# scan_out ports missed setup by 167 ps (runs/top_route_01.rst). Each port's buffer, and for an output
# the inverter ahead of it, goes 2 um inside the core from its port; legalization spreads them from there.
# PHY lane ports' buffers go into the strip at the die edge (below), and the clock port is the tree's.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_centre_y [expr { ([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2 }]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} \
      || [string match phy_* [$bterm getName]] || [$bterm getName] eq "clk" } {
    continue
  }
  lassign [$bterm getFirstPinLocation] ok port_x port_y
  if { !$ok } {
    continue
  }
  # Into the core: up from the south edge, down from the north edge
  set inward [expr { $port_y < $die_centre_y ? 1 : -1 }]
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
      continue
    }
    lappend cells $inst
    if { [$bterm getIoType] eq "OUTPUT" } {
      foreach driver_iterm [[[$inst findITerm A] getNet] getITerms] {
        set driver [$driver_iterm getInst]
        if { [$driver_iterm isOutputSignal] && [regexp {^INV} [[$driver getMaster] getName]] } {
          lappend cells $driver
        }
      }
    }
  }
  set step 1
  foreach inst $cells {
    $inst setLocation $port_x [expr { $port_y + $inward * round((2.0 * $step) * $dbu) }]
    incr step
    incr moved
  }
}
utl::info FLW 929 "$moved port cells moved beside their ports"

# PHY lane port buffers in the strip between the die edge and the partition, level with their ports
set die [$block getDieArea]
set die_centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match phy_* $name] || [string match phy_sb_* $name] || [string match phy_train_* $name] } {
    continue
  }
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] ok port_x port_y
  if { $net eq "NULL" || !$ok } {
    continue
  }
  set inward [expr { $port_x < $die_centre_x ? 1 : -1 }]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] } {
      $inst setLocation [expr { $port_x + $inward * round(1.5 * $dbu) }] $port_y
      incr moved
    }
  }
}
utl::info FLW 933 "$moved PHY lane port buffers moved into the strip beside their ports"

# Sideband and training ports lie on the far side of their partition from their station, with no rows
# between, so each port buffer goes beside the station cells on its other net: the loads' centre for an
# input, the driver for an output. Left to global placement, such buffers went to the nearest gap between
# pairs, off the straight route.
set moved 0
foreach bterm [$block getBTerms] {
  if { ![string match phy_sb_* [$bterm getName]] && ![string match phy_train_* [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if { ![regexp {^BUF} [[$buffer getMaster] getName]] } {
      continue
    }
    set far_pin [expr { [$bterm getIoType] eq "INPUT" ? "Y" : "A" }]
    set far_net [[$buffer findITerm $far_pin] getNet]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach far_iterm [$far_net getITerms] {
      set cell [$far_iterm getInst]
      if { $cell eq $buffer || ($far_pin eq "A" && ![$far_iterm isOutputSignal]) } {
        continue
      }
      set box [$cell getBBox]
      set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2 }]
      set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2 }]
      incr count
    }
    if { $count > 0 } {
      $buffer setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
      incr moved
    }
  }
}
utl::info FLW 932 "$moved sideband and training port buffers moved beside their station cells"
