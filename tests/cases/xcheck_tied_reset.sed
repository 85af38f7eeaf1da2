# Tie the reset pin of the host_rd_valid flop high, for a netlist whose host_rd_valid stays unknown
/\\u_read_path\.u_return\.host_rd_valid\$_DFF_PP0_ /,/;$/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
