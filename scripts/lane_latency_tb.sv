// Lane latency testbench

`timescale 1ns/1ps

module lane_latency_tb;
  import mre_pkg::*;

  localparam int GROUP = 77;
  localparam int LANE = 0;
  localparam int PORT_IN_LANE = 3;
  localparam int MEMBER_PORT = 9;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic dsc_valid = 1'b0;
  logic [1:0] dsc_kind = '0;
  logic [DESC_W-1:0] dsc_desc = '0;
  logic [1:0] dsc_link = '0;
  logic [LIST_W-1:0] dsc_list = '0;
  logic [PORTS-1:0] port_up = '1;
  logic cpy_credit = 1'b0;
  logic cpy_valid;
  logic [COPY_W-1:0] cpy_data;
  logic dsc_iq_free, dsc_wq_retire, dsc_wq_drop, tbl_rvalid, evt_no_member;
  logic [63:0] tbl_rdata;
  logic [LANE_CHAINS-1:0] scan_out;

  int bound;
  int misses = 0;
  int edge_count = 0;

  always #0.4875 core_clk = ~core_clk;
  always @(posedge core_clk) edge_count++;

  mre_lane dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .lane_id(2'(LANE)),
    .dsc_valid(dsc_valid),
    .dsc_kind(dsc_kind),
    .dsc_desc(dsc_desc),
    .dsc_link(dsc_link),
    .dsc_list(dsc_list),
    .dsc_iq_free(dsc_iq_free),
    .dsc_wq_retire(dsc_wq_retire),
    .dsc_wq_drop(dsc_wq_drop),
    .port_up(port_up),
    .tbl_rvalid(tbl_rvalid),
    .tbl_rdata(tbl_rdata),
    .evt_no_member(evt_no_member),
    .cpy_valid(cpy_valid),
    .cpy_data(cpy_data),
    .cpy_credit(cpy_credit)
  );

  // drive one broadcast item for exactly one edge
  task automatic broadcast(input logic [1:0] kind, input logic [DESC_W-1:0] desc,
                           input logic [LIST_W-1:0] list);
    @(negedge core_clk);
    dsc_valid = 1'b1;
    dsc_kind = kind;
    dsc_desc = desc;
    dsc_link = 2'd1;
    dsc_list = list;
    @(negedge core_clk);
    dsc_valid = 1'b0;
    dsc_desc = '0;
    dsc_list = '0;
  endtask

  task automatic table_write(input logic [2:0] table_id, input int index, input logic [63:0] data);
    logic [DESC_W-1:0] word;
    word = '0;
    word[OP_DATA_HI:0] = data;
    word[OP_INDEX_HI:OP_INDEX_LO] = 10'(index);
    word[OP_TABLE_HI:OP_TABLE_LO] = table_id;
    word[OP_LANE_HI:OP_LANE_LO] = 2'(LANE);
    broadcast(KIND_WRITE, word, '0);
    repeat (3) @(negedge core_clk);
  endtask

  // one descriptor with k resolved LAG slots; returns edges from input register load to copy register load
  task automatic measure(input int slots, output int edges);
    logic [DESC_W-1:0] desc;
    logic [LIST_W-1:0] list;
    int loaded;
    desc = '0;
    desc[HANDLE_HI:HANDLE_LO] = 30'(100 + slots);
    desc[GROUP_HI:GROUP_LO] = 10'(GROUP);
    desc[INPORT_HI:INPORT_LO] = 8'd200;
    desc[HASH_LO+15:HASH_LO] = 16'h1234;
    list = '0;
    list[LIST_VALID] = 1'b1;
    for (int slot = 0; slot < slots; slot++)
      list[slot*8 +: 8] = {1'b1, 7'(10 + slot)};

    broadcast(KIND_DESC, desc, list);
    // the input register loaded on the edge before this negedge
    loaded = edge_count;
    if (dut.in_valid !== 1'b1) begin
      $display("check-latency: k = %0d: the lane input register did not load, MISS", slots);
      misses++;
    end
    edges = -1;
    while (edge_count - loaded < 40) begin
      @(negedge core_clk);
      if (cpy_valid === 1'b1) begin
        edges = edge_count - loaded;
        break;
      end
    end
    repeat (30) @(negedge core_clk);
  endtask

  initial begin
    int edges;
    int expected;
    if (!$value$plusargs("max_latency=%d", bound))
      bound = 8;
    $display("check-latency: lane %0d, bound %0d edges from the input register to the copy register", LANE, bound);

    // reset, longer than the top's synchronizer depth
    repeat (8) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    // tables: one bitmap copy, LAGs 10 to 13 with four members on one port of this lane
    table_write(TABLE_COPY_CREDIT, 0, 64'd40);
    table_write(TABLE_BITMAP, GROUP, 64'(1) << PORT_IN_LANE);
    for (int lag = 10; lag < 14; lag++) begin
      table_write(TABLE_MEMBERS_LO, lag, {8{8'(MEMBER_PORT)}});
      table_write(TABLE_MEMBERS_HI, lag, {8{8'(MEMBER_PORT)}});
      table_write(TABLE_MEMBER_COUNT, lag, 64'd4);
    end
    repeat (10) @(negedge core_clk);
    $display("check-latency: tables loaded after %0d edges", edge_count);

    // k = 0 to 4
    for (int slots = 0; slots <= SLOTS; slots++) begin
      measure(slots, edges);
      expected = 4 + (slots > 1 ? slots : 1);
      if (edges < 0) begin
        $display("check-latency: k = %0d: no copy within 40 edges, MISS", slots);
        misses++;
      end else if (edges > bound) begin
        $display("check-latency: k = %0d: copy register loads %0d edges after the input register, above %0d, MISS",
                 slots, edges, bound);
        misses++;
      end else if (edges != expected) begin
        $display("check-latency: k = %0d: %0d edges, the stage table gives %0d, MISS", slots, edges, expected);
        misses++;
      end else begin
        $display("check-latency: k = %0d: copy register loads %0d edges after the input register (at most %0d), ok",
                 slots, edges, bound);
      end
    end

    if (misses != 0)
      $error("check-latency: %0d misses", misses);
    else
      $display("check-latency: pass");
    $finish;
  end

  // watchdog
  initial begin
    #5000;
    $error("check-latency: bench timed out");
    $finish;
  end

endmodule
