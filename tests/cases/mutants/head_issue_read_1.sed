# rtl/mre_head.sv
# Mutant 1 of sign-off's draw at the head: op_read_q stuck at 1 in the head's issue_read, so that a
# LAG list write returns read data as well.
s/^    issue_read <= grant_op & op_read_q;$/    issue_read <= grant_op;/
