// Head credit counters

module mre_head_credits
  import mre_pkg::*;
(
  input  logic             core_clk,
  input  logic             reset_n,
  input  logic [LANES-1:0] iq_free,
  input  logic [LANES-1:0] wq_retire,
  input  logic [LANES-1:0] wq_drop,
  input  logic             take_iq,
  input  logic             take_wq,
  output logic             iq_available,
  output logic             wq_available
);

  // wide enough for the full counts of 8 and 16
  localparam int IQ_W = 4;
  localparam int WQ_W = 5;

  logic [LANES-1:0] iq_free_q;
  logic [LANES-1:0] wq_retire_q;
  logic [LANES-1:0] wq_drop_q;
  logic [LANES-1:0] iq_nonzero;
  logic [LANES-1:0] wq_nonzero;

  // register the returns at the partition edge
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      iq_free_q <= '0;
      wq_retire_q <= '0;
      wq_drop_q <= '0;
    end else begin
      iq_free_q <= iq_free;
      wq_retire_q <= wq_retire;
      wq_drop_q <= wq_drop;
    end
  end

  // keep one pair of counters for each lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [IQ_W-1:0] iq_count;
    logic [WQ_W-1:0] wq_count;
    logic [IQ_W-1:0] iq_next;
    logic [WQ_W-1:0] wq_next;

    assign iq_next = iq_count + IQ_W'(iq_free_q[l]) - IQ_W'(take_iq);
    assign wq_next = wq_count + WQ_W'(wq_retire_q[l]) + WQ_W'(wq_drop_q[l]) - WQ_W'(take_wq);

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        iq_count <= IQ_W'(IQ_CREDITS);
        wq_count <= WQ_W'(WQ_CREDITS);
      end else begin
        iq_count <= iq_next;
        wq_count <= wq_next;
      end
    end

    assign iq_nonzero[l] = (iq_next != '0);
    assign wq_nonzero[l] = (wq_next != '0);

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

    // check the bounds
    assert property (@(posedge core_clk) disable iff (!checks_on || reset_n !== 1'b1) iq_count <= IQ_W'(IQ_CREDITS))
      else $error("lane %0d input-queue credits above their reset value", l);

    assert property (@(posedge core_clk) disable iff (!checks_on || reset_n !== 1'b1) wq_count <= WQ_W'(WQ_CREDITS))
      else $error("lane %0d work-queue credits above their reset value", l);

    assert property (@(posedge core_clk) disable iff (!checks_on || reset_n !== 1'b1) take_iq |-> (iq_count != '0))
      else $error("lane %0d input-queue credit taken below 0", l);

    assert property (@(posedge core_clk) disable iff (!checks_on || reset_n !== 1'b1) take_wq |-> (wq_count != '0))
      else $error("lane %0d work-queue credit taken below 0", l);
`endif
  end

  // Flag the lanes' credits one edge ahead, so that the grant starts from
  // a register.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      iq_available <= 1'b1;
      wq_available <= 1'b1;
    end else begin
      iq_available <= &iq_nonzero;
      wq_available <= &wq_nonzero;
    end
  end

endmodule
