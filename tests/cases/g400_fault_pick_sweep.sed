# file: rtl/dmc_scheduler.sv
# case: +test=pick_sweep +seed=22
# Stage one also chooses for a slot that the next burst of the request in progress will take.
s/ \&\& !prea_owed_next \&\& !burst_later;/ \&\& !prea_owed_next;/
