# Scan flops of the top's own registers: every DFFHQN becomes the SDFH of the same drive and threshold,
# with SE on scan_en. scan_replace fails on this kit, so the swap is done in the database. The registers
# at the ends of the partitions' chains (scan_in_q, scan_out_q) stay plain flops: they are on those chains
# already. The scan inputs stay open until the chains are stitched after global placement. A scan flop
# joins the placement region of the flop it replaces: without that, the stations' flops left their regions.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match scan_in_q* [$inst getName]] || [string match scan_out_q* [$inst getName]]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive threshold]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name] && ![string match SDFH* $master_name]} {
      error "register [$inst getName] is a $master_name, which has no scan twin here"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  $inst rename "${name}_swapped"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped, chain end registers left plain: $kept"
if {$kept != 128} {
  error "expected 128 chain end registers, found $kept"
}

# Clock gates open in shift
foreach inst [$block getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
      $test_enable disconnect
      $test_enable connect $scan_enable
      puts "clock gate [$inst getName]: SE moved to scan_en"
    }
  }
}
