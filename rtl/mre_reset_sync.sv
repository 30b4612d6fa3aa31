// Reset synchronizer

module mre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Pass the pin straight through in test mode, so that the tester
  // controls the reset.
  assign rst_sync_n = test_mode ? rst_n : stage2_n;

endmodule
