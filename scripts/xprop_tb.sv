// Four-state reset testbench of mre_top

`timescale 1ns/1ps

module xprop_tb;

  localparam int DESC_W = 88;
  localparam int COPY_W = 40;
  localparam int PORTS = 256;
  localparam int CHAINS = 73;
  localparam int GROUP = 3;
  localparam int LAG = 5;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 400;

  // registers and tables
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_TBL_ADDR = 16'h0010;
  localparam logic [15:0] ADDR_TBL_WDATA0 = 16'h0014;
  localparam logic [15:0] ADDR_TBL_WDATA1 = 16'h0018;
  localparam logic [15:0] ADDR_TBL_WRITE = 16'h001C;
  localparam logic [15:0] ADDR_COUNTER = 16'h0040;
  localparam int TABLE_LAG_LIST = 0;
  localparam int TABLE_BITMAP = 1;
  localparam int TABLE_MEMBERS_LO = 2;
  localparam int TABLE_MEMBERS_HI = 3;
  localparam int TABLE_MEMBER_COUNT = 4;
  localparam int TABLE_COPY_CREDIT = 5;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic [3:0] ing_valid = '0;
  logic [3:0] ing_ready;
  logic [DESC_W-1:0] ing_desc [4];
  logic [3:0] cpy_valid;
  logic [COPY_W-1:0] cpy_data [4];
  logic [3:0] cpy_credit = '0;
  logic [PORTS-1:0] port_up = '1;

  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [CHAINS-1:0] scan_out;

  // core clock at 975 ps; the AXI clock rises with every second core edge
  bit phase = 1'b0;
  initial begin
    forever begin
      #0.4875;
      core_clk = 1'b1;
      axi_clk = ~phase;
      phase = ~phase;
      #0.4875;
      core_clk = 1'b0;
    end
  end

  initial
    for (int link = 0; link < 4; link++)
      ing_desc[link] = '0;

  mre_top dut (
    .core_clk(core_clk), .axi_clk(axi_clk), .core_rst_n(core_rst_n), .axi_rst_n(axi_rst_n),
    .ing0_valid(ing_valid[0]), .ing0_ready(ing_ready[0]), .ing0_desc(ing_desc[0]),
    .ing1_valid(ing_valid[1]), .ing1_ready(ing_ready[1]), .ing1_desc(ing_desc[1]),
    .ing2_valid(ing_valid[2]), .ing2_ready(ing_ready[2]), .ing2_desc(ing_desc[2]),
    .ing3_valid(ing_valid[3]), .ing3_ready(ing_ready[3]), .ing3_desc(ing_desc[3]),
    .cpy0_valid(cpy_valid[0]), .cpy0_data(cpy_data[0]), .cpy0_credit(cpy_credit[0]),
    .cpy1_valid(cpy_valid[1]), .cpy1_data(cpy_data[1]), .cpy1_credit(cpy_credit[1]),
    .cpy2_valid(cpy_valid[2]), .cpy2_data(cpy_data[2]), .cpy2_credit(cpy_credit[2]),
    .cpy3_valid(cpy_valid[3]), .cpy3_data(cpy_data[3]), .cpy3_credit(cpy_credit[3]),
    .port_up(port_up),
    .s_axi_awaddr(s_axi_awaddr), .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready), .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready), .s_axi_araddr(s_axi_araddr), .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  // unknown control outputs, counted on every falling core edge once checking starts
  bit checking = 1'b0;
  int cycle = 0;
  int unknown_cycles = 0;
  string first_unknown = "";

  function automatic string unknown_outputs();
    string names = "";
    for (int link = 0; link < 4; link++) begin
      if ($isunknown(ing_ready[link])) names = {names, $sformatf(" ing%0d_ready", link)};
      if ($isunknown(cpy_valid[link])) names = {names, $sformatf(" cpy%0d_valid", link)};
    end
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready)) names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_bvalid)) names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_rvalid)) names = {names, " s_axi_rvalid"};
    return names;
  endfunction

  always @(negedge core_clk) begin
    string names;
    cycle++;
    if (checking) begin
      names = unknown_outputs();
      if (names != "") begin
        unknown_cycles++;
        if (first_unknown == "") begin
          first_unknown = names;
          $display("check-xprop: cycle %0d: unknown:%s", cycle, names);
        end
      end
    end
  end

  // one credit back for every copy, one cycle later
  int copies = 0;
  always @(negedge core_clk) begin
    cpy_credit <= cpy_valid;
    for (int link = 0; link < 4; link++)
      if (cpy_valid[link] === 1'b1)
        copies++;
  end

  // after a missing response every later AXI access is skipped
  bit stuck = 1'b0;

  // AXI write, address and data together, in the middle of the AXI clock's high phase
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited = 0;
    if (stuck)
      return;
    @(negedge core_clk iff axi_clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do begin
      @(negedge core_clk iff axi_clk);
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < 200);
    @(negedge core_clk iff axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1 && waited < 400) begin
      @(negedge core_clk iff axi_clk);
      waited++;
    end
    if (waited >= 400) begin
      $display("check-xprop: write of 0x%04h got no response at cycle %0d", address, cycle);
      stuck = 1'b1;
    end
  endtask

  task automatic axi_read(input logic [15:0] address);
    int waited = 0;
    if (stuck)
      return;
    @(negedge core_clk iff axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      @(negedge core_clk iff axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < 200);
    @(negedge core_clk iff axi_clk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < 400) begin
      @(negedge core_clk iff axi_clk);
      waited++;
    end
    if (waited >= 400) begin
      $display("check-xprop: read of 0x%04h got no response at cycle %0d", address, cycle);
      stuck = 1'b1;
    end
  endtask

  task automatic table_write(input int table_id, input int lane, input int index, input logic [63:0] data);
    axi_write(ADDR_TBL_ADDR, 32'(index) | (32'(table_id) << 16) | (32'(lane) << 24));
    axi_write(ADDR_TBL_WDATA0, data[31:0]);
    axi_write(ADDR_TBL_WDATA1, data[63:32]);
    axi_write(ADDR_TBL_WRITE, 32'd1);
  endtask

  // one descriptor on a link, held until it is taken
  task automatic send(input int link, input int handle, input logic [15:0] hash);
    int waited = 0;
    @(negedge core_clk);
    ing_desc[link] = {30'(handle), 10'(GROUP), 8'(link * 60), 1'b0, 7'd0, 16'd0, hash};
    ing_valid[link] = 1'b1;
    while (ing_ready[link] !== 1'b1 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    @(negedge core_clk);
    ing_valid[link] = 1'b0;
  endtask

  initial begin
    $display("check-xprop: both resets low from the start, every register unknown");

    // resets held for 10 AXI cycles, then released together
    repeat (20) @(negedge core_clk);
    @(negedge core_clk iff !axi_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;
    $display("check-xprop: resets released at cycle %0d, checking from here", cycle);

    // idle
    repeat (IDLE_CYCLES) @(negedge core_clk);
    $display("check-xprop: %0d idle cycles, %0d with an unknown control output", IDLE_CYCLES, unknown_cycles);

    // tables that the traffic reaches, every member count and every copy credit counter
    for (int lane = 0; lane < 4; lane++)
      table_write(TABLE_COPY_CREDIT, lane, 0, 64'd63);
    table_write(TABLE_LAG_LIST, 0, GROUP, 64'h1_0000_0085);
    for (int lane = 0; lane < 4; lane++)
      table_write(TABLE_BITMAP, lane, GROUP, 64'h8000_0000_0001_0021);
    table_write(TABLE_MEMBERS_LO, 0, LAG, {8'd7, 8'd6, 8'd5, 8'd4, 8'd200, 8'd130, 8'd70, 8'd10});
    table_write(TABLE_MEMBERS_HI, 0, LAG, 64'd0);
    for (int lag = 0; lag < 128; lag++)
      table_write(TABLE_MEMBER_COUNT, 0, lag, lag == LAG ? 64'd4 : 64'd0);
    $display("check-xprop: tables loaded by cycle %0d, %0d cycles with an unknown control output",
             cycle, unknown_cycles);

    // a little traffic on every link
    axi_write(ADDR_CTRL, 32'd1);
    fork
      for (int count = 0; count < 6; count++) send(0, 100 + count, 16'(count * 9000));
      for (int count = 0; count < 6; count++) send(1, 200 + count, 16'(count * 7000));
      for (int count = 0; count < 6; count++) send(2, 300 + count, 16'(count * 5000));
      for (int count = 0; count < 6; count++) send(3, 400 + count, 16'(count * 3000));
    join
    axi_read(ADDR_COUNTER + 16'd16);
    $display("check-xprop: COPY_OUT of lane 0 reads %0d at cycle %0d", s_axi_rdata, cycle);
    repeat (TRAFFIC_CYCLES) @(negedge core_clk);
    axi_read(ADDR_COUNTER + 16'd16);
    $display("check-xprop: COPY_OUT of lane 0 reads %0d at cycle %0d", s_axi_rdata, cycle);

    $display("check-xprop: %0d copies seen at the copy ports", copies);
    if (stuck)
      $error("check-xprop: the AXI port stopped answering");
    if (copies == 0)
      $error("check-xprop: the traffic gave no copy, so the busy outputs were not exercised");
    if (unknown_cycles != 0)
      $error("check-xprop: %0d cycles with an unknown control output, first:%s", unknown_cycles, first_unknown);
    else
      $display("check-xprop: pass, no control output unknown in %0d cycles after reset", cycle);
    $finish;
  end

  // watchdog
  initial begin
    #400000;
    $error("check-xprop: bench timed out");
    $finish;
  end

endmodule
