// Head round-robin arbiter

module mre_head_arbiter
  import mre_pkg::*;
(
  input  logic             core_clk,
  input  logic             reset_n,
  input  logic [LINKS-1:0] request,
  input  logic             op_pending,
  input  logic             op_lag_list,
  input  logic             iq_available,
  input  logic             wq_available,
  output logic [LINKS-1:0] choice,
  output logic [LINKS-1:0] grant,
  output logic             grant_desc,
  output logic             grant_op
);

  logic [1:0]       last;
  logic [LINKS-1:0] pick;
  logic             desc_allowed;

  // A pending table operation goes first. One for the lanes needs an
  // input-queue credit in every lane, one for the LAG list needs none.
  assign grant_op = op_pending & (op_lag_list | iq_available);
  assign desc_allowed = ~op_pending & iq_available & wq_available;

  // rotate priority from the link after the last grant
  always_comb begin
    logic [1:0] link;
    logic       found;
    pick = '0;
    found = 1'b0;
    for (int k = 1; k <= LINKS; k++) begin
      link = last + 2'(k);
      if (request[link] && !found) begin
        pick[link] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign choice = pick;
  assign grant = pick & {LINKS{desc_allowed}};
  assign grant_desc = |grant;

  // remember the granted link
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      last <= 2'd3;
    end else if (grant_desc) begin
      for (int i = 0; i < LINKS; i++) begin
        if (grant[i]) begin
          last <= 2'(i);
        end
      end
    end
  end

endmodule
