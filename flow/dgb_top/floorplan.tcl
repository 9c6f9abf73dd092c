# Floorplan of dgb_top: partitions, ports and station regions, all found by query.
# Sourced by the flow after the die and the tracks exist (FOOTPRINT_TCL).

source [file join [file dirname [info script]] floorplan_lib.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Partitions
set channel_master [[ord::get_db] findMaster dgb_channel]
set channel_width [ord::dbu_to_microns [$channel_master getWidth]]
set channel_height [ord::dbu_to_microns [$channel_master getHeight]]
set band_height 58.56
set plain_channel 6.0
# The partitions' PHY edges stand 2 um from the die edge plus the port buffer strip (config.mk)
set phy_gap 5.456

set partitions [dgb_partitions]
if { [dict size $partitions] != 8 } {
  utl::error FLW 901 "expected 8 dgb_channel instances, found [dict size $partitions]"
}

set stack_top [expr { $band_height + 4 * $channel_height + 3 * $plain_channel }]
if { $stack_top > $die_height - 0.5 } {
  utl::error FLW 902 "four pairs of $channel_height um partitions end at $stack_top um, above the die"
}

# Channel 2k is mirrored west of the spine and 2k+1 stays R0 east of it, pair k counted from the south.
dict for {channel inst} $partitions {
  set pair [expr { $channel / 2 }]
  set y [expr { $band_height + $pair * ($channel_height + $plain_channel) }]
  if { $channel % 2 == 0 } {
    set x $phy_gap
    set orient MY
  } else {
    set x [expr { $die_width - $phy_gap - $channel_width }]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set spine_lx [dgb_um [[[dict get $partitions 0] getBBox] xMax]]
set spine_ux [dgb_um [[[dict get $partitions 1] getBBox] xMin]]
utl::info FLW 903 "spine from $spine_lx to $spine_ux um ([expr { $spine_ux - $spine_lx }] um wide)"

# DFI ports on the south edge
# Each half of the edge serves its own column: the nearest pair at the die corner and the farthest next to
# the spine, with lanes in the order of the partition pins, so that the buses fan out without crossing.
set south_slots [dgb_edge_slots bottom {M5 M7} 0.0 $die_width 2]
set south_order {}
foreach channel {0 2 4 6} {
  lappend south_order {*}[dgb_ports_by_partition_pin $channel dfi_ [dict get $partitions $channel] increasing]
}
lappend south_order rst_n
foreach channel {7 5 3 1} {
  lappend south_order {*}[dgb_ports_by_partition_pin $channel dfi_ [dict get $partitions $channel] decreasing]
}
dgb_place_in_slots $south_order $south_slots
utl::info FLW 904 "[llength $south_order] ports on [llength $south_slots] south slots"

# Clock port at mid-height on the west edge, in the plain channel between pairs 1 and 2
# From there the trunk reaches the DFI band at the south end and the router at the north end over about the
# same length, and the partitions' pins of pairs 0 and 3 a little sooner (clock_trunk.tcl, doc/plan.rst).
set clock_y [expr { ([dgb_um [[[dict get $partitions 2] getBBox] yMax]] + [dgb_um [[[dict get $partitions 4] getBBox] yMin]]) / 2.0 }]
dgb_place_port clk M4 0.0 $clock_y 0
utl::info FLW 914 "clk on the west edge at $clock_y um"

# PHY lanes opposite their partition, each at the height of the partition pin it drives or reads
dict for {channel inst} $partitions {
  set count [dgb_place_phy_lanes $channel $inst]
  utl::info FLW 905 "channel $channel: $count PHY lane ports level with the partition pins"
}

# Sideband and training ports on the M6 tracks that the partition keeps free for them
dict for {channel inst} $partitions {
  set count [dgb_place_phy_sideband $channel $inst]
  utl::info FLW 906 "channel $channel: $count sideband and training ports in the free M6 bands"
}

# Configuration, scan and test ports at the north end of the spine
# Scan chains of the west column come first with the farthest pair outermost, the east column mirrors them.
set north_order {}
foreach channel {6 4 2 0} {
  lappend north_order {*}[dgb_scan_ports $channel]
}
lappend north_order {*}[dgb_port_bits {cfg_req_data cfg_req_valid cfg_req_ready cfg_rsp_data cfg_rsp_valid cfg_rsp_ready}]
lappend north_order scan_en test_mode {*}[dgb_scan_ports 8]
foreach channel {1 3 5 7} {
  lappend north_order {*}[dgb_scan_ports $channel]
}
set north_slots [dgb_edge_slots top {M5} [expr { $spine_lx + 2.0 }] [expr { $spine_ux - 2.0 }] 4]
dgb_place_in_slots $north_order $north_slots
utl::info FLW 907 "[llength $north_order] ports on [llength $north_slots] north slots"

set unplaced [dgb_unplaced_ports]
if { [llength $unplaced] > 0 } {
  utl::error FLW 908 "ports left unplaced: [lrange $unplaced 0 9]"
}

# Placement regions
# Each region holds registers and the logic in front of them, eight levels deep.
set logic_depth 8
set core_ly [dgb_um [[$block getCoreArea] yMin]]

# Router region
# The configuration router stays at the north end of the spine beside the cfg_ ports. Its link buffers
# are then one spine wire from each station 1, and its own request decode stays short. Its logic goes
# with it: gates that take a station's ready are otherwise pulled halfway down the spine.
set router_depth 50.0
set router_cells [dgb_module_cells [dgb_registers_from [dgb_port_net cfg_req_valid] forward 3]]
set die_top [dgb_um [[$block getCoreArea] yMax]]

# The registers at the ends of the partitions' scan chains stand beside the scan ports, which are at the
# north edge too, so that their long wires to the partitions are register to register.
set chain_ends {}
foreach inst [$block getInsts] {
  if { [string match scan_in_q* [$inst getName]] || [string match scan_out_q* [$inst getName]] } {
    lappend chain_ends $inst
  }
}
dgb_region router [list [expr { $spine_lx + $::env(MACRO_ROWS_HALO_X) }] [expr { $die_top - $router_depth }] \
  [expr { $spine_ux - $::env(MACRO_ROWS_HALO_X) }] $die_top] \
  [concat $router_cells [dgb_fanin_logic $router_cells $logic_depth] $chain_ends]
utl::info FLW 913 "router: [llength $router_cells] cells and [llength $chain_ends] chain end registers at the north end of the spine"

# Station regions
# Station 0 of each channel sits in the DFI band in a lane of the spine's width, the lanes in the order of the
# south ports (0 2 4 6 7 5 3 1 from the west), and station 1 in a strip of the spine beside its partition.
# The channels' buses then leave the band straight up their own lanes without crossing, and the horizontal
# shift from the ports to the lanes stays in the band on short register inputs and outputs. With station 0
# under its own ports, the buses of channels 0 to 3 turned into the spine at its edges, their repeaters lined
# the edges, and the edge columns overflowed onto the lower partitions while the middle of the spine stayed
# nearly empty (runs/top_route_02.rst).
set station_width 24.0
set lane_order {0 2 4 6 7 5 3 1}
set lane_lx [expr { $spine_lx + $::env(MACRO_ROWS_HALO_X) }]
set lane_width [expr { ($spine_ux - $::env(MACRO_ROWS_HALO_X) - $lane_lx) / [llength $lane_order] }]
dict for {channel inst} $partitions {
  set lane [lsearch $lane_order $channel]
  set span_lx [expr { $lane_lx + $lane * $lane_width }]
  set span_ux [expr { $span_lx + $lane_width }]
  set station0 [dgb_station0_cells $channel]
  dgb_region station0_ch$channel [list $span_lx $core_ly $span_ux $band_height] \
    [concat $station0 [dgb_fanin_logic $station0 $logic_depth]]

  set box [$inst getBBox]
  if { $channel % 2 == 0 } {
    set strip_lx [expr { [dgb_um [$box xMax]] + $::env(MACRO_ROWS_HALO_X) }]
    set strip_ux [expr { $strip_lx + $station_width }]
  } else {
    set strip_ux [expr { [dgb_um [$box xMin]] - $::env(MACRO_ROWS_HALO_X) }]
    set strip_lx [expr { $strip_ux - $station_width }]
  }
  set station1 [dgb_station1_cells $channel $inst]
  dgb_region station1_ch$channel [list $strip_lx [dgb_um [$box yMin]] $strip_ux [dgb_um [$box yMax]]] \
    [concat $station1 [dgb_fanin_logic $station1 $logic_depth]]
  utl::info FLW 909 "channel $channel: [llength $station0] station 0 and [llength $station1] station 1 cells"
}
