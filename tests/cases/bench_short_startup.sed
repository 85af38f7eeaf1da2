# Shorten the start-up count after rst_core_n to 4 cycles, for a block that issues CMD commands too early
s/localparam int STARTUP_CYCLES = 32;/localparam int STARTUP_CYCLES = 4;/
