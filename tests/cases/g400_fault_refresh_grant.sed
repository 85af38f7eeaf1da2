# file: rtl/dmc_scheduler.sv
# case: +test=refresh_grant +seed=21
# The pick ignores refresh: the go bits leave out the early due flag and stage two issues every grant.
s/ \&\& !refresh_early \&\& / \&\& /
s/^  assign grant_ok    = grant_valid_q \&\& !refresh_due \&\& !prea_owed;/  assign grant_ok    = grant_valid_q \&\& !prea_owed;/
