// Core-domain control registers

module mre_top_control
  import mre_pkg::*;
(
  input  logic                core_clk,
  input  logic                reset_n,
  input  logic                ctrl_write,
  input  logic                ctrl_enable_value,
  input  logic                clear_write,
  input  logic [COUNTERS-1:0] clear_value,
  output logic                enable,
  output logic [COUNTERS-1:0] clear
);

  logic ctrl_write_q;
  logic clear_write_q;
  logic ctrl_apply;
  logic clear_apply;

  // An AXI-side strobe lasts two core cycles: act on the first one only.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      ctrl_write_q <= 1'b0;
      clear_write_q <= 1'b0;
    end else begin
      ctrl_write_q <= ctrl_write;
      clear_write_q <= clear_write;
    end
  end

  assign ctrl_apply = ctrl_write & ~ctrl_write_q;
  assign clear_apply = clear_write & ~clear_write_q;

  // hold CTRL.ENABLE
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
    end else if (ctrl_apply) begin
      enable <= ctrl_enable_value;
    end
  end

  assign clear = {COUNTERS{clear_apply & reset_n}} & clear_value;

endmodule
