# Clock-path slew limit that no clock tree meets
set_max_transition -clock_path 0.02 [get_clocks {core_clk lane_clk0}]
