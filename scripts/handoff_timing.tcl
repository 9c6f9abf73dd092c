# One level at one corner with its parasitics and one mode's constraints. Writes the mode as a single SDC
# file with every sourced part and computed port budget resolved, and, if asked, the port report.
# Runs from the root whose constraints it reads, since the SDC sources its parts by relative path.

set corner $::env(HANDOFF_CORNER)
set process [dict get {slow SS typ TT fast FF} $corner]

# Libraries of this corner only
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach threshold {LVT RVT SLVT} {
  foreach lib [list AO_${threshold}_${process}_nldm_211120.lib.gz INVBUF_${threshold}_${process}_nldm_220122.lib.gz \
      OA_${threshold}_${process}_nldm_211120.lib.gz SEQ_${threshold}_${process}_nldm_220123.lib \
      SIMPLE_${threshold}_${process}_nldm_211120.lib.gz] {
    read_liberty $kit_libs/asap7sc7p5t_$lib
  }
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Port budgets count from the registers' mean clock arrival on the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

if { [info exists ::env(HANDOFF_SDC_OUT)] } {
  write_sdc -no_timestamp -digits 3 $::env(HANDOFF_SDC_OUT)
}

if { [info exists ::env(HANDOFF_REPORT)] } {
  source $::env(HANDOFF_SCRIPTS)/handoff_ports.tcl
}
