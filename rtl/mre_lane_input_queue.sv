// Lane input queue and slot sequencer

module mre_lane_input_queue
  import mre_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // lane input register
  input  logic                in_valid,
  input  logic [1:0]          in_kind,
  input  logic [DESC_W-1:0]   in_desc,
  input  logic [1:0]          in_link,
  input  logic [LIST_W-1:0]   in_list,

  // item in R1
  output logic                item_valid,
  output logic [1:0]          item_kind,
  output logic [DESC_W-1:0]   item_desc,
  output logic [1:0]          item_link,
  output logic                item_group_valid,
  output logic                item_hairpin,
  output logic                item_first,
  output logic                item_last,
  output logic                item_slot_active,
  output logic [1:0]          item_slot,
  output logic [6:0]          item_lag,

  // credit return
  output logic                iq_free
);

  localparam int ITEM_W = 2 + DESC_W + 2 + LIST_W;

  logic              leaving;
  logic [LIST_W-1:0] item_list;
  logic [SLOTS-1:0]  resolve;
  logic [SLOTS-1:0]  remaining;
  logic [SLOTS-1:0]  slot_onehot;
  logic [SLOTS-1:0]  done;
  logic              is_desc;

  // queue, bypassed by the input register when empty
  mre_lane_queue #(
    .DEPTH(IQ_CREDITS),
    .WIDTH(ITEM_W)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_data({in_kind, in_desc, in_link, in_list}),
    .head_valid(item_valid),
    .head_data({item_kind, item_desc, item_link, item_list}),
    .finish(leaving)
  );

  assign item_group_valid = item_list[LIST_VALID];
  assign item_hairpin = item_list[LIST_HAIRPIN];
  assign is_desc = item_valid && (item_kind == KIND_DESC);

  // find the slots to resolve, skipping the ingress LAG
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic listed;
    logic ingress;

    assign listed = item_list[8 * s + 7];
    assign ingress = item_desc[INLAG_VALID] && (item_list[8 * s +: 7] == item_desc[INLAG_HI:INLAG_LO]);
    assign resolve[s] = item_group_valid && listed && !ingress;
  end

  assign remaining = resolve & ~done;

  // pick the first slot left
  always_comb begin
    slot_onehot = '0;
    item_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (remaining[s]) begin
        slot_onehot = SLOTS'(1) << s;
        item_slot = 2'(s);
      end
    end
  end

  assign item_lag = item_list[8 * item_slot +: 7];
  assign item_slot_active = is_desc && (remaining != '0);
  assign item_first = (done == '0);
  assign item_last = !is_desc || ((remaining & ~slot_onehot) == '0);

  // leave the queue on the last resolver cycle
  assign leaving = item_valid && item_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
      iq_free <= 1'b0;
    end else begin
      if (item_valid) begin
        done <= leaving ? '0 : (done | slot_onehot);
      end
      iq_free <= leaving;
    end
  end

endmodule
