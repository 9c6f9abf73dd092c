# Port buffers of the top's ports that reach only partition pins
# The sign-off check of port buffers stops at a hardened partition's pin, so each PHY lane port, which
# faces its partition pin 2 um away, reads as unbuffered there. Here each such port is followed into the
# partition's own database: the pin's net must reach exactly one cell, a buffer, which takes the pin as
# its input or drives it from its output. DGB_PORTS_CASE names a script sourced after both databases are
# read, to see the check fail.

read_db $::env(DGB_PORTS_TOP_DB)
set partition_db [odb::dbDatabase_create]
odb::read_db $partition_db $::env(DGB_PORTS_PARTITION_DB)
set partition_block [[$partition_db getChip] getBlock]
if {[info exists ::env(DGB_PORTS_CASE)]} {
  source $::env(DGB_PORTS_CASE)
}

# Partition pins with a buffer of their own
set buffered [dict create]
foreach bterm [$partition_block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set iterm [lindex $iterms 0]
  set cell [[[$iterm getInst] getMaster] getName]
  set facing [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
  if {[string match BUF* $cell] && $facing} {
    dict set buffered [$bterm getName] $cell
  }
}

# Top ports with no cell of the top on their net
set checked 0
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set cells 0
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    } else {
      incr cells
    }
  }
  if {$cells > 0 || [llength $pins] == 0} {
    continue
  }
  incr checked
  foreach pin $pins {
    if {![dict exists $buffered [lindex [split $pin /] end]]} {
      lappend missing "[$bterm getName] ($pin)"
    }
  }
}

set verdict [expr {$checked > 0 && [llength $missing] == 0 ? "PASS" : "FAIL"}]
puts "PORT_BUFFERS $verdict: $checked ports reach only partition pins, [dict size $buffered] of\
  [llength [$partition_block getBTerms]] partition pins have a buffer, [llength $missing] ports without one"
foreach port [lrange $missing 0 9] {
  puts "PORT_BUFFERS no buffer: $port"
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
