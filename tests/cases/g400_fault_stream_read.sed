# file: rtl/dmc_read_return.sv
# case: +test=stream +seed=15
# The credit stays at five words although a take returns its credit one edge late.
s/inflight_q != 3'(QUEUE)/inflight_q != 3'(QUEUE - 1)/
