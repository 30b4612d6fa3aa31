// Kuantan-MRE top level

module mre_top
  import mre_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  axi_clk,
  input  logic                  core_rst_n,
  input  logic                  axi_rst_n,

  input  logic                  ing0_valid,
  output logic                  ing0_ready,
  input  logic [DESC_W-1:0]     ing0_desc,
  input  logic                  ing1_valid,
  output logic                  ing1_ready,
  input  logic [DESC_W-1:0]     ing1_desc,
  input  logic                  ing2_valid,
  output logic                  ing2_ready,
  input  logic [DESC_W-1:0]     ing2_desc,
  input  logic                  ing3_valid,
  output logic                  ing3_ready,
  input  logic [DESC_W-1:0]     ing3_desc,

  output logic                  cpy0_valid,
  output logic [COPY_W-1:0]     cpy0_data,
  input  logic                  cpy0_credit,
  output logic                  cpy1_valid,
  output logic [COPY_W-1:0]     cpy1_data,
  input  logic                  cpy1_credit,
  output logic                  cpy2_valid,
  output logic [COPY_W-1:0]     cpy2_data,
  input  logic                  cpy2_credit,
  output logic                  cpy3_valid,
  output logic [COPY_W-1:0]     cpy3_data,
  input  logic                  cpy3_credit,

  input  logic [PORTS-1:0]      port_up,

  input  logic [15:0]           s_axi_awaddr,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [15:0]           s_axi_araddr,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,

  input  logic                  scan_en,
  input  logic                  test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ALL_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [ALL_CHAINS-1:0] scan_out
);

  localparam int HEAD_SCAN_BASE = TOP_CHAINS;
  localparam int LANE_SCAN_BASE = TOP_CHAINS + HEAD_CHAINS;

  logic                        head_reset_n;
  logic [LANES-1:0]            lane_reset_n;
  logic                        core_reset_n;
  logic                        core_down;
  logic                        axi_reset_early_n;
  logic                        axi_reset_n;

  logic                        enable;
  logic                        ctrl_write;
  logic                        ctrl_enable_value;
  logic                        clear_write;
  logic [COUNTERS-1:0]         clear_value;
  logic [COUNTERS-1:0]         clear;
  logic [COUNTERS-1:0]         counter_event;
  logic [COUNTERS-1:0][31:0]   counter;

  logic                        table_request;
  logic                        table_read;
  logic [2:0]                  table_id;
  logic [1:0]                  table_lane;
  logic [9:0]                  table_index;
  logic [63:0]                 table_wdata;
  logic                        table_acknowledge;
  logic [63:0]                 table_result;
  logic                        table_busy;

  logic                        op_valid;
  logic                        op_read;
  logic [2:0]                  op_table;
  logic [1:0]                  op_lane;
  logic [9:0]                  op_index;
  logic [63:0]                 op_wdata;
  logic                        op_done;
  logic                        head_rvalid;
  logic [LIST_W-1:0]           head_rdata;
  logic [LANES-1:0]            lane_rvalid;
  logic [LANES-1:0][63:0]      lane_rdata;

  logic                        dsc_valid;
  logic [1:0]                  dsc_kind;
  logic [DESC_W-1:0]           dsc_desc;
  logic [1:0]                  dsc_link;
  logic [LIST_W-1:0]           dsc_list;
  logic [LANES-1:0]            dsc_iq_free;
  logic [LANES-1:0]            dsc_wq_retire;
  logic [LANES-1:0]            dsc_wq_drop;
  logic                        group_invalid;
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES-1:0]            lane_no_member;
  // verilator lint_on UNUSEDSIGNAL

  logic [PORTS-1:0]            lane0_port_up;
  logic [PORTS-1:0]            lane1_port_up;
  logic [PORTS-1:0]            lane2_port_up;
  logic [PORTS-1:0]            lane3_port_up;

  // tie the top's own chains until they are stitched
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // synchronize and distribute the resets
  mre_top_resets u_resets (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .test_mode(test_mode),
    .head_reset_n(head_reset_n),
    .lane_reset_n(lane_reset_n),
    .core_reset_n(core_reset_n),
    .core_down(core_down),
    .axi_reset_early_n(axi_reset_early_n),
    .axi_reset_n(axi_reset_n)
  );

  // serve the AXI4-Lite port
  mre_top_axi u_axi (
    .axi_clk(axi_clk),
    .scan_en(scan_en),
    .reset_n(axi_reset_n),
    .reset_early_n(axi_reset_early_n),
    .core_down(core_down),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .ctrl_write(ctrl_write),
    .ctrl_enable_value(ctrl_enable_value),
    .clear_write(clear_write),
    .clear_value(clear_value),
    .ctrl_enable(enable),
    .counter(counter),
    .table_request(table_request),
    .table_read(table_read),
    .table_id(table_id),
    .table_lane(table_lane),
    .table_index(table_index),
    .table_wdata(table_wdata),
    .table_acknowledge(table_acknowledge),
    .table_result(table_result),
    .table_busy(table_busy)
  );

  // apply CTRL and counter clears
  mre_top_control u_control (
    .core_clk(core_clk),
    .reset_n(core_reset_n),
    .ctrl_write(ctrl_write),
    .ctrl_enable_value(ctrl_enable_value),
    .clear_write(clear_write),
    .clear_value(clear_value),
    .enable(enable),
    .clear(clear)
  );

  // run table operations
  mre_top_table u_table (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .reset_n(core_reset_n),
    .request(table_request),
    .request_read(table_read),
    .request_table(table_id),
    .request_lane(table_lane),
    .request_index(table_index),
    .request_wdata(table_wdata),
    .acknowledge(table_acknowledge),
    .result(table_result),
    .busy(table_busy),
    .op_valid(op_valid),
    .op_read(op_read),
    .op_table(op_table),
    .op_lane(op_lane),
    .op_index(op_index),
    .op_wdata(op_wdata),
    .op_done(op_done),
    .head_rvalid(head_rvalid),
    .head_rdata(head_rdata),
    .lane_rvalid(lane_rvalid),
    .lane_rdata(lane_rdata)
  );

  // count events
  assign counter_event[0] = ing0_valid & ing0_ready;
  assign counter_event[1] = ing1_valid & ing1_ready;
  assign counter_event[2] = ing2_valid & ing2_ready;
  assign counter_event[3] = ing3_valid & ing3_ready;
  assign counter_event[4] = cpy0_valid;
  assign counter_event[5] = cpy1_valid;
  assign counter_event[6] = cpy2_valid;
  assign counter_event[7] = cpy3_valid;
  assign counter_event[8] = lane_no_member[0];
  assign counter_event[9] = group_invalid;

  mre_top_counters u_counters (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .reset_n(core_reset_n),
    .event_in(counter_event),
    .clear(clear),
    .count(counter)
  );

  // distribute the port-up vector
  mre_top_port_up u_port_up (
    .core_clk(core_clk),
    .port_up(port_up),
    .lane0_port_up(lane0_port_up),
    .lane1_port_up(lane1_port_up),
    .lane2_port_up(lane2_port_up),
    .lane3_port_up(lane3_port_up)
  );

  // place the group head
  mre_head u_head (
    .core_clk(core_clk),
    .rst_n(head_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[HEAD_SCAN_BASE +: HEAD_CHAINS]),
    .scan_out(scan_out[HEAD_SCAN_BASE +: HEAD_CHAINS]),
    .enable(enable),
    .ing0_valid(ing0_valid),
    .ing0_ready(ing0_ready),
    .ing0_desc(ing0_desc),
    .ing1_valid(ing1_valid),
    .ing1_ready(ing1_ready),
    .ing1_desc(ing1_desc),
    .ing2_valid(ing2_valid),
    .ing2_ready(ing2_ready),
    .ing2_desc(ing2_desc),
    .ing3_valid(ing3_valid),
    .ing3_ready(ing3_ready),
    .ing3_desc(ing3_desc),
    .op_valid(op_valid),
    .op_read(op_read),
    .op_table(op_table),
    .op_lane(op_lane),
    .op_index(op_index),
    .op_wdata(op_wdata),
    .op_done(op_done),
    .tbl_rvalid(head_rvalid),
    .tbl_rdata(head_rdata),
    .dsc_valid(dsc_valid),
    .dsc_kind(dsc_kind),
    .dsc_desc(dsc_desc),
    .dsc_link(dsc_link),
    .dsc_list(dsc_list),
    .dsc_iq_free(dsc_iq_free),
    .dsc_wq_retire(dsc_wq_retire),
    .dsc_wq_drop(dsc_wq_drop),
    .evt_group_invalid(group_invalid)
  );

  // place the replication lanes
  mre_lane u_lane0 (
    .core_clk(core_clk),
    .rst_n(lane_reset_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_BASE + 0 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_BASE + 0 * LANE_CHAINS +: LANE_CHAINS]),
    .lane_id(2'd0),
    .dsc_valid(dsc_valid),
    .dsc_kind(dsc_kind),
    .dsc_desc(dsc_desc),
    .dsc_link(dsc_link),
    .dsc_list(dsc_list),
    .dsc_iq_free(dsc_iq_free[0]),
    .dsc_wq_retire(dsc_wq_retire[0]),
    .dsc_wq_drop(dsc_wq_drop[0]),
    .port_up(lane0_port_up),
    .tbl_rvalid(lane_rvalid[0]),
    .tbl_rdata(lane_rdata[0]),
    .evt_no_member(lane_no_member[0]),
    .cpy_valid(cpy0_valid),
    .cpy_data(cpy0_data),
    .cpy_credit(cpy0_credit)
  );

  mre_lane u_lane1 (
    .core_clk(core_clk),
    .rst_n(lane_reset_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_BASE + 1 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_BASE + 1 * LANE_CHAINS +: LANE_CHAINS]),
    .lane_id(2'd1),
    .dsc_valid(dsc_valid),
    .dsc_kind(dsc_kind),
    .dsc_desc(dsc_desc),
    .dsc_link(dsc_link),
    .dsc_list(dsc_list),
    .dsc_iq_free(dsc_iq_free[1]),
    .dsc_wq_retire(dsc_wq_retire[1]),
    .dsc_wq_drop(dsc_wq_drop[1]),
    .port_up(lane1_port_up),
    .tbl_rvalid(lane_rvalid[1]),
    .tbl_rdata(lane_rdata[1]),
    .evt_no_member(lane_no_member[1]),
    .cpy_valid(cpy1_valid),
    .cpy_data(cpy1_data),
    .cpy_credit(cpy1_credit)
  );

  mre_lane u_lane2 (
    .core_clk(core_clk),
    .rst_n(lane_reset_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_BASE + 2 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_BASE + 2 * LANE_CHAINS +: LANE_CHAINS]),
    .lane_id(2'd2),
    .dsc_valid(dsc_valid),
    .dsc_kind(dsc_kind),
    .dsc_desc(dsc_desc),
    .dsc_link(dsc_link),
    .dsc_list(dsc_list),
    .dsc_iq_free(dsc_iq_free[2]),
    .dsc_wq_retire(dsc_wq_retire[2]),
    .dsc_wq_drop(dsc_wq_drop[2]),
    .port_up(lane2_port_up),
    .tbl_rvalid(lane_rvalid[2]),
    .tbl_rdata(lane_rdata[2]),
    .evt_no_member(lane_no_member[2]),
    .cpy_valid(cpy2_valid),
    .cpy_data(cpy2_data),
    .cpy_credit(cpy2_credit)
  );

  mre_lane u_lane3 (
    .core_clk(core_clk),
    .rst_n(lane_reset_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_BASE + 3 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_BASE + 3 * LANE_CHAINS +: LANE_CHAINS]),
    .lane_id(2'd3),
    .dsc_valid(dsc_valid),
    .dsc_kind(dsc_kind),
    .dsc_desc(dsc_desc),
    .dsc_link(dsc_link),
    .dsc_list(dsc_list),
    .dsc_iq_free(dsc_iq_free[3]),
    .dsc_wq_retire(dsc_wq_retire[3]),
    .dsc_wq_drop(dsc_wq_drop[3]),
    .port_up(lane3_port_up),
    .tbl_rvalid(lane_rvalid[3]),
    .tbl_rdata(lane_rdata[3]),
    .evt_no_member(lane_no_member[3]),
    .cpy_valid(cpy3_valid),
    .cpy_data(cpy3_data),
    .cpy_credit(cpy3_credit)
  );

endmodule
