# file: rtl/dmc_read_return.sv
# case: +test=lane_stop +seed=16
# An output register keeps its word after the word leaves, so the port shows it while host_rd_valid is low.
/^        end else if (!out_valid_q\[slot\]) begin/,/^          out_q\[slot\] <= '0;/d
