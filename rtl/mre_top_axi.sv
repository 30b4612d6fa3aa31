// AXI4-Lite slave and register file

module mre_top_axi
  import mre_pkg::*;
(
  input  logic                       axi_clk,
  input  logic                       scan_en,
  input  logic                       reset_n,
  input  logic                       reset_early_n,
  input  logic                       core_down,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]                s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  output logic [1:0]                 s_axi_bresp,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]                s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,

  output logic                       ctrl_write,
  output logic                       ctrl_enable_value,
  output logic                       clear_write,
  output logic [COUNTERS-1:0]        clear_value,
  input  logic                       ctrl_enable,
  input  logic [COUNTERS-1:0][31:0]  counter,

  output logic                       table_request,
  output logic                       table_read,
  output logic [2:0]                 table_id,
  output logic [1:0]                 table_lane,
  output logic [9:0]                 table_index,
  output logic [63:0]                table_wdata,
  input  logic                       table_acknowledge,
  input  logic [63:0]                table_result,
  input  logic                       table_busy
);

  // name the word addresses
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CTRL = 14'h0001;
  localparam logic [13:0] ADDR_STATUS = 14'h0002;
  localparam logic [13:0] ADDR_TBL_ADDR = 14'h0004;
  localparam logic [13:0] ADDR_TBL_WDATA0 = 14'h0005;
  localparam logic [13:0] ADDR_TBL_WDATA1 = 14'h0006;
  localparam logic [13:0] ADDR_TBL_WRITE = 14'h0007;
  localparam logic [13:0] ADDR_TBL_READ = 14'h0008;
  localparam logic [13:0] ADDR_TBL_RDATA0 = 14'h0009;
  localparam logic [13:0] ADDR_TBL_RDATA1 = 14'h000A;
  localparam logic [13:0] ADDR_COUNTER = 14'h0010;
  localparam logic [13:0] ADDR_COUNTER_CLEAR = 14'h0020;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = {16'h4D52, 8'd1, 8'(MEMBERS)};

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_REQUEST,
    TABLE_RELEASE
  } table_state_t;

  logic               allow;
  logic               settling;
  logic               write_ready;
  logic               read_ready;
  logic               write_ready_next;
  logic               read_ready_next;
  logic               write_capture_clk;
  logic               read_capture_clk;
  logic [13:0]        write_address_q;
  logic [31:0]        write_data_q;
  logic [3:0]         write_strobe_q;
  logic [13:0]        read_address_q;
  logic               write_take;
  logic               read_take;
  logic [13:0]        write_address;
  logic [13:0]        read_address;
  logic               write_table;
  logic               write_plain;
  logic               read_table;
  logic               read_plain;
  logic               write_pending;
  logic               read_pending;
  table_state_t       table_state;
  logic               table_start;
  logic               table_finish;
  logic               table_abort;
  logic               request_clk;

  logic [9:0]         tbl_index;
  logic [2:0]         tbl_table;
  logic [1:0]         tbl_lane;
  logic [31:0]        tbl_wdata0;
  logic [31:0]        tbl_wdata1;
  logic [31:0]        tbl_rdata0;
  logic [31:0]        tbl_rdata1;
  logic [9:0]         read_index;
  logic [2:0]         read_table_id;
  logic [1:0]         read_lane;
  logic               address_load;
  logic               address_clk;
  logic               wdata0_load;
  logic               wdata0_clk;
  logic               wdata1_load;
  logic               wdata1_clk;
  logic               snapshot_clk;
  logic               rdata_table_load;
  logic               rdata_table_clk;
  logic [31:0]        read_value;
  logic               rdata_load;
  logic               rdata_clk;

  // The ready outputs stay low through either reset and, after an AXI
  // reset, until the core has finished the table operation that was
  // outstanding, whose completion is then dropped.
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      settling <= 1'b1;
    end else if (!table_busy) begin
      settling <= 1'b0;
    end
  end

  assign allow = reset_early_n & reset_n & ~core_down & ~settling;

  // raise ready for one transfer at a time
  assign write_ready_next = allow & s_axi_awvalid & s_axi_wvalid & ~write_ready & ~write_pending & ~s_axi_bvalid;
  assign read_ready_next = allow & s_axi_arvalid & ~read_ready & ~read_pending & ~s_axi_rvalid;

  always_ff @(posedge axi_clk) begin
    write_ready <= write_ready_next;
    read_ready <= read_ready_next;
  end

  // Capture address and data on the edge that raises ready. The manager
  // holds them until the handshake one edge later, so the decode starts
  // from registers rather than from the pins.
  mre_clock_gate u_write_capture_gate (
    .clk(axi_clk),
    .enable(write_ready_next),
    .test_enable(scan_en),
    .gated_clk(write_capture_clk)
  );

  always_ff @(posedge write_capture_clk) begin
    write_address_q <= s_axi_awaddr[15:2];
    write_data_q <= s_axi_wdata;
    write_strobe_q <= s_axi_wstrb;
  end

  mre_clock_gate u_read_capture_gate (
    .clk(axi_clk),
    .enable(read_ready_next),
    .test_enable(scan_en),
    .gated_clk(read_capture_clk)
  );

  always_ff @(posedge read_capture_clk) begin
    read_address_q <= s_axi_araddr[15:2];
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;

  assign write_take = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign read_take = read_ready & s_axi_arvalid;
  assign write_address = write_address_q;
  assign read_address = read_address_q;
  assign write_table = write_take & (write_address == ADDR_TBL_WRITE);
  assign write_plain = write_take & (write_address != ADDR_TBL_WRITE);
  assign read_table = read_take & (read_address == ADDR_TBL_READ);
  assign read_plain = read_take & (read_address != ADDR_TBL_READ);

  // request table operations from the core, write first
  assign table_start = (table_state == TABLE_IDLE) & ~table_acknowledge & (write_pending | read_pending);
  assign table_finish = (table_state == TABLE_REQUEST) & table_acknowledge;
  assign table_abort = core_down & (write_pending | read_pending);

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      table_state <= TABLE_IDLE;
      table_request <= 1'b0;
    end else if (core_down) begin
      table_state <= TABLE_IDLE;
      table_request <= 1'b0;
    end else begin
      case (table_state)
        TABLE_IDLE: begin
          if (table_start) begin
            table_state <= TABLE_REQUEST;
            table_request <= 1'b1;
          end
        end
        TABLE_REQUEST: begin
          if (table_acknowledge) begin
            table_state <= TABLE_RELEASE;
            table_request <= 1'b0;
          end
        end
        default: begin
          if (!table_acknowledge) begin
            table_state <= TABLE_IDLE;
          end
        end
      endcase
    end
  end

  // hold the operation while it is requested
  mre_clock_gate u_request_gate (
    .clk(axi_clk),
    .enable(table_start & ~core_down),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    table_read <= ~write_pending;
    table_wdata <= {tbl_wdata1, tbl_wdata0};
    if (write_pending) begin
      table_id <= tbl_table;
      table_lane <= tbl_lane;
      table_index <= tbl_index;
    end else begin
      table_id <= read_table_id;
      table_lane <= read_lane;
      table_index <= read_index;
    end
  end

  // A table read waiting in the port keeps TBL_ADDR as it was when the read
  // was taken.
  mre_clock_gate u_snapshot_gate (
    .clk(axi_clk),
    .enable(read_table),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    read_index <= tbl_index;
    read_table_id <= tbl_table;
    read_lane <= tbl_lane;
  end

  // track pending operations and respond
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end

      if (write_plain) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= RESP_OKAY;
      end
      if (read_plain) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= RESP_OKAY;
      end

      if (table_abort) begin
        if (write_pending) begin
          write_pending <= 1'b0;
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= RESP_SLVERR;
        end
        if (read_pending) begin
          read_pending <= 1'b0;
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= RESP_SLVERR;
        end
      end else if (table_finish) begin
        if (table_read) begin
          read_pending <= 1'b0;
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= RESP_OKAY;
        end else begin
          write_pending <= 1'b0;
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= RESP_OKAY;
        end
      end

      if (write_table) begin
        write_pending <= 1'b1;
      end
      if (read_table) begin
        read_pending <= 1'b1;
      end
    end
  end

  // write TBL_ADDR
  assign address_load = ~reset_n | (write_plain & (write_address == ADDR_TBL_ADDR));

  mre_clock_gate u_address_gate (
    .clk(axi_clk),
    .enable(address_load),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!reset_n) begin
      tbl_index <= '0;
      tbl_table <= '0;
      tbl_lane <= '0;
    end else begin
      if (write_strobe_q[0]) begin
        tbl_index[7:0] <= write_data_q[7:0];
      end
      if (write_strobe_q[1]) begin
        tbl_index[9:8] <= write_data_q[9:8];
      end
      if (write_strobe_q[2]) begin
        tbl_table <= write_data_q[18:16];
      end
      if (write_strobe_q[3]) begin
        tbl_lane <= write_data_q[25:24];
      end
    end
  end

  // write TBL_WDATA0 and TBL_WDATA1
  assign wdata0_load = ~reset_n | (write_plain & (write_address == ADDR_TBL_WDATA0));
  assign wdata1_load = ~reset_n | (write_plain & (write_address == ADDR_TBL_WDATA1));

  mre_clock_gate u_wdata0_gate (
    .clk(axi_clk),
    .enable(wdata0_load),
    .test_enable(scan_en),
    .gated_clk(wdata0_clk)
  );

  mre_clock_gate u_wdata1_gate (
    .clk(axi_clk),
    .enable(wdata1_load),
    .test_enable(scan_en),
    .gated_clk(wdata1_clk)
  );

  always_ff @(posedge wdata0_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!reset_n) begin
        tbl_wdata0[8*b +: 8] <= '0;
      end else if (write_strobe_q[b]) begin
        tbl_wdata0[8*b +: 8] <= write_data_q[8*b +: 8];
      end
    end
  end

  always_ff @(posedge wdata1_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!reset_n) begin
        tbl_wdata1[8*b +: 8] <= '0;
      end else if (write_strobe_q[b]) begin
        tbl_wdata1[8*b +: 8] <= write_data_q[8*b +: 8];
      end
    end
  end

  // load TBL_RDATA0 and TBL_RDATA1
  assign rdata_table_load = ~reset_n | (table_finish & table_read & ~core_down);

  mre_clock_gate u_rdata_table_gate (
    .clk(axi_clk),
    .enable(rdata_table_load),
    .test_enable(scan_en),
    .gated_clk(rdata_table_clk)
  );

  always_ff @(posedge rdata_table_clk) begin
    if (!reset_n) begin
      tbl_rdata0 <= '0;
      tbl_rdata1 <= '0;
    end else begin
      tbl_rdata0 <= table_result[31:0];
      tbl_rdata1 <= table_result[63:32];
    end
  end

  // send strobes to the core-domain registers
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      ctrl_write <= 1'b0;
      clear_write <= 1'b0;
    end else begin
      ctrl_write <= write_plain & (write_address == ADDR_CTRL) & write_strobe_q[0];
      clear_write <= write_plain & (write_address == ADDR_COUNTER_CLEAR);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_plain && write_address == ADDR_CTRL) begin
      ctrl_enable_value <= write_data_q[0];
    end
    if (write_plain && write_address == ADDR_COUNTER_CLEAR) begin
      clear_value <= write_data_q[COUNTERS-1:0];
    end
  end

  // select read data
  always_comb begin
    read_value = '0;
    case (read_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {31'd0, ctrl_enable};
      ADDR_STATUS: read_value = {31'd0, table_busy | write_pending | read_pending};
      ADDR_TBL_ADDR: read_value = {6'd0, tbl_lane, 5'd0, tbl_table, 6'd0, tbl_index};
      ADDR_TBL_WDATA0: read_value = tbl_wdata0;
      ADDR_TBL_WDATA1: read_value = tbl_wdata1;
      ADDR_TBL_RDATA0: read_value = tbl_rdata0;
      ADDR_TBL_RDATA1: read_value = tbl_rdata1;
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (read_address == ADDR_COUNTER + 14'(i)) begin
            read_value = counter[i];
          end
        end
      end
    endcase
  end

  assign rdata_load = read_plain | (table_finish & table_read) | (table_abort & read_pending);

  mre_clock_gate u_rdata_gate (
    .clk(axi_clk),
    .enable(rdata_load),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (read_plain) begin
      s_axi_rdata <= read_value;
    end else if (table_abort) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= table_result[31:0];
    end
  end

endmodule
