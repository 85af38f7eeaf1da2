# Hold the write path's gate open, as the surviving mutant of release 1.0 with read_en_next stuck at 1 in cg_en does
s/|| read_en_next || read_en_q/|| 1'b1 || read_en_q/
