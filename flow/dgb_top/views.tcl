# Timing view of the routed top at one corner, and at the slow corner its abstract.
# Each corner runs in a session of its own, as for the partition: with several corners loaded, every
# view took the slow clock-to-output.

set corner $::env(TOP_VIEW_CORNER)
set process [dict get {slow SS typ TT fast FF} $corner]
set views $::env(TOP_VIEWS)

# Libraries of this corner only, the partition's view among them
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach threshold {LVT RVT SLVT} {
  foreach lib [list AO_${threshold}_${process}_nldm_211120.lib.gz INVBUF_${threshold}_${process}_nldm_220122.lib.gz \
      OA_${threshold}_${process}_nldm_211120.lib.gz SEQ_${threshold}_${process}_nldm_220123.lib \
      SIMPLE_${threshold}_${process}_nldm_211120.lib.gz] {
    read_liberty $kit_libs/asap7sc7p5t_$lib
  }
}
read_liberty $::env(TOP_VIEW_CHANNEL_LIB)

read_db $::env(TOP_VIEW_DB)
read_sdc $::env(TOP_VIEW_SDC)
read_spef $::env(TOP_VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name dgb_top_$corner $views/dgb_top_$corner.lib

# The abstract closes every layer that the top uses over its whole area, since nothing of the chip's
# routes across the top. Its pins stay as drawn on the die edges, and the supplies on M9.
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/dgb_top.lef
}
