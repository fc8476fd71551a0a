package vgw_pkg;

  localparam int BEAT_BYTES = 64;
  localparam int BEAT_BITS = 512;

  // egress exception codes
  localparam logic [2:0] EXC_NONE = 3'd0;
  localparam logic [2:0] EXC_OPTIONS = 3'd1;
  localparam logic [2:0] EXC_IP = 3'd2;
  localparam logic [2:0] EXC_TUNNEL = 3'd3;
  localparam logic [2:0] EXC_CRITICAL = 3'd4;

  // drop reasons, also the counter index
  localparam int DROP_VNI_MISS = 0;
  localparam int DROP_SRC_MISS = 1;
  localparam int DROP_DOMAIN = 2;
  localparam int DROP_NEXT_HOP = 3;
  localparam int DROP_METER_RED = 4;
  localparam int DROP_MALFORMED = 5;
  localparam int DROP_FLOOD_EMPTY = 6;
  localparam int DROP_REASONS = 7;

  // table numbers of TABLE_CMD, also the memory test macro index
  localparam logic [3:0] TABLE_VNI0 = 4'd0;
  localparam logic [3:0] TABLE_VNI1 = 4'd1;
  localparam logic [3:0] TABLE_EP0 = 4'd2;
  localparam logic [3:0] TABLE_EP1 = 4'd3;
  localparam logic [3:0] TABLE_ATTR = 4'd4;
  localparam logic [3:0] TABLE_BMAP = 4'd5;
  localparam logic [3:0] TABLE_NH0 = 4'd6;
  localparam logic [3:0] TABLE_NH1 = 4'd7;
  localparam logic [3:0] TABLE_TMPL = 4'd8;
  localparam int MACROS = 9;

  // wrapper instructions
  localparam logic [2:0] WS_BYPASS = 3'b000;
  localparam logic [2:0] WS_EXTEST = 3'b001;
  localparam logic [2:0] WS_INTEST_SCAN = 3'b010;
  localparam logic [2:0] WP_INTEST = 3'b011;
  localparam logic [2:0] WP_EXTEST = 3'b100;
  localparam logic [2:0] WS_MBIST = 3'b101;

  localparam int CHAINS = 16;

  // packet descriptor as it enters with the first beat
  typedef struct packed {
    logic dir;
    logic [13:0] len;
    logic [5:0] port;
    logic [9:0] bd;
    logic [9:0] dest;
  } ing_desc_t;

  // egress descriptor as it leaves with the first beat
  typedef struct packed {
    logic dir;
    logic [13:0] len;
    logic [5:0] port;
    logic [9:0] bd;
    logic [9:0] dest;
    logic [2:0] exception;
    logic [1:0] color;
  } egr_desc_t;

  // parser to lookup at slot edge 2
  typedef struct packed {
    ing_desc_t desc;
    logic geneve;
    logic [23:0] vni;
    logic [127:0] src_addr;
    logic [6:0] strip_len;
    logic inner_mcast;
  } pkt_early_t;

  // parser to lookup, registered no later than slot edge 6
  typedef struct packed {
    logic malformed;
    logic [2:0] exception;
    logic [15:0] entropy;
    logic inner_ip;
    logic [1:0] inner_ecn;
  } pkt_late_t;

  // result queue entry, dequeued at the buffer head
  typedef struct packed {
    logic drop;
    egr_desc_t desc;
    logic insert;
    logic [6:0] hdr_len;
    logic [6:0] strip_len;
    logic [47:0] dmac;
    logic vlan_present;
    logic [11:0] vlan_id;
    logic ipv6;
    logic [127:0] dst_addr;
    logic df;
    logic [1:0] ecn;
    logic [15:0] ip_len;
    logic [15:0] udp_len;
    logic [15:0] checksum;
    logic [31:0] src_ipv4;
    logic [7:0] hop_limit;
    logic [15:0] sport;
    logic geneve;
    logic [23:0] vni;
    logic [3:0] opt_words;
    logic [255:0] options;
  } result_t;

  // replication descriptor
  typedef struct packed {
    logic [63:0] bitmap;
    logic [9:0] bd;
    logic [5:0] port;
    logic [13:0] len;
    logic dir;
  } rep_desc_t;

  // configuration registers on the clk side
  typedef struct packed {
    logic [47:0] src_mac;
    logic [31:0] src_ipv4;
    logic [127:0] src_ipv6;
    logic [15:0] vxlan_port;
    logic [15:0] geneve_port;
    logic [63:0] fabric_mask;
    logic [7:0] hop_limit;
    logic meter_encap;
  } config_t;

endpackage
