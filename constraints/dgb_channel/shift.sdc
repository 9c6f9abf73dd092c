# Scan shift at 100 MHz (times in ps, loads in fF)

set period 10000

# Every port gets 30% of the shift period outside
set west_budget 3000
set east_budget 3000

# The flow reads a copy of this file from its results folder, and finds the others through CHANNEL_ROOT
set sdc_dir constraints/dgb_channel
if {[info exists ::env(CHANNEL_ROOT)]} {
  set sdc_dir $::env(CHANNEL_ROOT)/constraints/dgb_channel
}
source $sdc_dir/clock.sdc

# Shift held on
# scan_en selects every flop's scan input and opens the clock gates, and test_mode holds the RAM writes off
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source $sdc_dir/boundary.sdc

# Port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
source $sdc_dir/west.sdc
source $sdc_dir/east.sdc
