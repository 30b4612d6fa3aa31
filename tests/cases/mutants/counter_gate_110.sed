# rtl/mre_top_counters.sv
# Mutant 110 of sign-off's draw: the term ~reset_n of counter 2's clock-gate enable stuck at 1.
s/^      \.enable(event_q\[i\] | clear\[i\] | ~reset_n),$/      .enable(event_q[i] | clear[i] | (i == 2 ? 1'b1 : ~reset_n)),/
