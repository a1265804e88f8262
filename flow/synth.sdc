# Synthesis clock only; every stage from the floorplan on reads the mode constraints
create_clock -name core_clk -period 1000 [get_ports core_clk]
