# Hold the scheduler's gate open, as the surviving mutant with |bank_busy stuck at 1 in wake does
s/|| (|bank_busy) ||/|| 1'b1 ||/
