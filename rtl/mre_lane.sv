// Replication lane

module mre_lane
  import mre_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out,
  input  logic [1:0]             lane_id,

  // broadcast bus and credit returns
  input  logic                   dsc_valid,
  input  logic [1:0]             dsc_kind,
  input  logic [DESC_W-1:0]      dsc_desc,
  input  logic [1:0]             dsc_link,
  input  logic [LIST_W-1:0]      dsc_list,
  output logic                   dsc_iq_free,
  output logic                   dsc_wq_retire,
  output logic                   dsc_wq_drop,

  // port-up vector
  input  logic [PORTS-1:0]       port_up,

  // table read data and events
  output logic                   tbl_rvalid,
  output logic [63:0]            tbl_rdata,
  output logic                   evt_no_member,

  // copy link
  output logic                   cpy_valid,
  output logic [COPY_W-1:0]      cpy_data,
  input  logic                   cpy_credit
);

  localparam int ENTRY_W = 30 + 2 + SLOTS * 6 + SLOTS + 64;

  logic reset_n;

  // lane input register
  logic              in_valid;
  logic [1:0]        in_kind;
  logic [DESC_W-1:0] in_desc;
  logic [1:0]        in_link;
  logic [LIST_W-1:0] in_list;
  logic [PORTS-1:0]  port_up_held;

  // item in R1
  logic              item_valid;
  logic [1:0]        item_kind;
  logic [DESC_W-1:0] item_desc;
  logic [1:0]        item_link;
  logic              item_group_valid;
  logic              item_hairpin;
  logic              item_first;
  logic              item_last;
  logic              item_slot_active;
  logic [1:0]        item_slot;
  logic [6:0]        item_lag;

  // table data in R2
  logic [63:0] member_low;
  logic [63:0] member_high;
  logic [4:0]  member_count;
  logic [63:0] bitmap;
  logic        select_active;

  // R3 members
  logic [MEMBERS-1:0]   live;
  logic [MEMBERS*8-1:0] member;

  // entries and copies
  logic                entry_valid;
  logic [ENTRY_W-1:0]  entry;
  logic                head_valid;
  logic [ENTRY_W-1:0]  head;
  logic                send;
  logic                retire;
  logic                credit_available;
  logic [CREDIT_W-1:0] credit_count;
  logic                credit_load;
  logic [CREDIT_W-1:0] credit_load_value;

  // chains are stitched after placement
  assign scan_out = '0;

  // register the reset and the broadcast bus
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dsc_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    in_kind <= dsc_kind;
    in_desc <= dsc_desc;
    in_link <= dsc_link;
    in_list <= dsc_list;
    port_up_held <= port_up;
  end

  // R1: input queue and table access
  mre_lane_input_queue u_input_queue (
    .clk(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_kind(in_kind),
    .in_desc(in_desc),
    .in_link(in_link),
    .in_list(in_list),
    .item_valid(item_valid),
    .item_kind(item_kind),
    .item_desc(item_desc),
    .item_link(item_link),
    .item_group_valid(item_group_valid),
    .item_hairpin(item_hairpin),
    .item_first(item_first),
    .item_last(item_last),
    .item_slot_active(item_slot_active),
    .item_slot(item_slot),
    .item_lag(item_lag),
    .iq_free(dsc_iq_free)
  );

  mre_lane_tables u_tables (
    .clk(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .lane_id(lane_id),
    .item_valid(item_valid),
    .item_kind(item_kind),
    .item_op(item_desc[OP_LANE_HI:0]),
    .item_group(item_desc[GROUP_HI:GROUP_LO]),
    .item_first(item_first),
    .item_slot_active(item_slot_active),
    .item_lag(item_lag),
    .credit_count(credit_count),
    .credit_load(credit_load),
    .credit_load_value(credit_load_value),
    .member_low(member_low),
    .member_high(member_high),
    .member_count(member_count),
    .bitmap(bitmap),
    .tbl_rvalid(tbl_rvalid),
    .tbl_rdata(tbl_rdata)
  );

  // R2: port-up selects
  mre_lane_port_select u_port_select (
    .clk(core_clk),
    .scan_en(scan_en),
    .active(select_active),
    .port_up(port_up_held),
    .member_low(member_low),
    .member_high(member_high),
    .member_count(member_count),
    .live(live),
    .member(member)
  );

  // R2 to R4: bitmap, hash scaling and pick
  mre_lane_resolver #(
    .ENTRY_W(ENTRY_W)
  ) u_resolver (
    .clk(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .lane_id(lane_id),
    .item_valid(item_valid),
    .item_kind(item_kind),
    .item_handle(item_desc[HANDLE_HI:HANDLE_LO]),
    .item_hash(item_desc[HASH_LO+15:HASH_LO]),
    .item_inport(item_desc[INPORT_HI:INPORT_LO]),
    .item_link(item_link),
    .item_group_valid(item_group_valid),
    .item_hairpin(item_hairpin),
    .item_first(item_first),
    .item_last(item_last),
    .item_slot_active(item_slot_active),
    .item_slot(item_slot),
    .bitmap(bitmap),
    .select_active(select_active),
    .live(live),
    .member(member),
    .entry_valid(entry_valid),
    .entry(entry),
    .wq_drop(dsc_wq_drop),
    .evt_no_member(evt_no_member)
  );

  // R5: work queue, walker and copy credits
  mre_lane_queue #(
    .DEPTH(WQ_CREDITS),
    .WIDTH(ENTRY_W)
  ) u_work_queue (
    .clk(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .in_valid(entry_valid),
    .in_data(entry),
    .head_valid(head_valid),
    .head_data(head),
    .finish(retire)
  );

  mre_lane_walker #(
    .ENTRY_W(ENTRY_W)
  ) u_walker (
    .clk(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .lane_id(lane_id),
    .head_valid(head_valid),
    .head(head),
    .credit_available(credit_available),
    .send(send),
    .retire(retire),
    .cpy_valid(cpy_valid),
    .cpy_data(cpy_data),
    .wq_retire(dsc_wq_retire)
  );

  mre_lane_credit u_credit (
    .clk(core_clk),
    .cpy_credit(cpy_credit),
    .load(credit_load),
    .load_value(credit_load_value),
    .send(send),
    .available(credit_available),
    .count(credit_count)
  );

endmodule
