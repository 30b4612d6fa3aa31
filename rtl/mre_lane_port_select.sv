// Member port-up selects

module mre_lane_port_select
  import mre_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   active,
  input  logic [PORTS-1:0]       port_up,
  input  logic [63:0]            member_low,
  input  logic [63:0]            member_high,
  input  logic [4:0]             member_count,
  output logic [MEMBERS-1:0]     live,
  output logic [MEMBERS*8-1:0]   member
);

  logic [MEMBERS-1:0]   live_next;
  logic [MEMBERS*8-1:0] member_next;
  logic                 member_clock;

  // select each member's port-up bit straight from the SRAM data
  for (genvar j = 0; j < MEMBERS; j++) begin : g_member
    logic [7:0] port;

    if (j < 8) begin : g_low
      assign port = member_low[8 * j +: 8];
    end else begin : g_high
      assign port = member_high[8 * (j - 8) +: 8];
    end

    assign member_next[8 * j +: 8] = port;
    assign live_next[j] = active && port_up[port] && (member_count > 5'(j));
  end

  always_ff @(posedge clk) begin
    live <= live_next;
  end

  // hold the member ports for the pick
  mre_clock_gate u_member_gate (
    .clk(clk),
    .enable(active),
    .test_enable(scan_en),
    .gated_clk(member_clock)
  );

  always_ff @(posedge member_clock) begin
    member <= member_next;
  end

endmodule
