# Clock alone for the top's timing views (times in ps)

# The chip applies its own uncertainty, derates, drivers and loads to the views' arcs. A driving cell on
# clk here would be counted into every arc of the model.
create_clock -name core_clk -period 941 [get_ports clk]
