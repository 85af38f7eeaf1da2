# file: rtl/dmc_read_return.sv
# case: +test=saturation_clear +seed=14
# The counter events come from the take at the port, one edge ahead of the capture.
s/^  assign ecc_corr_count   = take_q \&\& taken_own_status == dmc_pkg::STATUS_CORR;/  assign ecc_corr_count   = take \&\& out_own_status_q[head_q] == dmc_pkg::STATUS_CORR;/
s/^  assign ecc_uncorr_count = take_q \&\& taken_own_status == dmc_pkg::STATUS_UNCORR;/  assign ecc_uncorr_count = take \&\& out_own_status_q[head_q] == dmc_pkg::STATUS_UNCORR;/
