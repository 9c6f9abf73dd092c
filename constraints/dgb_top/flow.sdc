# Implementation constraints of dgb_top: functional timing with scan_en and test_mode left free,
# so that placement and repair also see the shift paths. Sign-off holds them per mode.

set core_period 941
set dfi_delay 376
set phy_delay 424
set cfg_delay 471
set test_delay 471

source constraints/dgb_top/clocks.sdc
source constraints/dgb_top/boundary.sdc
source constraints/dgb_top/dfi.sdc
source constraints/dgb_top/phy.sdc
source constraints/dgb_top/cfg.sdc
source constraints/dgb_top/test.sdc

# scan_en and test_mode hold one value in each mode that sign-off times, so their own paths are never
# timed there. Both stay at 0 in functional operation, and a test leaves a 100 MHz cycle idle after every
# change of either, which the scan flush testbench checks. Ten core cycles (9.41 ns) are within that 10 ns,
# so repair sees their real bound: with a false path, scan_en reached its last register through 75
# repeaters 7.2 ns after the port (runs/top_route_09.rst).
set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
