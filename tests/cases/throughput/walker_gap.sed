# Bad input for the never-idle check: the walker rests for one cycle after
# each entry that it retires. Applied to a copy of the walker's RTL at run time.
s/^  assign send = rst_n && head_valid && credit_available;$/  logic rest;\
  always_ff @(posedge clk) rest <= retire;\
  assign send = rst_n \&\& head_valid \&\& credit_available \&\& !rest;/
