# Boxes of a placed partition for layout_image.py: CHANNEL_DB in, CHANNEL_BOXES out, one "kind x1 y1 x2 y2" a line in um

read_db $::env(CHANNEL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CHANNEL_BOXES) w]

proc emit {out kind box} {
  set dbu $::dbu
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

emit $out outline [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set kind tap
  } elseif {[regexp {^(SDF|DFF)} $name]} {
    set kind flop
  } elseif {[regexp {^(ICG|CLKBUF)} $name] || [string match clkbuf* [$inst getName]]} {
    set kind clock
  } else {
    set kind logic
  }
  emit $out $kind [$inst getBBox]
}
foreach obstruction [$block getObstructions] {
  emit $out band [$obstruction getBBox]
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"} {
        emit $out strap $wire
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    emit $out pin [$pin getBBox]
  }
}
close $out
