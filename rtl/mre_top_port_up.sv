// Port-up distribution

module mre_top_port_up
  import mre_pkg::*;
(
  input  logic             core_clk,
  input  logic [PORTS-1:0] port_up,
  output logic [PORTS-1:0] lane0_port_up,
  output logic [PORTS-1:0] lane1_port_up,
  output logic [PORTS-1:0] lane2_port_up,
  output logic [PORTS-1:0] lane3_port_up
);

  logic [PORTS-1:0] port_up_q;

  // Register at the east pins, then once more under each lane. The lane
  // adds its own input register, so every lane sees the same vector in the
  // same cycle.
  always_ff @(posedge core_clk) begin
    port_up_q <= port_up;
    lane0_port_up <= port_up_q;
    lane1_port_up <= port_up_q;
    lane2_port_up <= port_up_q;
    lane3_port_up <= port_up_q;
  end

endmodule
