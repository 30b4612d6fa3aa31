// Lane resolver stages R2 to R4

module mre_lane_resolver
  import mre_pkg::*;
#(
  parameter int ENTRY_W = 124
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           lane_id,

  // item in R1
  input  logic                 item_valid,
  input  logic [1:0]           item_kind,
  input  logic [29:0]          item_handle,
  input  logic [15:0]          item_hash,
  input  logic [7:0]           item_inport,
  input  logic [1:0]           item_link,
  input  logic                 item_group_valid,
  input  logic                 item_hairpin,
  input  logic                 item_first,
  input  logic                 item_last,
  input  logic                 item_slot_active,
  input  logic [1:0]           item_slot,

  // R2: bitmap read and slot to select
  input  logic [63:0]          bitmap,
  output logic                 select_active,

  // R3: selected members
  input  logic [MEMBERS-1:0]   live,
  input  logic [MEMBERS*8-1:0] member,

  // R4 entry register
  output logic                 entry_valid,
  output logic [ENTRY_W-1:0]   entry,

  // credit return and event
  output logic                 wq_drop,
  output logic                 evt_no_member
);

  localparam int LIVE_W = $clog2(MEMBERS + 1);

  logic is_desc;

  // R2 stage
  logic        r2_desc;
  logic        r2_first;
  logic        r2_last;
  logic [1:0]  r2_slot;
  logic [29:0] r2_handle;
  logic [1:0]  r2_link;
  logic [15:0] r2_hash;
  logic [7:0]  r2_inport;
  logic        r2_hairpin;
  logic        r2_group_valid;
  logic        r2_clock;
  logic        clear_ingress;
  logic [63:0] ingress_bit;
  logic [63:0] bitmap_clean;

  // R3 stage
  logic         r3_desc;
  logic         r3_active;
  logic         r3_first;
  logic         r3_last;
  logic [1:0]   r3_slot;
  logic [29:0]  r3_handle;
  logic [1:0]   r3_link;
  logic [15:0]  r3_hash;
  logic [63:0]  r3_bitmap;
  logic         r3_clock;
  logic         r3_bitmap_clock;
  logic [LIVE_W-1:0] live_count;
  logic [3:0]   index;
  logic [3:0]   scaled [MEMBERS + 1];
  logic [MEMBERS*4-1:0] rank;
  logic [MEMBERS-1:0]   owned;
  logic [MEMBERS*6-1:0] port;

  // R4 stage
  logic                 r4_desc;
  logic                 r4_active;
  logic                 r4_first;
  logic                 r4_last;
  logic [1:0]           r4_slot;
  logic [3:0]           r4_index;
  logic [29:0]          r4_handle;
  logic [1:0]           r4_link;
  logic [63:0]          r4_bitmap;
  logic                 r4_bitmap_any;
  logic [MEMBERS-1:0]   r4_live;
  logic [MEMBERS*4-1:0] r4_rank;
  logic [MEMBERS-1:0]   r4_owned;
  logic [MEMBERS*6-1:0] r4_port;
  logic                 r4_clock;
  logic                 r4_bitmap_clock;
  logic                 r4_member_clock;
  logic [MEMBERS-1:0]   hit;
  logic [5:0]           pick_port;
  logic                 pick_owned;
  logic [SLOTS-1:0]     picks_valid;
  logic [SLOTS*6-1:0]   picks_port;
  logic [SLOTS-1:0]     next_valid;
  logic [SLOTS*6-1:0]   next_port;
  logic                 has_copy;
  logic                 entry_load;
  logic                 entry_clock;

  assign is_desc = item_valid && (item_kind == KIND_DESC);

  // R1 to R2 control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_desc <= 1'b0;
      select_active <= 1'b0;
    end else begin
      r2_desc <= is_desc;
      select_active <= item_slot_active;
    end
  end

  always_ff @(posedge clk) begin
    r2_first <= item_first;
    r2_last <= item_last;
    r2_slot <= item_slot;
  end

  // R1 to R2 descriptor fields
  mre_clock_gate u_r2_gate (
    .clk(clk),
    .enable(is_desc),
    .test_enable(scan_en),
    .gated_clk(r2_clock)
  );

  always_ff @(posedge r2_clock) begin
    r2_handle <= item_handle;
    r2_link <= item_link;
    r2_hash <= item_hash;
    r2_inport <= item_inport;
    r2_hairpin <= item_hairpin;
    r2_group_valid <= item_group_valid;
  end

  // R2: clear the ingress port from the bitmap
  assign clear_ingress = !r2_hairpin && (r2_inport[7:6] == lane_id);
  assign ingress_bit = clear_ingress ? (64'd1 << r2_inport[5:0]) : '0;
  assign bitmap_clean = r2_group_valid ? (bitmap & ~ingress_bit) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_desc <= 1'b0;
      r3_active <= 1'b0;
    end else begin
      r3_desc <= r2_desc;
      r3_active <= select_active;
    end
  end

  always_ff @(posedge clk) begin
    r3_first <= r2_first;
    r3_last <= r2_last;
    r3_slot <= r2_slot;
  end

  mre_clock_gate u_r3_gate (
    .clk(clk),
    .enable(r2_desc),
    .test_enable(scan_en),
    .gated_clk(r3_clock)
  );

  always_ff @(posedge r3_clock) begin
    r3_handle <= r2_handle;
    r3_link <= r2_link;
    r3_hash <= r2_hash;
  end

  // capture the bitmap, which the SRAM does not hold
  mre_clock_gate u_r3_bitmap_gate (
    .clk(clk),
    .enable(r2_desc && r2_first),
    .test_enable(scan_en),
    .gated_clk(r3_bitmap_clock)
  );

  always_ff @(posedge r3_bitmap_clock) begin
    r3_bitmap <= bitmap_clean;
  end

  // R3: count the live members
  always_comb begin
    live_count = '0;
    for (int j = 0; j < MEMBERS; j++) begin
      live_count = live_count + LIVE_W'(live[j]);
    end
  end

  // Scale the hash by every possible count while the popcount settles, and
  // select by the count, which keeps the multiply off the popcount path.
  for (genvar n = 0; n <= MEMBERS; n++) begin : g_scale
    assign scaled[n] = 4'((20'(r3_hash) * 20'(n)) >> 16);
  end

  always_comb begin
    index = '0;
    for (int n = 0; n <= MEMBERS; n++) begin
      if (live_count == LIVE_W'(n)) begin
        index = scaled[n];
      end
    end
  end

  // rank the live members and mark those of this lane
  for (genvar j = 0; j < MEMBERS; j++) begin : g_rank
    always_comb begin
      rank[4 * j +: 4] = '0;
      for (int i = 0; i < j; i++) begin
        rank[4 * j +: 4] = rank[4 * j +: 4] + 4'(live[i]);
      end
    end

    assign owned[j] = (member[8 * j + 6 +: 2] == lane_id);
    assign port[6 * j +: 6] = member[8 * j +: 6];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_desc <= 1'b0;
      r4_active <= 1'b0;
      evt_no_member <= 1'b0;
    end else begin
      r4_desc <= r3_desc;
      r4_active <= r3_active;
      evt_no_member <= r3_active && (live == '0);
    end
  end

  always_ff @(posedge clk) begin
    r4_first <= r3_first;
    r4_last <= r3_last;
    r4_slot <= r3_slot;
    r4_index <= index;
  end

  mre_clock_gate u_r4_gate (
    .clk(clk),
    .enable(r3_desc),
    .test_enable(scan_en),
    .gated_clk(r4_clock)
  );

  always_ff @(posedge r4_clock) begin
    r4_handle <= r3_handle;
    r4_link <= r3_link;
  end

  mre_clock_gate u_r4_bitmap_gate (
    .clk(clk),
    .enable(r3_desc && r3_first),
    .test_enable(scan_en),
    .gated_clk(r4_bitmap_clock)
  );

  always_ff @(posedge r4_bitmap_clock) begin
    r4_bitmap <= r3_bitmap;
    r4_bitmap_any <= (r3_bitmap != '0);
  end

  mre_clock_gate u_r4_member_gate (
    .clk(clk),
    .enable(r3_active),
    .test_enable(scan_en),
    .gated_clk(r4_member_clock)
  );

  always_ff @(posedge r4_member_clock) begin
    r4_live <= live;
    r4_rank <= rank;
    r4_owned <= owned;
    r4_port <= port;
  end

  // R4: find the index-th live member
  for (genvar j = 0; j < MEMBERS; j++) begin : g_hit
    assign hit[j] = r4_live[j] && (r4_rank[4 * j +: 4] == r4_index);
  end

  always_comb begin
    pick_port = '0;
    for (int j = 0; j < MEMBERS; j++) begin
      pick_port = pick_port | (hit[j] ? r4_port[6 * j +: 6] : 6'd0);
    end
  end

  assign pick_owned = r4_active && ((hit & r4_owned) != '0);

  // collect the owned picks of the descriptor in slot order
  always_comb begin
    next_valid = r4_first ? '0 : picks_valid;
    next_port = picks_port;
    for (int s = 0; s < SLOTS; s++) begin
      if (r4_active && (r4_slot == 2'(s))) begin
        next_valid[s] = pick_owned;
        next_port[6 * s +: 6] = pick_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    picks_valid <= next_valid;
    picks_port <= next_port;
  end

  // write the entry on the last resolver cycle, or drop it
  assign has_copy = r4_bitmap_any || (next_valid != '0);
  assign entry_load = r4_desc && r4_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      wq_drop <= 1'b0;
    end else begin
      entry_valid <= entry_load && has_copy;
      wq_drop <= entry_load && !has_copy;
    end
  end

  mre_clock_gate u_entry_gate (
    .clk(clk),
    .enable(entry_load),
    .test_enable(scan_en),
    .gated_clk(entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry <= {r4_handle, r4_link, next_port, next_valid, r4_bitmap};
  end

endmodule
