// Top reset distribution

module mre_top_resets
  import mre_pkg::*;
(
  input  logic             core_clk,
  input  logic             axi_clk,
  input  logic             core_rst_n,
  input  logic             axi_rst_n,
  input  logic             test_mode,
  output logic             head_reset_n,
  output logic [LANES-1:0] lane_reset_n,
  output logic             core_reset_n,
  output logic             core_down,
  output logic             axi_reset_early_n,
  output logic             axi_reset_n
);

  logic       core_sync_n;
  logic [1:0] core_pipe_n;
  logic       core_stage_n;
  logic       axi_sync_n;
  logic [1:0] axi_pipe_n;

  // synchronize the core reset
  mre_reset_sync u_core_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_sync_n)
  );

  // Pass the synchronized reset through two plain registers, so that its
  // assertion also reaches every register of the domain on one edge.
  always_ff @(posedge core_clk) begin
    core_pipe_n <= {core_pipe_n[0], core_sync_n};
  end

  // One register for each partition. The partitions register rst_n once
  // more at first use, so the top's own logic takes two registers here and
  // every register of the domain enters and leaves reset on the same edge.
  always_ff @(posedge core_clk) begin
    head_reset_n <= core_pipe_n[1];
    lane_reset_n <= {LANES{core_pipe_n[1]}};
    core_stage_n <= core_pipe_n[1];
    core_reset_n <= core_stage_n;
  end

  // Take the earlier stages as well, so that the AXI port's ready outputs
  // fall no later than the core logic enters reset.
  assign core_down = ~core_pipe_n[0] | ~core_stage_n | ~core_reset_n;

  // synchronize and pipeline the AXI reset
  mre_reset_sync u_axi_sync (
    .clk(axi_clk),
    .rst_n(axi_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(axi_sync_n)
  );

  always_ff @(posedge axi_clk) begin
    axi_pipe_n <= {axi_pipe_n[0], axi_sync_n};
    axi_reset_n <= axi_pipe_n[1];
  end

  assign axi_reset_early_n = axi_pipe_n[1];

endmodule
