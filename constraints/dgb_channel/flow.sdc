# Flow constraints: functional timing with scan_en and test_mode free (times in ps, loads in fF)

set period 941
set west_budget 565
set east_budget 534

# The flow reads a copy of this file from its results folder, and finds the others through CHANNEL_ROOT
set sdc_dir constraints/dgb_channel
if {[info exists ::env(CHANNEL_ROOT)]} {
  set sdc_dir $::env(CHANNEL_ROOT)/constraints/dgb_channel
}
source $sdc_dir/clock.sdc

source $sdc_dir/boundary.sdc

# Port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
source $sdc_dir/west.sdc
source $sdc_dir/east.sdc

# test_mode is constant in both modes (0 in func, 1 in shift), so no path starts at it. Held at 0 here,
# it keeps hold repair from buffering the RAM write enables against a port that never toggles.
set_case_analysis 0 [get_ports test_mode]

# scan_en changes only between shift and capture, paced by the 10 ns shift clock. Two cycles keep the flow
# from building a 941 ps tree to every flop, while the scan inputs stay timed for hold repair.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]
