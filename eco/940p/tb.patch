Testbench and reference model of the 940 ps revision with pruning: the pruning rule and ID version 2
in the model, directed pruning cases in the runs pruning and pruning_reset, and pruned slots in the
workload.

--- a/tb/mre_model.sv
+++ b/tb/mre_model.sv
@@ -18,7 +18,7 @@
   localparam bit [15:0] ADDR_COUNTER = 16'h0040;
   localparam bit [15:0] ADDR_COUNTER_CLEAR = 16'h0080;
 
-  localparam bit [31:0] ID_VALUE = {16'h4D52, 8'd1, 8'(MEMBERS)};
+  localparam bit [31:0] ID_VALUE = {16'h4D52, 8'd2, 8'(MEMBERS)};
   localparam bit [31:0] TBL_ADDR_MASK = 32'h0307_03FF;
 
   localparam int RESP_OKAY = 0;
@@ -333,6 +333,11 @@
     int position [2 * LANES];
     int no_member [2];
     bit invalid [2];
+    int pruned [2];
+    int pruned_live [2];
+    int beyond [2];
+    bit [LANES-1:0] pruned_lanes [2];
+    bit [LANES-1:0] emptied [2];
     bit [39:0] seen [LANES][$];
     bit started [LANES];
     bit done [LANES];
@@ -364,6 +369,11 @@
         alive[a] = 0;
         no_member[a] = 0;
         invalid[a] = 0;
+        pruned[a] = 0;
+        pruned_live[a] = 0;
+        beyond[a] = 0;
+        pruned_lanes[a] = '0;
+        emptied[a] = '0;
       end
       for (int i = 0; i < 2 * LANES; i++)
         position[i] = 0;
@@ -457,6 +467,11 @@
       d.position[alt * LANES + l] = 0;
     end
     d.no_member[alt] = 0;
+    d.pruned[alt] = 0;
+    d.pruned_live[alt] = 0;
+    d.beyond[alt] = 0;
+    d.pruned_lanes[alt] = '0;
+    d.emptied[alt] = '0;
     d.invalid[alt] = !s.list[LIST_VALID];
     if (d.invalid[alt])
       return;
@@ -476,16 +491,35 @@
       int live = 0;
       int index;
       int picked = -1;
+      bit pruned = 0;
+      bit uncounted = 0;
       bit [MEMBERS-1:0] live_mask = '0;
       for (int m = 0; m < MEMBERS; m++)
         if (m < s.count[j] && port_up[j][s.member[j][m]]) begin
           live_mask[m] = 1'b1;
           live++;
         end
-      if (live == 0) begin
+
+      // prune a slot whose counted members hold the ingress port, live or not
+      for (int m = 0; m < MEMBERS; m++)
+        if (s.member[j][m] == inport) begin
+          if (m < s.count[j])
+            pruned = 1;
+          else
+            uncounted = 1;
+        end
+      if (uncounted && !pruned)
+        d.beyond[alt]++;
+      if (pruned) begin
+        d.pruned[alt]++;
+        if (live == 0)
+          continue;
+        d.pruned_live[alt]++;
+      end else if (live == 0) begin
         d.no_member[alt]++;
         continue;
       end
+
       index = int'((32'(hash) * 32'(live)) >> 16);
       for (int m = 0; m < MEMBERS; m++)
         if (live_mask[m]) begin
@@ -495,8 +529,16 @@
           end
           index--;
         end
-      d.expected[alt * LANES + picked / 64].push_back(copy_word(d.handle(), picked, d.link));
+      if (pruned)
+        d.pruned_lanes[alt][picked / 64] = 1'b1;
+      else
+        d.expected[alt * LANES + picked / 64].push_back(copy_word(d.handle(), picked, d.link));
     end
+
+    // lanes left without a copy because of a pruned pick
+    for (int l = 0; l < LANES; l++)
+      if (d.pruned_lanes[alt][l] && d.expected[alt * LANES + l].size() == 0)
+        d.emptied[alt][l] = 1'b1;
   endfunction
 
   // per-lane copy streams against the predictions
@@ -854,6 +896,24 @@
         d.finished = 1;
         for (int l = 0; l < LANES; l++) begin
           d.done[l] = 1;
+          dequeue(d, l);
+        end
+      end
+      for (int l = 0; l < LANES; l++)
+        current[l] = null;
+    endfunction
+
+    // report the copies still owed and stop waiting for them
+    function void give_up(string reason);
+      while (in_flight.size() > 0) begin
+        mre_descriptor d = in_flight.pop_front();
+        for (int l = 0; l < LANES; l++)
+          if (!d.done[l] && !d.lane_complete(l))
+            fail($sformatf("lane %0d: %s never sent%s (%s)", l, d.describe(), expected_text(d, l), reason));
+        d.cut = 1;
+        d.finished = 1;
+        for (int l = 0; l < LANES; l++) begin
+          d.done[l] = 1;
           dequeue(d, l);
         end
       end
--- a/tb/mre_tb.sv
+++ b/tb/mre_tb.sv
@@ -241,6 +241,7 @@
   // AXI protocol bookkeeping
   int write_accepts = 0;
   int read_accepts = 0;
+  longint read_accept_core_edge = -1;
   int writes_open = 0;
   int reads_open = 0;
   bit b_held = 0;
@@ -295,10 +296,12 @@
   localparam int TRAFFIC_QUEUE = 0;
   localparam int TRAFFIC_WORKLOAD = 1;
   localparam int TRAFFIC_RANDOM = 2;
+  localparam int TRAFFIC_RECIPE = 3;
 
   int traffic_mode = TRAFFIC_QUEUE;
   bit traffic_on = 0;
   int traffic_percent = 100;
+  int prune_percent = 0;
   int withdraw_percent = 0;
   bit withdraw_all = 0;
   mre_descriptor offer [LINKS];
@@ -368,8 +371,17 @@
     return ports[rng.below(ports.size())];
   endfunction
 
-  // Draw the ingress port and LAG so that bitmap clearing and LAG skipping
-  // are both exercised.
+  // a member of a LAG that the group lists, below its count or not, or -1
+  function automatic int member_port(int group);
+    int lag = listed_lag(group);
+    int j = rng.below(MEMBERS);
+    if (lag < 0)
+      return -1;
+    return lag_member(lag, j);
+  endfunction
+
+  // Draw the ingress port and LAG so that bitmap clearing, LAG skipping and
+  // source LAG pruning are all exercised.
   function automatic mre_descriptor draw_descriptor(int link, int group);
     int inport = rng.chance(30) ? bitmap_port(group) : rng.below(PORTS);
     bit lag_valid = rng.chance(40);
@@ -377,13 +389,29 @@
     int listed = listed_lag(group);
     if (lag_valid && listed >= 0 && rng.chance(35))
       lag_id = listed;
+    if (prune_percent > 0 && rng.chance(prune_percent)) begin
+      int member = member_port(group);
+      if (member >= 0)
+        inport = member;
+    end
     return make_descriptor(link, group, inport, lag_valid, lag_id, rng.next());
   endfunction
 
-  // a descriptor with a random ingress port, no ingress LAG and a random hash
+  // A plain descriptor has no ingress LAG, a random hash and a random ingress
+  // port outside the group's LAGs, so that no slot is pruned and every pick
+  // gives a copy.
   function automatic mre_descriptor draw_plain(int link, int group);
-    int inport = rng.below(PORTS);
-    bit [31:0] hash = rng.next();
+    int lags [$];
+    table_op_t none = '0;
+    bit [PORTS-1:0] members;
+    int inport;
+    bit [31:0] hash;
+    tables.group_lags(group, none, lags);
+    members = lag_ports_now(lags);
+    do
+      inport = rng.below(PORTS);
+    while (members[inport]);
+    hash = rng.next();
     return make_descriptor(link, group, inport, 0, 0, hash);
   endfunction
 
@@ -408,6 +436,7 @@
     case (traffic_mode)
       TRAFFIC_WORKLOAD: return workload_offer(link);
       TRAFFIC_RANDOM: return random_offer(link);
+      TRAFFIC_RECIPE: return recipe_offer(link);
       default: return ingress_queue[link].size() > 0 ? ingress_queue[link].pop_front() : null;
     endcase
   endfunction
@@ -1008,6 +1037,7 @@
     if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
       reads_open++;
       read_accepts++;
+      read_accept_core_edge = core_edge;
     end
     if (r_held && !axi_in_reset && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== r_held_data || s_axi_rresp !== r_held_resp))
       fail("the read response changed before it was taken");
@@ -1861,6 +1891,164 @@
     return word;
   endfunction
 
+
+  // ---------------------------------------------------------------------------
+  // Source LAG pruning
+  // ---------------------------------------------------------------------------
+
+  // LAGs of the pruning cases
+  localparam int LAG_LIVE = 64;
+  localparam int LAG_OTHER = 65;
+  localparam int LAG_EDGE = 66;
+  localparam int LAG_DOWN_MEMBER = 73;
+  localparam int LAG_SECOND = 74;
+  localparam int LAG_DEAD = 75;
+  localparam int LAG_UNCOUNTED = 76;
+  localparam int LAG_MEET = 77;
+  localparam int LAG_STREAM = 78;
+  localparam int LAG_ZEROS = 79;
+  localparam int LAG_TOP = 81;
+  localparam int LAG_POSITION = 82;
+  localparam int LAG_SWEEP = 88;
+  localparam int LAG_ALONE = 106;
+
+  // edge LAGs: member count and the position of the ingress port
+  localparam int EDGE_LAGS = 7;
+  localparam int EDGE_COUNT [EDGE_LAGS] = '{2, 1, 9, 8, 16, 15, 20};
+  localparam int EDGE_POSITION [EDGE_LAGS] = '{1, 1, 8, 8, 15, 15, 15};
+
+  // edge groups: slots as edge LAG numbers, -1 for an empty slot
+  localparam int EDGE_GROUPS = 8;
+  localparam int EDGE_LISTS [EDGE_GROUPS][SLOTS] = '{'{0, 1, -1, -1}, '{1, 0, -1, -1}, '{2, 3, -1, -1},
+                                                    '{3, 2, -1, -1}, '{4, 5, -1, -1}, '{5, 4, -1, -1},
+                                                    '{6, 5, 3, 1}, '{1, 0, 3, 2}};
+
+  // sweep LAGs share one member set under the counts 0 to MEMBERS and 20
+  localparam int SWEEP_COUNTS = MEMBERS + 2;
+
+  // groups of the pruning cases
+  localparam int GROUP_LIVE = 200;
+  localparam int GROUP_EDGE = 201;
+  localparam int GROUP_DOWN = 209;
+  localparam int GROUP_HAIRPIN = 210;
+  localparam int GROUP_BITMAP_DOWN = 211;
+  localparam int GROUP_SECOND = 212;
+  localparam int GROUP_TWICE = 213;
+  localparam int GROUP_DEAD = 214;
+  localparam int GROUP_UNCOUNTED = 215;
+  localparam int GROUP_MEET = 216;
+  localparam int GROUP_STREAM = 217;
+  localparam int GROUP_ZEROS = 220;
+  localparam int GROUP_TOP = 221;
+  localparam int GROUP_SWEEP = 222;
+  localparam int GROUP_POSITION = 240;
+  localparam int GROUP_INVALID = 242;
+  localparam int GROUP_PROBE = 243;
+  localparam int GROUP_ALONE = 244;
+
+  // copy credits of the pruning runs
+  localparam int PRUNE_CREDITS = 48;
+
+  // ports with a role in the cases, kept out of every other LAG and bitmap
+  bit [PORTS-1:0] reserved_ports = '0;
+  int port_live;
+  int port_plain;
+  int port_edge;
+  int port_down;
+  int port_second;
+  int port_dead;
+  int port_meet;
+  int stream_plain [$];
+  bit [7:0] sweep_members [MEMBERS];
+
+  // descriptors of the recipe traffic: group, ingress port, ingress LAG or -1
+  typedef struct {
+    int group;
+    int inport;
+    int lag;
+  } recipe_t;
+
+  recipe_t recipes [$];
+
+  function automatic void add_recipe(int group, int inport, int lag = -1);
+    recipe_t r;
+    r.group = group;
+    r.inport = inport;
+    r.lag = lag;
+    recipes.push_back(r);
+  endfunction
+
+  // without an ingress LAG the id field is random
+  function automatic mre_descriptor recipe_offer(int link);
+    recipe_t r = recipes[rng.below(recipes.size())];
+    return make_descriptor(link, r.group, r.inport, r.lag >= 0, r.lag >= 0 ? r.lag : rng.below(LAGS), rng.next());
+  endfunction
+
+  function automatic int lag_member(int lag, int j);
+    return j < 8 ? int'(tables.members_lo[0][lag][8 * j +: 8]) : int'(tables.members_hi[0][lag][8 * (j - 8) +: 8]);
+  endfunction
+
+  // what the predictions of a set of descriptors exercised
+  typedef struct {
+    int descriptors;
+    int pruned;
+    int pruned_live;
+    int beyond;
+    int skipped;
+    int no_member;
+    int emptied;
+    int hairpin;
+    bit [LANES-1:0] lanes;
+  } prune_tally_t;
+
+  // Count the descriptors transferred from index first on, between the
+  // edges from_edge and to_edge, each by the alternative that its copies chose.
+  function automatic prune_tally_t prune_tally(int first, longint from_edge = 0, longint to_edge = -1);
+    prune_tally_t t = '{default: 0};
+    for (int i = first; i < board.all.size(); i++) begin
+      mre_descriptor d = board.all[i];
+      int alt;
+      int listed = 0;
+      if (d.cut || !d.predicted || d.transfer_edge < from_edge || (to_edge >= 0 && d.transfer_edge > to_edge))
+        continue;
+      alt = board.chosen(d);
+      if (alt < 0)
+        alt = 0;
+      t.descriptors++;
+      t.pruned += d.pruned[alt];
+      t.pruned_live += d.pruned_live[alt];
+      t.beyond += d.beyond[alt];
+      t.no_member += d.no_member[alt];
+      t.lanes |= d.pruned_lanes[alt];
+      for (int s = 0; s < SLOTS; s++)
+        listed += int'(d.snap[alt].list[8 * s + 7]);
+      if (d.snap[alt].list[LIST_VALID])
+        t.skipped += listed - d.snap[alt].slots;
+      for (int l = 0; l < LANES; l++) begin
+        t.emptied += int'(d.emptied[alt][l]);
+        foreach (d.expected[alt * LANES + l][c])
+          if (d.expected[alt * LANES + l][c][9:2] == d.word[INPORT_HI:INPORT_LO])
+            t.hairpin++;
+      end
+    end
+    return t;
+  endfunction
+
+  // print what a case exercised, and fail it where that falls short of least
+  task automatic case_report(input string name, input int first, input prune_tally_t least,
+                             output prune_tally_t seen, input longint from_edge = 0, input longint to_edge = -1);
+    seen = prune_tally(first, from_edge, to_edge);
+    progress($sformatf("%s: %0d descriptors, %0d pruned slots (%0d with a live member, picks in lanes %b), %0d with the ingress port only beyond the count, %0d skipped, %0d counted by NO_MEMBER, %0d lane entries emptied, %0d hairpin copies",
+                       name, seen.descriptors, seen.pruned, seen.pruned_live, seen.lanes, seen.beyond, seen.skipped,
+                       seen.no_member, seen.emptied, seen.hairpin));
+    if (seen.descriptors < least.descriptors || seen.pruned < least.pruned || seen.pruned_live < least.pruned_live ||
+        seen.beyond < least.beyond || seen.skipped < least.skipped || seen.no_member < least.no_member ||
+        seen.emptied < least.emptied || seen.hairpin < least.hairpin || (seen.lanes & least.lanes) != least.lanes)
+      fail($sformatf("%s exercised too little: it needs at least %0d descriptors, %0d pruned slots (%0d with a live member, picks in lanes %b), %0d beyond the count, %0d skipped, %0d counted, %0d emptied, %0d hairpin copies",
+                     name, least.descriptors, least.pruned, least.pruned_live, least.lanes, least.beyond, least.skipped,
+                     least.no_member, least.emptied, least.hairpin));
+  endtask
+
   // ---------------------------------------------------------------------------
   // Sequences
   // ---------------------------------------------------------------------------
@@ -2345,6 +2533,7 @@
     start_with(48);
 
     traffic_mode = TRAFFIC_WORKLOAD;
+    prune_percent = 12;
     traffic_on = 1;
     progress("workload running on all four links");
     core_cycles(100);
@@ -2356,13 +2545,33 @@
     stop_traffic();
     wait_idle();
     check_counters();
+
+    // pruned slot resolutions of the whole run
+    begin
+      prune_tally_t least = '{default: 0};
+      prune_tally_t seen;
+      least.pruned = 1;
+      least.pruned_live = 1;
+      case_report("workload", 0, least, seen);
+      $display("FIGURE pruned_slots %0d", seen.pruned);
+    end
   endtask
 
+  // cycles that a descriptor sent alone may take to its last copy
+  localparam int ALONE_LIMIT = 400;
+
   task automatic send_alone(mre_descriptor d, int spacing);
+    int waited = 0;
     d.timed = 1;
     ingress_queue[d.link].push_back(d);
-    while (offers_pending() || !board.idle())
+    while ((offers_pending() || !board.idle()) && waited < ALONE_LIMIT) begin
       core_cycles(1);
+      waited++;
+    end
+    if (offers_pending())
+      fail($sformatf("%s was not taken within %0d cycles", d.describe(), ALONE_LIMIT));
+    else if (!board.idle())
+      board.give_up($sformatf("%0d cycles after it was sent alone", ALONE_LIMIT));
     core_cycles(spacing);
   endtask
 
@@ -3487,14 +3696,14 @@
 
   // descriptors that met the write saw the old entry before the new one in
   // every lane
-  task automatic check_meeting_order();
+  task automatic check_meeting_order(int first = 0);
     int met = 0;
     for (int l = 0; l < LANES; l++) begin
       bit saw_new = 0;
       for (int i = 0; i < board.lane_order[l].size(); i++) begin
         mre_descriptor d = board.all[board.lane_order[l][i]];
         int alt = board.chosen(d);
-        if (d.alternatives < 2 || alt < 0 || alternatives_equal(d, l))
+        if (d.id < first || d.alternatives < 2 || alt < 0 || alternatives_equal(d, l))
           continue;
         met++;
         if (alt == 1)
@@ -3685,6 +3894,743 @@
   endtask
 
 
+  // ---------------------------------------------------------------------------
+  // Source LAG pruning runs
+  // ---------------------------------------------------------------------------
+
+  // a free port of the lane, or of any lane for -1
+  function automatic int free_port(int lane);
+    int port;
+    do
+      port = (lane < 0 ? rng.below(LANES) : lane) * 64 + rng.below(64);
+    while (reserved_ports[port]);
+    return port;
+  endfunction
+
+  function automatic int hold_port(int lane);
+    int port = free_port(lane);
+    reserved_ports[port] = 1'b1;
+    return port;
+  endfunction
+
+  // distinct free members from the lanes of the mask in turn, and the given
+  // port at one position (none for -1)
+  function automatic void plan_prune_lag(int lag, int count, int lane_mask, int position = -1, int port = 0);
+    bit [7:0] members [MEMBERS];
+    bit used [PORTS];
+    int lanes [$];
+    for (int l = 0; l < LANES; l++)
+      if (lane_mask[l])
+        lanes.push_back(l);
+    foreach (used[p])
+      used[p] = 0;
+    if (position >= 0)
+      used[port] = 1;
+    for (int j = 0; j < MEMBERS; j++) begin
+      int p;
+      do
+        p = free_port(lanes[j % lanes.size()]);
+      while (used[p]);
+      used[p] = 1;
+      members[j] = 8'(p);
+    end
+    if (position >= 0)
+      members[position] = 8'(port);
+    plan_lag(lag, count, members);
+  endfunction
+
+  // the LAGs in slot order, bitmap ports clear of them and of the held ports
+  function automatic void plan_prune_group(int group, int lags [$], int per_lane [LANES], bit hairpin = 0,
+                                           int extra_port = -1, bit valid = 1);
+    bit [63:0] bitmap [LANES];
+    draw_bitmap(per_lane, lag_ports(lags) | reserved_ports, bitmap);
+    if (extra_port >= 0)
+      bitmap[extra_port / 64][extra_port % 64] = 1'b1;
+    plan_group(group, make_list(valid, hairpin, lags), bitmap);
+  endfunction
+
+  function automatic void plan_pruning();
+    int per_lane [LANES];
+    int lags [$];
+    bit [7:0] members [MEMBERS];
+
+    // ports with a role, and the two ends of the port range
+    reserved_ports[0] = 1'b1;
+    reserved_ports[PORTS - 1] = 1'b1;
+    port_live = hold_port(2);
+    port_plain = hold_port(-1);
+    port_edge = hold_port(-1);
+    port_down = hold_port(-1);
+    port_second = hold_port(-1);
+    port_dead = hold_port(-1);
+    port_meet = hold_port(2);
+    for (int n = 0; n < 8; n++)
+      stream_plain.push_back(hold_port(n % 3));
+
+    // LAG_DEAD first, so that no other LAG has a member that is down
+    plan_prune_lag(LAG_DEAD, 6, 4'b1111, 2, port_dead);
+    port_up_base = '1;
+    for (int j = 0; j < 8; j++) begin
+      reserved_ports[intent.members_lo[0][LAG_DEAD][8 * j +: 8]] = 1'b1;
+      reserved_ports[intent.members_hi[0][LAG_DEAD][8 * j +: 8]] = 1'b1;
+      if (j < 6)
+        port_up_base[intent.members_lo[0][LAG_DEAD][8 * j +: 8]] = 1'b0;
+    end
+    port_up_base[port_down] = 1'b0;
+    per_lane = '{1, 1, 1, 1};
+
+    // ingress port live in slot 0, beside a plain LAG
+    plan_prune_lag(LAG_OTHER, 8, 4'b1111);
+    plan_prune_lag(LAG_LIVE, 6, 4'b1111, 2, port_live);
+    lags = '{LAG_LIVE, LAG_OTHER};
+    plan_prune_group(GROUP_LIVE, lags, per_lane);
+
+    // ingress port at the last counted position and just beyond it
+    for (int e = 0; e < EDGE_LAGS; e++)
+      plan_prune_lag(LAG_EDGE + e, EDGE_COUNT[e], 4'b1111, EDGE_POSITION[e], port_edge);
+    for (int g = 0; g < EDGE_GROUPS; g++) begin
+      lags.delete();
+      for (int s = 0; s < SLOTS; s++)
+        if (EDGE_LISTS[g][s] >= 0)
+          lags.push_back(LAG_EDGE + EDGE_LISTS[g][s]);
+      plan_prune_group(GROUP_EDGE + g, lags, per_lane);
+    end
+
+    // ingress port a member that is down, with and without HAIRPIN
+    plan_prune_lag(LAG_DOWN_MEMBER, 8, 4'b1111, 3, port_down);
+    lags = '{LAG_DOWN_MEMBER};
+    plan_prune_group(GROUP_DOWN, lags, per_lane);
+    plan_prune_group(GROUP_BITMAP_DOWN, lags, per_lane, 0, port_down);
+    lags = '{LAG_DOWN_MEMBER, LAG_OTHER};
+    plan_prune_group(GROUP_HAIRPIN, lags, per_lane, 1, port_down);
+
+    // ingress LAG beside a second listed LAG, and one LAG listed twice
+    plan_prune_lag(LAG_SECOND, 10, 4'b1111, 4, port_second);
+    lags = '{LAG_LIVE, LAG_SECOND};
+    plan_prune_group(GROUP_SECOND, lags, per_lane);
+    lags = '{LAG_LIVE, LAG_LIVE};
+    plan_prune_group(GROUP_TWICE, lags, per_lane);
+
+    // no live member, and a count of 0 over the ingress port
+    lags = '{LAG_DEAD};
+    plan_prune_group(GROUP_DEAD, lags, per_lane);
+    plan_prune_lag(LAG_UNCOUNTED, 0, 4'b1111, 0, port_dead);
+    lags = '{LAG_UNCOUNTED};
+    plan_prune_group(GROUP_UNCOUNTED, lags, per_lane);
+    lags = '{LAG_LIVE};
+    plan_prune_group(GROUP_INVALID, lags, per_lane, 0, -1, 0);
+
+    // members in lane 1, the ingress port beyond the count
+    plan_prune_lag(LAG_MEET, 4, 4'b0010, 5, port_meet);
+    lags = '{LAG_MEET};
+    per_lane = '{1, 1, 0, 0};
+    plan_prune_group(GROUP_MEET, lags, per_lane);
+
+    // members in lane 3, bitmap ports in one of the other lanes
+    plan_prune_lag(LAG_STREAM, 8, 4'b1000);
+    lags = '{LAG_STREAM};
+    for (int l = 0; l < 3; l++) begin
+      per_lane = '{0, 0, 0, 0};
+      per_lane[l] = 1;
+      plan_prune_group(GROUP_STREAM + l, lags, per_lane);
+    end
+
+    // ports 0 and 255, with unused members left at 0
+    per_lane = '{1, 1, 1, 1};
+    foreach (members[j])
+      members[j] = j < 3 ? 8'(free_port(-1)) : 8'd0;
+    plan_lag(LAG_ZEROS, 3, members);
+    plan_lag(LAG_ZEROS + 1, 4, members);
+    lags = '{LAG_ZEROS, LAG_ZEROS + 1};
+    plan_prune_group(GROUP_ZEROS, lags, per_lane);
+    plan_prune_lag(LAG_TOP, MEMBERS, 4'b1111, MEMBERS - 1, PORTS - 1);
+    lags = '{LAG_TOP};
+    plan_prune_group(GROUP_TOP, lags, per_lane);
+
+    // one member set under every count
+    plan_prune_lag(LAG_SWEEP, 0, 4'b1111);
+    for (int j = 0; j < MEMBERS; j++)
+      sweep_members[j] = 8'(lag_member_planned(LAG_SWEEP, j));
+    for (int c = 0; c < SWEEP_COUNTS; c++) begin
+      plan_lag(LAG_SWEEP + c, c <= MEMBERS ? c : 20, sweep_members);
+      lags = '{LAG_SWEEP + c};
+      per_lane = '{0, 0, 0, 0};
+      per_lane[c % LANES] = 1;
+      plan_prune_group(GROUP_SWEEP + c, lags, per_lane);
+    end
+
+    // a pruned slot at positions 0 and 2 of four
+    per_lane = '{1, 1, 1, 1};
+    for (int n = 0; n < 3; n++)
+      plan_prune_lag(LAG_POSITION + n, 12, 4'b1111);
+    lags = '{LAG_LIVE, LAG_POSITION, LAG_POSITION + 1, LAG_POSITION + 2};
+    plan_prune_group(GROUP_POSITION, lags, per_lane);
+    lags = '{LAG_POSITION, LAG_POSITION + 1, LAG_LIVE, LAG_POSITION + 2};
+    plan_prune_group(GROUP_POSITION + 1, lags, per_lane);
+
+    // one bitmap port in each lane, no LAG
+    lags.delete();
+    plan_prune_group(GROUP_PROBE, lags, per_lane);
+
+    // two LAGs of lane 1 that share one member, each listed twice, no bitmap port
+    plan_prune_lag(LAG_ALONE, 8, 4'b0010);
+    plan_prune_lag(LAG_ALONE + 1, 8, 4'b0010, 2, lag_member_planned(LAG_ALONE, 5));
+    lags = '{LAG_ALONE, LAG_ALONE + 1, LAG_ALONE, LAG_ALONE + 1};
+    per_lane = '{0, 0, 0, 0};
+    plan_prune_group(GROUP_ALONE, lags, per_lane);
+  endfunction
+
+  function automatic int lag_member_planned(int lag, int j);
+    return j < 8 ? int'(intent.members_lo[0][lag][8 * j +: 8]) : int'(intent.members_hi[0][lag][8 * (j - 8) +: 8]);
+  endfunction
+
+  // live members below the count, with the static port-up vector
+  function automatic int live_members(int lag);
+    int count = int'(tables.member_count[0][lag]) > MEMBERS ? MEMBERS : int'(tables.member_count[0][lag]);
+    int live = 0;
+    for (int j = 0; j < count; j++)
+      live += int'(port_up_base[lag_member(lag, j)]);
+    return live;
+  endfunction
+
+  // hash whose pick is the index-th live member, at the low or high end of its range
+  function automatic bit [31:0] pick_hash(int index, int live, bit high);
+    int value = high ? ((index + 1) * 65536 - 1) / live : (index * 65536 + live - 1) / live;
+    return {16'(rng.next()), 16'(value)};
+  endfunction
+
+  task automatic send_case(int link, int group, int inport, bit lag_valid = 0, int lag = 0);
+    send_alone(make_descriptor(link, group, inport, lag_valid, lag_valid ? lag : rng.below(LAGS), rng.next()), 14);
+  endtask
+
+  task automatic prune_live_member();
+    prune_tally_t least = '{default: 0};
+    prune_tally_t seen;
+    int first = board.all.size();
+    int live = live_members(LAG_LIVE);
+    progress($sformatf("pruning: ingress port %0d a live member of LAG %0d, each of its %0d live members picked",
+                       port_live, LAG_LIVE, live));
+    // the id field names the LAG, with ingress LAG valid at 0
+    for (int i = 0; i < live; i++)
+      for (int high = 0; high < 2; high++)
+        send_alone(make_descriptor((2 * i + high) % LINKS, GROUP_LIVE, port_live, 0, LAG_LIVE,
+                                   pick_hash(i, live, high)), 14);
+    least.descriptors = 2 * live;
+    least.pruned = 2 * live;
+    least.pruned_live = 2 * live;
+    least.lanes = '1;
+    case_report("live member", first, least, seen);
+  endtask
+
+  task automatic prune_edges();
+    prune_tally_t least = '{default: 0};
+    prune_tally_t seen;
+    int first = board.all.size();
+    progress($sformatf("pruning: ingress port %0d at position count - 1 and count of neighbouring slots", port_edge));
+    for (int round = 0; round < 3; round++)
+      for (int g = 0; g < EDGE_GROUPS; g++) begin
+        send_case((round + g) % LINKS, GROUP_EDGE + g, port_edge);
+        for (int s = 0; s < SLOTS; s++) begin
+          int e = EDGE_LISTS[g][s];
+          if (e < 0)
+            continue;
+          if (EDGE_POSITION[e] < (EDGE_COUNT[e] > MEMBERS ? MEMBERS : EDGE_COUNT[e]))
+            least.pruned++;
+          else
+            least.beyond++;
+        end
+      end
+    least.descriptors = 3 * EDGE_GROUPS;
+    case_report("count edges", first, least, seen);
+    if (seen.pruned != least.pruned || seen.beyond != least.beyond)
+      fail($sformatf("count edges: %0d pruned and %0d beyond the count, planned %0d and %0d",
+                     seen.pruned, seen.beyond, least.pruned, least.beyond));
+  endtask
+
+  task automatic prune_down_member();
+    prune_tally_t least = '{default: 0};
+    prune_tally_t seen;
+    int first = board.all.size();
+    progress($sformatf("pruning: ingress port %0d a member that is down, with and without HAIRPIN", port_down));
+    for (int n = 0; n < 3; n++) begin
+      send_case(n % LINKS, GROUP_DOWN, port_down);
+      send_case((n + 1) % LINKS, GROUP_HAIRPIN, port_down);
+      send_case((n + 2) % LINKS, GROUP_BITMAP_DOWN, port_down);
+    end
+    least.descriptors = 9;
+    least.pruned = 9;
+    least.pruned_live = 9;
+    least.hairpin = 3;
+    case_report("member down", first, least, seen);
+    if (seen.hairpin != 3)
+      fail($sformatf("member down: %0d copies to the ingress port, planned 3 from HAIRPIN", seen.hairpin));
+  endtask
+
+  task automatic prune_ingress_lag();
+    prune_tally_t least = '{default: 0};
+    prune_tally_t seen;
+    int first = board.all.size();
+    progress("pruning: ingress LAG valid, the equal LAG skipped and another listed LAG pruned");
+    for (int link = 0; link < 2; link++) begin
+      send_case(link, GROUP_SECOND, port_live, 1, LAG_LIVE);
+      send_case(link, GROUP_SECOND, port_second, 1, LAG_LIVE);
+      send_case(link, GROUP_SECOND, port_second, 1, LAG_SECOND);
+      send_case(link, GROUP_SECOND, port_second, 1, LAGS - 1);
+      send_case(link, GROUP_SECOND, port_live, 1, LAG_SECOND);
+      send_case(link, GROUP_TWICE, port_live, 1, LAG_LIVE);
+      send_case(link, GROUP_TWICE, port_live, 1, LAG_SECOND);
+      send_alone(make_descriptor(link, GROUP_TWICE, port_live, 0, LAG_LIVE, rng.next()), 14);
+    end
+    least.descriptors = 16;
+    least.skipped = 12;
+    least.pruned = 14;
+    case_report("ingress LAG", first, least, seen);
+    if (seen.skipped != 12 || seen.pruned != 14)
+      fail($sformatf("ingress LAG: %0d skipped and %0d pruned, planned 12 and 14", seen.skipped, seen.pruned));
+  endtask
+
+  task automatic prune_port_ends();
+    prune_tally_t least = '{default: 0};
+    prune_tally_t seen;
+    int first = board.all.size();
+    progress("pruning: ingress ports 0 and 255, unused members at 0");
+    for (int n = 0; n < 2; n++) begin
+      send_case(n, GROUP_ZEROS, 0);
+      send_case(n + 2, GROUP_TOP, PORTS - 1);
+    end
+    least.descriptors = 4;
+    least.pruned = 4;
+    least.beyond = 2;
+    case_report("port ends", first, least, seen);
+    if (seen.pruned != 4 || seen.beyond != 2)
+      fail($sformatf("port ends: %0d pruned and %0d beyond the count, planned 4 and 2", seen.pruned, seen.beyond));
+  endtask
+
+  // Change the port-up vector on every cycle, so that a slot after a pruned
+  // one picks from the value of its own position only.
+  task automatic prune_positions();
+    prune_tally_t least = '{default: 0};
+    prune_tally_t seen;
+    int first = board.all.size();
+    progress("pruning: pruned slot at positions 0 and 2 of k = 4, port-up changing every cycle");
+    port_up_mode = PORT_UP_EVERY_CYCLE;
+    port_up_percent = 50;
+    for (int n = 0; n < 12; n++)
+      send_case(n % LINKS, GROUP_POSITION + n % 2, port_live);
+    port_up_mode = PORT_UP_STATIC;
+    core_cycles(8);
+    least.descriptors = 12;
+    least.pruned = 12;
+    case_report("positions", first, least, seen);
+  endtask
+
+  task automatic prune_no_member();
+    prune_tally_t least = '{default: 0};
+    prune_tally_t seen;
+    bit [31:0] count_start;
+    bit [31:0] count_end;
+    int first;
+    wait_idle();
+    reg_read(ADDR_COUNTER + 16'(4 * COUNTER_NO_MEMBER), count_start);
+
+    // pruned without a live member
+    progress($sformatf("pruning: ingress port %0d in LAG %0d, whose members are all down", port_dead, LAG_DEAD));
+    first = board.all.size();
+    for (int n = 0; n < 4; n++)
+      send_case(n, GROUP_DEAD, port_dead);
+    wait_idle();
+    reg_read(ADDR_COUNTER + 16'(4 * COUNTER_NO_MEMBER), count_end);
+    least.descriptors = 4;
+    least.pruned = 4;
+    case_report("pruned, no live member", first, least, seen);
+    if (count_end != count_start)
+      fail($sformatf("NO_MEMBER went from %0d to %0d over pruned slots only", count_start, count_end));
+
+    // not pruned: another ingress port, or the port beyond a count of 0
+    progress("pruning: the same LAG without the ingress port, and a count of 0 over it");
+    count_start = count_end;
+    first = board.all.size();
+    for (int n = 0; n < 4; n++) begin
+      send_case(n, GROUP_DEAD, port_plain);
+      send_case(n, GROUP_UNCOUNTED, port_dead);
+      send_case(n, GROUP_INVALID, port_live);
+    end
+    wait_idle();
+    reg_read(ADDR_COUNTER + 16'(4 * COUNTER_NO_MEMBER), count_end);
+    least = '{default: 0};
+    least.descriptors = 12;
+    least.no_member = 8;
+    least.beyond = 4;
+    case_report("not pruned, no live member", first, least, seen);
+    if (seen.pruned != 0)
+      fail($sformatf("not pruned, no live member: %0d slots pruned, planned none", seen.pruned));
+    if (count_end - count_start != 8)
+      fail($sformatf("NO_MEMBER went from %0d to %0d over 8 unpruned slots without a live member", count_start, count_end));
+    check_counters();
+  endtask
+
+  // every position under every count, at full rate in a random order
+  task automatic prune_sweep();
+    prune_tally_t least = '{default: 0};
+    prune_tally_t seen;
+    int order [$];
+    int first = board.all.size();
+    progress("pruning: each member position under counts 0 to 16 and 20, at full rate");
+    for (int n = 0; n < SWEEP_COUNTS * MEMBERS; n++)
+      order.push_back(n);
+    for (int i = order.size() - 1; i > 0; i--) begin
+      int j = rng.below(i + 1);
+      int held = order[i];
+      order[i] = order[j];
+      order[j] = held;
+    end
+    foreach (order[i]) begin
+      int c = order[i] / MEMBERS;
+      int j = order[i] % MEMBERS;
+      ingress_queue[i % LINKS].push_back(make_descriptor(i % LINKS, GROUP_SWEEP + c, sweep_members[j], 0, 0,
+                                                         rng.next()));
+      if (j < (c <= MEMBERS ? c : MEMBERS))
+        least.pruned++;
+      else
+        least.beyond++;
+    end
+    wait_idle();
+    least.descriptors = order.size();
+    case_report("count sweep", first, least, seen);
+    if (seen.pruned != least.pruned || seen.beyond != least.beyond)
+      fail($sformatf("count sweep: %0d pruned and %0d beyond the count, planned %0d and %0d",
+                     seen.pruned, seen.beyond, least.pruned, least.beyond));
+  endtask
+
+  // Half of the descriptors come in on a member of LAG_STREAM, whose pick
+  // was lane 3's only copy, so lane 3 drops them.
+  task automatic prune_stream();
+    prune_tally_t least = '{default: 0};
+    prune_tally_t seen;
+    int first = board.all.size();
+    recipes.delete();
+    for (int l = 0; l < 3; l++)
+      for (int j = 0; j < 8; j++) begin
+        add_recipe(GROUP_STREAM + l, lag_member(LAG_STREAM, j));
+        add_recipe(GROUP_STREAM + l, stream_plain[j]);
+      end
+    progress("pruning: stream in which lane 3 drops every pruned descriptor");
+    traffic_mode = TRAFFIC_RECIPE;
+    traffic_on = 1;
+    core_cycles(100);
+    start_measuring();
+    core_cycles(3000);
+    report_rates("copy_rate_pruning_pct", "intake_rate_pruning_pct", 4'b1111);
+    stop_traffic();
+    wait_idle();
+    check_counters();
+    check_credits();
+    least.descriptors = 2000;
+    least.pruned = 1000;
+    least.pruned_live = 1000;
+    least.emptied = 1000;
+    least.lanes = 4'b1000;
+    case_report("stream", first, least, seen);
+  endtask
+
+  // Lane 1 alone takes k = 4 descriptors with four copies, two when the
+  // ingress port is a member of one LAG, and none when it is the shared
+  // member. Its copy port is watched for idle edges with work queued, which
+  // shows a pruned slot that takes more than its one resolver cycle.
+  task automatic prune_alone();
+    prune_tally_t least = '{default: 0};
+    prune_tally_t seen;
+    int first = board.all.size();
+    recipes.delete();
+    for (int j = 0; j < 8; j++) begin
+      add_recipe(GROUP_ALONE, lag_member(LAG_ALONE, j));
+      add_recipe(GROUP_ALONE, lag_member(LAG_ALONE + 1, j));
+      add_recipe(GROUP_ALONE, stream_plain[j]);
+      add_recipe(GROUP_ALONE, stream_plain[j]);
+    end
+    for (int n = 0; n < 2; n++)
+      add_recipe(GROUP_ALONE, lag_member(LAG_ALONE, 5));
+    progress("pruning: lane 1 alone, k = 4 with none, two or all four of the slots pruned");
+    traffic_mode = TRAFFIC_RECIPE;
+    traffic_on = 1;
+    core_cycles(50);
+    start_measuring();
+    idle_watch = 4'b0010;
+    idle_watched = idle_watch;
+    alone_part = "pruned k = 4";
+    core_cycles(600);
+    stop_traffic();
+    wait_idle();
+    idle_watch = '0;
+    report_idle("pruned k = 4");
+    idle_watched = '0;
+    alone_part = "";
+    report_rates("copy_rate_pruning_alone_pct", "", 4'b0010);
+    least.descriptors = 100;
+    least.pruned = 100;
+    least.pruned_live = 100;
+    least.emptied = 1;
+    least.lanes = 4'b0010;
+    case_report("lane 1 alone", first, least, seen);
+  endtask
+
+  // head FIFO entries of one ingress link
+  localparam int HEAD_FIFO_DEPTH = 4;
+
+  // With every copy credit counter at zero no entry retires, so one link
+  // transfers as many descriptors as the work-queue credits and its FIFO
+  // hold. A lost credit shows as a shorter count.
+  task automatic credit_probe(string name);
+    int expected = WQ_CREDITS + HEAD_FIFO_DEPTH;
+    int first;
+    int taken;
+    int response;
+    longint accept_edge;
+    longint response_edge;
+    wait_idle();
+    for (int l = 0; l < LANES; l++)
+      table_write(5, l, 0, 64'(0));
+    first = board.all.size();
+    for (int n = 0; n < expected + 8; n++)
+      ingress_queue[0].push_back(make_descriptor(0, GROUP_PROBE, port_plain, 0, 0, rng.next()));
+    core_cycles(10);
+    while (core_edge - last_transfer_edge < 40)
+      core_cycles(1);
+    taken = board.all.size() - first;
+    stop_traffic();
+    withdraw_offers();
+    progress($sformatf("credit probe %s: %0d descriptors taken with no copy credit", name, taken));
+    if (taken != expected)
+      fail($sformatf("credit probe %s: %0d descriptors taken with no copy credit, expected %0d work-queue credits and %0d FIFO entries",
+                     name, taken, WQ_CREDITS, HEAD_FIFO_DEPTH));
+
+    // Copies can leave before the load is answered, so the counters are
+    // unknown until a second load at idle.
+    for (int l = 0; l < LANES; l++) begin
+      credit_unknown[l] = 1;
+      set_table_address(5, l, 0);
+      reg_write(ADDR_TBL_WDATA0, PRUNE_CREDITS);
+      axi_write(ADDR_TBL_WRITE, 0, 4'hF, response, accept_edge, response_edge);
+      if (response != RESP_OKAY)
+        fail($sformatf("COPY_CREDIT load of lane %0d answered %0d", l, response));
+    end
+    wait_idle();
+    for (int l = 0; l < LANES; l++)
+      while (egress_held[l] != 0)
+        core_cycles(1);
+    load_credits(PRUNE_CREDITS);
+    check_credits();
+  endtask
+
+  // A member table write in mid-traffic adds the ingress port to LAG_MEET or
+  // takes it out. The lane 1 stream shows each descriptor's choice.
+  task automatic prune_meeting(string name, int table_id, bit [63:0] data, bit pruned_after);
+    int first = board.all.size();
+    int older = 0;
+    int newer = 0;
+    int met = 0;
+    recipes.delete();
+    add_recipe(GROUP_MEET, port_meet);
+    progress($sformatf("pruning: %s while descriptors of port %0d flow", name, port_meet));
+    traffic_mode = TRAFFIC_RECIPE;
+    track_meetings = 1;
+    traffic_on = 1;
+    core_cycles(30);
+    table_write(table_id, rng.below(LANES), LAG_MEET, data);
+    core_cycles(30);
+    stop_traffic();
+    wait_idle();
+    track_meetings = 0;
+    check_meeting_order(first);
+    for (int i = first; i < board.all.size(); i++) begin
+      mre_descriptor d = board.all[i];
+      int alt = board.chosen(d);
+      if (d.cut || alt < 0)
+        continue;
+      if (d.alternatives > 1)
+        met++;
+      if ((d.pruned[alt] > 0) == pruned_after)
+        newer++;
+      else
+        older++;
+    end
+    progress($sformatf("%s: %0d descriptors used the table before the write, %0d after it, %0d were in flight at it",
+                       name, older, newer, met));
+    if (older == 0 || newer == 0)
+      fail($sformatf("%s: %0d descriptors before the write and %0d after it, both must be seen", name, older, newer));
+  endtask
+
+  task automatic test_pruning();
+    bit [31:0] id;
+    bit [63:0] word;
+    watchdog_edges = 60000;
+    plan_common_lags();
+    plan_pruning();
+    start_with(PRUNE_CREDITS);
+
+    reg_read(ADDR_ID, id);
+    progress($sformatf("ID %h, version %0d", id, id[15:8]));
+    credit_probe("at the start");
+
+    latency_exact = 1;
+    prune_live_member();
+    prune_edges();
+    prune_down_member();
+    prune_ingress_lag();
+    prune_port_ends();
+    prune_positions();
+    prune_no_member();
+    latency_exact = 0;
+    progress($sformatf("%0d first copies timed", latency_count));
+
+    prune_sweep();
+    prune_stream();
+    prune_alone();
+    credit_probe("after the streams");
+
+    word = tables.members_lo[0][LAG_MEET];
+    prune_meeting("count raised over the ingress port", 4, 64'(6), 1);
+    prune_meeting("count lowered below it", 4, 64'(4), 0);
+    prune_meeting("ingress port written as member 1", 2, {word[63:16], 8'(port_meet), word[7:0]}, 1);
+    prune_meeting("member 1 written back", 2, word, 0);
+  endtask
+
+  // Requests started inside a core reset in mid-traffic go out in the first
+  // cycle that the ports take them.
+  task automatic prune_core_reset(int phase);
+    prune_tally_t least = '{default: 0};
+    prune_tally_t seen;
+    int first = board.all.size();
+    traffic_on = 1;
+    core_cycles(30 + 7 * phase);
+    fork
+      core_reset_pulse(phase, 6 + phase);
+      begin
+        core_cycles(RESET_REACH + 1);
+        reg_check(ADDR_TBL_ADDR);
+        progress($sformatf("TBL_ADDR read from inside the core reset taken on AXI edge %0d, %0d core edges after the reset pin rose",
+                           read_accept_edge, read_accept_core_edge - core_rise_edge));
+      end
+      begin
+        core_cycles(RESET_REACH + 2);
+        set_enable(1);
+      end
+    join
+    expect_intake(12);
+    core_cycles(80);
+    stop_traffic();
+    wait_idle();
+    check_counters();
+    reg_check(ADDR_CTRL);
+    check_credits_and_reload();
+    least.pruned = 1;
+    least.pruned_live = 1;
+    case_report($sformatf("after core reset, phase %0d", phase), first, least, seen, core_rise_edge);
+  endtask
+
+  // The AXI logic leaves its reset on the sixth edge after the pin rises, and
+  // the ready outputs show it one edge later.
+  localparam int AXI_FIRST_ACCESS = 7;
+
+  // the core goes on pruning while the AXI port is in reset
+  task automatic prune_axi_reset(int phase);
+    prune_tally_t least = '{default: 0};
+    prune_tally_t seen;
+    int first = board.all.size();
+    longint asserted;
+    traffic_on = 1;
+    core_cycles(40);
+    asserted = core_edge;
+    axi_reset_with_access(phase, 5, 1);
+    progress($sformatf("TBL_RDATA0 read from inside the AXI reset taken on AXI edge %0d, %0d AXI edges after the reset pin rose",
+                       read_accept_edge, read_accept_edge - axi_rise_edge));
+    if (read_accept_edge - axi_rise_edge > AXI_FIRST_ACCESS)
+      fail($sformatf("the read waiting through the AXI reset was taken %0d AXI edges after the reset pin rose, above %0d",
+                     read_accept_edge - axi_rise_edge, AXI_FIRST_ACCESS));
+    least.pruned = 1;
+    least.pruned_live = 1;
+    case_report($sformatf("during AXI reset, phase %0d", phase), first, least, seen, asserted, core_edge);
+    core_cycles(40);
+    stop_traffic();
+    wait_idle();
+    check_counters();
+    reg_check(ADDR_CTRL);
+    reg_check(ADDR_TBL_ADDR);
+    check_credits();
+  endtask
+
+  // An AXI reset drops the response of a write that adds the ingress port
+  // to LAG_MEET. The core completes it, so later descriptors are pruned.
+  task automatic prune_axi_reset_write();
+    prune_tally_t least = '{default: 0};
+    prune_tally_t seen;
+    bit [63:0] restore = tables.members_lo[0][LAG_MEET];
+    bit [63:0] word = restore;
+    int first;
+    word[15:8] = 8'(port_meet);
+    progress("pruning: member write that adds the ingress port cut by an AXI reset");
+    traffic_on = 1;
+    core_cycles(40);
+    set_table_address(2, 1, LAG_MEET);
+    reg_write(ADDR_TBL_WDATA0, word[31:0]);
+    reg_write(ADDR_TBL_WDATA1, word[63:32]);
+    fork
+      reg_write(ADDR_TBL_WRITE, 0);
+      begin
+        wait_write_accept(write_accepts);
+        core_cycles(2);
+        axi_reset_with_access(4, 5, 2);
+      end
+    join
+    settle_abandoned();
+    stop_traffic();
+    wait_idle();
+    first = board.all.size();
+    for (int n = 0; n < 4; n++)
+      send_case(n, GROUP_MEET, port_meet);
+    least.descriptors = 4;
+    least.pruned = 4;
+    least.pruned_live = 4;
+    case_report("after the cut member write", first, least, seen);
+    table_check(2, 3, LAG_MEET);
+    table_write(2, 0, LAG_MEET, restore);
+  endtask
+
+  task automatic test_pruning_reset();
+    bit [31:0] id;
+    watchdog_edges = 40000;
+    plan_common_lags();
+    plan_pruning();
+    start_with(24);
+    reg_read(ADDR_ID, id);
+    progress($sformatf("ID %h, version %0d", id, id[15:8]));
+
+    // a mix of the pruning cases, with k of 2 at most
+    add_recipe(GROUP_LIVE, port_live);
+    add_recipe(GROUP_LIVE, port_plain);
+    for (int g = 0; g < 6; g++)
+      add_recipe(GROUP_EDGE + g, port_edge);
+    add_recipe(GROUP_HAIRPIN, port_down);
+    add_recipe(GROUP_DOWN, port_down);
+    add_recipe(GROUP_SECOND, port_second, LAG_LIVE);
+    add_recipe(GROUP_SECOND, port_live, LAG_SECOND);
+    add_recipe(GROUP_SECOND, port_second);
+    add_recipe(GROUP_DEAD, port_dead);
+    add_recipe(GROUP_DEAD, port_plain);
+    for (int l = 0; l < 3; l++) begin
+      add_recipe(GROUP_STREAM + l, lag_member(LAG_STREAM, l));
+      add_recipe(GROUP_STREAM + l, stream_plain[l]);
+    end
+    traffic_mode = TRAFFIC_RECIPE;
+
+    for (int phase = 0; phase < 6; phase += 2)
+      prune_core_reset(phase);
+    for (int phase = 1; phase < 6; phase += 3)
+      prune_axi_reset(phase);
+    prune_axi_reset_write();
+  endtask
+
+
   // run the test that +test names
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -3719,6 +4665,8 @@
       "port_up": test_port_up();
       "registers": test_registers();
       "random": test_random();
+      "pruning": test_pruning();
+      "pruning_reset": test_pruning_reset();
       default: begin
         $display("BENCH FAIL: unknown test %s", test_name);
         $error("unknown test");
