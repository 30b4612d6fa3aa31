// Core-side table engine

module mre_top_table
  import mre_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    scan_en,
  input  logic                    reset_n,

  input  logic                    request,
  input  logic                    request_read,
  input  logic [2:0]              request_table,
  input  logic [1:0]              request_lane,
  input  logic [9:0]              request_index,
  input  logic [63:0]             request_wdata,
  output logic                    acknowledge,
  output logic [63:0]             result,
  output logic                    busy,

  output logic                    op_valid,
  output logic                    op_read,
  output logic [2:0]              op_table,
  output logic [1:0]              op_lane,
  output logic [9:0]              op_index,
  output logic [63:0]             op_wdata,
  input  logic                    op_done,
  input  logic                    head_rvalid,
  input  logic [LIST_W-1:0]       head_rdata,
  input  logic [LANES-1:0]        lane_rvalid,
  input  logic [LANES-1:0][63:0]  lane_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t        state;
  logic          request_q;
  logic          start;
  logic          reserved;
  logic          op_clk;
  logic          lane_answer;
  logic [63:0]   lane_data;
  logic          head_answer;
  logic          complete;
  logic          result_load;
  logic          result_clk;

  // take the AXI-side request level
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= request;
    end
  end

  assign start = (state == IDLE) & request_q;
  assign reserved = request_table[2] & request_table[1];

  // load the operation for the head
  mre_clock_gate u_op_gate (
    .clk(core_clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_read <= request_read;
    op_table <= request_table;
    op_lane <= request_lane;
    op_index <= request_index;
    op_wdata <= request_wdata;
  end

  // take the answer from the head or the named lane
  assign lane_answer = lane_rvalid[op_lane];
  assign lane_data = lane_rdata[op_lane];
  assign head_answer = head_rvalid;

  always_comb begin
    if (!op_read) begin
      complete = op_done;
    end else if (op_table == TABLE_LAG_LIST) begin
      complete = head_answer;
    end else begin
      complete = lane_answer;
    end
  end

  // step through issue, wait and acknowledge
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      state <= IDLE;
      op_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      op_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (request_q && reserved) begin
            state <= DONE;
            acknowledge <= 1'b1;
          end else if (request_q) begin
            state <= WAIT;
            op_valid <= 1'b1;
          end
        end
        WAIT: begin
          if (complete) begin
            state <= DONE;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_q) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // Reserved tables give 0, as does the unused part of a LAG list entry.
  assign result_load = (start & reserved) | ((state == WAIT) & complete & op_read);

  mre_clock_gate u_result_gate (
    .clk(core_clk),
    .enable(result_load),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (state == IDLE) begin
      result <= '0;
    end else if (op_table == TABLE_LAG_LIST) begin
      result <= 64'(head_rdata);
    end else begin
      result <= lane_data;
    end
  end

endmodule
