# Functional mode of dgb_top

set core_period 941
set dfi_delay 376
set phy_delay 424
set cfg_delay 471
set test_delay 471

source constraints/dgb_top/clocks.sdc

# Scan is off in functional mode: chains, clock-gate test enables and RAM write holds are inactive.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/dgb_top/boundary.sdc
source constraints/dgb_top/dfi.sdc
source constraints/dgb_top/phy.sdc
source constraints/dgb_top/cfg.sdc
source constraints/dgb_top/test.sdc
