# file: rtl/dmc_read_return.sv
# case: +test=capture_edges +seed=18
# The counters' gate is asked for from the word at the port, not from the word taken at the last edge.
s/^  assign ecc_count_wake   = take_q \&\& taken_own_status != dmc_pkg::STATUS_OK;/  assign ecc_count_wake   = host_rd_valid \&\& out_own_status_q[head_q] != dmc_pkg::STATUS_OK;/
