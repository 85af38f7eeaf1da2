# Hold the queue flags' gate open, as the surviving mutant with |valid_q stuck at 1 in flags_cg_en_q does
s/flags_cg_en_q <= accept || in_valid_q || (|valid_q);/flags_cg_en_q <= accept || in_valid_q || 1'b1;/
