# file: rtl/dmc_scheduler.sv
# case: +test=reset_points +seed=23
# The burst slot registers of the request in progress are kept over rst_core_n.
/^      burst_wait_q <= 1'b0;/d
/^      burst_go_q   <= 1'b0;/d
