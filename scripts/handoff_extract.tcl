# Parasitics and netlist of a routed database, where sign-off's are missing or older than it

read_db $::env(HANDOFF_DB)

# Layer and via resistances as the flow's own final extraction takes them, in the units of the kit's Liberty
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

if { $::env(HANDOFF_SPEF) ne "" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(HANDOFF_SPEF)
}

# Taps, fill and other cells without a signal pin stay out of the netlist
if { $::env(HANDOFF_NETLIST) ne "" } {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {POWER GROUND} } {
          incr signals
        }
      }
      if { !$signals } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
}
