# Tie the scan data pin of one lane 1 flop low, for a netlist whose chain 6 must not flush
/\\u_lane1\.ebuf_data\[29\]\$_DFFE_PP_ /,/;$/ s/\.SCD([^)]*)/.SCD(1'b0)/
