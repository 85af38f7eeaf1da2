# Move the first stage of bit 1 of the lane 0 read-pointer synchronizer to the
# north-west corner, for a layout whose pointer bit is far too slow
/^ *- u_lane0\.u_rd_ptr_sync\.stage1_q\\\[1\\\]\$_DFF_PP0_ / s/( [0-9]* [0-9]* )/( 20240 1398080 )/
