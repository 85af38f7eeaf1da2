# file: rtl/dmc_scheduler.sv
# case: +test=stream +seed=15
# First bursts wait a second cycle after the last burst of a request, as a pick whose oldest flags lag would need.
s/^  assign first_go_d   = queue_go_d \&\& !active_any_d;/  assign first_go_d   = queue_go_d \&\& !active_any_d \&\& !active_any_q;/
