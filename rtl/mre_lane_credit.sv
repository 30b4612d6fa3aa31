// Lane copy credit counter

module mre_lane_credit
  import mre_pkg::*;
(
  input  logic                clk,
  input  logic                cpy_credit,
  input  logic                load,
  input  logic [CREDIT_W-1:0] load_value,
  input  logic                send,
  output logic                available,
  output logic [CREDIT_W-1:0] count
);

  logic                returned;
  logic [CREDIT_W-1:0] base;

  // count at all times, so that a core reset keeps the egress space
  always_ff @(posedge clk) begin
    returned <= cpy_credit;
  end

  assign base = load ? load_value : count;

  always_ff @(posedge clk) begin
    count <= base + CREDIT_W'(returned) - CREDIT_W'(send);
  end

  assign available = (count != '0);

endmodule
