// Kuantan-MRE top-level testbench

module mre_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mre_pkg::*;
  import mre_model_pkg::*;

  // The logic behind a port is taken to be in reset from the sixth edge of
  // its own clock after the reset pin falls until two edges after it rises.
  localparam int RESET_REACH = 6;
  localparam int RESET_LEAVE = 2;

  // edges of quiet after which every counter has settled
  localparam int SETTLE_EDGES = 40;

  // group of the grant order phases, and the LAG list address of the bank check
  localparam int ORDER_GROUP = 66;
  localparam int BANK_INDEX = 200;

  // run settings
  string test_name = "workload";
  int seed = 1;
  int period_ps = 975;
  int skew_ps = 243;
  longint watchdog_edges = 200000;
  mre_random rng;
  mre_random ingress_rng;
  mre_random credit_rng;
  mre_random port_up_rng;

  // clocks and resets
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  longint core_edge = 0;
  longint axi_edge = 0;

  // ingress links
  logic ing_valid [LINKS];
  logic ing_ready [LINKS];
  logic [DESC_W-1:0] ing_desc [LINKS];

  // copy links
  logic cpy_valid [LANES];
  logic [COPY_W-1:0] cpy_data [LANES];
  logic cpy_credit [LANES];

  logic [PORTS-1:0] port_up = '0;

  // AXI4-Lite
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;

  // scan held off
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [ALL_CHAINS-1:0] scan_in = '0;
  logic [ALL_CHAINS-1:0] scan_out;

  mre_top dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .ing0_valid(ing_valid[0]),
    .ing0_ready(ing_ready[0]),
    .ing0_desc(ing_desc[0]),
    .ing1_valid(ing_valid[1]),
    .ing1_ready(ing_ready[1]),
    .ing1_desc(ing_desc[1]),
    .ing2_valid(ing_valid[2]),
    .ing2_ready(ing_ready[2]),
    .ing2_desc(ing_desc[2]),
    .ing3_valid(ing_valid[3]),
    .ing3_ready(ing_ready[3]),
    .ing3_desc(ing_desc[3]),
    .cpy0_valid(cpy_valid[0]),
    .cpy0_data(cpy_data[0]),
    .cpy0_credit(cpy_credit[0]),
    .cpy1_valid(cpy_valid[1]),
    .cpy1_data(cpy_data[1]),
    .cpy1_credit(cpy_credit[1]),
    .cpy2_valid(cpy_valid[2]),
    .cpy2_data(cpy_data[2]),
    .cpy2_credit(cpy_credit[2]),
    .cpy3_valid(cpy_valid[3]),
    .cpy3_data(cpy_data[3]),
    .cpy3_credit(cpy_credit[3]),
    .port_up(port_up),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Count the edge before raising the clocks, so that every process woken by
  // an edge already sees its number.
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    skew_ps = period_ps / 4;
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      core_edge++;
      now_edge = core_edge;
      if (!axi_clk)
        axi_edge++;
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #((period_ps / 2) * 1ps);
      core_clk = 1'b0;
    end
  end

  task automatic core_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  // wait for the drive point of the next core cycle
  task automatic core_step();
    @(posedge core_clk);
    #(skew_ps * 1ps);
  endtask

  task automatic progress(string message);
    $display("[edge %0d] %s", core_edge, message);
  endtask

  // ---------------------------------------------------------------------------
  // Model state
  // ---------------------------------------------------------------------------

  mre_tables tables;
  mre_scoreboard board;

  // table operation in progress on the AXI side
  table_op_t op_pending = '0;
  bit op_in_progress = 0;
  bit track_meetings = 0;

  // port-up values as sampled at the pins, by edge
  bit [PORTS-1:0] port_up_history [16];

  // copy credits and the egress buffers behind the copy links
  int egress_capacity [LANES];
  int egress_held [LANES];
  longint copies_total [LANES];
  longint credits_total [LANES];
  longint credit_ring [LANES][8];
  bit credit_unknown [LANES];
  int credit_mode [LANES];
  int credit_percent = 50;

  localparam int CREDIT_PROMPT = 0;
  localparam int CREDIT_WITHHOLD = 1;
  localparam int CREDIT_RANDOM = 2;

  // counter events since the last core reset, and the range of events that
  // the last clear removed
  longint counter_low [COUNTERS];
  longint counter_high [COUNTERS];
  longint cleared_low [COUNTERS];
  longint cleared_high [COUNTERS];
  longint last_activity = 0;
  longint last_transfer_edge = 0;

  // CTRL as the core holds it, and whether ingress ready may be high
  bit ctrl_enable = 0;
  bit ctrl_uncertain = 0;
  bit counters_frozen = 0;
  bit ready_allowed = 0;
  longint ready_forbid_edge = -1;

  // AXI-domain registers
  bit [31:0] reg_value [5];
  bit [31:0] reg_previous [5];
  longint reg_edge [5];
  bit rdata_known = 1;

  localparam int REG_TBL_ADDR = 0;
  localparam int REG_WDATA0 = 1;
  localparam int REG_WDATA1 = 2;
  localparam int REG_RDATA0 = 3;
  localparam int REG_RDATA1 = 4;

  // reset tracking
  bit core_in_reset = 1;
  longint core_fall_edge = 0;
  longint core_rise_edge = -100;
  bit core_window = 0;
  int core_resets = 0;
  bit axi_in_reset = 1;
  longint axi_fall_edge = 0;
  longint axi_rise_edge = -100;
  bit axi_window = 0;
  int axi_resets = 0;
  bit checking = 0;

  // AXI protocol bookkeeping
  int write_accepts = 0;
  int read_accepts = 0;
  int writes_open = 0;
  int reads_open = 0;
  bit b_held = 0;
  bit [1:0] b_held_resp;
  bit r_held = 0;
  bit [31:0] r_held_data;
  bit [1:0] r_held_resp;

  // throughput figures
  bit measuring = 0;
  longint queued_cycles [LANES];
  longint copy_cycles [LANES];
  longint copy_unqueued [LANES];
  longint intake_offered = 0;
  longint intake_taken = 0;
  longint multi_slot_edge = -1000;
  longint crowded_edge [LANES];
  longint table_edge = -1000;

  // A lane has room while fewer descriptors than this owe it a copy: the
  // work-queue credits less the 8 edges from grant to first copy and the 2
  // edges of the credit return.
  localparam int ROOM_BACKLOG = WQ_CREDITS - 10;

  // edges before a transfer that must be free of table operations and of
  // crowded lanes, so that the head held nothing else for the descriptor
  localparam int QUIET_EDGES = 16;

  // lanes whose copy port must never idle while work is queued
  bit [LANES-1:0] idle_watch = '0;
  bit [LANES-1:0] idle_watched = '0;
  int idle_count [LANES];
  int idle_between [LANES];
  longint idle_first [LANES];
  string copy_trace [LANES];
  int trace_first [LANES];
  bit [29:0] trace_handle [LANES];
  int trace_letter [LANES];
  string alone_part = "";
  longint alone_queued_mark = 0;
  longint alone_copy_mark = 0;

  // first-copy latency
  bit latency_exact = 0;
  int latency_worst = 0;
  int latency_count = 0;

  // ---------------------------------------------------------------------------
  // Ingress drivers
  // ---------------------------------------------------------------------------

  localparam int TRAFFIC_QUEUE = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_RANDOM = 2;

  int traffic_mode = TRAFFIC_QUEUE;
  bit traffic_on = 0;
  int traffic_percent = 100;
  int withdraw_percent = 0;
  bit withdraw_all = 0;
  mre_descriptor offer [LINKS];
  bit offer_taken [LINKS];
  mre_descriptor ingress_queue [LINKS][$];
  bit handle_taken [int];

  // groups that the generators draw from
  int workload_groups [$];
  int static_groups [$];
  int rare_groups [$];
  int link_pattern [LINKS][$];
  int link_position [LINKS];

  // grant order seen in one lane: each new descriptor's link must be the
  // next offering link after the previous one
  bit order_on = 0;
  int order_lane = 0;
  bit [LINKS-1:0] order_links = '1;
  int order_first = -1;
  int order_seen = 0;
  int order_link = 0;
  bit [29:0] order_handle = '0;

  function automatic bit [29:0] new_handle();
    bit [29:0] handle;
    do
      handle = 30'(rng.next());
    while (handle_taken.exists(int'(handle)));
    handle_taken[int'(handle)] = 1;
    return handle;
  endfunction

  function automatic mre_descriptor make_descriptor(int link, int group, int inport, bit lag_valid, int lag_id,
                                                    bit [31:0] hash);
    bit [DESC_W-1:0] word;
    mre_descriptor d;
    word[HANDLE_HI:HANDLE_LO] = new_handle();
    word[GROUP_HI:GROUP_LO] = 10'(group);
    word[INPORT_HI:INPORT_LO] = 8'(inport);
    word[INLAG_VALID] = lag_valid;
    word[INLAG_HI:INLAG_LO] = 7'(lag_id);
    word[HASH_HI:HASH_LO] = hash;
    d = new(word, link);
    return d;
  endfunction

  // a LAG that the group lists, or -1
  function automatic int listed_lag(int group);
    int lags [$];
    table_op_t none = '0;
    tables.group_lags(group, none, lags);
    if (lags.size() == 0)
      return -1;
    return lags[rng.below(lags.size())];
  endfunction

  // a port of the group's bitmap in any lane, or a random port
  function automatic int bitmap_port(int group);
    int ports [$];
    for (int l = 0; l < LANES; l++)
      for (int p = 0; p < 64; p++)
        if (tables.bitmap[l][group][p])
          ports.push_back(l * 64 + p);
    if (ports.size() == 0)
      return rng.below(PORTS);
    return ports[rng.below(ports.size())];
  endfunction

  // Draw the ingress port and LAG so that bitmap clearing and LAG skipping
  // are both exercised.
  function automatic mre_descriptor draw_descriptor(int link, int group);
    int inport = rng.chance(30) ? bitmap_port(group) : rng.below(PORTS);
    bit lag_valid = rng.chance(40);
    int lag_id = rng.below(LAGS);
    int listed = listed_lag(group);
    if (lag_valid && listed >= 0 && rng.chance(35))
      lag_id = listed;
    return make_descriptor(link, group, inport, lag_valid, lag_id, rng.next());
  endfunction

  // a descriptor with a random ingress port, no ingress LAG and a random hash
  function automatic mre_descriptor draw_plain(int link, int group);
    int inport = rng.below(PORTS);
    bit [31:0] hash = rng.next();
    return make_descriptor(link, group, inport, 0, 0, hash);
  endfunction

  function automatic mre_descriptor workload_offer(int link);
    int group;
    if (rare_groups.size() > 0 && rng.chance(3))
      group = rare_groups[rng.below(rare_groups.size())];
    else if (link_pattern[link].size() > 0) begin
      group = link_pattern[link][link_position[link] % link_pattern[link].size()];
      link_position[link]++;
      return draw_plain(link, group);
    end else
      group = workload_groups[rng.below(workload_groups.size())];
    return draw_descriptor(link, group);
  endfunction

  function automatic mre_descriptor next_offer(int link);
    if (!traffic_on)
      return ingress_queue[link].size() > 0 ? ingress_queue[link].pop_front() : null;
    if (traffic_percent < 100 && !rng.chance(traffic_percent))
      return null;
    case (traffic_mode)
      TRAFFIC_WORKLOAD: return workload_offer(link);
      TRAFFIC_RANDOM: return random_offer(link);
      default: return ingress_queue[link].size() > 0 ? ingress_queue[link].pop_front() : null;
    endcase
  endfunction

  initial begin
    for (int i = 0; i < LINKS; i++) begin
      ing_valid[i] = 1'b0;
      ing_desc[i] = '0;
      offer[i] = null;
      offer_taken[i] = 0;
      link_position[i] = 0;
    end
    forever begin
      core_step();
      for (int i = 0; i < LINKS; i++) begin
        if (offer[i] != null && offer_taken[i]) begin
          offer[i] = null;
          offer_taken[i] = 0;
        end else if (offer[i] != null && withdraw_all) begin
          release_offer(offer[i]);
          offer[i] = null;
        end else if (offer[i] != null && withdraw_percent > 0 && ingress_rng.chance(withdraw_percent)) begin
          // The source may drop or change an offer before the transfer.
          release_offer(offer[i]);
          offer[i] = null;
        end
        if (offer[i] == null)
          offer[i] = next_offer(i);
        ing_valid[i] = offer[i] != null;
        if (offer[i] != null)
          ing_desc[i] = offer[i].word;
        else begin
          ing_desc[i][87:64] = 24'(ingress_rng.next());
          ing_desc[i][63:0] = ingress_rng.word64();
        end
      end
    end
  end

  function automatic void release_offer(mre_descriptor d);
    handle_taken.delete(int'(d.handle()));
  endfunction

  function automatic bit offers_pending();
    for (int i = 0; i < LINKS; i++)
      if (offer[i] != null || ingress_queue[i].size() > 0)
        return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Egress credit drivers
  // ---------------------------------------------------------------------------

  initial begin
    for (int l = 0; l < LANES; l++) begin
      cpy_credit[l] = 1'b0;
      credit_mode[l] = CREDIT_PROMPT;
      egress_capacity[l] = 0;
      egress_held[l] = 0;
      copies_total[l] = 0;
      credits_total[l] = 0;
      credit_unknown[l] = 0;
      queued_cycles[l] = 0;
      copy_cycles[l] = 0;
      crowded_edge[l] = -1000;
      for (int i = 0; i < 8; i++)
        credit_ring[l][i] = 0;
    end
    forever begin
      core_step();
      for (int l = 0; l < LANES; l++) begin
        automatic bit give = 0;
        if (egress_held[l] > 0)
          case (credit_mode[l])
            CREDIT_PROMPT: give = 1;
            CREDIT_RANDOM: give = credit_rng.chance(credit_percent);
            default: give = 0;
          endcase
        cpy_credit[l] = give;
      end
    end
  end

  // start a new credit account after a load at idle
  function automatic void credit_account(int lane, int value);
    egress_capacity[lane] = value;
    egress_held[lane] = 0;
    copies_total[lane] = 0;
    credits_total[lane] = 0;
    credit_unknown[lane] = 0;
    for (int i = 0; i < 8; i++)
      credit_ring[lane][i] = 0;
  endfunction

  // The counter that allows the copy sampled at an edge counts the credits
  // sampled up to three edges before it. A credit driven onto the pin in one
  // cycle is counted on the second edge after it was launched, and a copy
  // leaves on the edge after the counter was above zero.
  localparam int CREDIT_DELAY = 3;

  function automatic int credit_before(int lane, longint edge_now);
    return egress_capacity[lane] + int'(credit_ring[lane][(edge_now - CREDIT_DELAY) % 8]) - int'(copies_total[lane]);
  endfunction

  function automatic int credit_counter(int lane);
    return egress_capacity[lane] + int'(credits_total[lane]) - int'(copies_total[lane]);
  endfunction

  // ---------------------------------------------------------------------------
  // Port-up driver
  // ---------------------------------------------------------------------------

  localparam int PORT_UP_STATIC = 0;
  localparam int PORT_UP_EVERY_CYCLE = 1;
  localparam int PORT_UP_UNUSED = 2;

  int port_up_mode = PORT_UP_STATIC;
  bit [PORTS-1:0] port_up_base = '1;
  int port_up_percent = 60;

  initial begin
    forever begin
      core_step();
      case (port_up_mode)
        PORT_UP_EVERY_CYCLE: begin
          for (int p = 0; p < PORTS; p++)
            port_up[p] = port_up_rng.chance(port_up_percent);
        end
        PORT_UP_UNUSED: if (core_edge % 8 == 0) begin
          automatic bit [PORTS-1:0] locked = ports_in_use();
          for (int n = 0; n < 8; n++) begin
            automatic int p = port_up_rng.below(PORTS);
            if (!locked[p])
              port_up_base[p] = !port_up_base[p];
          end
          port_up = port_up_base;
        end
        default: port_up = port_up_base;
      endcase
    end
  end

  // member ports of every LAG that an offered or unfinished descriptor can read
  function automatic bit [PORTS-1:0] ports_in_use();
    bit [PORTS-1:0] locked = '0;
    mre_descriptor users [$];
    foreach (static_groups[i]) begin
      int lags [$];
      table_op_t none = '0;
      tables.group_lags(static_groups[i], none, lags);
      locked |= lag_ports_now(lags);
    end
    users = board.in_flight;
    for (int i = 0; i < LINKS; i++)
      if (offer[i] != null)
        users.push_back(offer[i]);
    foreach (users[i]) begin
      int lags [$];
      table_op_t none = '0;
      tables.group_lags(users[i].group(), none, lags);
      if (users[i].snap[0] != null)
        for (int s = 0; s < users[i].snap[0].slots; s++)
          lags.push_back(users[i].snap[0].lag[s]);
      foreach (lags[j]) begin
        for (int m = 0; m < 8; m++) begin
          locked[tables.members_lo[0][lags[j]][8 * m +: 8]] = 1'b1;
          locked[tables.members_hi[0][lags[j]][8 * m +: 8]] = 1'b1;
        end
        if (users[i].snap[0] != null)
          for (int s = 0; s < users[i].snap[0].slots; s++)
            for (int m = 0; m < MEMBERS; m++)
              locked[users[i].snap[0].member[s][m]] = 1'b1;
      end
    end
    return locked;
  endfunction

  // ---------------------------------------------------------------------------
  // Monitor, sampling every port on each core edge before the design updates
  // ---------------------------------------------------------------------------

  always @(posedge core_clk) begin
    automatic longint edge_now = core_edge;
    automatic bit axi_rising = axi_clk;

    port_up_history[edge_now % 16] = port_up;
    track_core_reset(edge_now);
    if (axi_rising)
      track_axi_reset();

    if (checking)
      check_unknowns(axi_rising);
    measure(edge_now);
    sample_ingress(edge_now);
    sample_copies(edge_now);
    sample_order(edge_now);
    sample_credits(edge_now);
    make_predictions(edge_now);
    if (axi_rising && checking)
      check_axi();
  end

  task automatic track_core_reset(longint edge_now);
    if (core_rst_n === 1'b0 && !core_in_reset) begin
      core_in_reset = 1;
      core_fall_edge = edge_now;
      core_resets++;
      board.cut_in_flight();
    end else if (core_rst_n === 1'b1 && core_in_reset) begin
      core_in_reset = 0;
      core_rise_edge = edge_now;
      for (int i = 0; i < COUNTERS; i++) begin
        counter_low[i] = 0;
        counter_high[i] = 0;
        cleared_low[i] = 0;
        cleared_high[i] = 0;
      end
      if (!checking)
        checking = 1;
    end
    core_window = (core_in_reset && edge_now >= core_fall_edge + RESET_REACH) ||
                  (!core_in_reset && edge_now <= core_rise_edge + RESET_LEAVE);
    if (core_in_reset && edge_now == core_fall_edge + RESET_REACH) begin
      board.kill_cut();
      ctrl_enable = 0;
      ready_allowed = 0;
    end
  endtask

  task automatic track_axi_reset();
    if (axi_rst_n === 1'b0 && !axi_in_reset) begin
      axi_in_reset = 1;
      axi_fall_edge = axi_edge;
      axi_resets++;
      for (int r = 0; r < 5; r++) begin
        reg_previous[r] = 0;
        reg_value[r] = 0;
        reg_edge[r] = -1;
      end
      rdata_known = 1;
    end else if (axi_rst_n === 1'b1 && axi_in_reset) begin
      axi_in_reset = 0;
      axi_rise_edge = axi_edge;
    end
    axi_window = (axi_in_reset && axi_edge >= axi_fall_edge + RESET_REACH) ||
                 (!axi_in_reset && axi_edge <= axi_rise_edge + RESET_LEAVE);

    // responses to requests taken before the reset reached the port may
    // still come until then
    if (axi_in_reset && axi_edge == axi_fall_edge + RESET_REACH) begin
      writes_open = 0;
      reads_open = 0;
      b_held = 0;
      r_held = 0;
    end
  endtask

  // control outputs are never unknown once reset has acted
  task automatic check_unknowns(bit axi_rising);
    for (int i = 0; i < LINKS; i++)
      if ($isunknown(ing_ready[i]))
        fail($sformatf("ing%0d_ready is unknown", i));
    for (int l = 0; l < LANES; l++) begin
      if ($isunknown(cpy_valid[l]))
        fail($sformatf("cpy%0d_valid is unknown", l));
      else if (cpy_valid[l] && $isunknown(cpy_data[l]))
        fail($sformatf("cpy%0d_data is unknown with valid high", l));
    end
    if (axi_rising) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("an AXI ready or valid output is unknown");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        fail("s_axi_bresp is unknown with bvalid high");
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))
        fail("s_axi_rdata or s_axi_rresp is unknown with rvalid high");
    end
  endtask

  // Throughput at the ports, from the state before this edge's events, as
  // the specification defines work queued and room.
  task automatic measure(longint edge_now);
    bit room = 1;
    bit offered = 0;
    bit taken = 0;
    bit held = op_in_progress;
    if (op_in_progress)
      table_edge = edge_now;

    // A crowded lane holds the head only for the other lanes' copies: a lane
    // alone still has a full work queue to send while it waits.
    for (int l = 0; l < LANES; l++)
      if (board.lane_backlog(l, edge_now) >= ROOM_BACKLOG) begin
        crowded_edge[l] = edge_now;
        room = 0;
        for (int other = 0; other < LANES; other++)
          if (other != l && board.owed(other) > 0)
            held = 1;
      end
    board.set_due_edges(edge_now, held);
    if (!measuring)
      return;

    // copy rate
    for (int l = 0; l < LANES; l++) begin
      bit credit = !credit_unknown[l] && credit_before(l, edge_now) > 0;
      bit queued = credit && board.lane_queued(l, edge_now, quiet_from(l));
      bit sent = cpy_valid[l] === 1'b1;
      if (queued) begin
        queued_cycles[l]++;
        if (sent)
          copy_cycles[l]++;
      end else if (sent)
        copy_unqueued[l]++;
      if (idle_watch[l])
        watch_idle(l, edge_now, queued, sent);
    end

    // intake rate
    if (edge_now - multi_slot_edge <= 32 || op_in_progress)
      room = 0;
    for (int i = 0; i < LINKS; i++) begin
      offered |= ing_valid[i] === 1'b1;
      taken |= ing_valid[i] === 1'b1 && ing_ready[i] === 1'b1;
    end
    if (room && offered) begin
      intake_offered++;
      if (taken)
        intake_taken++;
    end
  endtask

  // last transfer edge after which the due edge may not count in the lane
  function automatic longint quiet_from(int lane);
    longint from = table_edge;
    for (int l = 0; l < LANES; l++)
      if (l != lane && crowded_edge[l] > from)
        from = crowded_edge[l];
    return from + QUIET_EDGES;
  endfunction

  // Trace the copy port: a letter for each copy, the next letter for the next
  // descriptor, '!' for an idle edge with work queued and '-' for one without.
  function automatic void watch_idle(int lane, longint edge_now, bit queued, bit sent);
    string mark = queued ? "!" : "-";
    mre_descriptor next;
    if (sent) begin
      if (cpy_data[lane][39:10] != trace_handle[lane]) begin
        trace_handle[lane] = cpy_data[lane][39:10];
        trace_letter[lane] = (trace_letter[lane] + 1) % 26;
      end
      mark = $sformatf("%c", 8'd97 + 8'(trace_letter[lane]));
    end
    if (copy_trace[lane].len() < 4000)
      copy_trace[lane] = {copy_trace[lane], mark};
    if (!queued || sent)
      return;

    idle_count[lane]++;
    if (board.current[lane] == null)
      idle_between[lane]++;
    if (idle_count[lane] == 1) begin
      idle_first[lane] = edge_now;
      trace_first[lane] = copy_trace[lane].len() - 1;
    end
    if (idle_count[lane] > 3)
      return;
    next = board.lane_next(lane);
    fail($sformatf("lane %0d: copy port idle with work queued and %0d credits, %s, %s; next owed %s, transferred on edge %0d, due on edge %0d",
                   lane, credit_before(lane, edge_now), alone_part,
                   board.current[lane] == null ? "between descriptors" : "inside a descriptor",
                   next == null ? "none" : next.describe(), next == null ? -1 : next.transfer_edge,
                   next == null ? -1 : next.due));
  endfunction

  // report the idle edges of the watched lanes
  task automatic report_idle(string name);
    for (int l = 0; l < LANES; l++) begin
      int from;
      if (!idle_watched[l])
        continue;
      progress($sformatf("%s: lane %0d idled on %0d edges with work queued, %0d of them between descriptors",
                         name, l, idle_count[l], idle_between[l]));
      if (idle_count[l] == 0)
        continue;
      from = trace_first[l] > 40 ? trace_first[l] - 40 : 0;
      progress($sformatf("%s: lane %0d port from edge %0d: %s", name, l, idle_first[l] - (trace_first[l] - from),
                         copy_trace[l].substr(from, from + 99 < copy_trace[l].len() ? from + 99 : copy_trace[l].len() - 1)));
      if (idle_count[l] > 3)
        fail($sformatf("%s: lane %0d idled on %0d edges with work queued, the first on edge %0d",
                       name, l, idle_count[l], idle_first[l]));
    end
  endtask

  task automatic sample_ingress(longint edge_now);
    for (int i = 0; i < LINKS; i++) begin
      if (!checking)
        continue;
      if (ing_ready[i] === 1'b1 && core_window)
        fail($sformatf("ing%0d_ready is high while the core is in reset", i));
      else if (ing_ready[i] === 1'b1 && !ready_allowed && edge_now >= ready_forbid_edge)
        fail($sformatf("ing%0d_ready is high while CTRL.ENABLE is 0", i));
      if (ing_valid[i] === 1'b1 && ing_ready[i] === 1'b1) begin
        mre_descriptor d = offer[i];
        if (d == null || offer_taken[i]) begin
          fail($sformatf("bench: transfer on link %0d with nothing offered", i));
          continue;
        end
        offer_taken[i] = 1;
        last_activity = edge_now;
        last_transfer_edge = edge_now;
        accept_descriptor(d, edge_now);
      end
    end
  endtask

  // record a transferred descriptor with the table entries it will read
  function automatic void accept_descriptor(mre_descriptor d, longint edge_now);
    table_op_t none = '0;
    board.add(d, edge_now);
    d.snap[0] = new(tables, d.word, none);
    d.alive[0] = 1;
    d.alternatives = 1;
    if (op_in_progress && tables.op_touches_group(op_pending, d.group())) begin
      if (!track_meetings)
        fail($sformatf("bench: %s reads an entry that a table write is changing", d.describe()));
      d.snap[1] = new(tables, d.word, op_pending);
      d.alive[1] = 1;
      d.alternatives = 2;
    end
    if (!tables.group_known(d.group()))
      fail($sformatf("bench: %s reads a table entry that was never written", d.describe()));
    if (d.slots() > 1)
      multi_slot_edge = edge_now;
    if (core_in_reset)
      d.cut = 1;
    counter_low[COUNTER_DESC_IN + d.link]++;
    counter_high[COUNTER_DESC_IN + d.link]++;
  endfunction

  task automatic sample_copies(longint edge_now);
    for (int l = 0; l < LANES; l++) begin
      if (!checking || cpy_valid[l] !== 1'b1)
        continue;
      last_activity = edge_now;
      if (core_window)
        fail($sformatf("cpy%0d_valid is high while the core is in reset", l));
      if (!credit_unknown[l] && credit_before(l, edge_now) < 1)
        fail($sformatf("lane %0d sent a copy with its copy credit counter at zero (loaded %0d, %0d credits returned, %0d copies before)",
                       l, egress_capacity[l], credit_ring[l][(edge_now - CREDIT_DELAY) % 8], copies_total[l]));
      copies_total[l]++;
      egress_held[l]++;
      if (!credit_unknown[l] && egress_held[l] > egress_capacity[l])
        fail($sformatf("lane %0d overflowed its egress buffer of %0d copies", l, egress_capacity[l]));
      counter_low[COUNTER_COPY_OUT + l]++;
      counter_high[COUNTER_COPY_OUT + l]++;
      board.copy(l, cpy_data[l], edge_now);
      note_latency(l, cpy_data[l], edge_now);
    end
  endtask

  // grant order, from the link field of each new descriptor in one lane
  task automatic sample_order(longint edge_now);
    bit [29:0] handle;
    int link;
    int expected;
    if (!order_on || !checking || cpy_valid[order_lane] !== 1'b1)
      return;
    handle = cpy_data[order_lane][39:10];
    if (order_seen > 0 && handle == order_handle)
      return;
    link = int'(cpy_data[order_lane][1:0]);
    if (order_seen == 0 && order_first >= 0 && link != order_first) begin
      fail($sformatf("lane %0d: first descriptor granted came from link %0d, expected link %0d",
                     order_lane, link, order_first));
      order_on = 0;
    end
    if (order_seen > 0) begin
      expected = (order_link + 1) % LINKS;
      while (!order_links[expected])
        expected = (expected + 1) % LINKS;
      if (link != expected) begin
        fail($sformatf("lane %0d: descriptor from link %0d followed one from link %0d, expected link %0d (grant order)",
                       order_lane, link, order_link, expected));
        order_on = 0;
      end
    end
    order_handle = handle;
    order_link = link;
    order_seen++;
  endtask

  task automatic sample_credits(longint edge_now);
    for (int l = 0; l < LANES; l++) begin
      if (cpy_credit[l] === 1'b1) begin
        credits_total[l]++;
        egress_held[l]--;
        if (egress_held[l] < 0)
          fail($sformatf("bench: lane %0d returned a credit for an empty egress buffer", l));
      end
      credit_ring[l][edge_now % 8] = credits_total[l];
    end
  endtask

  // Latency counts edges from the one that samples the ingress transfer to
  // the one that samples cpyN_valid high, as the egress pipe registers it.
  function automatic void note_latency(int lane, bit [39:0] data, longint edge_now);
    mre_descriptor d;
    int latency;
    int k;
    int expected;
    if (!board.by_handle.exists(int'(data[39:10])))
      return;
    d = board.by_handle[int'(data[39:10])];
    if (!d.timed || d.first_copy[lane] != edge_now || d.seen[lane].size() != 1)
      return;
    latency = int'(edge_now - d.transfer_edge);
    k = d.slots();
    expected = LATENCY_BASE + (k > 1 ? k - 1 : 0);
    latency_count++;
    if (latency > latency_worst)
      latency_worst = latency;
    if (latency_exact && latency != expected)
      fail($sformatf("lane %0d: first copy of %s (k = %0d) came %0d edges after the transfer, specified %0d",
                     lane, d.describe(), k, latency, expected));
  endfunction

  // Each resolved LAG slot j uses the port-up value sampled at edge A + 2 + j,
  // so the last slot's value is known at edge A + 5.
  task automatic make_predictions(longint edge_now);
    mre_descriptor due [$];
    foreach (board.in_flight[i])
      if (!board.in_flight[i].predicted && edge_now >= board.in_flight[i].transfer_edge + 5)
        due.push_back(board.in_flight[i]);
    foreach (due[i])
      predict_descriptor(due[i]);
  endtask

  function automatic void predict_descriptor(mre_descriptor d);
    bit [PORTS-1:0] values [SLOTS];
    for (int j = 0; j < SLOTS; j++)
      values[j] = port_up_history[(d.transfer_edge + 2 + j) % 16];
    for (int a = 0; a < d.alternatives; a++)
      predict(d, a, values);
    if (!d.cut)
      count_descriptor(d);
    board.predicted(d);
  endfunction

  function automatic void count_descriptor(mre_descriptor d);
    int low_nm = d.no_member[0];
    int high_nm = d.no_member[0];
    int low_inv = d.invalid[0];
    int high_inv = d.invalid[0];
    if (d.alternatives > 1) begin
      low_nm = d.no_member[1] < low_nm ? d.no_member[1] : low_nm;
      high_nm = d.no_member[1] > high_nm ? d.no_member[1] : high_nm;
      low_inv = int'(d.invalid[1]) < low_inv ? int'(d.invalid[1]) : low_inv;
      high_inv = int'(d.invalid[1]) > high_inv ? int'(d.invalid[1]) : high_inv;
    end
    counter_low[COUNTER_NO_MEMBER] += low_nm;
    counter_high[COUNTER_NO_MEMBER] += high_nm;
    counter_low[COUNTER_GROUP_INVALID] += low_inv;
    counter_high[COUNTER_GROUP_INVALID] += high_inv;
  endfunction

  // AXI4-Lite rules, checked on each edge of axi_clk
  task automatic check_axi();
    bit ready_any = s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1;
    if (s_axi_awready !== s_axi_wready)
      fail("s_axi_awready and s_axi_wready differ");
    if (s_axi_awready === 1'b1 && !(s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1))
      fail("s_axi_awready is high before both the write address and data arrived");
    if (ready_any && axi_window)
      fail("an AXI ready output is high while the AXI port is in reset");
    if (ready_any && core_window)
      fail("an AXI ready output is high while the core is in reset");
    if (axi_window && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
      fail("an AXI response is valid while the AXI port is in reset");

    // write channel
    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
      writes_open++;
      write_accepts++;
    end
    if (b_held && !axi_in_reset && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held_resp))
      fail("the write response changed before it was taken");
    if (s_axi_bvalid === 1'b1 && writes_open == 0)
      fail("a write response came with no write outstanding");
    if (s_axi_bvalid === 1'b1 && s_axi_bresp !== 2'(RESP_OKAY) && s_axi_bresp !== 2'(RESP_SLVERR))
      fail($sformatf("write response %0d is neither OKAY nor SLVERR", s_axi_bresp));
    b_held = s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
    b_held_resp = s_axi_bresp;
    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1 && writes_open > 0)
      writes_open--;

    // read channel
    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
      reads_open++;
      read_accepts++;
    end
    if (r_held && !axi_in_reset && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== r_held_data || s_axi_rresp !== r_held_resp))
      fail("the read response changed before it was taken");
    if (s_axi_rvalid === 1'b1 && reads_open == 0)
      fail("a read response came with no read outstanding");
    if (s_axi_rvalid === 1'b1 && s_axi_rresp !== 2'(RESP_OKAY) && s_axi_rresp !== 2'(RESP_SLVERR))
      fail($sformatf("read response %0d is neither OKAY nor SLVERR", s_axi_rresp));
    r_held = s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
    r_held_data = s_axi_rdata;
    r_held_resp = s_axi_rresp;
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1 && reads_open > 0)
      reads_open--;
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------

  int response_delay_percent = 0;
  bit read_response_hold = 0;
  bit enable_on_accept = 0;
  bit write_channel_busy = 0;
  bit read_channel_busy = 0;

  initial begin
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  end

  // AXI requests from the sequences, carried out by the agents below
  bit [15:0] write_address;
  bit [31:0] write_data;
  bit [3:0] write_strobe;
  int write_data_delay;
  bit write_pending = 0;
  int write_done = 0;
  int write_response;
  longint write_accept_edge;
  longint write_response_edge;
  bit [15:0] read_address;
  bit read_pending = 0;
  int read_done = 0;
  bit [31:0] read_data;
  int read_response;
  longint read_accept_edge;
  longint read_response_edge;
  mre_random axi_rng;

  // A request started inside an AXI reset waits and goes out as the reset
  // ends, and the master drives its valid outputs low while it is in reset.
  task automatic axi_write_cycle();
    int resets;
    bit address_done = 0;
    bit data_done = 0;
    int cycles = 0;
    write_response = -1;
    write_accept_edge = -1;
    write_response_edge = -1;
    if (axi_rst_n !== 1'b1)
      @(posedge axi_rst_n);
    resets = axi_resets;
    s_axi_awaddr = write_address;
    s_axi_awvalid = write_data_delay >= 0;
    s_axi_wdata = write_data;
    s_axi_wstrb = write_strobe;
    s_axi_wvalid = write_data_delay <= 0;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (axi_resets != resets || axi_rst_n !== 1'b1) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1)
        address_done = 1;
      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
        data_done = 1;
      if (address_done && data_done) begin
        write_accept_edge = axi_edge;
        if (enable_on_accept)
          ready_allowed = 1;
      end
      cycles++;
      #(skew_ps * 1ps);
      // a positive delay holds the data back, a negative one the address
      if (address_done)
        s_axi_awvalid = 1'b0;
      else if (cycles >= -write_data_delay)
        s_axi_awvalid = 1'b1;
      if (data_done)
        s_axi_wvalid = 1'b0;
      else if (cycles >= write_data_delay)
        s_axi_wvalid = 1'b1;
    end
    s_axi_bready = !axi_rng.chance(response_delay_percent);
    forever begin
      @(posedge axi_clk);
      if (axi_resets != resets || axi_rst_n !== 1'b1) begin
        s_axi_bready = 1'b0;
        return;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
        write_response = int'(s_axi_bresp);
        write_response_edge = axi_edge;
        #(skew_ps * 1ps);
        s_axi_bready = 1'b0;
        return;
      end
      #(skew_ps * 1ps);
      s_axi_bready = !axi_rng.chance(response_delay_percent);
    end
  endtask

  task automatic axi_read_cycle();
    int resets;
    read_data = '0;
    read_response = -1;
    read_accept_edge = -1;
    read_response_edge = -1;
    if (axi_rst_n !== 1'b1)
      @(posedge axi_rst_n);
    resets = axi_resets;
    s_axi_araddr = read_address;
    s_axi_arvalid = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (axi_resets != resets || axi_rst_n !== 1'b1) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
        read_accept_edge = axi_edge;
        #(skew_ps * 1ps);
        s_axi_arvalid = 1'b0;
        break;
      end
    end
    s_axi_rready = !axi_rng.chance(response_delay_percent) && !read_response_hold;
    forever begin
      @(posedge axi_clk);
      if (axi_resets != resets || axi_rst_n !== 1'b1) begin
        s_axi_rready = 1'b0;
        return;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
        read_data = s_axi_rdata;
        read_response = int'(s_axi_rresp);
        read_response_edge = axi_edge;
        #(skew_ps * 1ps);
        s_axi_rready = 1'b0;
        return;
      end
      #(skew_ps * 1ps);
      s_axi_rready = !axi_rng.chance(response_delay_percent) && !read_response_hold;
    end
  endtask

  // Only these processes drive the design's inputs. The sequences leave a
  // request, which can come on an edge, and wait for its count to move. The
  // request goes out a quarter period later.
  initial begin
    forever begin
      wait (write_pending);
      #(skew_ps * 1ps);
      axi_write_cycle();
      write_pending = 0;
      write_done++;
    end
  end

  initial begin
    forever begin
      wait (read_pending);
      #(skew_ps * 1ps);
      axi_read_cycle();
      read_pending = 0;
      read_done++;
    end
  end

  // reset requests, each a level and a phase (the edge parity of axi_clk and
  // the offset inside the core cycle)
  bit core_reset_pending = 0;
  bit core_reset_level;
  int core_reset_phase;
  int core_reset_done = 0;
  bit axi_reset_pending = 0;
  bit axi_reset_level;
  int axi_reset_phase;
  int axi_reset_done = 0;

  task automatic reset_phase(int phase);
    int offsets [3];
    offsets = '{period_ps / 8, period_ps / 2, period_ps - period_ps / 8};
    if (axi_clk != ((phase / 3) % 2 == 0))
      @(posedge core_clk);
    #(offsets[phase % 3] * 1ps);
  endtask

  initial begin
    forever begin
      @(posedge core_clk);
      if (core_reset_pending) begin
        reset_phase(core_reset_phase);
        core_rst_n = core_reset_level;
        core_reset_pending = 0;
        core_reset_done++;
      end
    end
  end

  initial begin
    forever begin
      @(posedge core_clk);
      if (axi_reset_pending) begin
        reset_phase(axi_reset_phase);
        axi_rst_n = axi_reset_level;
        if (!axi_reset_level) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_arvalid = 1'b0;
          s_axi_bready = 1'b0;
          s_axi_rready = 1'b0;
        end
        axi_reset_pending = 0;
        axi_reset_done++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register model
  // ---------------------------------------------------------------------------

  function automatic int axi_register(bit [15:0] address);
    case (address & 16'hFFFC)
      ADDR_TBL_ADDR: return REG_TBL_ADDR;
      ADDR_TBL_WDATA0: return REG_WDATA0;
      ADDR_TBL_WDATA1: return REG_WDATA1;
      default: return -1;
    endcase
  endfunction

  function automatic bit [31:0] strobe_mask(bit [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic void set_register(int index, bit [31:0] value, longint edge_now);
    reg_previous[index] = reg_value[index];
    reg_value[index] = value;
    reg_edge[index] = edge_now;
  endfunction

  // a read accepted on the edge that accepts a write returns the old value
  function automatic bit [31:0] register_at(int index, longint accept_edge);
    return accept_edge <= reg_edge[index] ? reg_previous[index] : reg_value[index];
  endfunction

  function automatic table_op_t op_from_registers(bit read);
    table_op_t op;
    bit [31:0] address = reg_value[REG_TBL_ADDR];
    op.valid = 1;
    op.read = read;
    op.index = address[9:0];
    op.table_id = address[18:16];
    op.lane = address[25:24];
    op.data = {reg_value[REG_WDATA1], reg_value[REG_WDATA0]};
    return op;
  endfunction

  // a table write that starts may be seen or not by descriptors in flight
  function automatic void table_op_begin(table_op_t op);
    op_pending = op;
    op_in_progress = 1;
    if (op.read)
      return;
    foreach (board.in_flight[i]) begin
      mre_descriptor d = board.in_flight[i];
      if (!tables.op_touches_group(op, d.group()))
        continue;
      if (!track_meetings) begin
        fail($sformatf("bench: table write to an entry that %s in flight reads", d.describe()));
        continue;
      end
      if (d.alternatives > 1) begin
        fail($sformatf("bench: %s meets a second table write", d.describe()));
        continue;
      end
      d.snap[1] = new(tables, d.word, op);
      d.alive[1] = 1;
      d.alternatives = 2;
      if (d.predicted) begin
        bit [PORTS-1:0] values [SLOTS];
        for (int j = 0; j < SLOTS; j++)
          values[j] = port_up_history[(d.transfer_edge + 2 + j) % 16];
        predict(d, 1, values);
        board.alternative_added(d, 1);
      end
    end
    for (int i = 0; i < LINKS; i++)
      if (offer[i] != null && tables.op_touches_group(op, offer[i].group()) && !track_meetings)
        fail($sformatf("bench: table write to an entry that the offered %s reads", offer[i].describe()));
  endfunction

  function automatic void table_op_end(int response);
    if (!op_pending.read) begin
      if (response == RESP_OKAY) begin
        if (op_pending.table_id == 5)
          credit_account(int'(op_pending.lane), int'(op_pending.data[5:0]));
        else
          tables.write(op_pending);
      end else if (op_pending.table_id == 5)
        credit_unknown[op_pending.lane] = 1;
      else
        tables.forget(op_pending);
    end
    op_in_progress = 0;
    op_pending = '0;
  endfunction

  function automatic bit counters_settled();
    return board.idle() && !offers_pending() && core_edge - last_activity >= SETTLE_EDGES;
  endfunction

  // ---------------------------------------------------------------------------
  // Register access with checks
  // ---------------------------------------------------------------------------

  int expect_slverr = 0;

  // AXI edges of the last table operation
  longint table_accept_edge = -1;
  longint table_response_edge = -1;

  // A table operation whose response an AXI reset dropped completes in the
  // core, so the model applies it once the port takes requests again.
  table_op_t op_abandoned = '0;

  function automatic void table_op_abandon();
    op_abandoned = op_pending;
    op_in_progress = 0;
    op_pending = '0;
  endfunction

  function automatic void settle_abandoned();
    if (op_abandoned.valid && !op_abandoned.read) begin
      if (op_abandoned.table_id == 5)
        credit_unknown[op_abandoned.lane] = 1;
      else
        tables.write(op_abandoned);
    end
    op_abandoned = '0;
  endfunction

  // expected value range of a register read
  function automatic void read_expectation(bit [15:0] address, longint accept_edge, bit idle,
                                           longint low_events [COUNTERS], output bit [31:0] low,
                                           output bit [31:0] high, output bit known);
    bit [15:0] word = address & 16'hFFFC;
    known = 1;
    low = 0;
    high = 0;
    if (word >= ADDR_COUNTER && word < ADDR_COUNTER + 4 * COUNTERS) begin
      int i = int'(word - ADDR_COUNTER) / 4;
      longint lowest = low_events[i] - cleared_high[i];
      longint highest = counter_high[i] - cleared_low[i];
      if (i >= COUNTER_COPY_OUT && i < COUNTER_COPY_OUT + LANES)
        highest += 1;
      if (idle || (counters_frozen && i < COUNTER_NO_MEMBER)) begin
        lowest = counter_low[i] - cleared_high[i];
        highest = counter_high[i] - cleared_low[i];
      end else if (i >= COUNTER_NO_MEMBER)
        lowest = 0;
      if (lowest < 0)
        lowest = 0;
      low = 32'(lowest);
      high = 32'(highest);
      return;
    end
    case (word)
      ADDR_ID: low = ID_VALUE;
      ADDR_CTRL: begin
        low = {31'b0, ctrl_enable};
        high = low;
        if (ctrl_uncertain) begin
          low = 0;
          high = 1;
        end
        return;
      end
      ADDR_STATUS: begin
        low = 0;
        high = op_in_progress ? 1 : 0;
        return;
      end
      ADDR_TBL_ADDR: low = register_at(REG_TBL_ADDR, accept_edge);
      ADDR_TBL_WDATA0: low = register_at(REG_WDATA0, accept_edge);
      ADDR_TBL_WDATA1: low = register_at(REG_WDATA1, accept_edge);
      ADDR_TBL_RDATA0: begin
        low = reg_value[REG_RDATA0];
        known = rdata_known;
      end
      ADDR_TBL_RDATA1: begin
        low = reg_value[REG_RDATA1];
        known = rdata_known;
      end
      default: low = 0;
    endcase
    high = low;
  endfunction

  // ---------------------------------------------------------------------------
  // Table access
  // ---------------------------------------------------------------------------

  function automatic bit [31:0] tbl_address(int table_id, int lane, int index);
    return {6'b0, 2'(lane), 5'b0, 3'(table_id), 6'b0, 10'(index)};
  endfunction

  // expected data of a table read as the core will answer it
  function automatic bit table_expectation(table_op_t op, output bit [63:0] data);
    if (op.table_id == 5) begin
      data = 64'(credit_counter(int'(op.lane)));
      return !credit_unknown[op.lane] && egress_held[op.lane] == 0;
    end
    return tables.read(int'(op.table_id), int'(op.lane), int'(op.index), data);
  endfunction

  // ---------------------------------------------------------------------------
  // Table plans
  // ---------------------------------------------------------------------------

  mre_tables intent;

  function automatic void plan_group(int group, bit [33:0] list, bit [63:0] bitmap [LANES]);
    table_op_t op = '0;
    op.valid = 1;
    op.table_id = 0;
    op.index = 10'(group);
    op.data = 64'(list);
    intent.write(op);
    for (int l = 0; l < LANES; l++) begin
      op.table_id = 1;
      op.lane = 2'(l);
      op.data = bitmap[l];
      intent.write(op);
    end
  endfunction

  function automatic void plan_lag(int lag, int count, bit [7:0] members [MEMBERS]);
    table_op_t op = '0;
    bit [63:0] low = '0;
    bit [63:0] high = '0;
    for (int j = 0; j < 8; j++) begin
      low[8 * j +: 8] = members[j];
      high[8 * j +: 8] = members[8 + j];
    end
    op.valid = 1;
    op.index = 10'(lag);
    op.table_id = 2;
    op.data = low;
    intent.write(op);
    op.table_id = 3;
    op.data = high;
    intent.write(op);
    op.table_id = 4;
    op.data = 64'(count);
    intent.write(op);
  endfunction

  function automatic void plan_count(int lag, int count);
    table_op_t op = '0;
    op.valid = 1;
    op.index = 10'(lag);
    op.table_id = 4;
    op.data = 64'(count);
    intent.write(op);
  endfunction

  // members drawn from the lanes in the mask, all distinct
  function automatic void draw_members(int lane_mask, ref bit [7:0] members [MEMBERS]);
    bit used [PORTS];
    int lanes [$];
    for (int l = 0; l < LANES; l++)
      if (lane_mask[l])
        lanes.push_back(l);
    foreach (used[p])
      used[p] = 0;
    for (int j = 0; j < MEMBERS; j++) begin
      int port;
      do begin
        port = lanes[rng.below(lanes.size())] * 64;
        port += rng.below(64);
      end while (used[port]);
      used[port] = 1;
      members[j] = 8'(port);
    end
  endfunction

  function automatic bit [7:0] slot_entry(int lag);
    return {1'b1, 7'(lag)};
  endfunction

  function automatic bit [33:0] make_list(bit valid, bit hairpin, int lags [$], bit shuffle = 0);
    bit [33:0] list = '0;
    int positions [$];
    for (int s = 0; s < SLOTS; s++)
      positions.push_back(s);
    for (int i = SLOTS - 1; shuffle && i > 0; i--) begin
      int j = rng.below(i + 1);
      int held = positions[i];
      positions[i] = positions[j];
      positions[j] = held;
    end
    foreach (lags[i])
      list[8 * positions[i] +: 8] = slot_entry(lags[i]);
    list[LIST_VALID] = valid;
    list[LIST_HAIRPIN] = hairpin;
    return list;
  endfunction

  // bitmap with a number of ports in each lane, avoiding the given ports
  function automatic void draw_bitmap(int per_lane [LANES], bit [PORTS-1:0] avoid, ref bit [63:0] bitmap [LANES]);
    for (int l = 0; l < LANES; l++) begin
      bitmap[l] = '0;
      for (int n = 0; n < per_lane[l]; n++) begin
        int p;
        int tries = 0;
        do begin
          p = rng.below(64);
          tries++;
        end while ((bitmap[l][p] || avoid[l * 64 + p]) && tries < 200);
        bitmap[l][p] = 1'b1;
      end
    end
  endfunction

  function automatic bit [PORTS-1:0] lag_ports(int lags [$]);
    bit [PORTS-1:0] ports = '0;
    foreach (lags[i])
      for (int j = 0; j < 8; j++) begin
        ports[intent.members_lo[0][lags[i]][8 * j +: 8]] = 1'b1;
        ports[intent.members_hi[0][lags[i]][8 * j +: 8]] = 1'b1;
      end
    return ports;
  endfunction

  // LAGs shared by the runs
  localparam int LAG_SPREAD = 0;
  localparam int LAG_SPREAD_COUNT = 16;
  localparam int LAG_LANE = 16;
  localparam int LAG_EMPTY = 24;
  localparam int LAG_DOWN = 25;

  function automatic void plan_common_lags();
    bit [7:0] members [MEMBERS];
    for (int i = 0; i < LAG_SPREAD_COUNT; i++) begin
      int count = rng.range(6, MEMBERS);
      if (i == 3)
        count = 20;
      if (i == 4)
        count = 31;
      if (i == 5)
        count = 1;
      draw_members(4'b1111, members);
      plan_lag(LAG_SPREAD + i, count, members);
    end
    for (int i = 0; i < 8; i++) begin
      draw_members(1 << (i % LANES), members);
      plan_lag(LAG_LANE + i, rng.range(4, MEMBERS), members);
    end
    draw_members(4'b1111, members);
    plan_lag(LAG_EMPTY, 0, members);
    draw_members(4'b0011, members);
    plan_lag(LAG_DOWN, MEMBERS, members);
    for (int i = 0; i < LAGS; i++)
      if (!intent.known_count[0][i])
        plan_count(i, rng.below(MEMBERS + 1));
  endfunction

  // every member of LAG_DOWN is down, and a share of the other ports
  function automatic void plan_port_up(int down_percent);
    port_up_base = '1;
    for (int p = 0; p < PORTS; p++)
      if (rng.chance(down_percent))
        port_up_base[p] = 1'b0;
    for (int j = 0; j < 8; j++) begin
      port_up_base[intent.members_lo[0][LAG_DOWN][8 * j +: 8]] = 1'b0;
      port_up_base[intent.members_hi[0][LAG_DOWN][8 * j +: 8]] = 1'b0;
    end
  endfunction

  // a group with random bitmap ports and the given LAGs
  function automatic void plan_random_group(int group, int lags [$], int max_per_lane, bit hairpin = 0);
    bit [63:0] bitmap [LANES];
    int per_lane [LANES];
    for (int l = 0; l < LANES; l++)
      per_lane[l] = rng.below(max_per_lane + 1);
    draw_bitmap(per_lane, lag_ports(lags), bitmap);
    plan_group(group, make_list(1, hairpin, lags, 1), bitmap);
  endfunction

  function automatic void plan_invalid_group(int group);
    bit [63:0] bitmap [LANES];
    int per_lane [LANES];
    int none [$];
    for (int l = 0; l < LANES; l++)
      per_lane[l] = 2;
    draw_bitmap(per_lane, '0, bitmap);
    plan_group(group, make_list(0, 0, none), bitmap);
  endfunction

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  function automatic void stop_traffic();
    traffic_on = 0;
    for (int i = 0; i < LINKS; i++)
      ingress_queue[i].delete();
  endfunction

  function automatic void start_measuring();
    measuring = 1;
    for (int l = 0; l < LANES; l++) begin
      queued_cycles[l] = 0;
      copy_cycles[l] = 0;
      copy_unqueued[l] = 0;
      idle_count[l] = 0;
      idle_between[l] = 0;
      idle_first[l] = -1;
      copy_trace[l] = "";
      trace_first[l] = 0;
      trace_letter[l] = 25;
      trace_handle[l] = '0;
    end
    intake_offered = 0;
    intake_taken = 0;
  endfunction

  // lowest copy rate over the lanes in the mask, in percent
  function automatic real copy_rate(int lane_mask);
    real lowest = 1000.0;
    for (int l = 0; l < LANES; l++) begin
      if (!lane_mask[l])
        continue;
      if (queued_cycles[l] < 100) begin
        fail($sformatf("lane %0d had only %0d cycles with work queued; no copy rate", l, queued_cycles[l]));
        return 0.0;
      end
      if (100.0 * copy_cycles[l] / queued_cycles[l] < lowest)
        lowest = 100.0 * copy_cycles[l] / queued_cycles[l];
    end
    return lowest;
  endfunction

  function automatic real intake_rate();
    if (intake_offered < 100) begin
      fail($sformatf("only %0d cycles with an offer and room in every lane; no intake rate", intake_offered));
      return 0.0;
    end
    return 100.0 * intake_taken / intake_offered;
  endfunction

  initial begin
    forever begin
      core_cycles(1000);
      if (core_edge > watchdog_edges) begin
        $display("BENCH FAIL: watchdog after %0d core cycles in test %s", core_edge, test_name);
        $error("watchdog");
        $finish;
      end
      if (error_count > 200) begin
        $display("BENCH FAIL: stopped after %0d mismatches", error_count);
        $error("too many mismatches");
        $finish;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // stimulus tasks
  // ---------------------------------------------------------------------------

  // indices with each address bit set once, and the ends
  function automatic void index_set(int limit, ref int indices [$]);
    indices = '{0, limit - 1};
    for (int b = 1; b < limit; b <<= 1)
      indices.push_back(b);
    indices.push_back(limit - 1 - 1);
    indices.push_back(rng.below(limit));
  endfunction

  function automatic bit [63:0] pattern(int n);
    case (n % 4)
      0: return 64'hAAAA_AAAA_AAAA_AAAA;
      1: return 64'h5555_5555_5555_5555;
      2: return '1;
      default: return rng.word64();
    endcase
  endfunction

  function automatic bit alternatives_equal(mre_descriptor d, int lane);
    if (d.expected[lane].size() != d.expected[LANES + lane].size())
      return 0;
    for (int i = 0; i < d.expected[lane].size(); i++)
      if (d.expected[lane][i] != d.expected[LANES + lane][i])
        return 0;
    return 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Random traffic, table updates and credit stalls
  // ---------------------------------------------------------------------------

  // Groups 100 to 123 and LAGs 32 to 47 are rewritten while traffic runs. A
  // descriptor is offered only when no write to its entries is in progress,
  // and an entry is written only when no offered or unfinished descriptor
  // reads it. Dynamic groups keep two bitmap ports, so every descriptor of
  // theirs has a copy and its end can be seen.
  localparam int DYNAMIC_GROUP = 100;
  localparam int DYNAMIC_GROUPS = 24;
  localparam int DYNAMIC_LAG = 32;
  localparam int DYNAMIC_LAGS = 16;

  table_op_t reserved_op = '0;

  function automatic bit group_blocked(int group);
    if (reserved_op.valid && tables.op_touches_group(reserved_op, group))
      return 1;
    if (!op_in_progress)
      return 0;
    return tables.op_touches_group(op_pending, group);
  endfunction

  function automatic mre_descriptor random_offer(int link);
    int group;
    int tries = 0;
    do begin
      if (rng.chance(20))
        group = static_groups[rng.below(static_groups.size())];
      else
        group = DYNAMIC_GROUP + rng.below(DYNAMIC_GROUPS);
      tries++;
    end while (group_blocked(group) && tries < 8);
    if (group_blocked(group))
      return null;
    return draw_descriptor(link, group);
  endfunction

  function automatic bit entry_in_use(table_op_t op);
    foreach (board.in_flight[i])
      if (tables.op_touches_group(op, board.in_flight[i].group()))
        return 1;
    for (int i = 0; i < LINKS; i++)
      if (offer[i] != null && tables.op_touches_group(op, offer[i].group()))
        return 1;
    return 0;
  endfunction

  function automatic table_op_t random_update();
    table_op_t op = '0;
    int choice = rng.below(10);
    op.valid = 1;
    if (choice < 2) begin
      int lags [$];
      int k = rng.below(5);
      op.table_id = 0;
      op.index = 10'(DYNAMIC_GROUP + rng.below(DYNAMIC_GROUPS));
      for (int s = 0; s < k; s++)
        lags.push_back(rng.chance(70) ? DYNAMIC_LAG + rng.below(DYNAMIC_LAGS) : LAG_SPREAD + rng.below(LAG_SPREAD_COUNT));
      op.data = 64'(make_list(1, rng.chance(20), lags, 1));
      // keep the bitmap ports away from the new LAGs' members
      if ((lag_ports_now(lags) & bitmap_ports(int'(op.index))) != '0) begin
        lags.delete();
        op.data = 64'(make_list(1, op.data[33], lags, 0));
      end
    end else if (choice < 6) begin
      bit [63:0] bitmap;
      op.table_id = 1;
      op.lane = 2'(rng.below(LANES));
      op.index = 10'(DYNAMIC_GROUP + rng.below(DYNAMIC_GROUPS));
      bitmap = '0;
      for (int n = rng.below(3); n > 0; n--)
        bitmap[rng.below(64)] = 1'b1;
      op.data = bitmap;
      if (!bitmap_still_safe(int'(op.index), int'(op.lane), bitmap))
        op.data = tables.bitmap[op.lane][op.index];
    end else begin
      int lag = DYNAMIC_LAG + rng.below(DYNAMIC_LAGS);
      op.index = 10'(lag);
      op.table_id = 3'(rng.range(2, 4));
      if (op.table_id == 4)
        op.data = 64'(rng.below(MEMBERS + 8));
      else
        op.data = lag_member_word(lag);
    end
    return op;
  endfunction

  // ports of a group's bitmap, all lanes
  function automatic bit [PORTS-1:0] bitmap_ports(int group);
    bit [PORTS-1:0] ports = '0;
    for (int l = 0; l < LANES; l++)
      ports[l * 64 +: 64] = tables.bitmap[l][group];
    return ports;
  endfunction

  // a dynamic group keeps two bitmap ports and none of its LAGs' members
  function automatic bit bitmap_still_safe(int group, int lane, bit [63:0] bitmap);
    bit [PORTS-1:0] ports = bitmap_ports(group);
    int lags [$];
    table_op_t none = '0;
    ports[lane * 64 +: 64] = bitmap;
    tables.group_lags(group, none, lags);
    return $countones(ports) >= 2 && (ports & lag_ports_now(lags)) == '0;
  endfunction

  function automatic bit [PORTS-1:0] lag_ports_now(int lags [$]);
    bit [PORTS-1:0] ports = '0;
    foreach (lags[i])
      for (int j = 0; j < 8; j++) begin
        ports[tables.members_lo[0][lags[i]][8 * j +: 8]] = 1'b1;
        ports[tables.members_hi[0][lags[i]][8 * j +: 8]] = 1'b1;
      end
    return ports;
  endfunction

  // new members for a dynamic LAG, kept out of the dynamic bitmaps
  function automatic bit [63:0] lag_member_word(int lag);
    bit [PORTS-1:0] avoid = '0;
    bit [63:0] word = '0;
    for (int g = DYNAMIC_GROUP; g < DYNAMIC_GROUP + DYNAMIC_GROUPS; g++)
      avoid |= bitmap_ports(g);
    for (int j = 0; j < 8; j++) begin
      int port;
      int tries = 0;
      do begin
        port = rng.below(PORTS);
        tries++;
      end while (avoid[port] && tries < 100);
      word[8 * j +: 8] = 8'(port);
    end
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------

  // One request at a time goes on each channel, whichever sequence asks. The
  // response is -1 when an AXI reset cut the request.
  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output int response, output longint accept_edge, output longint response_edge,
                           input int data_delay = 0);
    int done;
    while (write_channel_busy)
      core_cycles(1);
    write_channel_busy = 1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_data_delay = data_delay;
    done = write_done;
    write_pending = 1;
    wait (write_done != done);
    response = write_response;
    accept_edge = write_accept_edge;
    response_edge = write_response_edge;
    write_channel_busy = 0;
  endtask

  task automatic axi_read(input bit [15:0] address, output bit [31:0] data, output int response,
                          output longint accept_edge, output longint response_edge);
    int done;
    while (read_channel_busy)
      core_cycles(1);
    read_channel_busy = 1;
    read_address = address;
    done = read_done;
    read_pending = 1;
    wait (read_done != done);
    data = read_data;
    response = read_response;
    accept_edge = read_accept_edge;
    response_edge = read_response_edge;
    read_channel_busy = 0;
  endtask

  // Register accesses are carried out by one process per channel, so that
  // their checks are built once. A sequence leaves a request and waits.
  bit register_write_busy = 0;
  bit register_write_pending = 0;
  int register_write_done = 0;
  bit [15:0] register_write_address;
  bit [31:0] register_write_data;
  bit [3:0] register_write_strobe;
  int register_write_delay;
  bit register_read_busy = 0;
  bit register_read_pending = 0;
  int register_read_done = 0;
  bit register_read_table;
  bit [15:0] register_read_address;
  bit [63:0] register_read_data;
  int register_read_response;
  bit register_read_check;
  bit register_read_follow;

  task automatic reg_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, int data_delay = 0);
    int done;
    while (register_write_busy)
      core_cycles(1);
    register_write_busy = 1;
    register_write_address = address;
    register_write_data = data;
    register_write_strobe = strobe;
    register_write_delay = data_delay;
    done = register_write_done;
    register_write_pending = 1;
    wait (register_write_done != done);
    register_write_busy = 0;
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    int done;
    while (register_read_busy)
      core_cycles(1);
    register_read_busy = 1;
    register_read_table = 0;
    register_read_address = address;
    done = register_read_done;
    register_read_pending = 1;
    wait (register_read_done != done);
    data = register_read_data[31:0];
    register_read_busy = 0;
  endtask

  // read through TBL_READ, then check TBL_RDATA0 and TBL_RDATA1
  task automatic table_read_current(output bit [63:0] data, input int expected_response = RESP_OKAY,
                                    input bit check_data = 1, input bit follow = 1);
    int done;
    while (register_read_busy)
      core_cycles(1);
    register_read_busy = 1;
    register_read_table = 1;
    register_read_response = expected_response;
    register_read_check = check_data;
    register_read_follow = follow;
    done = register_read_done;
    register_read_pending = 1;
    wait (register_read_done != done);
    data = register_read_data;
    register_read_busy = 0;
  endtask

  initial begin
    forever begin
      wait (register_write_pending);
      reg_write_body(register_write_address, register_write_data, register_write_strobe, register_write_delay);
      register_write_pending = 0;
      register_write_done++;
    end
  end

  initial begin
    forever begin
      bit [31:0] word;
      wait (register_read_pending);
      if (register_read_table)
        table_read_body(register_read_data, register_read_response, register_read_check, register_read_follow);
      else begin
        reg_read_body(register_read_address, word);
        register_read_data = 64'(word);
      end
      register_read_pending = 0;
      register_read_done++;
    end
  end

  task automatic reg_write_body(bit [15:0] address, bit [31:0] data, bit [3:0] strobe, int data_delay);
    int response;
    longint accept_edge;
    longint response_edge;
    bit [15:0] word = address & 16'hFFFC;
    int index = axi_register(address);
    bit table_write = word == ADDR_TBL_WRITE;
    bit ctrl_write = word == ADDR_CTRL && strobe[0];
    longint clear_start [COUNTERS];
    if (table_write) begin
      while (op_in_progress)
        core_cycles(1);
      table_op_begin(op_from_registers(0));
    end
    for (int i = 0; i < COUNTERS; i++)
      clear_start[i] = counter_low[i];
    if (ctrl_write) begin
      ctrl_uncertain = 1;
      enable_on_accept = data[0];
    end
    axi_write(address, data, strobe, response, accept_edge, response_edge, data_delay);
    if (table_write) begin
      table_accept_edge = accept_edge;
      table_response_edge = response_edge;
    end
    if (response < 0) begin
      if (table_write)
        table_op_abandon();
      if (ctrl_write) begin
        ctrl_uncertain = 0;
        enable_on_accept = 0;
      end
      return;
    end

    // write effects
    if (index >= 0) begin
      bit [31:0] mask = strobe_mask(strobe);
      bit [31:0] value = (reg_value[index] & ~mask) | (data & mask);
      if (index == REG_TBL_ADDR)
        value &= TBL_ADDR_MASK;
      set_register(index, value, accept_edge);
    end
    if (table_write)
      table_op_end(response);
    if (ctrl_write) begin
      ctrl_enable = data[0];
      ctrl_uncertain = 0;
      enable_on_accept = 0;
      if (!data[0]) begin
        ready_allowed = 0;
        ready_forbid_edge = core_edge + 2;
      end
    end
    if (word == ADDR_COUNTER_CLEAR)
      for (int i = 0; i < COUNTERS; i++)
        if (data[i]) begin
          cleared_low[i] = clear_start[i];
          cleared_high[i] = counter_high[i];
        end

    // response
    if (expect_slverr > 0 && response == RESP_SLVERR)
      expect_slverr--;
    else if (response != RESP_OKAY)
      fail($sformatf("write of %h to %h answered %0d", data, address, response));
  endtask

  task automatic reg_read_body(input bit [15:0] address, output bit [31:0] data);
    int response;
    longint accept_edge;
    longint response_edge;
    bit [31:0] low;
    bit [31:0] high;
    bit known;
    bit idle = counters_settled();
    longint low_events [COUNTERS];
    if ((address & 16'hFFFC) == ADDR_TBL_READ) begin
      fail("bench: use table_read for TBL_READ");
      return;
    end
    for (int i = 0; i < COUNTERS; i++)
      low_events[i] = counter_low[i];
    axi_read(address, data, response, accept_edge, response_edge);
    if (response < 0)
      return;
    if (response != RESP_OKAY) begin
      fail($sformatf("read of %h answered %0d", address, response));
      return;
    end
    read_expectation(address, accept_edge, idle && counters_settled(), low_events, low, high, known);
    if (known && (data < low || data > high)) begin
      if (low == high)
        fail($sformatf("read of %h returned %h, expected %h", address, data, low));
      else
        fail($sformatf("read of %h returned %h, expected %h to %h", address, data, low, high));
    end
  endtask

  task automatic reg_check(bit [15:0] address);
    bit [31:0] data;
    reg_read(address, data);
  endtask

  task automatic set_table_address(int table_id, int lane, int index);
    bit [31:0] address = tbl_address(table_id, lane, index);
    if (reg_value[REG_TBL_ADDR] != address)
      reg_write(ADDR_TBL_ADDR, address);
  endtask

  task automatic table_write(int table_id, int lane, int index, bit [63:0] data);
    set_table_address(table_id, lane, index);
    if (reg_value[REG_WDATA0] != data[31:0])
      reg_write(ADDR_TBL_WDATA0, data[31:0]);
    if (reg_value[REG_WDATA1] != data[63:32])
      reg_write(ADDR_TBL_WDATA1, data[63:32]);
    reg_write(ADDR_TBL_WRITE, rng.next());
  endtask

  // the table read as the read agent carries it out, with TBL_RDATA0 and
  // TBL_RDATA1 read after it when it is followed
  task automatic table_read_body(output bit [63:0] data, input int expected_response, input bit check_data,
                                 input bit follow);
    int response;
    longint accept_edge;
    longint response_edge;
    bit [31:0] low_word;
    bit [31:0] word;
    bit [63:0] expected;
    bit known;
    table_op_t op = op_from_registers(1);
    data = '0;
    while (op_in_progress)
      core_cycles(1);
    table_op_begin(op);
    known = table_expectation(op, expected) && check_data;
    axi_read(ADDR_TBL_READ, low_word, response, accept_edge, response_edge);
    table_accept_edge = accept_edge;
    table_response_edge = response_edge;
    if (response < 0) begin
      table_op_abandon();
      return;
    end
    table_op_end(response);
    if (response != expected_response) begin
      fail($sformatf("table read of table %0d lane %0d index %0d answered %0d, expected %0d",
                     op.table_id, op.lane, op.index, response, expected_response));
      rdata_known = 0;
      return;
    end
    if (response != RESP_OKAY) begin
      rdata_known = 0;
      return;
    end
    if (known && low_word != expected[31:0])
      fail($sformatf("table read of table %0d lane %0d index %0d returned %h, expected %h",
                     op.table_id, op.lane, op.index, low_word, expected[31:0]));
    reg_value[REG_RDATA0] = known ? expected[31:0] : low_word;
    reg_value[REG_RDATA1] = expected[63:32];
    rdata_known = known;
    data = {expected[63:32], low_word};
    if (!follow)
      return;
    reg_read_body(ADDR_TBL_RDATA0, word);
    data[31:0] = word;
    reg_read_body(ADDR_TBL_RDATA1, word);
    data[63:32] = word;
    if (!known) begin
      reg_value[REG_RDATA1] = word;
      rdata_known = 1;
    end
  endtask

  task automatic table_read(int table_id, int lane, int index, output bit [63:0] data);
    set_table_address(table_id, lane, index);
    table_read_current(data);
  endtask

  task automatic table_check(int table_id, int lane, int index);
    bit [63:0] data;
    table_read(table_id, lane, index, data);
  endtask

  // write every planned entry, counts last, then load the credits
  task automatic load_intent();
    int writes = 0;
    for (int g = 0; g < GROUPS; g++)
      if (intent.known_list[g]) begin
        table_write(0, 0, g, 64'(intent.lag_list[g]));
        writes++;
      end
    for (int l = 0; l < LANES; l++)
      for (int g = 0; g < GROUPS; g++)
        if (intent.known_bitmap[l][g]) begin
          table_write(1, l, g, intent.bitmap[l][g]);
          writes++;
        end
    for (int i = 0; i < LAGS; i++) begin
      if (intent.known_lo[0][i]) begin
        table_write(2, rng.below(LANES), i, intent.members_lo[0][i]);
        writes++;
      end
      if (intent.known_hi[0][i]) begin
        table_write(3, rng.below(LANES), i, intent.members_hi[0][i]);
        writes++;
      end
    end
    for (int i = 0; i < LAGS; i++)
      if (intent.known_count[0][i]) begin
        table_write(4, rng.below(LANES), i, 64'(intent.member_count[0][i]));
        writes++;
      end
    progress($sformatf("loaded %0d table entries", writes));
  endtask

  task automatic load_credits(int value);
    for (int l = 0; l < LANES; l++)
      table_write(5, l, rng.below(GROUPS), 64'(value));
  endtask

  task automatic set_enable(bit value);
    reg_write(ADDR_CTRL, {31'b0, value});
  endtask

  task automatic power_up();
    core_cycles(15);
    fork
      drive_axi_reset(1, 1);
      drive_core_reset(1, 1);
    join
    core_cycles(4);
    reg_check(ADDR_ID);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_STATUS);
  endtask

  task automatic start_with(int credits);
    power_up();
    load_intent();
    load_credits(credits);
    set_enable(1);
    progress("tables and credits loaded, ingress enabled");
  endtask

  // wait until every predicted copy is out and the counters have settled
  task automatic wait_idle(int limit = 4000);
    int waited = 0;
    while (!counters_settled() && waited < limit) begin
      core_cycles(1);
      waited++;
    end
    if (!counters_settled())
      fail($sformatf("the engine did not drain within %0d cycles (%0d descriptors in flight)",
                     limit, board.in_flight.size()));
  endtask

  task automatic check_counters();
    for (int i = 0; i < COUNTERS; i++)
      reg_check(ADDR_COUNTER + 16'(4 * i));
  endtask

  task automatic check_credits();
    for (int l = 0; l < LANES; l++)
      table_check(5, l, rng.below(GROUPS));
  endtask

  task automatic report_rates(string copy_name, string intake_name, int lane_mask);
    real copies;
    real intake;
    measuring = 0;
    if (copy_name != "") begin
      string lane_name = copy_name.substr(0, copy_name.len() - 5);
      copies = copy_rate(lane_mask);
      for (int l = 0; l < LANES; l++)
        if (lane_mask[l]) begin
          progress($sformatf("lane %0d: %0d copies in %0d cycles with work queued, %0d copies in other cycles",
                             l, copy_cycles[l], queued_cycles[l], copy_unqueued[l]));
          if (queued_cycles[l] > 0)
            $display("FIGURE %s_lane%0d_pct %0.2f", lane_name, l, 100.0 * copy_cycles[l] / queued_cycles[l]);
        end
      $display("FIGURE %s %0.2f", copy_name, copies);
      if (copies < 99.0)
        fail($sformatf("%s is %0.2f, below 99", copy_name, copies));
    end
    if (intake_name == "")
      return;
    intake = intake_rate();
    progress($sformatf("transfers on %0d of %0d edges with an offer and room in every lane", intake_taken, intake_offered));
    $display("FIGURE %s %0.2f", intake_name, intake);
    if (intake < 99.0)
      fail($sformatf("%s is %0.2f, below 99", intake_name, intake));
  endtask

  // drop every offer not yet taken, at the drivers' own time
  task automatic withdraw_offers();
    withdraw_all = 1;
    core_cycles(2);
    withdraw_all = 0;
  endtask

  task automatic finish_run();
    stop_traffic();
    for (int l = 0; l < LANES; l++)
      if (credit_mode[l] == CREDIT_WITHHOLD)
        credit_mode[l] = CREDIT_PROMPT;
    wait_idle();
    check_counters();
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CTRL);
    check_credits();
    core_cycles(4);
    board.final_check();
    $display("FIGURE cycles %0d", core_edge);
    progress($sformatf("%0d descriptors, copies per lane %0d %0d %0d %0d", board.all.size(),
                       board.copies_seen[0], board.copies_seen[1], board.copies_seen[2], board.copies_seen[3]));
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d mismatches in test %s", error_count, test_name);
      $error("bench failed");
    end else
      $display("BENCH PASS");
    $finish;
  endtask

  // Groups list at most one LAG, so that every descriptor takes one resolver
  // cycle and the head can grant one per cycle. The lanes average about 0.6
  // copies per cycle each, with bursts.
  task automatic test_workload();
    int lags [$];
    watchdog_edges = 40000;
    plan_common_lags();
    for (int g = 1; g <= 28; g++) begin
      lags.delete();
      if (g % 5 != 0)
        lags.push_back(LAG_SPREAD + rng.below(LAG_SPREAD_COUNT));
      plan_random_group(g, lags, g % 7 == 0 ? 2 : 1, g % 9 == 0);
      workload_groups.push_back(g);
    end
    lags.delete();
    lags.push_back(LAG_EMPTY);
    plan_random_group(29, lags, 1);
    rare_groups.push_back(29);
    lags.delete();
    lags.push_back(LAG_DOWN);
    plan_random_group(30, lags, 1);
    rare_groups.push_back(30);
    plan_invalid_group(31);
    rare_groups.push_back(31);
    plan_port_up(10);
    start_with(48);

    traffic_mode = TRAFFIC_WORKLOAD;
    traffic_on = 1;
    progress("workload running on all four links");
    core_cycles(100);
    start_measuring();
    $display("FIGURE workload_from_ns %0d", core_edge * period_ps / 1000);
    core_cycles(3000);
    report_rates("copy_rate_pct", "intake_rate_pct", 4'b1111);
    $display("FIGURE workload_to_ns %0d", core_edge * period_ps / 1000);
    stop_traffic();
    wait_idle();
    check_counters();
  endtask

  task automatic send_alone(mre_descriptor d, int spacing);
    d.timed = 1;
    ingress_queue[d.link].push_back(d);
    while (offers_pending() || !board.idle())
      core_cycles(1);
    core_cycles(spacing);
  endtask

  task automatic test_latency();
    bit [7:0] members [MEMBERS];
    bit [63:0] bitmap [LANES];
    int lags [$];
    int per_lane [LANES];
    watchdog_edges = 30000;
    plan_common_lags();
    plan_port_up(5);

    // k = 0, bitmap in lanes 0 and 2
    per_lane = '{2, 0, 1, 0};
    draw_bitmap(per_lane, '0, bitmap);
    plan_group(40, make_list(1, 0, lags), bitmap);
    // k = 1 to 4 with spread LAGs
    for (int k = 1; k <= 4; k++) begin
      lags.delete();
      for (int s = 0; s < k; s++)
        lags.push_back(LAG_SPREAD + ((k * 3 + s) % LAG_SPREAD_COUNT));
      plan_random_group(40 + k, lags, 1);
    end
    // k = 4 where lane 3 gets only the pick of slot 3
    lags = '{LAG_LANE + 0, LAG_LANE + 1, LAG_LANE + 2, LAG_LANE + 3};
    per_lane = '{1, 1, 0, 0};
    draw_bitmap(per_lane, lag_ports(lags), bitmap);
    plan_group(45, make_list(1, 0, lags), bitmap);
    // k = 4 with a bitmap-free lane 2 reached only by slot 2
    lags = '{LAG_LANE + 4, LAG_LANE + 5, LAG_LANE + 6, LAG_LANE + 7};
    per_lane = '{0, 0, 0, 0};
    draw_bitmap(per_lane, '0, bitmap);
    plan_group(46, make_list(1, 1, lags), bitmap);
    // slot 1 empty, so k = 3
    begin
      bit [33:0] list = '0;
      list[7:0] = slot_entry(LAG_SPREAD + 1);
      list[23:16] = slot_entry(LAG_SPREAD + 2);
      list[31:24] = slot_entry(LAG_SPREAD + 7);
      list[LIST_VALID] = 1'b1;
      lags = '{LAG_SPREAD + 1, LAG_SPREAD + 2, LAG_SPREAD + 7};
      per_lane = '{1, 1, 1, 1};
      draw_bitmap(per_lane, lag_ports(lags), bitmap);
      plan_group(47, list, bitmap);
    end
    start_with(32);

    latency_exact = 1;
    for (int round = 0; round < 3; round++)
      for (int g = 40; g <= 47; g++)
        for (int link = 0; link < LINKS; link++) begin
          mre_descriptor d = draw_plain(link, g);
          // skip slot 1 of group 44 through the ingress LAG, in one round
          if (round == 2 && g == 44) begin
            d.word[INLAG_VALID] = 1'b1;
            d.word[INLAG_HI:INLAG_LO] = 7'(tables.lag_list[44][8 +: 7]);
          end
          send_alone(d, 14);
        end
    wait_idle();
    latency_exact = 0;
    $display("FIGURE first_copy_cycles %0d", latency_worst);
    progress($sformatf("%0d first copies timed", latency_count));
    if (latency_count < 100)
      fail($sformatf("only %0d first copies were timed", latency_count));
    if (latency_worst > 13)
      fail($sformatf("first copy took %0d cycles, above the bound of 13", latency_worst));
  endtask

  task automatic single_lane_group(int group, int lane, int ports);
    bit [63:0] bitmap [LANES];
    int per_lane [LANES];
    int none [$];
    for (int l = 0; l < LANES; l++)
      per_lane[l] = l == lane ? ports : 0;
    draw_bitmap(per_lane, '0, bitmap);
    plan_group(group, make_list(1, 0, none), bitmap);
  endtask

  // Groups whose copies all go to one lane: one bitmap port, two bitmap
  // ports, a bitmap port and a pick of the lane's own LAG, the pick alone,
  // and four slots that all pick in the lane, without and with two bitmap
  // ports (k = 4).
  localparam int ALONE_GROUP = 80;
  localparam int ALONE_GROUPS = 6;

  task automatic plan_alone_groups(int lane);
    bit [63:0] bitmap [LANES];
    int per_lane [LANES];
    int lags [$];
    int base = ALONE_GROUP + ALONE_GROUPS * lane;
    single_lane_group(base, lane, 1);
    single_lane_group(base + 1, lane, 2);
    lags = '{LAG_LANE + lane};
    for (int l = 0; l < LANES; l++)
      per_lane[l] = l == lane ? 1 : 0;
    draw_bitmap(per_lane, lag_ports(lags), bitmap);
    plan_group(base + 2, make_list(1, 0, lags), bitmap);
    lags = '{LAG_LANE + LANES + lane};
    per_lane[lane] = 0;
    draw_bitmap(per_lane, '0, bitmap);
    plan_group(base + 3, make_list(1, 0, lags), bitmap);

    // both LAGs of the lane, each listed twice
    lags = '{LAG_LANE + lane, LAG_LANE + LANES + lane, LAG_LANE + lane, LAG_LANE + LANES + lane};
    draw_bitmap(per_lane, '0, bitmap);
    plan_group(base + 4, make_list(1, 0, lags), bitmap);
    per_lane[lane] = 2;
    draw_bitmap(per_lane, lag_ports(lags), bitmap);
    plan_group(base + 5, make_list(1, 0, lags), bitmap);
  endtask

  // edges that the copy credit counter stays at zero in the credit stall
  localparam int STALL_EDGES = 30;

  // close the lane-alone part with its figures and name the next one
  task automatic alone_next(int lane, string part);
    if (alone_part != "")
      progress($sformatf("lane %0d alone, %s: %0d copies on %0d edges with work queued", lane, alone_part,
                         copy_cycles[lane] - alone_copy_mark, queued_cycles[lane] - alone_queued_mark));
    alone_part = part;
    alone_copy_mark = copy_cycles[lane];
    alone_queued_mark = queued_cycles[lane];
  endtask

  // One lane alone, all four links offering in every cycle: one copy per
  // descriptor, a mix of one and two, k = 4, and last a mix of every group
  // through a copy credit stall that ends while copies are still owed.
  task automatic alone_phase(int lane);
    int base = ALONE_GROUP + ALONE_GROUPS * lane;
    int waited = 0;
    for (int i = 0; i < LINKS; i++) begin
      link_pattern[i] = i % 2 == 0 ? '{base, base + 3} : '{base + 3, base};
      link_position[i] = 0;
    end
    idle_watch = 4'(1 << lane);
    idle_watched |= idle_watch;
    traffic_on = 1;
    alone_next(lane, "one copy");
    progress($sformatf("lane %0d alone, one copy per descriptor", lane));
    core_cycles(300);
    for (int i = 0; i < LINKS; i++) begin
      link_pattern[i] = '{base + i % 4, base + (i + 1) % 4, base + (i + 2) % 4, base + (i + 3) % 4};
      link_position[i] = 0;
    end
    alone_next(lane, "one or two copies");
    progress($sformatf("lane %0d alone, one or two copies per descriptor", lane));
    core_cycles(300);

    // Send k = 4 with four copies alone first: the resolver then makes one
    // copy per cycle, exactly the walker's rate, so the queue stays short.
    for (int i = 0; i < LINKS; i++) begin
      link_pattern[i] = '{base + 4};
      link_position[i] = 0;
    end
    alone_next(lane, "k = 4");
    progress($sformatf("lane %0d alone, k = 4 with every pick in the lane", lane));
    core_cycles(150);
    for (int i = 0; i < LINKS; i++)
      link_pattern[i] = i % 2 == 0 ? '{base + 4} : '{base + 4, base + 5};
    alone_next(lane, "k = 4 with four or six copies");
    progress($sformatf("lane %0d alone, k = 4 with four or six copies per descriptor", lane));
    core_cycles(150);

    // withhold the credits until the counter has stayed at zero, then return them
    for (int i = 0; i < LINKS; i++) begin
      link_pattern[i].delete();
      for (int g = 0; g < ALONE_GROUPS; g++)
        link_pattern[i].push_back(base + (i + g) % ALONE_GROUPS);
      link_position[i] = 0;
    end
    alone_next(lane, "credit stall");
    progress($sformatf("lane %0d alone, copy credits withheld", lane));
    credit_mode[lane] = CREDIT_WITHHOLD;
    while (credit_counter(lane) > 0 && waited < 200) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(STALL_EDGES);
    if (credit_counter(lane) != 0 || board.lane_backlog(lane, core_edge) == 0)
      fail($sformatf("bench: lane %0d: the credit stall ended with %0d credits and %0d descriptors owing copies",
                     lane, credit_counter(lane), board.lane_backlog(lane, core_edge)));
    progress($sformatf("lane %0d alone, copy credits returned with %0d descriptors owing copies, %s",
                       lane, board.lane_backlog(lane, core_edge),
                       board.current[lane] == null ? "between descriptors" : "inside a descriptor"));
    credit_mode[lane] = CREDIT_PROMPT;
    alone_next(lane, "after the credit stall");
    core_cycles(200);

    stop_traffic();
    while (offers_pending() || !board.idle())
      core_cycles(1);
    alone_next(lane, "");
    idle_watch = '0;
    core_cycles(QUIET_EDGES);
    for (int i = 0; i < LINKS; i++)
      link_pattern[i].delete();
  endtask

  task automatic test_dr2();
    real two_copy;
    real two_intake;
    watchdog_edges = 30000;
    plan_common_lags();
    single_lane_group(60, 0, 2);
    single_lane_group(61, 1, 2);
    for (int l = 0; l < LANES; l++)
      single_lane_group(62 + l, l, 4);
    single_lane_group(ORDER_GROUP, 0, 1);
    plan_port_up(0);
    for (int l = 0; l < LANES; l++)
      plan_alone_groups(l);
    start_with(48);

    // two sets, alternating on each link and so in the grant order
    for (int i = 0; i < LINKS; i++) begin
      link_pattern[i] = '{60 + i % 2, 61 - i % 2};
      link_position[i] = 0;
    end
    traffic_mode = TRAFFIC_WORKLOAD;
    traffic_on = 1;
    progress("two alternating single-lane groups");
    core_cycles(100);
    start_measuring();
    core_cycles(1200);
    report_rates("copy_rate_dr2_two_pct", "intake_rate_dr2_two_pct", 4'b0011);
    stop_traffic();
    wait_idle();

    // four rotating sets
    for (int i = 0; i < LINKS; i++) begin
      link_pattern[i] = '{62 + i, 62 + (i + 1) % 4, 62 + (i + 2) % 4, 62 + (i + 3) % 4};
      link_position[i] = 0;
    end
    traffic_on = 1;
    progress("four rotating single-lane groups");
    core_cycles(100);
    start_measuring();
    core_cycles(1200);
    report_rates("copy_rate_dr2_four_pct", "intake_rate_dr2_four_pct", 4'b1111);
    stop_traffic();
    for (int i = 0; i < LINKS; i++)
      link_pattern[i].delete();
    wait_idle();

    // each lane alone, its copy port watched for idle edges with work queued
    start_measuring();
    for (int l = 0; l < LANES; l++)
      alone_phase(l);
    report_idle("lane alone");
    report_rates("copy_rate_dr2_alone_pct", "", 4'b1111);
    wait_idle();

    // grant order and LAG list banks
    traffic_mode = TRAFFIC_QUEUE;
    lag_list_banks();
    test_grant_order();
  endtask

  // Every link offers a descriptor in every cycle, all of one group with a
  // copy in the order lane, so that lane shows the grant order.
  task automatic order_phase(string name, bit [LINKS-1:0] links, int first, int count);
    order_links = links;
    order_first = first;
    order_seen = 0;
    order_on = 1;
    for (int i = 0; i < LINKS; i++)
      if (links[i])
        for (int n = 0; n < count; n++)
          // ingress port in lane 3, so that the copy in the order lane stays
          ingress_queue[i].push_back(make_descriptor(i, ORDER_GROUP, 192 + rng.below(64), 0, 0, rng.next()));
    if (first >= 0 && !ctrl_enable)
      set_enable(1);
    while (offers_pending() || !board.idle())
      core_cycles(1);
    wait_idle();
    progress($sformatf("grant order %s: %0d descriptors in lane %0d", name, order_seen, order_lane));
    if (order_on && order_seen != count * $countones(links))
      fail($sformatf("grant order %s: lane %0d saw %0d descriptors, sent %0d",
                     name, order_lane, order_seen, count * $countones(links)));
    order_on = 0;
  endtask

  task automatic test_grant_order();
    mre_descriptor d;
    order_lane = 0;
    order_phase("all four links", 4'b1111, -1, 48);
    order_phase("links 1 and 3", 4'b1010, -1, 32);
    // every set of offering links, each starting after the last grant
    for (int mask = 1; mask < 16; mask++) begin
      int first = (order_link + 1) % LINKS;
      while (!mask[first])
        first = (first + 1) % LINKS;
      order_phase($sformatf("links %b", 4'(mask)), 4'(mask), first, 8);
    end
    // last grant on link 1, then the core reset must restart the search at 0
    d = make_descriptor(1, ORDER_GROUP, 192, 0, 0, rng.next());
    send_alone(d, 4);
    core_reset_pulse(0, 8);
    core_cycles(RESET_REACH);
    order_phase("after a core reset", 4'b1111, 0, 32);
  endtask

  // A table write reaches no LAG list bank but the one its index names,
  // and only a LAG_LIST write reaches one.
  task automatic lag_list_banks();
    bit [63:0] data;
    for (int b = 0; b < 4; b++)
      table_write(0, 0, b * 256 + BANK_INDEX, 64'({2'(b), 32'(rng.next()) & 32'h7f7f7f7f}));
    for (int b = 0; b < 4; b++)
      table_check(0, 0, b * 256 + BANK_INDEX);
    table_write(1, 2, BANK_INDEX, {rng.next(), rng.next()});
    for (int b = 0; b < 4; b++)
      table_check(0, 0, b * 256 + BANK_INDEX);
  endtask

  task automatic test_dr3();
    int lags [$];
    int written [$];
    watchdog_edges = 40000;
    plan_common_lags();
    for (int g = 70; g < 74; g++) begin
      lags.delete();
      for (int s = 0; s < 4; s++)
        lags.push_back(LAG_SPREAD + rng.below(LAG_SPREAD_COUNT));
      plan_random_group(g, lags, 1);
      workload_groups.push_back(g);
    end
    for (int g = 74; g < 80; g++) begin
      lags.delete();
      lags.push_back(LAG_SPREAD + rng.below(LAG_SPREAD_COUNT));
      plan_random_group(g, lags, 1);
    end
    plan_port_up(10);
    start_with(40);

    traffic_mode = TRAFFIC_WORKLOAD;
    traffic_on = 1;
    progress("k = 4 descriptors at full rate");
    core_cycles(60);
    for (int l = 0; l < LANES; l++)
      credit_mode[l] = CREDIT_WITHHOLD;
    progress("copy credits withheld; 20 table writes");
    for (int n = 0; n < 20; n++) begin
      int table_id = n % 5;
      int index = 900 + n;
      int lane;
      if (table_id >= 2)
        index = 100 + n;
      lane = rng.below(LANES);
      table_write(table_id, lane, index, rng.word64());
      written.push_back((table_id * 4 + lane) * 4096 + index);
    end
    core_cycles(150);
    for (int l = 0; l < LANES; l++)
      credit_mode[l] = CREDIT_PROMPT;
    progress("copy credits released");
    core_cycles(200);
    stop_traffic();
    wait_idle();
    check_credits();
    foreach (written[i])
      table_check(written[i] / 4096 / 4, (written[i] / 4096) % 4, written[i] % 4096);

    // full rate again once idle
    workload_groups.delete();
    for (int g = 74; g < 80; g++)
      workload_groups.push_back(g);
    traffic_on = 1;
    progress("one-slot descriptors after the engine went idle");
    core_cycles(30);
    start_measuring();
    core_cycles(800);
    report_rates("", "intake_rate_dr3_pct", 4'b1111);
    stop_traffic();
  endtask

  // The reset pins change inside a core cycle at one of three offsets, after
  // an edge where axi_clk rises or after one where it falls.
  task automatic drive_core_reset(bit level, int phase);
    int done = core_reset_done;
    core_reset_level = level;
    core_reset_phase = phase;
    core_reset_pending = 1;
    while (core_reset_done == done)
      #(skew_ps * 1ps);
  endtask

  task automatic drive_axi_reset(bit level, int phase);
    int done = axi_reset_done;
    axi_reset_level = level;
    axi_reset_phase = phase;
    axi_reset_pending = 1;
    while (axi_reset_done == done)
      #(skew_ps * 1ps);
  endtask

  task automatic core_reset_pulse(int phase, int hold);
    drive_core_reset(0, phase);
    progress($sformatf("core reset asserted, phase %0d", phase));
    core_cycles(hold);
    drive_core_reset(1, phase + 1);
    progress("core reset released");
  endtask

  task automatic axi_reset_pulse(int phase, int hold);
    drive_axi_reset(0, phase);
    progress($sformatf("AXI reset asserted, phase %0d", phase));
    core_cycles(2 * hold);
    drive_axi_reset(1, phase + 2);
    progress("AXI reset released");
  endtask

  // wait until the monitor counts one more accepted request than given
  task automatic wait_write_accept(int count);
    while (write_accepts == count)
      core_cycles(1);
  endtask

  task automatic wait_read_accept(int count);
    while (read_accepts == count)
      core_cycles(1);
  endtask

  // every link must transfer soon after ENABLE is set on an empty engine
  task automatic expect_intake(int limit);
    bit moved [LINKS];
    mre_descriptor first [LINKS];
    for (int i = 0; i < LINKS; i++) begin
      first[i] = offer[i];
      moved[i] = first[i] == null;
    end
    for (int n = 0; n < limit; n++) begin
      core_cycles(1);
      for (int i = 0; i < LINKS; i++)
        if (first[i] != null && first[i].transfer_edge >= 0)
          moved[i] = 1;
    end
    for (int i = 0; i < LINKS; i++)
      if (!moved[i])
        fail($sformatf("link %0d took nothing within %0d cycles of CTRL.ENABLE", i, limit));
  endtask

  // Requests are held through a core reset in mid-traffic, so that they go
  // out in the first cycle that each port is ready again.
  task automatic core_reset_in_traffic(int phase);
    bit [31:0] data;
    traffic_on = 1;
    core_cycles(30 + 7 * phase);
    fork
      core_reset_pulse(phase, 6 + phase);
      begin
        core_cycles(RESET_REACH + 1);
        reg_check(ADDR_TBL_ADDR);
      end
      begin
        core_cycles(RESET_REACH + 2);
        set_enable(1);
      end
    join
    expect_intake(12);
    core_cycles(60);
    stop_traffic();
    wait_idle();
    check_counters();
    reg_check(ADDR_CTRL);
    check_credits_and_reload();
  endtask

  // Load the counters again after checking them, so that a credit lost in
  // one case does not carry into the next.
  task automatic check_credits_and_reload();
    check_credits();
    load_credits(egress_capacity[0]);
  endtask

  task automatic set_credit_mode(int mode);
    for (int l = 0; l < LANES; l++)
      credit_mode[l] = mode;
  endtask

  // credits coming back during the reset, with every copy already in egress
  task automatic reset_with_returns_only();
    progress("core reset while credits return, no copy in flight");
    set_credit_mode(CREDIT_WITHHOLD);
    for (int i = 0; i < LINKS; i++)
      ingress_queue[i].push_back(draw_descriptor(i, workload_groups[i]));
    while (offers_pending() || !board.idle())
      core_cycles(1);
    core_cycles(10);
    fork
      core_reset_pulse(1, 16);
      begin
        core_cycles(4);
        set_credit_mode(CREDIT_PROMPT);
      end
      begin
        core_cycles(RESET_REACH + 2);
        set_enable(1);
      end
    join
    wait_idle();
    check_credits_and_reload();
  endtask

  // copies in flight at the reset, with the credits held back until after it
  task automatic reset_with_copies_only();
    progress("core reset with copies in flight, credits held back");
    traffic_on = 1;
    core_cycles(40);
    fork
      core_reset_pulse(4, 8);
      begin
        core_cycles(1);
        set_credit_mode(CREDIT_WITHHOLD);
      end
      begin
        core_cycles(RESET_REACH + 2);
        set_enable(1);
      end
    join
    core_cycles(10);
    set_credit_mode(CREDIT_PROMPT);
    core_cycles(40);
    stop_traffic();
    wait_idle();
    check_counters();
    check_credits_and_reload();
  endtask

  // a BITMAP read that waits in the lanes' input queues behind k = 4 work
  task automatic flood_then_read(int phase, bit core_side);
    bit [63:0] data;
    workload_groups = '{90, 91};
    traffic_on = 1;
    core_cycles(40);
    set_table_address(1, 2, 95);
    fork
      begin
        if (core_side)
          table_read_current(data, RESP_SLVERR);
        else
          table_read_current(data);
      end
      begin
        wait_read_accept(read_accepts);
        core_cycles(2);
        if (core_side)
          core_reset_pulse(phase, 8);
        else
          axi_reset_with_access(phase, 5, 1);
      end
    join
  endtask

  // Accesses started inside the AXI reset go out in the first cycle after
  // it. They are a read of TBL_RDATA0 and a write of TBL_ADDR, or a read of
  // TBL_WDATA0.
  task automatic axi_reset_with_access(int phase, int hold, int kind);
    drive_axi_reset(0, phase);
    progress($sformatf("AXI reset asserted, phase %0d", phase));
    core_cycles(2);
    fork
      if (kind == 1)
        reg_check(ADDR_TBL_RDATA0);
      else
        reg_check(ADDR_TBL_WDATA0);
      if (kind == 1)
        reg_write(ADDR_TBL_ADDR, tbl_address(1, 1, 95));
      begin
        core_cycles(2 * hold - 2);
        drive_axi_reset(1, phase + 2);
        progress("AXI reset released");
      end
    join
  endtask

  // A table read cut by one core reset keeps its SLVERR response waiting
  // for the master while a second core reset cuts a table write.
  task automatic read_error_held();
    bit [63:0] data;
    bit [63:0] same;
    int response;
    longint accept_edge;
    longint response_edge;
    progress("SLVERR read response held through a second core reset");
    workload_groups = '{90, 91};
    traffic_on = 1;
    core_cycles(40);
    set_table_address(1, 2, 95);
    read_response_hold = 1;
    fork
      table_read_current(data, RESP_SLVERR);
      begin
        wait_read_accept(read_accepts);
        core_cycles(2);
        // a table read alone outstanding in the core
        if (reads_open != 1 || s_axi_rvalid !== 1'b0 || writes_open != 0 || !op_in_progress || !op_pending.read)
          fail("bench: no table read alone outstanding at the first core reset");
        core_reset_pulse(1, 8);
        core_cycles(RESET_REACH);
        set_enable(1);
        core_cycles(40);
        if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== 2'(RESP_SLVERR))
          fail("the table read outstanding at the core reset has no SLVERR response waiting");
        // the entry's own value, written while the read response waits
        same = tables.bitmap[3][95];
        set_table_address(1, 3, 95);
        reg_write(ADDR_TBL_WDATA0, same[31:0]);
        reg_write(ADDR_TBL_WDATA1, same[63:32]);
        fork
          axi_write(ADDR_TBL_WRITE, 0, 4'hF, response, accept_edge, response_edge);
          begin
            wait_write_accept(write_accepts);
            core_cycles(2);
            core_reset_pulse(4, 8);
          end
        join
        if (response != RESP_SLVERR)
          fail($sformatf("the table write outstanding at the second core reset was answered %0d", response));
        read_response_hold = 0;
      end
    join
    core_cycles(RESET_REACH);
    set_enable(1);
    core_cycles(40);
    stop_traffic();
    wait_idle();
    check_counters();
    table_check(1, 3, 95);
  endtask

  task automatic test_reset();
    int lags [$];
    bit [31:0] data;
    bit [63:0] wide;
    watchdog_edges = 60000;
    plan_common_lags();
    for (int g = 1; g <= 12; g++) begin
      lags.delete();
      for (int s = 0; s < g % 3; s++)
        lags.push_back(LAG_SPREAD + rng.below(LAG_SPREAD_COUNT));
      plan_random_group(g, lags, 1);
      workload_groups.push_back(g);
    end
    for (int g = 90; g < 92; g++) begin
      lags = '{LAG_SPREAD + 1, LAG_SPREAD + 2, LAG_SPREAD + 6, LAG_SPREAD + 9};
      plan_random_group(g, lags, 1);
    end
    plan_random_group(95, lags, 2);
    plan_random_group(0, lags, 1);
    plan_port_up(10);
    start_with(24);
    traffic_mode = TRAFFIC_WORKLOAD;

    // core reset alone where a credit could be lost, then at six phases with
    // the last three at full counters
    reset_with_returns_only();
    reset_with_copies_only();
    for (int phase = 0; phase < 6; phase++) begin
      if (phase == 3) begin
        load_credits(63);
        progress("copy credit counters at 63");
      end
      core_reset_in_traffic(phase);
    end
    for (int l = 0; l < LANES; l++)
      credit_mode[l] = CREDIT_PROMPT;

    // core reset with a table read outstanding
    for (int phase = 0; phase < 2; phase++) begin
      workload_groups = '{90, 91};
      flood_then_read(phase * 3 + 1, 1);
      core_cycles(RESET_REACH);
      set_enable(1);
      workload_groups = '{1, 2, 3, 4, 5, 6};
      core_cycles(50);
      stop_traffic();
      wait_idle();
      check_counters();
    end
    read_error_held();

    // core reset with a table write outstanding
    workload_groups = '{90, 91};
    traffic_on = 1;
    core_cycles(40);
    set_table_address(1, 3, 95);
    reg_write(ADDR_TBL_WDATA0, rng.next());
    fork
      begin
        expect_slverr = 1;
        reg_write(ADDR_TBL_WRITE, 0);
        if (expect_slverr != 0)
          fail("the table write outstanding at the core reset was not answered with SLVERR");
        expect_slverr = 0;
      end
      begin
        wait_write_accept(write_accepts);
        core_cycles(2);
        core_reset_pulse(5, 6);
      end
    join
    core_cycles(RESET_REACH);
    table_check(1, 3, 95);
    set_enable(1);
    stop_traffic();
    wait_idle();

    // AXI reset alone with a table read outstanding, the core going on
    workload_groups = '{90, 91};
    for (int phase = 0; phase < 2; phase++) begin
      flood_then_read(phase * 2, 0);
      reg_check(ADDR_CTRL);
      reg_check(ADDR_TBL_RDATA1);
      table_read_current(wide);
      core_cycles(40);
      stop_traffic();
      wait_idle();
      check_counters();
    end

    // AXI reset alone with a table write outstanding, completed by the core
    workload_groups = '{90, 91};
    traffic_on = 1;
    core_cycles(40);
    set_table_address(1, 0, 95);
    reg_write(ADDR_TBL_WDATA0, rng.next());
    fork
      reg_write(ADDR_TBL_WRITE, 0);
      begin
        wait_write_accept(write_accepts);
        core_cycles(2);
        axi_reset_with_access(4, 5, 2);
      end
    join
    settle_abandoned();
    table_check(1, 0, 95);
    stop_traffic();
    wait_idle();

    // both resets together
    workload_groups = '{1, 2, 3, 4, 5, 6};
    traffic_on = 1;
    core_cycles(50);
    fork
      core_reset_pulse(2, 8);
      axi_reset_pulse(2, 6);
      begin
        core_cycles(RESET_REACH + 1);
        set_enable(1);
      end
    join
    expect_intake(30);
    core_cycles(60);
    stop_traffic();
    wait_idle();
    reg_check(ADDR_TBL_ADDR);
    check_counters();
    check_credits();
  endtask

  task automatic test_port_up();
    int lags [$];
    watchdog_edges = 30000;
    plan_common_lags();
    for (int g = 50; g < 58; g++) begin
      lags.delete();
      for (int s = 0; s <= (g - 50) % 4; s++)
        lags.push_back(LAG_SPREAD + rng.below(LAG_SPREAD_COUNT));
      plan_random_group(g, lags, 1);
    end
    // one LAG listed twice, resolved twice with different port-up values
    lags = '{LAG_SPREAD + 7, LAG_SPREAD + 7, LAG_SPREAD + 2};
    plan_random_group(58, lags, 0);
    plan_port_up(0);
    start_with(32);

    port_up_mode = PORT_UP_EVERY_CYCLE;
    latency_exact = 1;
    progress("port-up vector changing every cycle");
    for (int n = 0; n < 120; n++) begin
      mre_descriptor d = draw_descriptor(n % LINKS, 50 + rng.below(9));
      port_up_percent = n % 3 == 0 ? 25 : 70;
      send_alone(d, rng.range(6, 9));
    end
    wait_idle();
    latency_exact = 0;
    port_up_mode = PORT_UP_STATIC;
    progress($sformatf("%0d first copies timed", latency_count));
  endtask

  task automatic test_registers();
    int indices [$];
    int lags [$];
    bit [31:0] data;
    bit [63:0] wide;
    int response;
    longint accept_edge;
    longint response_edge;
    longint read_edge;
    watchdog_edges = 200000;
    plan_common_lags();
    lags = '{LAG_SPREAD + 2};
    plan_random_group(20, lags, 2);
    lags = '{LAG_SPREAD + 2, LAG_SPREAD + 5, LAG_SPREAD + 8, LAG_SPREAD + 11};
    plan_random_group(21, lags, 1);
    plan_sweep_groups();
    plan_port_up(10);
    power_up();

    // identity, unmapped addresses and read-only registers
    progress("registers");
    reg_check(ADDR_ID);
    reg_check(16'h0002);
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_check(ADDR_ID);
    for (int n = 0; n < 12; n++) begin
      bit [15:0] address;
      case (n)
        0: address = 16'h000C;
        1: address = 16'h002C;
        2: address = 16'h003C;
        3: address = 16'h0068;
        4: address = 16'h007C;
        5: address = 16'h0084;
        6: address = 16'h1004;
        7: address = 16'h8010;
        8: address = 16'h0110;
        9: address = 16'h4080;
        10: address = 16'hFFFC;
        default: address = 16'h0200;
      endcase
      reg_write(address, rng.next());
      reg_check(address);
    end
    reg_check(ADDR_TBL_ADDR);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_TBL_WRITE);
    reg_check(ADDR_COUNTER_CLEAR);

    // byte strobes on the read-write registers
    for (int n = 0; n < 16; n++) begin
      bit [3:0] strobe = 4'(n);
      reg_write(ADDR_TBL_WDATA0, rng.next(), strobe);
      reg_check(ADDR_TBL_WDATA0);
      reg_write(ADDR_TBL_WDATA1 | 16'h0001, rng.next(), ~strobe);
      reg_check(ADDR_TBL_WDATA1);
      reg_write(ADDR_TBL_ADDR, rng.next(), strobe);
      reg_check(ADDR_TBL_ADDR | 16'h0003);
    end
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_check(ADDR_CTRL);
    reg_write(ADDR_CTRL, 32'h0000_0001, 4'b1110);
    reg_check(ADDR_CTRL);

    // write data that arrives after its address, and the other way round
    reg_write(ADDR_TBL_WDATA0, 32'h1234_5678, 4'hF, 2);
    reg_check(ADDR_TBL_WDATA0);
    reg_write(ADDR_TBL_WDATA0, 32'h8765_4321, 4'hF, -3);
    reg_check(ADDR_TBL_WDATA0);
    response_delay_percent = 40;
    for (int n = 0; n < 8; n++) begin
      reg_write(ADDR_TBL_ADDR, rng.next());
      reg_check(ADDR_TBL_ADDR);
    end
    response_delay_percent = 0;

    // a write and a read of one register, started together
    for (int n = 0; n < 3; n++) begin
      bit [31:0] old_value = reg_value[REG_WDATA1];
      bit [31:0] new_value = rng.next();
      bit [31:0] seen;
      fork
        reg_write(ADDR_TBL_WDATA1, new_value);
        axi_read(ADDR_TBL_WDATA1, seen, response, read_edge, response_edge);
      join
      if (read_edge <= reg_edge[REG_WDATA1] ? seen != old_value : seen != new_value)
        fail($sformatf("TBL_WDATA1 read on edge %0d beside a write on edge %0d returned %h (old %h, new %h)",
                       read_edge, reg_edge[REG_WDATA1], seen, old_value, new_value));
      if (read_edge == reg_edge[REG_WDATA1])
        progress("write and read of TBL_WDATA1 taken on the same edge");
    end

    // every table through TBL_*, all lanes
    progress("tables");
    index_set(GROUPS, indices);
    foreach (indices[i]) begin
      bit [63:0] value = pattern(i);
      table_write(0, rng.below(LANES), indices[i], value);
      table_check(0, rng.below(LANES), indices[i]);
      for (int l = 0; l < LANES; l++)
        table_write(1, l, indices[i], pattern(i + l));
      for (int l = 0; l < LANES; l++)
        table_check(1, l, indices[i]);
    end
    index_set(LAGS, indices);
    foreach (indices[i]) begin
      for (int t = 2; t <= 4; t++) begin
        bit [63:0] value = pattern(i + t);
        table_write(t, rng.below(LANES), indices[i], value);
        for (int l = 0; l < LANES; l++)
          table_check(t, l, indices[i]);
      end
    end

    // reserved ids change nothing and read 0
    for (int t = 6; t <= 7; t++) begin
      int lane = rng.below(LANES);
      table_write(t, lane, 1, rng.word64());
      table_check(t, rng.below(LANES), 1);
      table_check(0, 0, 1);
      for (int l = 0; l < LANES; l++) begin
        table_check(1, l, 1);
        table_check(2, l, 1);
        table_check(3, l, 1);
        table_check(4, l, 1);
      end
    end

    // the planned tables, then traffic for the counters
    load_intent();
    load_credits(40);
    for (int l = 0; l < LANES; l++)
      table_check(5, l, rng.below(GROUPS));
    set_enable(1);
    reg_check(ADDR_CTRL);
    workload_groups = '{20, 21};
    traffic_mode = TRAFFIC_WORKLOAD;
    traffic_on = 1;
    core_cycles(300);
    for (int i = 0; i < COUNTERS; i++)
      reg_check(ADDR_COUNTER + 16'(4 * i));
    stop_traffic();
    wait_idle();
    check_counters();

    // DESC_IN counts every transfer, also those still waiting in the head
    progress("counters with the engine stalled");
    set_credit_mode(CREDIT_WITHHOLD);
    traffic_on = 1;
    core_cycles(20);
    while (core_edge - last_transfer_edge < 30)
      core_cycles(1);
    progress($sformatf("stalled with %0d descriptors in flight", board.in_flight.size()));
    counters_frozen = 1;
    for (int i = 0; i < COUNTER_NO_MEMBER; i++)
      reg_check(ADDR_COUNTER + 16'(4 * i));
    counters_frozen = 0;
    stop_traffic();
    withdraw_offers();
    set_credit_mode(CREDIT_PROMPT);
    wait_idle();
    check_counters();

    // clear some counters at idle, then all during traffic
    progress("counter clear");
    reg_write(ADDR_COUNTER_CLEAR, 32'h0000_0155);
    check_counters();
    traffic_on = 1;
    core_cycles(100);
    reg_write(ADDR_COUNTER_CLEAR, 32'hFFFF_FFFF);
    core_cycles(100);
    stop_traffic();
    wait_idle();
    check_counters();

    // every member count in every lane
    count_sweep();
    workload_groups = '{20, 21};

    // ingress ready falls once ENABLE is cleared
    traffic_on = 1;
    core_cycles(50);
    set_enable(0);
    core_cycles(40);
    stop_traffic();
    withdraw_offers();
    wait_idle();
    set_enable(1);

    // table write and lookup of one group at once: the grant orders them
    progress("table write meeting lookups");
    track_meetings = 1;
    workload_groups = '{20};
    traffic_on = 1;
    core_cycles(20);
    begin
      bit [63:0] bitmap = tables.bitmap[1][20] ^ 64'h0000_0F00_0000_0000;
      table_write(1, 1, 20, bitmap);
    end
    core_cycles(30);
    stop_traffic();
    wait_idle();
    track_meetings = 0;
    check_meeting_order();

    // STATUS while a table write waits behind k = 4 work
    workload_groups = '{21};
    traffic_on = 1;
    core_cycles(40);
    status_while_busy();
    reserved_in_traffic();
    stop_traffic();
    wait_idle();

    // TBL_WRITE and TBL_READ started together: the write goes first
    for (int n = 0; n < 2; n++) begin
      bit [63:0] value = rng.word64();
      bit [63:0] old;
      bit [31:0] seen;
      longint write_edge;
      set_table_address(1, 2, 500 + n);
      void'(tables.read(1, 2, 500 + n, old));
      reg_write(ADDR_TBL_WDATA0, value[31:0]);
      reg_write(ADDR_TBL_WDATA1, value[63:32]);
      table_op_begin(op_from_registers(0));
      fork
        begin
          axi_write(ADDR_TBL_WRITE, 0, 4'hF, response, write_edge, response_edge);
          if (response != RESP_OKAY)
            fail($sformatf("TBL_WRITE answered %0d", response));
        end
        axi_read(ADDR_TBL_READ, seen, response, read_edge, response_edge);
      join
      table_op_end(RESP_OKAY);
      if (read_edge >= write_edge && seen != value[31:0])
        fail($sformatf("TBL_READ started with TBL_WRITE returned %h, expected the new %h", seen, value[31:0]));
      if (read_edge < write_edge && seen != old[31:0])
        fail($sformatf("TBL_READ taken before TBL_WRITE returned %h, expected the old %h", seen, old[31:0]));
      if (read_edge == write_edge)
        progress("TBL_WRITE and TBL_READ taken on the same edge");
      rdata_known = 0;
      table_check(1, 2, 500 + n);
    end

    // credit load while credits come back
    credit_load_meeting();
  endtask

  // LAGs of the two upper row groups and three more, four to a group
  localparam int SWEEP_GROUP = 22;
  localparam int SWEEP_LAGS [16] = '{104, 105, 106, 107, 108, 109, 110, 111,
                                     96, 97, 98, 99, 94, 81, 43, 103};

  function automatic void plan_sweep_groups();
    bit [7:0] members [MEMBERS];
    int lags [$];
    foreach (SWEEP_LAGS[i]) begin
      draw_members(4'b1111, members);
      plan_lag(SWEEP_LAGS[i], rng.range(2, MEMBERS), members);
    end
    for (int g = 0; g < 4; g++) begin
      lags.delete();
      for (int s = 0; s < SLOTS; s++)
        lags.push_back(SWEEP_LAGS[SLOTS * g + s]);
      plan_random_group(SWEEP_GROUP + g, lags, 1);
    end
  endfunction

  // sweep value of a member count; the second pass inverts every bit
  function automatic int sweep_count(int lag, int pass);
    int value = (lag * 13 + 7) % 32;
    return pass == 0 ? value : 31 - value;
  endfunction

  // Each count gets a value of its own, then other writes and traffic
  // through the counts, then every count is read back from each lane.
  task automatic count_sweep();
    for (int pass = 0; pass < 2; pass++) begin
      bit [63:0] unused = rng.word64() & ~64'h1F;
      progress($sformatf("member count sweep, pass %0d", pass));
      for (int i = 0; i < LAGS; i++)
        table_write(4, rng.below(LANES), i, unused | 64'(sweep_count(i, pass)));
      // other table writes, every low index pattern
      for (int i = 0; i < 8; i++)
        table_write(3, rng.below(LANES), SWEEP_LAGS[i], tables.members_hi[0][SWEEP_LAGS[i]]);
      // traffic through the swept counts
      workload_groups = '{SWEEP_GROUP, SWEEP_GROUP + 1, SWEEP_GROUP + 2, SWEEP_GROUP + 3, 20, 21};
      traffic_on = 1;
      core_cycles(200);
      stop_traffic();
      wait_idle();
      for (int l = 0; l < LANES; l++)
        for (int i = 0; i < LAGS; i++)
          table_check(4, l, i);
    end
  endtask

  // AXI edges from taking a reserved table operation to its response
  localparam int RESERVED_EDGES = 8;

  task automatic reserved_time(string kind, int table_id);
    longint took = table_response_edge - table_accept_edge;
    progress($sformatf("reserved %s took %0d", kind, took));
    if (took > RESERVED_EDGES)
      fail($sformatf("%s of reserved table %0d answered %0d AXI edges after it was taken, above %0d",
                     kind, table_id, took, RESERVED_EDGES));
  endtask

  // The top answers reserved ids itself, so they pass the lanes' backlog.
  // A lane read taken straight after a reserved read returns its own data.
  task automatic reserved_in_traffic();
    bit [63:0] data;
    for (int t = 6; t <= 7; t++) begin
      int lane = t == 6 ? 2 : 1;
      table_write(t, lane, 3, rng.word64());
      reserved_time("write", t);
      set_table_address(t, lane, 3);
      fork
        table_read_current(data, RESP_OKAY, 1, 0);
        begin
          wait_read_accept(read_accepts);
          set_table_address(2, lane, LAG_SPREAD + 2);
        end
      join
      reserved_time("read", t);
      table_check(2, lane, LAG_SPREAD + 2);
      table_check(3, lane, LAG_SPREAD + 5);
    end
  endtask

  // descriptors that met the write saw the old entry before the new one in
  // every lane
  task automatic check_meeting_order();
    int met = 0;
    for (int l = 0; l < LANES; l++) begin
      bit saw_new = 0;
      for (int i = 0; i < board.lane_order[l].size(); i++) begin
        mre_descriptor d = board.all[board.lane_order[l][i]];
        int alt = board.chosen(d);
        if (d.alternatives < 2 || alt < 0 || alternatives_equal(d, l))
          continue;
        met++;
        if (alt == 1)
          saw_new = 1;
        else if (saw_new)
          fail($sformatf("lane %0d: %s used the old entry after a later descriptor used the new one", l, d.describe()));
      end
    end
    progress($sformatf("%0d lane streams met the write", met));
  endtask

  task automatic status_while_busy();
    int response;
    longint accept_edge;
    longint response_edge;
    longint status_edge;
    longint status_response;
    bit [31:0] status;
    set_table_address(1, 0, 21);
    reg_write(ADDR_TBL_WDATA0, tables.bitmap[0][21][31:0]);
    reg_write(ADDR_TBL_WDATA1, tables.bitmap[0][21][63:32]);
    track_meetings = 1;
    table_op_begin(op_from_registers(0));
    fork
      axi_write(ADDR_TBL_WRITE, 0, 4'hF, response, accept_edge, response_edge);
      begin
        wait_write_accept(write_accepts);
        axi_read(ADDR_STATUS, status, response, status_edge, status_response);
      end
    join
    table_op_end(RESP_OKAY);
    track_meetings = 0;
    // STATUS read after the write was taken and answered well before it
    if (status_edge > accept_edge && status_response + 2 < response_edge) begin
      if (status[0] !== 1'b1)
        fail($sformatf("STATUS read %h (taken on edge %0d, answered on %0d) while the table write taken on edge %0d was answered on edge %0d",
                       status, status_edge, status_response, accept_edge, response_edge));
      else
        progress("STATUS showed the outstanding table write");
    end else
      fail($sformatf("bench: STATUS read on edges %0d to %0d did not fall inside the table write, %0d to %0d",
                     status_edge, status_response, accept_edge, response_edge));
    reg_check(ADDR_STATUS);
  endtask

  // The load lands on some edge between the write's acceptance and a few
  // edges after its response. Credits counted after that edge come on top of
  // the loaded value.
  task automatic credit_load_meeting();
    int lane = 2;
    int value = 20;
    int response;
    longint accept_edge;
    longint response_edge;
    longint returned_first;
    longint returned_last;
    bit [63:0] data;
    credit_mode[lane] = CREDIT_WITHHOLD;
    for (int n = 0; n < 8; n++)
      ingress_queue[n % LINKS].push_back(draw_descriptor(n % LINKS, 20));
    while (offers_pending() || !board.idle())
      core_cycles(1);
    core_cycles(10);
    progress($sformatf("lane %0d holds %0d copies; loading its credits while they return", lane, egress_held[lane]));
    set_table_address(5, lane, 0);
    reg_write(ADDR_TBL_WDATA0, value);
    credit_unknown[lane] = 1;
    credit_mode[lane] = CREDIT_RANDOM;
    credit_percent = 50;
    returned_first = credits_total[lane];
    axi_write(ADDR_TBL_WRITE, 0, 4'hF, response, accept_edge, response_edge);
    if (response != RESP_OKAY)
      fail($sformatf("COPY_CREDIT load answered %0d", response));
    core_cycles(8);
    returned_last = credits_total[lane];
    while (egress_held[lane] != 0)
      core_cycles(1);
    core_cycles(8);
    table_read_current(data, RESP_OKAY, 0);
    if (data > 64'(value) + 64'(credits_total[lane] - returned_first) || data < 64'(value) + 64'(credits_total[lane] - returned_last))
      fail($sformatf("COPY_CREDIT of lane %0d is %0d after a load of %0d with %0d to %0d credits returned around it",
                     lane, data, value, credits_total[lane] - returned_last, credits_total[lane] - returned_first));
    credit_mode[lane] = CREDIT_PROMPT;
    table_write(5, lane, 0, 64'(40));
  endtask

  task automatic random_writer(int writes);
    for (int n = 0; n < writes; n++) begin
      table_op_t op = random_update();
      int tries = 0;
      while (entry_in_use(op) && tries < 50) begin
        core_cycles(1);
        op = random_update();
        tries++;
      end
      if (entry_in_use(op))
        continue;
      reserved_op = op;
      table_write(int'(op.table_id), int'(op.lane), int'(op.index), op.data);
      reserved_op = '0;
      if (rng.chance(20)) begin
        op.lane = 2'(rng.below(LANES));
        set_table_address(int'(op.table_id), int'(op.lane), int'(op.index));
        table_read_current(op.data);
      end
      core_cycles(rng.below(30));
    end
  endtask

  task automatic random_reader(int reads);
    for (int n = 0; n < reads; n++) begin
      int choice = rng.below(5);
      case (choice)
        0: reg_check(ADDR_CTRL);
        1: reg_check(ADDR_ID);
        default: reg_check(ADDR_COUNTER + 16'(4 * rng.below(8)));
      endcase
      core_cycles(rng.below(20));
    end
  endtask

  task automatic random_credits(int cycles);
    for (int n = 0; n < cycles; n += 50) begin
      for (int l = 0; l < LANES; l++) begin
        int choice = rng.below(10);
        credit_mode[l] = choice < 5 ? CREDIT_PROMPT : choice < 8 ? CREDIT_RANDOM : CREDIT_WITHHOLD;
      end
      credit_percent = rng.range(20, 80);
      core_cycles(50);
    end
    for (int l = 0; l < LANES; l++)
      credit_mode[l] = CREDIT_PROMPT;
  endtask

  task automatic test_random();
    int lags [$];
    bit [7:0] members [MEMBERS];
    watchdog_edges = 60000;
    plan_common_lags();
    for (int i = 0; i < DYNAMIC_LAGS; i++) begin
      draw_members(4'b1111, members);
      plan_lag(DYNAMIC_LAG + i, rng.range(2, MEMBERS + 4), members);
    end
    for (int g = DYNAMIC_GROUP; g < DYNAMIC_GROUP + DYNAMIC_GROUPS; g++) begin
      bit [63:0] bitmap [LANES];
      int per_lane [LANES];
      lags.delete();
      for (int s = rng.below(5); s > 0; s--)
        lags.push_back(LAG_SPREAD + rng.below(LAG_SPREAD_COUNT));
      per_lane[0] = rng.range(1, 2);
      per_lane[1] = rng.below(2);
      per_lane[2] = rng.range(1, 2);
      per_lane[3] = rng.below(3);
      draw_bitmap(per_lane, lag_ports(lags), bitmap);
      plan_group(g, make_list(1, rng.chance(15), lags, 1), bitmap);
    end
    plan_invalid_group(130);
    lags = '{LAG_EMPTY, LAG_DOWN};
    plan_random_group(131, lags, 0);
    lags = '{LAG_SPREAD + 1, LAG_SPREAD + 4};
    plan_random_group(132, lags, 2);
    static_groups = '{130, 131, 132};
    plan_port_up(15);
    start_with(rng.range(4, 24));

    traffic_mode = TRAFFIC_RANDOM;
    traffic_percent = 70;
    withdraw_percent = 5;
    response_delay_percent = 30;
    port_up_mode = PORT_UP_UNUSED;
    traffic_on = 1;
    progress("random traffic, table updates, credit stalls and register reads");
    start_measuring();
    fork
      random_writer(40);
      random_reader(40);
      random_credits(2500);
    join
    traffic_percent = 100;
    withdraw_percent = 0;
    core_cycles(300);
    // the lanes send whenever they hold a copy and a credit, stalls or not
    report_rates("copy_rate_random_pct", "", 4'b1111);
    stop_traffic();
    withdraw_offers();
    port_up_mode = PORT_UP_STATIC;
    response_delay_percent = 0;
  endtask


  // run the test that +test names
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    ingress_rng = new(seed * 3 + 1);
    credit_rng = new(seed * 5 + 2);
    port_up_rng = new(seed * 7 + 3);
    axi_rng = new(seed * 11 + 4);
    tables = new();
    intent = new();
    board = new();
    for (int i = 0; i < COUNTERS; i++) begin
      counter_low[i] = 0;
      counter_high[i] = 0;
      cleared_low[i] = 0;
      cleared_high[i] = 0;
    end
    for (int r = 0; r < 5; r++) begin
      reg_value[r] = 0;
      reg_previous[r] = 0;
      reg_edge[r] = -1;
    end
    #1ps;
    progress($sformatf("test %s, seed %0d, core period %0d ps", test_name, seed, period_ps));
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "dr2": test_dr2();
      "dr3": test_dr3();
      "reset": test_reset();
      "port_up": test_port_up();
      "registers": test_registers();
      "random": test_random();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $error("unknown test");
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
