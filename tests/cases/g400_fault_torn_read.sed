# file: rtl/dmc_read_return.sv
# case: +test=torn_read +seed=13
# The capture and the events read the register now at the port, not the one that the taken word left.
s/^  assign taken_slot       = !head_q;/  assign taken_slot       = head_q;/
