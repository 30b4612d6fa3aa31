# rtl/mre_top_counters.sv
# Bad input for the mutant proof: counter 2's clock-gate enable loses its reset term, so that a
# core reset no longer clears the counter.
s/^      \.enable(event_q\[i\] | clear\[i\] | ~reset_n),$/      .enable(event_q[i] | clear[i] | (i == 2 ? 1'b0 : ~reset_n)),/
