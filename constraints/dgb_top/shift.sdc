# Scan shift mode of dgb_top at 100 MHz

set core_period 10000
set dfi_delay 3000
set phy_delay 3000
set cfg_delay 3000
set test_delay 3000

source constraints/dgb_top/clocks.sdc

# Shift only: every flop takes its scan input, clock gates are open, RAM writes are held off.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/dgb_top/boundary.sdc
source constraints/dgb_top/dfi.sdc
source constraints/dgb_top/phy.sdc
source constraints/dgb_top/cfg.sdc
source constraints/dgb_top/test.sdc
