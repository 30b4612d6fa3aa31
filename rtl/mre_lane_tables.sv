// Lane tables: bitmap, members and member counts

module mre_lane_tables
  import mre_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        lane_id,

  // item in R1
  input  logic              item_valid,
  input  logic [1:0]        item_kind,
  input  logic [OP_LANE_HI:0] item_op,
  input  logic [9:0]        item_group,
  input  logic              item_first,
  input  logic              item_slot_active,
  input  logic [6:0]        item_lag,

  // copy credit counter
  input  logic [CREDIT_W-1:0] credit_count,
  output logic                credit_load,
  output logic [CREDIT_W-1:0] credit_load_value,

  // read data in R2
  output logic [63:0]       member_low,
  output logic [63:0]       member_high,
  output logic [4:0]        member_count,
  output logic [63:0]       bitmap,

  // table read result
  output logic              tbl_rvalid,
  output logic [63:0]       tbl_rdata
);

  localparam int ROW_GROUPS = LAGS / 8;

  logic        is_desc;
  logic        is_write;
  logic        is_read;
  logic [2:0]  op_table;
  logic        op_lane;
  logic [9:0]  op_index;
  logic [63:0] op_data;
  logic [6:0]  member_address;
  logic [1:0]  bank;
  logic [7:0]  bitmap_address;
  logic        low_enable;
  logic        low_write;
  logic        high_enable;
  logic        high_write;
  logic [3:0]  bitmap_enable;
  logic [3:0]  bitmap_write;
  logic [63:0] bitmap_bank [4];
  logic [4:0]  count_table [LAGS];
  logic        count_write;
  logic [6:0]  count_address;

  // R2 state of a table read
  logic                read_r2;
  logic [2:0]          table_r2;
  logic [1:0]          bank_r2;
  logic [CREDIT_W-1:0] credit_r2;
  logic [63:0]         read_data;
  logic                read_clock;

  // decode the item
  assign is_desc = item_valid && (item_kind == KIND_DESC);
  assign is_write = item_valid && (item_kind == KIND_WRITE);
  assign is_read = item_valid && (item_kind == KIND_READ) && op_lane;
  assign op_table = item_op[OP_TABLE_HI:OP_TABLE_LO];
  assign op_lane = (item_op[OP_LANE_HI:OP_LANE_LO] == lane_id);
  assign op_index = item_op[OP_INDEX_HI:OP_INDEX_LO];
  assign op_data = item_op[OP_DATA_HI:0];

  // member SRAMs, read for every resolved slot
  assign member_address = is_desc ? item_lag : op_index[6:0];
  assign low_write = is_write && (op_table == TABLE_MEMBERS_LO);
  assign low_enable = (is_desc && item_slot_active) || low_write || (is_read && (op_table == TABLE_MEMBERS_LO));
  assign high_write = is_write && (op_table == TABLE_MEMBERS_HI);
  assign high_enable = (is_desc && item_slot_active && (MEMBERS > 8)) || high_write || (is_read && (op_table == TABLE_MEMBERS_HI));

  mre_sram_128x64 u_members_low (
    .clk(clk),
    .enable(low_enable),
    .write(low_write),
    .address(member_address),
    .write_data(op_data),
    .read_data(member_low)
  );

  mre_sram_128x64 u_members_high (
    .clk(clk),
    .enable(high_enable),
    .write(high_write),
    .address(member_address),
    .write_data(op_data),
    .read_data(member_high)
  );

  // bitmap SRAMs, one bank per quarter of the groups
  assign bank = is_desc ? item_group[9:8] : op_index[9:8];
  assign bitmap_address = is_desc ? item_group[7:0] : op_index[7:0];

  for (genvar b = 0; b < 4; b++) begin : g_bitmap
    logic selected;

    assign selected = (bank == 2'(b));
    assign bitmap_write[b] = selected && is_write && op_lane && (op_table == TABLE_BITMAP);
    assign bitmap_enable[b] = selected && ((is_desc && item_first) || bitmap_write[b] || (is_read && (op_table == TABLE_BITMAP)));

    mre_sram_256x64 u_bitmap (
      .clk(clk),
      .enable(bitmap_enable[b]),
      .write(bitmap_write[b]),
      .address(bitmap_address),
      .write_data(op_data),
      .read_data(bitmap_bank[b])
    );
  end

  assign bitmap = bitmap_bank[bank_r2];

  // member counts in flops, gated in groups of eight rows
  assign count_write = is_write && (op_table == TABLE_MEMBER_COUNT);

  for (genvar g = 0; g < ROW_GROUPS; g++) begin : g_count
    logic group_clock;

    mre_clock_gate u_gate (
      .clk(clk),
      .enable(count_write && (op_index[6:3] == 4'(g))),
      .test_enable(scan_en),
      .gated_clk(group_clock)
    );

    for (genvar r = 0; r < 8; r++) begin : g_row
      logic [4:0] count;

      always_ff @(posedge group_clock) begin
        if (op_index[2:0] == 3'(r)) begin
          count <= op_data[4:0];
        end
      end

      assign count_table[8 * g + r] = count;
    end
  end

  // Read the count in R2 from the registered R1 address, which keeps the
  // 128:1 select off the R1 path. A count write still lands at the end of
  // its R1 cycle, so the order against descriptors is that of an R1 read.
  always_ff @(posedge clk) begin
    count_address <= member_address;
  end

  assign member_count = count_table[count_address];

  // load the copy credit counter
  assign credit_load = is_write && op_lane && (op_table == TABLE_COPY_CREDIT);
  assign credit_load_value = op_data[CREDIT_W-1:0];

  // carry a table read into R2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_r2 <= 1'b0;
    end else begin
      read_r2 <= is_read;
    end
  end

  always_ff @(posedge clk) begin
    table_r2 <= op_table;
    bank_r2 <= bank;
    credit_r2 <= credit_count;
  end

  // select the read data
  always_comb begin
    case (table_r2)
      TABLE_BITMAP: read_data = bitmap;
      TABLE_MEMBERS_LO: read_data = member_low;
      TABLE_MEMBERS_HI: read_data = member_high;
      TABLE_MEMBER_COUNT: read_data = 64'(member_count);
      TABLE_COPY_CREDIT: read_data = 64'(credit_r2);
      default: read_data = '0;
    endcase
  end

  // register the result at the partition pin
  mre_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_r2),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_rvalid <= 1'b0;
    end else begin
      tbl_rvalid <= read_r2;
    end
  end

  always_ff @(posedge read_clock) begin
    tbl_rdata <= read_data;
  end

endmodule
