// Kuantan-MRE group head

module mre_head
  import mre_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [HEAD_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [HEAD_CHAINS-1:0] scan_out,
  input  logic                   enable,

  input  logic                   ing0_valid,
  output logic                   ing0_ready,
  input  logic [DESC_W-1:0]      ing0_desc,
  input  logic                   ing1_valid,
  output logic                   ing1_ready,
  input  logic [DESC_W-1:0]      ing1_desc,
  input  logic                   ing2_valid,
  output logic                   ing2_ready,
  input  logic [DESC_W-1:0]      ing2_desc,
  input  logic                   ing3_valid,
  output logic                   ing3_ready,
  input  logic [DESC_W-1:0]      ing3_desc,

  input  logic                   op_valid,
  input  logic                   op_read,
  input  logic [2:0]             op_table,
  input  logic [1:0]             op_lane,
  input  logic [9:0]             op_index,
  input  logic [63:0]            op_wdata,
  output logic                   op_done,
  output logic                   tbl_rvalid,
  output logic [LIST_W-1:0]      tbl_rdata,

  output logic                   dsc_valid,
  output logic [1:0]             dsc_kind,
  output logic [DESC_W-1:0]      dsc_desc,
  output logic [1:0]             dsc_link,
  output logic [LIST_W-1:0]      dsc_list,
  input  logic [LANES-1:0]       dsc_iq_free,
  input  logic [LANES-1:0]       dsc_wq_retire,
  input  logic [LANES-1:0]       dsc_wq_drop,

  output logic                   evt_group_invalid
);

  logic                         reset_n;
  logic                         enable_q;

  logic [LINKS-1:0]             fifo_valid;
  logic [LINKS-1:0][DESC_W-1:0] fifo_desc;
  logic [LINKS-1:0]             choice;
  logic [LINKS-1:0]             grant;
  logic                         grant_desc;
  logic                         grant_op;

  logic                         op_pending;
  logic                         op_read_q;
  logic [2:0]                   op_table_q;
  logic [1:0]                   op_lane_q;
  logic [9:0]                   op_index_q;
  logic [63:0]                  op_wdata_q;
  logic                         op_lag_list;
  logic                         op_clk;

  logic                         iq_available;
  logic                         wq_available;

  logic [DESC_W-1:0]            selected_desc;
  logic [1:0]                   selected_link;
  logic [DESC_W-1:0]            op_word;
  logic                         lag_access;
  logic [1:0]                   lag_bank;
  logic [7:0]                   lag_address;
  logic [LIST_W-1:0]            lag_data;

  logic                         issue_valid;
  logic                         issue_desc;
  logic                         issue_lag_list;
  logic                         issue_read;
  logic [1:0]                   issue_kind;
  logic [3:0]                   issue_bank;
  logic [1:0]                   issue_link;
  logic [DESC_W-1:0]            issue_word;
  logic                         issue_clk;
  logic                         broadcast;
  logic                         broadcast_clk;
  logic                         lag_read;
  logic                         read_clk;

  assign scan_out = '0;

  // register reset and enable
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
    enable_q <= enable;
  end

  // buffer the ingress links
  mre_head_ingress_fifo u_fifo0 (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .partition_reset_n(rst_n),
    .reset_n(reset_n),
    .enable_port(enable),
    .enable(enable_q),
    .in_valid(ing0_valid),
    .in_ready(ing0_ready),
    .in_desc(ing0_desc),
    .pop(grant[0]),
    .out_valid(fifo_valid[0]),
    .out_desc(fifo_desc[0])
  );

  mre_head_ingress_fifo u_fifo1 (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .partition_reset_n(rst_n),
    .reset_n(reset_n),
    .enable_port(enable),
    .enable(enable_q),
    .in_valid(ing1_valid),
    .in_ready(ing1_ready),
    .in_desc(ing1_desc),
    .pop(grant[1]),
    .out_valid(fifo_valid[1]),
    .out_desc(fifo_desc[1])
  );

  mre_head_ingress_fifo u_fifo2 (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .partition_reset_n(rst_n),
    .reset_n(reset_n),
    .enable_port(enable),
    .enable(enable_q),
    .in_valid(ing2_valid),
    .in_ready(ing2_ready),
    .in_desc(ing2_desc),
    .pop(grant[2]),
    .out_valid(fifo_valid[2]),
    .out_desc(fifo_desc[2])
  );

  mre_head_ingress_fifo u_fifo3 (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .partition_reset_n(rst_n),
    .reset_n(reset_n),
    .enable_port(enable),
    .enable(enable_q),
    .in_valid(ing3_valid),
    .in_ready(ing3_ready),
    .in_desc(ing3_desc),
    .pop(grant[3]),
    .out_valid(fifo_valid[3]),
    .out_desc(fifo_desc[3])
  );

  // hold the table operation from the top
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      op_pending <= 1'b0;
    end else if (op_valid) begin
      op_pending <= 1'b1;
    end else if (grant_op) begin
      op_pending <= 1'b0;
    end
  end

  mre_clock_gate u_op_gate (
    .clk(core_clk),
    .enable(op_valid),
    .test_enable(scan_en),
    .gated_clk(op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_read_q <= op_read;
    op_table_q <= op_table;
    op_lane_q <= op_lane;
    op_index_q <= op_index;
    op_wdata_q <= op_wdata;
  end

  assign op_lag_list = (op_table_q == TABLE_LAG_LIST);

  // count lane credits
  mre_head_credits u_credits (
    .core_clk(core_clk),
    .reset_n(reset_n),
    .iq_free(dsc_iq_free),
    .wq_retire(dsc_wq_retire),
    .wq_drop(dsc_wq_drop),
    .take_iq(grant_desc | (grant_op & ~op_lag_list)),
    .take_wq(grant_desc),
    .iq_available(iq_available),
    .wq_available(wq_available)
  );

  // pick one item per cycle
  mre_head_arbiter u_arbiter (
    .core_clk(core_clk),
    .reset_n(reset_n),
    .request(fifo_valid),
    .op_pending(op_pending),
    .op_lag_list(op_lag_list),
    .iq_available(iq_available),
    .wq_available(wq_available),
    .choice(choice),
    .grant(grant),
    .grant_desc(grant_desc),
    .grant_op(grant_op)
  );

  // Select by the round-robin choice alone, which comes before the credit
  // check, so that the SRAM address does not wait for the grant.
  always_comb begin
    selected_desc = '0;
    selected_link = '0;
    for (int i = 0; i < LINKS; i++) begin
      selected_desc = selected_desc | ({DESC_W{choice[i]}} & fifo_desc[i]);
      selected_link = selected_link | ({2{choice[i]}} & 2'(i));
    end
  end

  assign op_word = {9'd0, op_lane_q, op_table_q, op_index_q, op_wdata_q};

  // read or write the LAG list in grant order
  assign lag_access = grant_desc | (grant_op & op_lag_list);
  assign lag_bank = op_pending ? op_index_q[9:8] : selected_desc[GROUP_HI:GROUP_HI-1];
  assign lag_address = op_pending ? op_index_q[7:0] : selected_desc[GROUP_HI-2:GROUP_LO];

  mre_head_lag_list u_lag_list (
    .core_clk(core_clk),
    .access(lag_access),
    .write(grant_op & ~op_read_q),
    .bank(lag_bank),
    .address(lag_address),
    .write_data(op_wdata_q[LIST_W-1:0]),
    .read_select(issue_bank),
    .read_data(lag_data)
  );

  // stage the granted item
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= grant_desc | grant_op;
    end
  end

  mre_clock_gate u_issue_gate (
    .clk(core_clk),
    .enable(grant_desc | grant_op),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_desc <= grant_desc;
    issue_lag_list <= grant_op & op_lag_list;
    issue_read <= grant_op & op_read_q;
    issue_bank <= 4'b0001 << lag_bank;
    issue_link <= op_pending ? 2'd0 : selected_link;
    issue_word <= op_pending ? op_word : selected_desc;
    if (grant_op) begin
      issue_kind <= op_read_q ? KIND_READ : KIND_WRITE;
    end else begin
      issue_kind <= KIND_DESC;
    end
  end

  // drive the broadcast bus
  assign broadcast = issue_valid & ~issue_lag_list;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      dsc_valid <= 1'b0;
      evt_group_invalid <= 1'b0;
      op_done <= 1'b0;
      tbl_rvalid <= 1'b0;
    end else begin
      dsc_valid <= broadcast;
      evt_group_invalid <= issue_valid & issue_desc & ~lag_data[LIST_VALID];
      op_done <= issue_valid & ~issue_desc;
      tbl_rvalid <= lag_read;
    end
  end

  mre_clock_gate u_broadcast_gate (
    .clk(core_clk),
    .enable(broadcast),
    .test_enable(scan_en),
    .gated_clk(broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    dsc_kind <= issue_kind;
    dsc_desc <= issue_word;
    dsc_link <= issue_link;
    dsc_list <= issue_desc ? lag_data : '0;
  end

  // return LAG list read data
  assign lag_read = issue_valid & issue_lag_list & issue_read;

  mre_clock_gate u_read_gate (
    .clk(core_clk),
    .enable(lag_read),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    tbl_rdata <= lag_data;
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

  // check the port rules
  assert property (@(posedge core_clk) (ing0_valid & ing0_ready) |-> reset_n)
    else $error("ingress link 0 transfer while the head is in reset");

  assert property (@(posedge core_clk) (ing1_valid & ing1_ready) |-> reset_n)
    else $error("ingress link 1 transfer while the head is in reset");

  assert property (@(posedge core_clk) (ing2_valid & ing2_ready) |-> reset_n)
    else $error("ingress link 2 transfer while the head is in reset");

  assert property (@(posedge core_clk) (ing3_valid & ing3_ready) |-> reset_n)
    else $error("ingress link 3 transfer while the head is in reset");

  assert property (@(posedge core_clk) disable iff (!checks_on || reset_n !== 1'b1) op_valid |-> !op_pending)
    else $error("table operation while another is pending");
`endif

endmodule
