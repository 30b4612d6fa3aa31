// Head ingress FIFO

module mre_head_ingress_fifo
  import mre_pkg::*;
(
  input  logic              core_clk,
  input  logic              scan_en,
  input  logic              partition_reset_n,
  input  logic              reset_n,
  input  logic              enable_port,
  input  logic              enable,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [DESC_W-1:0] in_desc,
  input  logic              pop,
  output logic              out_valid,
  output logic [DESC_W-1:0] out_desc
);

  localparam int DEPTH = 4;

  logic                           push;
  logic [DEPTH-1:0]               write_select;
  logic [DEPTH-1:0]               read_select;
  logic [2:0]                     count;
  logic [2:0]                     count_next;
  logic [2:0]                     count_if_push;
  logic [2:0]                     count_if_idle;
  logic [DEPTH-1:0][DESC_W-1:0]   entry;

  assign push = in_valid & in_ready;

  // Compute the occupancy for both cases and let the late ingress valid
  // pick one at the end.
  assign count_if_push = pop ? count : count + 3'd1;
  assign count_if_idle = pop ? count - 3'd1 : count;
  assign count_next = push ? count_if_push : count_if_idle;

  // advance pointers and count
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
      out_valid <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count_next;
      out_valid <= (count_next != 3'd0);
    end
  end

  // Drop ready on the edge that the head's reset or enable register falls,
  // by taking the port one edge ahead into the term.
  always_ff @(posedge core_clk) begin
    in_ready <= partition_reset_n & reset_n & enable_port & enable & (count_next != 3'd4);
  end

  // store the entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load;
    logic entry_clk;
    logic [DESC_W-1:0] data;

    assign load = push & write_select[i];

    mre_clock_gate u_gate (
      .clk(core_clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_desc;
    end

    assign entry[i] = data;
  end

  // read the head entry
  always_comb begin
    out_desc = '0;
    for (int i = 0; i < DEPTH; i++) begin
      out_desc = out_desc | ({DESC_W{read_select[i]}} & entry[i]);
    end
  end

`ifndef SYNTHESIS
  // Check only after the reset has been held for 8 cycles: gate-level runs start from any
  // state, and a random reset pipeline can pulse a partition's reset before the real one.
  bit checks_on = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge core_clk) begin
    if (reset_n !== 1'b0) begin
      reset_cycles <= 0;
    end else if (reset_cycles < 8) begin
      reset_cycles <= reset_cycles + 1;
    end else begin
      checks_on <= 1'b1;
    end
  end

  // check push and pop
  assert property (@(posedge core_clk) disable iff (!checks_on || reset_n !== 1'b1) push |-> (count != 3'd4))
    else $error("push into a full ingress FIFO");

  assert property (@(posedge core_clk) disable iff (!checks_on || reset_n !== 1'b1) pop |-> (count != 3'd0))
    else $error("pop from an empty ingress FIFO");
`endif

endmodule
