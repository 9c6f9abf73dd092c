# Core clock of dgb_top; times in ps, loads in fF (ASAP7 Liberty units).
# The mode file sets core_period before sourcing this file.

create_clock -name core_clk -period $core_period [get_ports clk]

# Uncertainty
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The retry RAM model has only a typical view, so its arcs get 10% on both sides.
# At the top it is visible only where the partition is read flat.
foreach ram_cell [get_lib_cells -quiet */fakeregfile_64x64] {
    set_timing_derate -early 0.90 -cell_delay $ram_cell
    set_timing_derate -late 1.10 -cell_delay $ram_cell
}
