// Lane queue with head register and bypass

module mre_lane_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // newest item, straight from a register
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  // oldest item and its completion
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             finish
);

  localparam int FIFO_DEPTH = DEPTH - 1;
  localparam int POINTER_W = $clog2(FIFO_DEPTH);
  localparam int COUNT_W = $clog2(FIFO_DEPTH + 1);

  logic                 held_valid;
  logic [WIDTH-1:0]     held;
  logic                 held_load;
  logic                 held_clock;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   fill;
  logic                 empty;
  logic                 full;
  logic                 push;
  logic                 pop;
  logic [WIDTH-1:0]     entry [2 ** POINTER_W];

  // work on the held item, or on the new one when none is held
  assign head_valid = held_valid || in_valid;
  assign head_data = held_valid ? held : in_data;

  // queue the new item behind the held one
  assign push = in_valid && held_valid && !(finish && empty);
  assign pop = held_valid && finish && !empty;

  // refill the held item from the queue, else from the new item
  assign held_load = finish || !held_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (held_valid) begin
      held_valid <= !finish || !empty || in_valid;
    end else begin
      held_valid <= in_valid && !finish;
    end
  end

  mre_clock_gate u_held_gate (
    .clk(clk),
    .enable(held_load),
    .test_enable(scan_en),
    .gated_clk(held_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= (held_valid && !empty) ? entry[read_pointer] : in_data;
  end

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      empty <= 1'b1;
      full <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(FIFO_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(FIFO_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        fill <= fill + 1'b1;
        empty <= 1'b0;
        full <= (fill == COUNT_W'(FIFO_DEPTH - 1));
      end else if (pop && !push) begin
        fill <= fill - 1'b1;
        empty <= (fill == COUNT_W'(1));
        full <= 1'b0;
      end
    end
  end

  // entries, each on its own gated clock
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic             load;
    logic             entry_clock;
    logic [WIDTH-1:0] data;

    assign load = push && (write_pointer == POINTER_W'(i));

    mre_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= in_data;
    end

    assign entry[i] = data;
  end

  // fill the read select up to a power of two, so that it is defined for every pointer
  for (genvar i = FIFO_DEPTH; i < 2 ** POINTER_W; i++) begin : g_unused
    assign entry[i] = '0;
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

  // check the credit scheme
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(push && full))
    else $error("push into a full lane queue");

  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(pop && empty))
    else $error("pop from an empty lane queue");

  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(finish && !head_valid))
    else $error("lane queue finish without an item");

  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) held_valid || empty)
    else $error("lane queue holds entries without a held item");
`endif

endmodule
