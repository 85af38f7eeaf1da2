# file: rtl/dmc_scheduler.sv
# case: +test=act_spacing +seed=19
# The pick takes the ACT go bit of a slot after a free one, whatever the kind of the grant in flight.
s/^  assign act_go       = flight_act ? act_go_after_act_q : act_go_q;/  assign act_go       = act_go_q;/
