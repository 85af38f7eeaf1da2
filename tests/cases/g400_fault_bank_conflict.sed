# file: rtl/dmc_scheduler.sv
# case: +test=bank_conflict +seed=20
# Stage one reads each bank's column bound of the current cycle instead of the next.
s/^  assign rd_first_ok  = can_access_next /  assign rd_first_ok  = can_access /
s/^  assign wr_first_ok  = can_access_next /  assign wr_first_ok  = can_access /
