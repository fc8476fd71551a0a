module vgw_lookup
  import vgw_pkg::*;
#(
  parameter int OPT_BYTES = 16
) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input config_t cfg,

  input logic early_valid,
  input pkt_early_t early,
  input logic late_valid,
  input pkt_late_t late,

  input logic [38:0] vni0_rd,
  input logic [38:0] vni1_rd,
  input logic [127:0] ep0_rd,
  input logic [127:0] ep1_rd,
  input logic [63:0] nh0_rd,
  input logic [63:0] nh1_rd,
  input logic [127:0] attr_rd,
  input logic [255:0] tmpl_rd,

  output logic [MACROS-1:0] lookup_next,
  output logic [MACROS-1:0] lookup_ce,
  output logic [10:0] lookup_vni0_addr,
  output logic [10:0] lookup_vni1_addr,
  output logic [7:0] lookup_set_addr,
  output logic [7:0] lookup_domain_addr,
  output logic [5:0] lookup_tmpl_addr,
  input logic [3:0] tmpl_length,

  output logic prune_valid,
  output logic [1:0] prune_word,
  output logic [5:0] prune_port,
  output logic prune_decap,
  input logic flood_empty,
  output logic rep_push,
  output logic [9:0] rep_push_bd,
  output logic [5:0] rep_push_port,
  output logic [13:0] rep_push_len,
  output logic rep_push_dir,
  output logic rep_credit_unused,

  output logic [DROP_REASONS-1:0] drop_pulse,

  output logic mtr_req_valid,
  output logic [9:0] mtr_req_id,
  output logic [13:0] mtr_req_len,
  output logic mtr_req_dir,
  input logic mtr_rsp_valid,
  input logic [1:0] mtr_rsp_color,

  output logic result_valid,
  output result_t result,
  input logic result_pop
);

  localparam int TEMPLATE_LIMIT = (OPT_BYTES / 4 < 8) ? OPT_BYTES / 4 : 8;

  typedef struct packed {
    ing_desc_t desc;
    logic geneve;
    logic [6:0] strip_len;
    logic inner_mcast;
    logic flood;
  } packet_t;

  typedef struct packed {
    logic vni_hit;
    logic src_check;
    logic meter_en;
    logic source_hit;
    logic source_way;
    logic [7:0] source_set;
    logic [9:0] domain;
  } match_t;

  typedef struct packed {
    logic valid;
    logic [47:0] dmac;
    logic vlan_present;
    logic [11:0] vlan_id;
    logic df;
    logic ecn_copy;
  } next_hop_t;

  typedef struct packed {
    logic valid;
    logic geneve;
    logic [23:0] vni;
  } attribute_t;

  typedef struct packed {
    logic malformed;
    logic [2:0] exception;
    logic [15:0] entropy;
    logic [1:0] ecn;
  } status_t;

  typedef struct packed {
    logic [31:0] src_ipv4;
    logic [7:0] hop_limit;
  } outer_t;

  typedef struct packed {
    logic [13:0] decap_len;
    logic [13:0] egress_base;
    logic [6:0] header_base;
    logic [15:0] ip_base;
    logic [15:0] udp_base;
  } length_base_t;

  // stage valids, one per slot edge
  logic valid3;
  logic valid4;
  logic valid5;
  logic valid6;
  logic valid7;
  logic valid8;
  logic valid9;
  logic valid10;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      valid7 <= 1'b0;
      valid8 <= 1'b0;
      valid9 <= 1'b0;
      valid10 <= 1'b0;
    end else begin
      valid3 <= early_valid;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
      valid7 <= valid6;
      valid8 <= valid7;
      valid9 <= valid8;
      valid10 <= valid9;
    end
  end

  // Slots are at least two cycles apart, so a stage register loaded with its
  // valid holds the packet for two cycles and the pipeline keeps one copy per
  // two edges.

  // hashes and addresses
  logic [10:0] vni_hash0;
  logic [10:0] vni_hash1;
  logic [7:0] source_set;
  logic early_flood;
  logic early_unicast;

  assign vni_hash0 = early.vni[10:0] ^ early.vni[21:11] ^ {9'b0, early.vni[23:22]};
  assign vni_hash1 = early.vni[23:13] ^ early.vni[12:2] ^ {early.vni[1:0], 9'b0};

  always_comb begin
    source_set = '0;
    for (int i = 0; i < 16; i++) begin
      source_set = source_set ^ early.src_addr[8*i +: 8];
    end
  end

  assign early_flood = early.desc.dir ? early.inner_mcast : early.desc.dest == 10'h3ff;
  assign early_unicast = !early.desc.dir && !early.desc.dest[9];

  // macro use in the coming cycle
  packet_t packet3;
  packet_t packet5;
  packet_t packet7;
  packet_t packet9;

  always_comb begin
    lookup_next = '0;
    lookup_next[TABLE_VNI0] = early_valid && early.desc.dir;
    lookup_next[TABLE_VNI1] = early_valid && early.desc.dir;
    lookup_next[TABLE_EP0] = early_valid && (early.desc.dir || early_unicast);
    lookup_next[TABLE_EP1] = early_valid && (early.desc.dir || early_unicast);
    lookup_next[TABLE_NH0] = early_valid && (early.desc.dir || early_unicast);
    lookup_next[TABLE_NH1] = early_valid && (early.desc.dir || early_unicast);
    lookup_next[TABLE_ATTR] = valid4;
    lookup_next[TABLE_BMAP] = valid4 && packet3.flood;
    lookup_next[TABLE_TMPL] = valid6 && !packet5.desc.dir && !packet5.desc.dest[9];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_ce <= '0;
    end else begin
      lookup_ce <= lookup_next;
    end
  end

  // configuration terms of the IPv4 checksum, taken with the fields they cover
  outer_t outer1;
  outer_t outer2;
  logic [16:0] source_sum1;
  logic [17:0] sum_config2;

  always_ff @(posedge clk) begin
    outer1.src_ipv4 <= cfg.src_ipv4;
    outer1.hop_limit <= cfg.hop_limit;
    source_sum1 <= {1'b0, cfg.src_ipv4[31:16]} + {1'b0, cfg.src_ipv4[15:0]};
    outer2 <= outer1;
    sum_config2 <= 18'h4511 + 18'd36 + {2'b0, outer1.hop_limit, 8'd0} + {1'b0, source_sum1};
  end

  // edge 3: table addresses
  logic [127:0] source_address3;
  logic [23:0] vni3;
  outer_t outer3;
  logic [17:0] sum_config3;

  logic edge3_clk;

  vgw_clock_gate u_edge3_gate (
    .clk(clk),
    .enable(early_valid),
    .test_enable(scan_en),
    .gclk(edge3_clk)
  );

  always_ff @(posedge edge3_clk) begin
    lookup_vni0_addr <= vni_hash0;
    lookup_vni1_addr <= vni_hash1;
    lookup_set_addr <= early.desc.dir ? source_set : early.desc.dest[7:0];
    packet3.desc <= early.desc;
    packet3.geneve <= early.geneve;
    packet3.strip_len <= early.strip_len;
    packet3.inner_mcast <= early.inner_mcast;
    packet3.flood <= early_flood;
    source_address3 <= early.src_addr;
    vni3 <= early.vni;
    outer3 <= outer2;
    sum_config3 <= sum_config2;
  end

  // IPv4 checksum terms of the configuration and length
  logic [18:0] sum4;

  logic edge4_clk;

  vgw_clock_gate u_edge4_gate (
    .clk(clk),
    .enable(valid3),
    .test_enable(scan_en),
    .gclk(edge4_clk)
  );

  always_ff @(posedge edge4_clk) begin
    sum4 <= {1'b0, sum_config3} + {5'b0, packet3.desc.len};
  end

  // edge 5: way compare and select, domain address
  logic vni_match0;
  logic vni_match1;
  logic [13:0] vni_row;
  logic [9:0] domain4;
  logic endpoint_match0;
  logic endpoint_match1;

  assign vni_match0 = vni0_rd[38] && vni0_rd[37:14] == vni3 && (packet3.geneve ? vni0_rd[2] : vni0_rd[3]);
  assign vni_match1 = vni1_rd[38] && vni1_rd[37:14] == vni3 && (packet3.geneve ? vni1_rd[2] : vni1_rd[3]);
  assign vni_row = vni_match0 ? vni0_rd[13:0] : vni1_rd[13:0];
  assign domain4 = packet3.desc.dir ? vni_row[13:4] : packet3.desc.bd;

  assign endpoint_match0 = ep0_rd == source_address3 && nh0_rd[63];
  assign endpoint_match1 = ep1_rd == source_address3 && nh1_rd[63];

  match_t match5;
  match_t match7;
  match_t match9;
  logic [127:0] address5;
  logic [127:0] address7;
  logic [127:0] address9;
  next_hop_t hop5;
  next_hop_t hop7;
  next_hop_t hop9;
  outer_t outer5;
  outer_t outer7;
  outer_t outer9;

  logic edge5_clk;

  vgw_clock_gate u_edge5_gate (
    .clk(clk),
    .enable(valid4),
    .test_enable(scan_en),
    .gclk(edge5_clk)
  );

  always_ff @(posedge edge5_clk) begin
    lookup_domain_addr <= domain4[9:2];
    packet5 <= packet3;
    match5.vni_hit <= vni_match0 || vni_match1;
    match5.src_check <= vni_row[1];
    match5.meter_en <= vni_row[0];
    match5.source_hit <= endpoint_match0 || endpoint_match1;
    match5.source_way <= !endpoint_match0;
    match5.source_set <= lookup_set_addr;
    match5.domain <= domain4;
    address5 <= packet3.desc.dest[8] ? ep1_rd : ep0_rd;
    hop5 <= packet3.desc.dest[8] ? nh1_rd : nh0_rd;
    outer5 <= outer3;
  end

  // edge 6: checksum terms of the endpoint, meter candidate
  logic [19:0] sum6;
  logic [16:0] address_sum6;
  logic ipv6_6;
  logic meter_candidate6;

  logic edge6_clk;

  vgw_clock_gate u_edge6_gate (
    .clk(clk),
    .enable(valid5),
    .test_enable(scan_en),
    .gclk(edge6_clk)
  );

  always_ff @(posedge edge6_clk) begin
    sum6 <= {1'b0, sum4} + {5'b0, hop5.df, 14'd0};
    address_sum6 <= {1'b0, address5[31:16]} + {1'b0, address5[15:0]};
    ipv6_6 <= !(address5[127:48] == '0 && address5[47:32] == 16'hffff);
    if (packet5.desc.dir) begin
      meter_candidate6 <= match5.vni_hit && (!match5.src_check || match5.source_hit) && match5.meter_en;
    end else begin
      meter_candidate6 <= (packet5.flood || (!packet5.desc.dest[9] && hop5.valid)) && cfg.meter_encap;
    end
  end

  // edge 7: attribute word, template address, parser status, meter request
  logic [31:0] attribute_word;
  attribute_t attribute7;
  attribute_t attribute9;
  status_t status7;
  status_t status9;
  length_base_t base7;
  logic [13:0] decap_len9;
  logic ipv6_7;
  logic ipv6_9;
  logic [6:0] header_base6;
  logic [1:0] ecn6;
  logic [19:0] sum7;

  assign ecn6 = hop5.ecn_copy && late.inner_ip ? late.inner_ecn : 2'd0;


  assign header_base6 = (hop5.vlan_present ? 7'd18 : 7'd14) + (ipv6_6 ? 7'd40 : 7'd20) + 7'd16;

  assign attribute_word = attr_rd[32*match5.domain[1:0] +: 32];

  logic edge7_clk;

  vgw_clock_gate u_edge7_gate (
    .clk(clk),
    .enable(valid6),
    .test_enable(scan_en),
    .gclk(edge7_clk)
  );

  always_ff @(posedge edge7_clk) begin
    lookup_tmpl_addr <= attribute_word[7:2];
    attribute7.valid <= attribute_word[0];
    attribute7.geneve <= attribute_word[1];
    attribute7.vni <= attribute_word[31:8];
    packet7 <= packet5;
    match7 <= match5;
    address7 <= address5;
    hop7 <= hop5;
    outer7 <= outer5;
    ipv6_7 <= ipv6_6;
    status7.malformed <= late.malformed;
    status7.exception <= late.exception;
    status7.entropy <= late.entropy;
    status7.ecn <= ecn6;
    sum7 <= sum6 + {3'b0, address_sum6};
    base7.decap_len <= packet5.desc.len - {7'd0, packet5.strip_len};
    base7.egress_base <= packet5.desc.len + {7'd0, header_base6};
    base7.header_base <= header_base6;
    base7.ip_base <= {2'b0, packet5.desc.len} + (ipv6_6 ? 16'd16 : 16'd36);
    base7.udp_base <= {2'b0, packet5.desc.len} + 16'd16;
  end

  // The request needs the parser status, which is registered at edge 6, so
  // it leaves at edge 7 and the response is in the port register at edge 10.
  always_ff @(posedge clk) begin
    if (rst) begin
      mtr_req_valid <= 1'b0;
      mtr_req_id <= '0;
      mtr_req_len <= '0;
      mtr_req_dir <= 1'b0;
    end else begin
      mtr_req_valid <= valid6 && meter_candidate6 && !late.malformed && late.exception == EXC_NONE;
      if (valid6) begin
        mtr_req_id <= match5.domain;
        mtr_req_len <= packet5.desc.len;
        mtr_req_dir <= packet5.desc.dir;
      end
    end
  end

  // flood pruning
  assign prune_valid = valid6 && packet5.flood;
  assign prune_word = match5.domain[1:0];
  assign prune_port = packet5.desc.port;
  assign prune_decap = packet5.desc.dir;

  // edge 8: template length, read with the row
  logic [3:0] template_words8;

  always_ff @(posedge clk) begin
    if (valid7) begin
      template_words8 <= tmpl_length;
    end
  end

  // edge 9: template row, outer lengths, checksum
  logic [255:0] options9;
  logic [3:0] opt_words9;
  logic template_exception9;
  logic [6:0] header_len9;
  logic [13:0] egress_len9;
  logic [15:0] ip_len9;
  logic [15:0] udp_len9;
  logic [19:0] sum9;
  logic [3:0] opt_words8;
  logic [5:0] opt_bytes8;

  assign opt_words8 = attribute7.geneve ? template_words8 : 4'd0;
  assign opt_bytes8 = {opt_words8, 2'b00};

  logic edge9_clk;

  vgw_clock_gate u_edge9_gate (
    .clk(clk),
    .enable(valid8),
    .test_enable(scan_en),
    .gclk(edge9_clk)
  );

  always_ff @(posedge edge9_clk) begin
    packet9 <= packet7;
    match9 <= match7;
    address9 <= address7;
    hop9 <= hop7;
    outer9 <= outer7;
    ipv6_9 <= ipv6_7;
    attribute9 <= attribute7;
    status9 <= status7;
    decap_len9 <= base7.decap_len;
    options9 <= tmpl_rd;
    opt_words9 <= opt_words8;
    template_exception9 <= attribute7.geneve && template_words8 > 4'(TEMPLATE_LIMIT);
    header_len9 <= base7.header_base + {1'b0, opt_bytes8};
    egress_len9 <= base7.egress_base + {8'd0, opt_bytes8};
    ip_len9 <= base7.ip_base + {10'd0, opt_bytes8};
    udp_len9 <= base7.udp_base + {10'd0, opt_bytes8};
    // the ecn bits sit below the option bytes, so one operand carries both
    sum9 <= sum7 + {14'b0, opt_words8, status7.ecn};
  end

  // edge 10: checksum fold, meter response port register
  logic [16:0] fold_plain;
  logic [16:0] fold_plus;
  logic [15:0] checksum10;

  // both carry-in values in parallel, selected by the carry out
  assign fold_plain = {1'b0, sum9[15:0]} + {13'b0, sum9[19:16]};
  assign fold_plus = {1'b0, sum9[15:0]} + {13'b0, sum9[19:16]} + 17'd1;

  logic edge10_clk;

  vgw_clock_gate u_edge10_gate (
    .clk(clk),
    .enable(valid9),
    .test_enable(scan_en),
    .gclk(edge10_clk)
  );

  always_ff @(posedge edge10_clk) begin
    checksum10 <= ~(fold_plain[16] ? fold_plus[15:0] : fold_plain[15:0]);
  end

  logic requested8;
  logic requested9;
  logic metered10;
  logic response_valid10;
  logic [1:0] response_color10;

  always_ff @(posedge clk) begin
    if (rst) begin
      requested8 <= 1'b0;
      requested9 <= 1'b0;
      metered10 <= 1'b0;
      response_valid10 <= 1'b0;
      response_color10 <= 2'd0;
    end else begin
      requested8 <= mtr_req_valid;
      requested9 <= requested8;
      metered10 <= requested9;
      response_valid10 <= mtr_rsp_valid;
      response_color10 <= mtr_rsp_color;
    end
  end

  // decision
  logic decap;
  logic flood;
  logic next_hop_invalid;
  logic [1:0] color;
  logic [DROP_REASONS-1:0] drop_reason;
  logic [2:0] exception;
  logic forward;
  logic insert;
  logic strip;

  assign decap = packet9.desc.dir;
  assign flood = packet9.flood;
  assign next_hop_invalid = packet9.desc.dest[9] ? !flood : !hop9.valid;
  assign color = metered10 && response_valid10 ? response_color10 : 2'd0;

  always_comb begin
    drop_reason = '0;
    exception = EXC_NONE;
    if (status9.malformed) begin
      drop_reason[DROP_MALFORMED] = 1'b1;
    end else if (status9.exception != EXC_NONE) begin
      exception = status9.exception;
    end else if (decap && !match9.vni_hit) begin
      drop_reason[DROP_VNI_MISS] = 1'b1;
    end else if (decap && match9.src_check && !match9.source_hit) begin
      drop_reason[DROP_SRC_MISS] = 1'b1;
    end else if (!decap && next_hop_invalid) begin
      drop_reason[DROP_NEXT_HOP] = 1'b1;
    end else if (!attribute9.valid) begin
      drop_reason[DROP_DOMAIN] = 1'b1;
    end else if (!decap && !flood && template_exception9) begin
      exception = EXC_OPTIONS;
    end else if (color[1]) begin
      drop_reason[DROP_METER_RED] = 1'b1;
    end else if (flood && flood_empty) begin
      drop_reason[DROP_FLOOD_EMPTY] = 1'b1;
    end
  end

  assign forward = drop_reason == '0;
  assign insert = forward && exception == EXC_NONE && !decap && !flood;
  assign strip = forward && exception == EXC_NONE && decap;

  // result entry
  logic lookup_reached;
  logic [15:0] source_port;
  result_t entry;

  assign source_port = 16'hc000 | {2'b00, status9.entropy[13:0]};

  assign lookup_reached = !status9.malformed && status9.exception == EXC_NONE;

  logic [9:0] decap_bd;
  logic [9:0] decap_dest;

  assign decap_bd = lookup_reached && match9.vni_hit ? match9.domain : 10'd0;
  assign decap_dest = lookup_reached && match9.src_check ? {1'b0, match9.source_way, match9.source_set} : 10'h3ff;

  assign entry.drop = !forward;
  assign entry.desc.dir = decap;
  assign entry.desc.len = insert ? egress_len9 : strip ? decap_len9 : packet9.desc.len;
  assign entry.desc.port = packet9.desc.port;
  assign entry.desc.bd = decap ? decap_bd : packet9.desc.bd;
  assign entry.desc.dest = decap ? decap_dest : packet9.desc.dest;
  assign entry.desc.exception = exception;
  assign entry.desc.color = forward ? color : 2'd0;
  assign entry.insert = insert;
  assign entry.hdr_len = header_len9;
  assign entry.strip_len = strip ? packet9.strip_len : 7'd0;
  assign entry.dmac = hop9.dmac;
  assign entry.vlan_present = hop9.vlan_present;
  assign entry.vlan_id = hop9.vlan_id;
  assign entry.ipv6 = ipv6_9;
  assign entry.dst_addr = address9;
  assign entry.df = hop9.df;
  assign entry.ecn = status9.ecn;
  assign entry.ip_len = ip_len9;
  assign entry.udp_len = udp_len9;
  assign entry.checksum = checksum10;
  assign entry.src_ipv4 = outer9.src_ipv4;
  assign entry.hop_limit = outer9.hop_limit;
  assign entry.sport = source_port;
  assign entry.geneve = attribute9.geneve;
  assign entry.vni = attribute9.vni;
  assign entry.opt_words = opt_words9;
  assign entry.options = options9;

  vgw_queue #(
    .WIDTH($bits(result_t)),
    .DEPTH(8),
    .HEAD_GATE(1'b1)
  ) u_result_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(valid10),
    .push_data(entry),
    .pop(result_pop),
    .not_empty(result_valid),
    .head(result)
  );

  // replication descriptor and credits
  assign rep_push = valid10 && forward && exception == EXC_NONE && flood;
  assign rep_push_bd = match9.domain;
  assign rep_push_port = packet9.desc.port;
  assign rep_push_len = decap ? decap_len9 : packet9.desc.len;
  assign rep_push_dir = decap;

  always_ff @(posedge clk) begin
    if (rst) begin
      rep_credit_unused <= 1'b0;
      drop_pulse <= '0;
    end else begin
      rep_credit_unused <= valid10 && (decap || flood) && !rep_push;
      drop_pulse <= valid10 ? drop_reason : '0;
    end
  end

  // schedule checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) early_valid |=> !early_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) late_valid == valid6);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) mtr_req_valid |=> !mtr_req_valid);

endmodule
