// Event counters

module mre_top_counters
  import mre_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       scan_en,
  input  logic                       reset_n,
  input  logic [COUNTERS-1:0]        event_in,
  input  logic [COUNTERS-1:0]        clear,
  output logic [COUNTERS-1:0][31:0]  count
);

  logic [COUNTERS-1:0] event_q;

  // register the events at the pins
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      event_q <= '0;
    end else begin
      event_q <= event_in;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_clk;
    logic [31:0] value;

    mre_clock_gate u_gate (
      .clk(core_clk),
      .enable(event_q[i] | clear[i] | ~reset_n),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    // A clear in the cycle of an increment leaves 1.
    always_ff @(posedge counter_clk) begin
      if (!reset_n) begin
        value <= '0;
      end else if (clear[i]) begin
        value <= 32'(event_q[i]);
      end else begin
        value <= value + 32'(event_q[i]);
      end
    end

    assign count[i] = value;
  end

endmodule
