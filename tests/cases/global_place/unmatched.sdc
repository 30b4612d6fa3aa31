# A constraint on a port that the lane does not have.
set_input_delay -clock core_clk 100 [get_ports no_such_port]
