// Kuantan-MRE shared definitions

package mre_pkg;

  // sizes
  localparam int MEMBERS = 16;
  localparam int LANES = 4;
  localparam int LINKS = 4;
  localparam int PORTS = 256;
  localparam int GROUPS = 1024;
  localparam int LAGS = 128;
  localparam int SLOTS = 4;

  // scan chains of each level
  localparam int TOP_CHAINS = 7;
  localparam int HEAD_CHAINS = 6;
  localparam int LANE_CHAINS = 15;
  localparam int ALL_CHAINS = TOP_CHAINS + HEAD_CHAINS + LANES * LANE_CHAINS;

  // credits that the head holds for each lane
  localparam int IQ_CREDITS = 8;
  localparam int WQ_CREDITS = 16;

  // descriptor fields
  localparam int DESC_W = 88;
  localparam int HANDLE_HI = 87;
  localparam int HANDLE_LO = 58;
  localparam int GROUP_HI = 57;
  localparam int GROUP_LO = 48;
  localparam int INPORT_HI = 47;
  localparam int INPORT_LO = 40;
  localparam int INLAG_VALID = 39;
  localparam int INLAG_HI = 38;
  localparam int INLAG_LO = 32;
  localparam int HASH_HI = 31;
  localparam int HASH_LO = 0;

  // copy word
  localparam int COPY_W = 40;

  // LAG list entry
  localparam int LIST_W = 34;
  localparam int LIST_VALID = 32;
  localparam int LIST_HAIRPIN = 33;

  // table operation word on the broadcast bus
  localparam int OP_DATA_HI = 63;
  localparam int OP_INDEX_HI = 73;
  localparam int OP_INDEX_LO = 64;
  localparam int OP_TABLE_HI = 76;
  localparam int OP_TABLE_LO = 74;
  localparam int OP_LANE_HI = 78;
  localparam int OP_LANE_LO = 77;

  // broadcast item kinds
  localparam logic [1:0] KIND_DESC = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;

  // table ids
  localparam logic [2:0] TABLE_LAG_LIST = 3'd0;
  localparam logic [2:0] TABLE_BITMAP = 3'd1;
  localparam logic [2:0] TABLE_MEMBERS_LO = 3'd2;
  localparam logic [2:0] TABLE_MEMBERS_HI = 3'd3;
  localparam logic [2:0] TABLE_MEMBER_COUNT = 3'd4;
  localparam logic [2:0] TABLE_COPY_CREDIT = 3'd5;

  // counters
  localparam int COUNTERS = 10;
  localparam int CREDIT_W = 6;

endpackage
