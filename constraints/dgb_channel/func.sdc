# Functional mode at 1.0625 GHz (times in ps, loads in fF)

set period 941

# Outside delays: 60% of the period toward the spine; on the PHY edge the PHY's 424 ps plus 110 ps for the
# top's port buffer and hold delay cells in its strip at the die edge
set west_budget 565
set east_budget 534

# The flow reads a copy of this file from its results folder, and finds the others through CHANNEL_ROOT
set sdc_dir constraints/dgb_channel
if {[info exists ::env(CHANNEL_ROOT)]} {
  set sdc_dir $::env(CHANNEL_ROOT)/constraints/dgb_channel
}
source $sdc_dir/clock.sdc

# Scan held off
# scan_en and test_mode are 0 in functional operation, so scan shift paths and the test hold on the RAM writes are out of this mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source $sdc_dir/boundary.sdc

# Port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
source $sdc_dir/west.sdc
source $sdc_dir/east.sdc
