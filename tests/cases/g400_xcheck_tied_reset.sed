# Tie the reset pin of the first output register's valid flop high, for a netlist of release 2.0 whose host_rd_valid stays unknown
/\\u_read_path\.u_return\.out_valid_q\[0\]\$_DFF_PP0_ /,/;$/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
