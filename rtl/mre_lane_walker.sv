// Lane copy walker

module mre_lane_walker
  import mre_pkg::*;
#(
  parameter int ENTRY_W = 124
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         lane_id,

  // work queue head
  input  logic               head_valid,
  input  logic [ENTRY_W-1:0] head,
  input  logic               credit_available,
  output logic               send,
  output logic               retire,

  // copy link and credit return
  output logic               cpy_valid,
  output logic [COPY_W-1:0]  cpy_data,
  output logic               wq_retire
);

  localparam int MASK_W = 64 + SLOTS;

  logic [29:0]        handle;
  logic [1:0]         link;
  logic [SLOTS*6-1:0] pick_port;
  logic [MASK_W-1:0]  mask;
  logic [MASK_W-1:0]  sent;
  logic [MASK_W-1:0]  remaining;
  logic [MASK_W-1:0]  lower;
  logic [MASK_W-1:0]  first;
  logic               last;
  logic [5:0]         bitmap_port;
  logic [5:0]         picked_port;
  logic               copy_clock;

  assign {handle, link, pick_port, mask} = head;
  assign remaining = head_valid ? (mask & ~sent) : '0;

  // mark the bits that have a lower bit set, in log depth
  always_comb begin
    lower = remaining << 1;
    for (int d = 1; d < MASK_W; d = d * 2) begin
      lower = lower | (lower << d);
    end
  end

  // take the lowest copy left
  assign first = remaining & ~lower;
  assign last = ((remaining & lower) == '0);
  // Send nothing while the reset is active: the copy register is cleared then, so a send would
  // take a credit that no copy uses.
  assign send = rst_n && head_valid && credit_available;
  assign retire = send && last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
    end else if (retire) begin
      sent <= '0;
    end else if (send) begin
      sent <= sent | first;
    end
  end

  // encode the port of the copy
  always_comb begin
    bitmap_port = '0;
    for (int p = 0; p < 64; p++) begin
      bitmap_port = bitmap_port | (first[p] ? 6'(p) : 6'd0);
    end
  end

  always_comb begin
    picked_port = '0;
    for (int s = 0; s < SLOTS; s++) begin
      picked_port = picked_port | (first[64 + s] ? pick_port[6 * s +: 6] : 6'd0);
    end
  end

  // drive the copy link from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpy_valid <= 1'b0;
      wq_retire <= 1'b0;
    end else begin
      cpy_valid <= send;
      wq_retire <= retire;
    end
  end

  mre_clock_gate u_copy_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    cpy_data <= {handle, lane_id, bitmap_port | picked_port, link};
  end

`ifndef SYNTHESIS
  // Check only after the reset has been held for 8 cycles: gate-level runs start from any
  // state, and a random reset pipeline can pulse a partition's reset before the real one.
  bit checks_on = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_cycles <= 0;
    end else if (reset_cycles < 8) begin
      reset_cycles <= reset_cycles + 1;
    end else begin
      checks_on <= 1'b1;
    end
  end

  // every entry holds a copy until it retires
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) head_valid |-> (remaining != '0))
    else $error("lane walker head without a copy");
`endif

endmodule
