# file: rtl/dmc_write_path.sv
# case: +test=write_port +seed=17
# Ready reads only the owed count, not the word in the input register or the one that may arrive now.
s/((owed_q == 6'd1) \&\& last_owed)/(owed_q == 6'd1)/
