Source LAG pruning of the 940 ps revision with pruning: the R2 compare in the port select, the
prune bit carried to R4 in the resolver, the lane's wiring, and the ID version of the top.

--- a/rtl/mre_lane.sv
+++ b/rtl/mre_lane.sv
@@ -69,6 +69,8 @@
   // R3 members
   logic [MEMBERS-1:0]   live;
   logic [MEMBERS*8-1:0] member;
+  logic                 prune;
+  logic [7:0]           source_port;
 
   // entries and copies
   logic                entry_valid;
@@ -162,7 +164,9 @@
     .member_low(member_low),
     .member_high(member_high),
     .member_count(member_count),
+    .source_port(source_port),
     .live(live),
+    .prune(prune),
     .member(member)
   );
 
@@ -190,6 +194,8 @@
     .select_active(select_active),
     .live(live),
     .member(member),
+    .prune(prune),
+    .source_port(source_port),
     .entry_valid(entry_valid),
     .entry(entry),
     .wq_drop(dsc_wq_drop),
--- a/rtl/mre_lane_port_select.sv
+++ b/rtl/mre_lane_port_select.sv
@@ -10,11 +10,14 @@
   input  logic [63:0]            member_low,
   input  logic [63:0]            member_high,
   input  logic [4:0]             member_count,
+  input  logic [7:0]             source_port,
   output logic [MEMBERS-1:0]     live,
+  output logic                   prune,
   output logic [MEMBERS*8-1:0]   member
 );
 
   logic [MEMBERS-1:0]   live_next;
+  logic [MEMBERS-1:0]   source_next;
   logic [MEMBERS*8-1:0] member_next;
   logic                 member_clock;
 
@@ -30,10 +33,14 @@
 
     assign member_next[8 * j +: 8] = port;
     assign live_next[j] = active && port_up[port] && (member_count > 5'(j));
+    assign source_next[j] = (port == source_port) && (member_count > 5'(j));
   end
 
+  // Source LAG pruning: the slot's LAG lists the descriptor's ingress port
+  // among its counted members, live or not.
   always_ff @(posedge clk) begin
     live <= live_next;
+    prune <= active && (source_next != '0);
   end
 
   // hold the member ports for the pick
--- a/rtl/mre_lane_resolver.sv
+++ b/rtl/mre_lane_resolver.sv
@@ -31,6 +31,10 @@
   // R3: selected members
   input  logic [MEMBERS-1:0]   live,
   input  logic [MEMBERS*8-1:0] member,
+  input  logic                 prune,
+
+  // R2: ingress port of the descriptor, for the source compare
+  output logic [7:0]           source_port,
 
   // R4 entry register
   output logic                 entry_valid,
@@ -95,6 +99,7 @@
   logic [MEMBERS*4-1:0] r4_rank;
   logic [MEMBERS-1:0]   r4_owned;
   logic [MEMBERS*6-1:0] r4_port;
+  logic                 r4_prune;
   logic                 r4_clock;
   logic                 r4_bitmap_clock;
   logic                 r4_member_clock;
@@ -149,6 +154,7 @@
   assign clear_ingress = !r2_hairpin && (r2_inport[7:6] == lane_id);
   assign ingress_bit = clear_ingress ? (64'd1 << r2_inport[5:0]) : '0;
   assign bitmap_clean = r2_group_valid ? (bitmap & ~ingress_bit) : '0;
+  assign source_port = r2_inport;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -235,7 +241,7 @@
     end else begin
       r4_desc <= r3_desc;
       r4_active <= r3_active;
-      evt_no_member <= r3_active && (live == '0);
+      evt_no_member <= r3_active && (live == '0) && !prune;
     end
   end
 
@@ -282,6 +288,7 @@
     r4_rank <= rank;
     r4_owned <= owned;
     r4_port <= port;
+    r4_prune <= prune;
   end
 
   // R4: find the index-th live member
@@ -296,7 +303,7 @@
     end
   end
 
-  assign pick_owned = r4_active && ((hit & r4_owned) != '0);
+  assign pick_owned = r4_active && !r4_prune && ((hit & r4_owned) != '0);
 
   // collect the owned picks of the descriptor in slot order
   always_comb begin
--- a/rtl/mre_top_axi.sv
+++ b/rtl/mre_top_axi.sv
@@ -66,7 +66,7 @@
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
-  localparam logic [31:0] ID_VALUE = {16'h4D52, 8'd1, 8'(MEMBERS)};
+  localparam logic [31:0] ID_VALUE = {16'h4D52, 8'd2, 8'(MEMBERS)};
 
   typedef enum logic [1:0] {
     TABLE_IDLE,
