# Liberty of the channel partition: SS for setup, FF for hold, the retry RAM's typical view in both

set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach threshold {LVT RVT SLVT} {
    foreach lib [list AO_${threshold}_${process}_nldm_211120.lib.gz INVBUF_${threshold}_${process}_nldm_220122.lib.gz \
        OA_${threshold}_${process}_nldm_211120.lib.gz SEQ_${threshold}_${process}_nldm_220123.lib \
        SIMPLE_${threshold}_${process}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $kit_libs/asap7sc7p5t_$lib
    }
  }
  read_liberty -corner $corner $kit_libs/fakeregfile_64x64.lib
}
