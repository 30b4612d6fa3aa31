// Kuantan-MRE reference model

package mre_model_pkg;

  import mre_pkg::*;

  // register map
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_CTRL = 16'h0004;
  localparam bit [15:0] ADDR_STATUS = 16'h0008;
  localparam bit [15:0] ADDR_TBL_ADDR = 16'h0010;
  localparam bit [15:0] ADDR_TBL_WDATA0 = 16'h0014;
  localparam bit [15:0] ADDR_TBL_WDATA1 = 16'h0018;
  localparam bit [15:0] ADDR_TBL_WRITE = 16'h001C;
  localparam bit [15:0] ADDR_TBL_READ = 16'h0020;
  localparam bit [15:0] ADDR_TBL_RDATA0 = 16'h0024;
  localparam bit [15:0] ADDR_TBL_RDATA1 = 16'h0028;
  localparam bit [15:0] ADDR_COUNTER = 16'h0040;
  localparam bit [15:0] ADDR_COUNTER_CLEAR = 16'h0080;

  localparam bit [31:0] ID_VALUE = {16'h4D52, 8'd1, 8'(MEMBERS)};
  localparam bit [31:0] TBL_ADDR_MASK = 32'h0307_03FF;

  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;

  // counter numbers
  localparam int COUNTER_DESC_IN = 0;
  localparam int COUNTER_COPY_OUT = 4;
  localparam int COUNTER_NO_MEMBER = 8;
  localparam int COUNTER_GROUP_INVALID = 9;

  // latency without contention, in edges after the ingress transfer
  localparam int LATENCY_BASE = 9;

  // error reporting
  int error_count = 0;
  longint now_edge = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("BENCH FAIL edge %0d: %s", now_edge, message);
  endfunction

  // xorshift generator, so that every simulator draws the same stimulus
  class mre_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0)
        state = 32'h1234_5678;
      repeat (8)
        void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [63:0] word64();
      bit [31:0] high = next();
      bit [31:0] low = next();
      return {high, low};
    endfunction
  endclass

  // one table operation as the AXI side sends it
  typedef struct packed {
    bit        valid;
    bit        read;
    bit [2:0]  table_id;
    bit [1:0]  lane;
    bit [9:0]  index;
    bit [63:0] data;
  } table_op_t;

  function automatic bit [63:0] table_data_mask(int table_id);
    case (table_id)
      0: return 64'h3_FFFF_FFFF;
      1, 2, 3: return '1;
      4: return 64'h1F;
      5: return 64'h3F;
      default: return '0;
    endcase
  endfunction

  // table contents as software wrote them
  class mre_tables;
    bit [33:0] lag_list [GROUPS];
    bit [63:0] bitmap [LANES][GROUPS];
    bit [63:0] members_lo [LANES][LAGS];
    bit [63:0] members_hi [LANES][LAGS];
    bit [4:0] member_count [LANES][LAGS];
    bit known_list [GROUPS];
    bit known_bitmap [LANES][GROUPS];
    bit known_lo [LANES][LAGS];
    bit known_hi [LANES][LAGS];
    bit known_count [LANES][LAGS];

    function new();
      for (int g = 0; g < GROUPS; g++) begin
        lag_list[g] = '0;
        known_list[g] = 0;
        for (int l = 0; l < LANES; l++) begin
          bitmap[l][g] = '0;
          known_bitmap[l][g] = 0;
        end
      end
      for (int i = 0; i < LAGS; i++) begin
        for (int l = 0; l < LANES; l++) begin
          members_lo[l][i] = '0;
          members_hi[l][i] = '0;
          member_count[l][i] = '0;
          known_lo[l][i] = 0;
          known_hi[l][i] = 0;
          known_count[l][i] = 0;
        end
      end
    endfunction

    // apply a write, to every lane for the shared tables
    function void write(table_op_t op);
      int lag = int'(op.index[6:0]);
      bit [63:0] data = op.data & table_data_mask(int'(op.table_id));
      case (int'(op.table_id))
        0: begin
          lag_list[op.index] = data[33:0];
          known_list[op.index] = 1;
        end
        1: begin
          bitmap[op.lane][op.index] = data;
          known_bitmap[op.lane][op.index] = 1;
        end
        2: for (int l = 0; l < LANES; l++) begin
          members_lo[l][lag] = data;
          known_lo[l][lag] = 1;
        end
        3: for (int l = 0; l < LANES; l++) begin
          members_hi[l][lag] = data;
          known_hi[l][lag] = 1;
        end
        4: for (int l = 0; l < LANES; l++) begin
          member_count[l][lag] = data[4:0];
          known_count[l][lag] = 1;
        end
        default: ;
      endcase
    endfunction

    // forget an entry whose write was cut by a core reset
    function void forget(table_op_t op);
      int lag = int'(op.index[6:0]);
      case (int'(op.table_id))
        0: known_list[op.index] = 0;
        1: known_bitmap[op.lane][op.index] = 0;
        2: for (int l = 0; l < LANES; l++) known_lo[l][lag] = 0;
        3: for (int l = 0; l < LANES; l++) known_hi[l][lag] = 0;
        4: for (int l = 0; l < LANES; l++) known_count[l][lag] = 0;
        default: ;
      endcase
    endfunction

    // expected read data, and whether the entry was ever written
    function bit read(int table_id, int lane, int index, output bit [63:0] data);
      int lag = index % LAGS;
      data = '0;
      case (table_id)
        0: begin
          data = 64'(lag_list[index]);
          return known_list[index];
        end
        1: begin
          data = bitmap[lane][index];
          return known_bitmap[lane][index];
        end
        2: begin
          data = members_lo[lane][lag];
          return known_lo[lane][lag];
        end
        3: begin
          data = members_hi[lane][lag];
          return known_hi[lane][lag];
        end
        4: begin
          data = 64'(member_count[lane][lag]);
          return known_count[lane][lag];
        end
        6, 7: return 1;
        default: return 0;
      endcase
    endfunction

    // entries as a descriptor would see them with an operation applied on top
    function bit [33:0] list_entry(int group, table_op_t op);
      if (op.valid && !op.read && op.table_id == 0 && int'(op.index) == group)
        return op.data[33:0];
      return lag_list[group];
    endfunction

    function bit [63:0] bitmap_entry(int lane, int group, table_op_t op);
      if (op.valid && !op.read && op.table_id == 1 && int'(op.lane) == lane && int'(op.index) == group)
        return op.data;
      return bitmap[lane][group];
    endfunction

    function bit [63:0] members_entry(bit high, int lag, table_op_t op);
      if (op.valid && !op.read && op.table_id == (high ? 3 : 2) && int'(op.index[6:0]) == lag)
        return op.data;
      return high ? members_hi[0][lag] : members_lo[0][lag];
    endfunction

    function int count_entry(int lag, table_op_t op);
      if (op.valid && !op.read && op.table_id == 4 && int'(op.index[6:0]) == lag)
        return int'(op.data[4:0]);
      return int'(member_count[0][lag]);
    endfunction

    // whether every entry that a descriptor of this group reads is known
    function bit group_known(int group);
      bit [33:0] list = lag_list[group];
      if (!known_list[group])
        return 0;
      for (int l = 0; l < LANES; l++)
        if (!known_bitmap[l][group])
          return 0;
      for (int s = 0; s < SLOTS; s++) begin
        if (list[8 * s + 7]) begin
          int lag = int'(list[8 * s +: 7]);
          for (int l = 0; l < LANES; l++)
            if (!known_count[l][lag] || !known_lo[l][lag] || !known_hi[l][lag])
              return 0;
        end
      end
      return 1;
    endfunction

    // LAG ids that a group lists, valid slots only
    function void group_lags(int group, table_op_t op, ref int lags [$]);
      bit [33:0] list = list_entry(group, op);
      for (int s = 0; s < SLOTS; s++)
        if (list[8 * s + 7])
          lags.push_back(int'(list[8 * s +: 7]));
    endfunction

    // whether an operation changes an entry that a descriptor of the group reads
    function bit op_touches_group(table_op_t op, int group);
      int lags [$];
      table_op_t none = '0;
      if (!op.valid || op.read)
        return 0;
      case (int'(op.table_id))
        0, 1: return int'(op.index) == group;
        2, 3, 4: begin
          group_lags(group, none, lags);
          foreach (lags[i])
            if (lags[i] == int'(op.index[6:0]))
              return 1;
          return 0;
        end
        default: return 0;
      endcase
    endfunction
  endclass

  // the entries that one descriptor reads, taken when it is transferred
  class mre_snapshot;
    bit [33:0] list;
    bit [63:0] bitmap [LANES];
    int slots;
    int lag [SLOTS];
    int count [SLOTS];
    bit [7:0] member [SLOTS][MEMBERS];

    function new(mre_tables tables, bit [87:0] word, table_op_t op);
      int group = int'(word[GROUP_HI:GROUP_LO]);
      list = tables.list_entry(group, op);
      for (int l = 0; l < LANES; l++)
        bitmap[l] = tables.bitmap_entry(l, group, op);
      slots = 0;
      for (int s = 0; s < SLOTS; s++) begin
        lag[s] = 0;
        count[s] = 0;
        for (int j = 0; j < MEMBERS; j++)
          member[s][j] = '0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        bit [7:0] entry = list[8 * s +: 8];
        if (entry[7] && !(word[INLAG_VALID] && entry[6:0] == word[INLAG_HI:INLAG_LO])) begin
          bit [63:0] low = tables.members_entry(0, int'(entry[6:0]), op);
          bit [63:0] high = tables.members_entry(1, int'(entry[6:0]), op);
          int written = tables.count_entry(int'(entry[6:0]), op);
          lag[slots] = int'(entry[6:0]);
          count[slots] = written > MEMBERS ? MEMBERS : written;
          for (int j = 0; j < MEMBERS; j++)
            member[slots][j] = j < 8 ? low[8 * j +: 8] : high[8 * (j - 8) +: 8];
          slots++;
        end
      end
    endfunction
  endclass

  // one descriptor from its transfer to its last copy
  class mre_descriptor;
    int id;
    int link;
    int link_seq;
    bit [87:0] word;
    longint transfer_edge;
    bit predicted;
    int alternatives;
    mre_snapshot snap [2];
    bit alive [2];
    bit [39:0] expected [2 * LANES][$];
    int position [2 * LANES];
    int no_member [2];
    bit invalid [2];
    bit [39:0] seen [LANES][$];
    bit started [LANES];
    bit done [LANES];
    longint first_copy [LANES];
    bit cut;
    bit dead;
    bit finished;
    bit timed;
    longint grant_edge;
    longint start_edge;
    longint due;

    function new(bit [87:0] descriptor_word, int ingress_link);
      word = descriptor_word;
      link = ingress_link;
      id = -1;
      link_seq = -1;
      transfer_edge = -1;
      predicted = 0;
      alternatives = 0;
      cut = 0;
      dead = 0;
      finished = 0;
      timed = 0;
      grant_edge = -1;
      start_edge = -1;
      due = -1;
      for (int a = 0; a < 2; a++) begin
        alive[a] = 0;
        no_member[a] = 0;
        invalid[a] = 0;
      end
      for (int i = 0; i < 2 * LANES; i++)
        position[i] = 0;
      for (int l = 0; l < LANES; l++) begin
        started[l] = 0;
        done[l] = 0;
        first_copy[l] = -1;
      end
    endfunction

    function bit [29:0] handle();
      return word[HANDLE_HI:HANDLE_LO];
    endfunction

    function int group();
      return int'(word[GROUP_HI:GROUP_LO]);
    endfunction

    // resolved LAG slots of the first alternative
    function int slots();
      return snap[0] == null ? 0 : snap[0].slots;
    endfunction

    // resolver cycles, the larger of the two alternatives
    function int resolver_cycles();
      int cycles = 1;
      for (int a = 0; a < alternatives; a++)
        if (snap[a] != null && snap[a].list[LIST_VALID] && snap[a].slots > cycles)
          cycles = snap[a].slots;
      return cycles;
    endfunction

    // earliest first copy at any copy port, or -1
    function longint first_seen();
      longint earliest = -1;
      for (int l = 0; l < LANES; l++)
        if (first_copy[l] >= 0 && (earliest < 0 || first_copy[l] < earliest))
          earliest = first_copy[l];
      return earliest;
    endfunction

    function bit any_copies();
      for (int l = 0; l < LANES; l++)
        if (has_copies(l))
          return 1;
      return 0;
    endfunction

    function int remaining(int alt, int lane);
      return expected[alt * LANES + lane].size() - position[alt * LANES + lane];
    endfunction

    // every live alternative has sent all of its copies in the lane
    function bit lane_complete(int lane);
      for (int a = 0; a < alternatives; a++)
        if (alive[a] && remaining(a, lane) > 0)
          return 0;
      return 1;
    endfunction

    function bit has_copies(int lane);
      for (int a = 0; a < alternatives; a++)
        if (alive[a] && expected[a * LANES + lane].size() > 0)
          return 1;
      return 0;
    endfunction

    function int expected_total(int alt);
      int total = 0;
      for (int l = 0; l < LANES; l++)
        total += expected[alt * LANES + l].size();
      return total;
    endfunction

    function string describe();
      return $sformatf("handle %h link %0d group %0d", handle(), link, group());
    endfunction
  endclass

  function automatic bit [39:0] copy_word(bit [29:0] handle, int port, int link);
    return {handle, 8'(port), 2'(link)};
  endfunction

  // predict the copies of one alternative from its snapshot and the port-up values
  function automatic void predict(mre_descriptor d, int alt, bit [255:0] port_up [SLOTS]);
    mre_snapshot s = d.snap[alt];
    bit [7:0] inport = d.word[INPORT_HI:INPORT_LO];
    bit [15:0] hash = d.word[15:0];
    for (int l = 0; l < LANES; l++) begin
      d.expected[alt * LANES + l].delete();
      d.position[alt * LANES + l] = 0;
    end
    d.no_member[alt] = 0;
    d.invalid[alt] = !s.list[LIST_VALID];
    if (d.invalid[alt])
      return;

    // bitmap copies
    for (int l = 0; l < LANES; l++) begin
      bit [63:0] ports = s.bitmap[l];
      if (!s.list[LIST_HAIRPIN] && int'(inport[7:6]) == l)
        ports[inport[5:0]] = 1'b0;
      for (int p = 0; p < 64; p++)
        if (ports[p])
          d.expected[alt * LANES + l].push_back(copy_word(d.handle(), l * 64 + p, d.link));
    end

    // LAG copies in slot order
    for (int j = 0; j < s.slots; j++) begin
      int live = 0;
      int index;
      int picked = -1;
      bit [MEMBERS-1:0] live_mask = '0;
      for (int m = 0; m < MEMBERS; m++)
        if (m < s.count[j] && port_up[j][s.member[j][m]]) begin
          live_mask[m] = 1'b1;
          live++;
        end
      if (live == 0) begin
        d.no_member[alt]++;
        continue;
      end
      index = int'((32'(hash) * 32'(live)) >> 16);
      for (int m = 0; m < MEMBERS; m++)
        if (live_mask[m]) begin
          if (index == 0) begin
            picked = int'(s.member[j][m]);
            break;
          end
          index--;
        end
      d.expected[alt * LANES + picked / 64].push_back(copy_word(d.handle(), picked, d.link));
    end
  endfunction

  // per-lane copy streams against the predictions
  class mre_scoreboard;
    mre_descriptor by_handle [int];
    mre_descriptor all [$];
    mre_descriptor in_flight [$];
    mre_descriptor current [LANES];
    mre_descriptor outstanding [LANES * LINKS][$];
    int lane_order [LANES][$];
    int link_count [LINKS];
    int evidence [LINKS];
    int copies_seen [LANES];
    mre_descriptor waiting [LINKS][$];
    mre_descriptor chain_last;
    bit paused_ring [64];

    function new();
      chain_last = null;
      foreach (paused_ring[i])
        paused_ring[i] = 0;
      for (int l = 0; l < LANES; l++) begin
        current[l] = null;
        copies_seen[l] = 0;
      end
      for (int i = 0; i < LINKS; i++) begin
        link_count[i] = 0;
        evidence[i] = -1;
      end
    endfunction

    function bit handle_used(bit [29:0] handle);
      return by_handle.exists(int'(handle));
    endfunction

    // a descriptor was transferred
    function void add(mre_descriptor d, longint at_edge);
      d.id = all.size();
      d.link_seq = link_count[d.link]++;
      d.transfer_edge = at_edge;
      all.push_back(d);
      in_flight.push_back(d);
      waiting[d.link].push_back(d);
      by_handle[int'(d.handle())] = d;
    endfunction

    // keep the outstanding lists in link order
    function void enqueue(mre_descriptor d, int lane);
      int key = lane * LINKS + d.link;
      int at = outstanding[key].size();
      for (int i = 0; i < outstanding[key].size(); i++)
        if (outstanding[key][i] == d)
          return;
      while (at > 0 && outstanding[key][at - 1].link_seq > d.link_seq)
        at--;
      outstanding[key].insert(at, d);
    endfunction

    function void dequeue(mre_descriptor d, int lane);
      int key = lane * LINKS + d.link;
      for (int i = 0; i < outstanding[key].size(); i++)
        if (outstanding[key][i] == d) begin
          outstanding[key].delete(i);
          return;
        end
    endfunction

    function void predicted(mre_descriptor d);
      d.predicted = 1;
      for (int l = 0; l < LANES; l++) begin
        if (d.has_copies(l) && !d.done[l])
          enqueue(d, l);
        else
          d.done[l] = 1;
      end
      check_finished(d);
    endfunction

    // a second alternative is added after the first was predicted
    function void alternative_added(mre_descriptor d, int alt);
      for (int l = 0; l < LANES; l++) begin
        int n = d.seen[l].size();
        bit prefix = n <= d.expected[alt * LANES + l].size();
        for (int i = 0; prefix && i < n; i++)
          if (d.expected[alt * LANES + l][i] != d.seen[l][i])
            prefix = 0;
        if (!prefix)
          d.alive[alt] = 0;
        else
          d.position[alt * LANES + l] = n;
      end
      if (!d.alive[alt])
        return;
      for (int l = 0; l < LANES; l++)
        if (d.remaining(alt, l) > 0) begin
          d.done[l] = 0;
          enqueue(d, l);
        end
    endfunction

    function void check_finished(mre_descriptor d);
      if (d.finished || !d.predicted)
        return;
      for (int l = 0; l < LANES; l++)
        if (!d.done[l])
          return;
      d.finished = 1;
      foreach (in_flight[i])
        if (in_flight[i] == d) begin
          in_flight.delete(i);
          break;
        end
    endfunction

    // drop the live alternatives that still expect copies in the lane
    function bit close_lane(mre_descriptor d, int lane);
      int survivors = 0;
      for (int a = 0; a < d.alternatives; a++)
        if (d.alive[a]) begin
          if (d.remaining(a, lane) > 0)
            d.alive[a] = 0;
          else
            survivors++;
        end
      return survivors > 0;
    endfunction

    function void finish_lane(mre_descriptor d, int lane);
      d.done[lane] = 1;
      dequeue(d, lane);
      if (current[lane] == d)
        current[lane] = null;
      check_finished(d);
    endfunction

    function string expected_text(mre_descriptor d, int lane);
      string text = "";
      for (int a = 0; a < d.alternatives; a++)
        if (d.alive[a] && d.remaining(a, lane) > 0)
          text = {text, $sformatf(" %h", d.expected[a * LANES + lane][d.position[a * LANES + lane]])};
      return text == "" ? " none" : text;
    endfunction

    // one copy seen at a copy link
    function void copy(int lane, bit [39:0] data, longint at_edge);
      int handle = int'(data[39:10]);
      mre_descriptor d = current[lane];
      bit any_match = 0;
      bit match [2];
      copies_seen[lane]++;

      // leave the descriptor in progress when another one starts
      if (d != null && d.handle() != data[39:10]) begin
        if (!close_lane(d, lane))
          fail($sformatf("lane %0d: copy %h seen while %s still owes%s", lane, data, d.describe(), expected_text(d, lane)));
        finish_lane(d, lane);
        d = null;
      end

      // start a descriptor
      if (d == null) begin
        int key;
        if (!by_handle.exists(handle)) begin
          fail($sformatf("lane %0d: copy %h has no descriptor with that handle", lane, data));
          return;
        end
        d = by_handle[handle];
        if (d.dead) begin
          fail($sformatf("lane %0d: copy %h of %s, which was lost with the core reset", lane, data, d.describe()));
          return;
        end
        if (!d.predicted) begin
          fail($sformatf("lane %0d: copy %h of %s came before its prediction could be made", lane, data, d.describe()));
          return;
        end
        if (d.done[lane]) begin
          fail($sformatf("lane %0d: copy %h of %s, which has no copy left in this lane", lane, data, d.describe()));
          return;
        end
        key = lane * LINKS + d.link;
        while (outstanding[key].size() > 0 && outstanding[key][0] != d) begin
          mre_descriptor earlier = outstanding[key][0];
          if (!close_lane(earlier, lane))
            fail($sformatf("lane %0d: %s started before the earlier %s of the same link, which owes%s",
                           lane, d.describe(), earlier.describe(), expected_text(earlier, lane)));
          finish_lane(earlier, lane);
        end
        current[lane] = d;
        d.started[lane] = 1;
        d.first_copy[lane] = at_edge;
        lane_order[lane].push_back(d.id);
      end

      // match against the live alternatives
      for (int a = 0; a < 2; a++) begin
        match[a] = 0;
        if (a < d.alternatives && d.alive[a] && d.remaining(a, lane) > 0)
          match[a] = d.expected[a * LANES + lane][d.position[a * LANES + lane]] == data;
        any_match |= match[a];
      end
      if (!any_match) begin
        fail($sformatf("lane %0d: %s: expected copy%s, seen %h", lane, d.describe(), expected_text(d, lane), data));
        return;
      end
      for (int a = 0; a < d.alternatives; a++) begin
        if (match[a])
          d.position[a * LANES + lane]++;
        else
          d.alive[a] = 0;
      end
      d.seen[lane].push_back(data);
      if (d.link_seq > evidence[d.link])
        evidence[d.link] = d.link_seq;
      if (d.lane_complete(lane))
        finish_lane(d, lane);
    endfunction

    // drop descriptors at the head of a lane's lists that owe it nothing
    function void purge(int lane);
      for (int i = 0; i < LINKS; i++) begin
        int key = lane * LINKS + i;
        while (outstanding[key].size() > 0 && outstanding[key][0].lane_complete(lane) && current[lane] != outstanding[key][0])
          finish_lane(outstanding[key][0], lane);
      end
    endfunction

    // Give each descriptor the edge on which its first copy is due. The head
    // is taken to grant one descriptor per edge, round robin from the link
    // after the last one and never on a paused edge, to a resolver that takes
    // each descriptor's resolver cycles.
    function void set_due_edges(longint at_edge, bit paused);
      paused_ring[at_edge % 64] = paused;
      forever begin
        mre_descriptor d = null;
        longint earliest = -1;
        longint grant;
        longint start;
        int last_link = LINKS - 1;

        // a core reset empties the pipeline and restarts the search at link 0
        for (int i = 0; i < LINKS; i++)
          while (waiting[i].size() > 0 && waiting[i][0].cut) begin
            void'(waiting[i].pop_front());
            chain_last = null;
          end
        if (chain_last != null && chain_last.cut)
          chain_last = null;

        for (int i = 0; i < LINKS; i++)
          if (waiting[i].size() > 0 && (earliest < 0 || waiting[i][0].transfer_edge < earliest))
            earliest = waiting[i][0].transfer_edge;
        if (earliest < 0)
          return;
        grant = earliest + 1;
        start = 0;
        if (chain_last != null) begin
          if (chain_last.grant_edge + 1 > grant)
            grant = chain_last.grant_edge + 1;
          start = chain_last.start_edge + chain_last.resolver_cycles();
          last_link = chain_last.link;
        end
        while (grant <= at_edge && paused_ring[grant % 64])
          grant++;

        // every transfer that the grant can see must be known
        if (grant > at_edge)
          return;
        for (int k = 1; k <= LINKS && d == null; k++) begin
          int i = (last_link + k) % LINKS;
          if (waiting[i].size() > 0 && waiting[i][0].transfer_edge < grant)
            d = waiting[i].pop_front();
        end
        if (grant + 3 > start)
          start = grant + 3;
        d.grant_edge = grant;
        d.start_edge = start;
        d.due = start + d.resolver_cycles() + 4;
        chain_last = d;
      end
    endfunction

    // A descriptor has reached the lanes when some lane has sent a copy of it
    // or of a later descriptor of its link on an earlier edge, or, where the
    // due edge may be used, when that edge has come.
    function bit reached(mre_descriptor d, longint at_edge, bit use_due);
      if (d.link_seq <= evidence[d.link])
        return 1;
      return use_due && d.due >= 0 && d.due <= at_edge;
    endfunction

    // The due edge counts only for descriptors transferred after quiet_from.
    function bit lane_queued(int lane, longint at_edge, longint quiet_from);
      purge(lane);
      for (int i = 0; i < LINKS; i++) begin
        int key = lane * LINKS + i;
        foreach (outstanding[key][j]) begin
          mre_descriptor d = outstanding[key][j];
          if (!d.lane_complete(lane) && reached(d, at_edge, d.transfer_edge > quiet_from))
            return 1;
        end
      end
      return 0;
    endfunction

    // descriptors that have reached the lanes and still owe the lane a copy
    function int lane_backlog(int lane, longint at_edge);
      int total = 0;
      purge(lane);
      for (int i = 0; i < LINKS; i++) begin
        int key = lane * LINKS + i;
        foreach (outstanding[key][j])
          if (!outstanding[key][j].lane_complete(lane) && reached(outstanding[key][j], at_edge, 1))
            total++;
      end
      return total;
    endfunction

    // owed copy of the lane with the earliest due edge, or null
    function mre_descriptor lane_next(int lane);
      mre_descriptor next = null;
      for (int i = 0; i < LINKS; i++) begin
        int key = lane * LINKS + i;
        foreach (outstanding[key][j]) begin
          mre_descriptor d = outstanding[key][j];
          if (!d.lane_complete(lane) && (next == null || (d.due >= 0 && (next.due < 0 || d.due < next.due))))
            next = d;
        end
      end
      return next;
    endfunction

    function int owed(int lane);
      int total = 0;
      for (int i = 0; i < LINKS; i++)
        total += outstanding[lane * LINKS + i].size();
      return total;
    endfunction

    function bit idle();
      return in_flight.size() == 0;
    endfunction

    // a core reset may cut every descriptor in flight
    function void cut_in_flight();
      foreach (in_flight[i])
        in_flight[i].cut = 1;
    endfunction

    // once the reset has reached the logic, the cut descriptors are gone
    function void kill_cut();
      while (in_flight.size() > 0) begin
        mre_descriptor d = in_flight.pop_front();
        d.cut = 1;
        d.dead = 1;
        d.finished = 1;
        for (int l = 0; l < LANES; l++) begin
          d.done[l] = 1;
          dequeue(d, l);
        end
      end
      for (int l = 0; l < LANES; l++)
        current[l] = null;
    endfunction

    // alternatives that remain undecided at the end
    function int chosen(mre_descriptor d);
      for (int a = 0; a < d.alternatives; a++)
        if (d.alive[a]) begin
          bit complete = 1;
          for (int l = 0; l < LANES; l++)
            if (d.remaining(a, l) != 0)
              complete = 0;
          if (complete)
            return a;
        end
      return -1;
    endfunction

    // nothing predicted is missing, and the lanes agree on one grant order
    function void final_check();
      int missing = 0;
      foreach (all[i]) begin
        mre_descriptor d = all[i];
        if (d.cut)
          continue;
        if (!d.predicted) begin
          fail($sformatf("%s was never predicted", d.describe()));
          continue;
        end
        if (chosen(d) < 0) begin
          missing++;
          if (missing <= 10)
            for (int l = 0; l < LANES; l++)
              if (!d.lane_complete(l))
                fail($sformatf("lane %0d: %s never sent%s", l, d.describe(), expected_text(d, l)));
        end
      end
      if (missing > 0)
        fail($sformatf("%0d descriptors are missing copies", missing));
      check_grant_order();
    endfunction

    // the per-lane and per-link orders must have a common topological order
    function void check_grant_order();
      int count = all.size();
      int indegree [];
      int head [];
      int next [];
      int target [];
      int ready [$];
      int visited = 0;
      int edges = 0;
      int last [LINKS];
      indegree = new[count];
      head = new[count];
      foreach (head[i]) begin
        head[i] = -1;
        indegree[i] = 0;
      end
      for (int i = 0; i < LINKS; i++)
        last[i] = -1;
      foreach (all[i]) begin
        int from = last[all[i].link];
        if (from >= 0)
          edges++;
        last[all[i].link] = i;
      end
      for (int l = 0; l < LANES; l++)
        if (lane_order[l].size() > 1)
          edges += lane_order[l].size() - 1;
      next = new[edges];
      target = new[edges];
      edges = 0;
      for (int i = 0; i < LINKS; i++)
        last[i] = -1;
      foreach (all[i]) begin
        int from = last[all[i].link];
        if (from >= 0) begin
          target[edges] = i;
          next[edges] = head[from];
          head[from] = edges;
          indegree[i]++;
          edges++;
        end
        last[all[i].link] = i;
      end
      for (int l = 0; l < LANES; l++)
        for (int j = 1; j < lane_order[l].size(); j++) begin
          int from = lane_order[l][j - 1];
          target[edges] = lane_order[l][j];
          next[edges] = head[from];
          head[from] = edges;
          indegree[lane_order[l][j]]++;
          edges++;
        end
      for (int i = 0; i < count; i++)
        if (indegree[i] == 0)
          ready.push_back(i);
      while (ready.size() > 0) begin
        int node = ready.pop_front();
        visited++;
        for (int e = head[node]; e >= 0; e = next[e]) begin
          indegree[target[e]]--;
          if (indegree[target[e]] == 0)
            ready.push_back(target[e]);
        end
      end
      if (visited != count)
        fail($sformatf("the lanes' descriptor orders admit no common grant order (%0d of %0d descriptors ordered)", visited, count));
    endfunction
  endclass

endpackage
