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

# The partition's timing view gives each arc the partition's longest delay at the view's corner, and the
# top reads that one arc for hold too. At FF the view gives clk to dfi_rddata[35] as 182 to 183 ps, where
# the partition alone reads 169.9 ps on its shortest path, and flat timing across both levels read hold
# into station 1 33.0 ps short while the top on the views read it as met (runs/top_route_10.rst). An early
# derate of 0.85 on the partition's arcs, in place of 0.95, puts them under the shortest paths (0.865 would
# meet that one arc), so that hold repair at the top works on the real boundary paths. Setup keeps the
# late derate of 1.05 on the longest delays. Flat timing, with the partition read from its netlist, matches
# no library cell here and keeps the plain derates.
foreach partition_cell [get_lib_cells -quiet */dgb_channel] {
    set_timing_derate -early 0.85 -cell_delay $partition_cell
}
