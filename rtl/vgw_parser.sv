module vgw_parser
  import vgw_pkg::*;
#(
  parameter int OPT_BYTES = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  config_t cfg,

  input  logic beat_valid,
  input  logic beat_sop,
  input  logic beat_eop,
  input  logic [6:0] beat_bytes,
  input  ing_desc_t beat_desc,
  input  logic [BEAT_BITS-1:0] beat_data,

  output logic early_valid,
  output pkt_early_t early,
  output logic late_valid,
  output pkt_late_t late
);

  localparam int WORDS = OPT_BYTES / 4;
  localparam int WALK_STAGES = 4;
  localparam int STEP = (WORDS + WALK_STAGES - 1) / WALK_STAGES;
  localparam int WINDOW_BYTES = 2 * BEAT_BYTES;
  localparam int PADDED_BYTES = WINDOW_BYTES + BEAT_BYTES + 16;
  localparam int PLACES = 6;

  // udp header at the six ethernet and ip length pairs
  localparam int UDP_AT [PLACES] = '{34, 54, 38, 58, 42, 62};

  function automatic logic [BEAT_BITS-1:0] keep_bytes(input logic [BEAT_BITS-1:0] data, input logic eop,
                                                       input logic [6:0] bytes);
    logic [BEAT_BITS-1:0] kept;
    for (int n = 0; n < BEAT_BYTES; n++) begin
      if (~eop | (7'(n) < bytes)) begin
        kept[8*n +: 8] = data[8*n +: 8];
      end else begin
        kept[8*n +: 8] = 8'd0;
      end
    end
    return kept;
  endfunction

  function automatic logic is_tag(input logic [15:0] ethertype);
    return (ethertype == 16'h8100) | (ethertype == 16'h88A8);
  endfunction

  // first beat and ethernet decode
  logic first_beat;
  logic [BEAT_BITS-1:0] beat_kept;
  logic [15:0] type_at_12;
  logic [15:0] type_at_16;
  logic [15:0] type_at_20;
  logic [2:0] l2_next;
  logic [15:0] ethertype_next;
  logic ipv4_next;
  logic ipv6_next;
  logic [PLACES-1:0] place_next;

  always_comb begin
    first_beat = beat_valid & beat_sop;
    beat_kept = keep_bytes(beat_data, beat_eop, beat_bytes);
    type_at_12 = {beat_kept[8*12 +: 8], beat_kept[8*13 +: 8]};
    type_at_16 = {beat_kept[8*16 +: 8], beat_kept[8*17 +: 8]};
    type_at_20 = {beat_kept[8*20 +: 8], beat_kept[8*21 +: 8]};
    if (~is_tag(type_at_12)) begin
      l2_next = 3'b001;
      ethertype_next = type_at_12;
    end else if (~is_tag(type_at_16)) begin
      l2_next = 3'b010;
      ethertype_next = type_at_16;
    end else begin
      l2_next = 3'b100;
      ethertype_next = type_at_20;
    end
    ipv4_next = ethertype_next == 16'h0800;
    ipv6_next = ethertype_next == 16'h86DD;
    for (int k = 0; k < PLACES; k++) begin
      place_next[k] = l2_next[k / 2] & ((k % 2 == 0) ? ipv4_next : ipv6_next);
    end
  end

  logic first_wait;
  logic first_eop;
  logic [BEAT_BITS-1:0] first_data;
  ing_desc_t first_desc;
  logic [2:0] first_l2;
  logic [15:0] first_ethertype;
  logic first_ipv4;
  logic first_ipv6;
  logic [PLACES-1:0] first_place;
  logic fire;

  assign fire = first_wait & (first_eop | (beat_valid & ~beat_sop));

  always_ff @(posedge clk) begin
    if (rst) begin
      first_wait <= 1'b0;
    end else if (first_beat) begin
      first_wait <= 1'b1;
    end else if (fire) begin
      first_wait <= 1'b0;
    end
  end

  // The header place is decoded from the first beat a cycle ahead, which
  // leaves only field selects between the second beat and the early fields.
  logic first_clk;

  vgw_clock_gate u_first_gate (
    .clk(clk),
    .enable(first_beat),
    .test_enable(scan_en),
    .gclk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_eop <= beat_eop;
    first_data <= beat_kept;
    first_desc <= beat_desc;
    first_l2 <= l2_next;
    first_ethertype <= ethertype_next;
    first_ipv4 <= ipv4_next;
    first_ipv6 <= ipv6_next;
    first_place <= place_next;
  end

  // two-beat window, zero past the packet
  logic [BEAT_BITS-1:0] second_data;
  logic [7:0] win [PADDED_BYTES];

  always_comb begin
    if (first_eop) begin
      second_data = '0;
    end else begin
      second_data = keep_bytes(beat_data, beat_eop, beat_bytes);
    end
    for (int i = 0; i < PADDED_BYTES; i++) begin
      if (i < BEAT_BYTES) begin
        win[i] = first_data[8*i +: 8];
      end else if (i < WINDOW_BYTES) begin
        win[i] = second_data[8*(i - BEAT_BYTES) +: 8];
      end else begin
        win[i] = 8'd0;
      end
    end
  end

  // ip header fields
  logic [7:0] ip_byte0;
  logic [7:0] ip_byte1;
  logic [7:0] ip_byte6;
  logic [7:0] ip_byte7;
  logic [7:0] ip_byte9;
  logic [31:0] ipv4_source;
  logic [31:0] ipv4_destination;
  logic [31:0] ipv4_ports;
  logic [127:0] ipv6_source;
  logic [127:0] ipv6_destination;
  logic [31:0] ipv6_ports;

  always_comb begin
    ip_byte0 = '0;
    ip_byte1 = '0;
    ip_byte6 = '0;
    ip_byte7 = '0;
    ip_byte9 = '0;
    ipv4_source = '0;
    ipv4_destination = '0;
    ipv4_ports = '0;
    ipv6_source = '0;
    ipv6_destination = '0;
    ipv6_ports = '0;
    for (int m = 0; m < 3; m++) begin
      if (first_l2[m]) begin
        ip_byte0 = ip_byte0 | win[14 + 4*m];
        ip_byte1 = ip_byte1 | win[15 + 4*m];
        ip_byte6 = ip_byte6 | win[20 + 4*m];
        ip_byte7 = ip_byte7 | win[21 + 4*m];
        ip_byte9 = ip_byte9 | win[23 + 4*m];
        for (int n = 0; n < 4; n++) begin
          ipv4_source[31 - 8*n -: 8] = ipv4_source[31 - 8*n -: 8] | win[26 + 4*m + n];
          ipv4_destination[31 - 8*n -: 8] = ipv4_destination[31 - 8*n -: 8] | win[30 + 4*m + n];
          ipv4_ports[31 - 8*n -: 8] = ipv4_ports[31 - 8*n -: 8] | win[34 + 4*m + n];
          ipv6_ports[31 - 8*n -: 8] = ipv6_ports[31 - 8*n -: 8] | win[54 + 4*m + n];
        end
        for (int n = 0; n < 16; n++) begin
          ipv6_source[127 - 8*n -: 8] = ipv6_source[127 - 8*n -: 8] | win[22 + 4*m + n];
          ipv6_destination[127 - 8*n -: 8] = ipv6_destination[127 - 8*n -: 8] | win[38 + 4*m + n];
        end
      end
    end
  end

  // Strip length and inner multicast bit are formed at every place from its
  // own option length, and the place and the Geneve check select one after,
  // which keeps the adder off the path from the second beat.
  logic [7:0] flags_at [PLACES];
  logic [6:0] strip_at [PLACES];
  logic multicast_at [PLACES];

  always_comb begin
    for (int k = 0; k < PLACES; k++) begin
      flags_at[k] = win[UDP_AT[k] + 8];
      strip_at[k] = 7'(UDP_AT[k] + 16) + {flags_at[k][4:0], 2'b00};
      multicast_at[k] = 1'b0;
      for (int j = 0; j <= WORDS; j++) begin
        if (flags_at[k][5:0] == 6'(j)) begin
          multicast_at[k] = win[UDP_AT[k] + 16 + 4*j][0];
        end
      end
    end
  end

  // udp and tunnel header fields
  logic [15:0] udp_port;
  logic [7:0] tunnel_flags;
  logic [15:0] tunnel_protocol;
  logic [23:0] tunnel_vni;
  logic [8:0] inner_base;
  logic [6:0] strip_plain;
  logic [6:0] strip_options;
  logic multicast_plain;
  logic multicast_options;
  logic [4:0] option_len [WORDS];
  logic option_critical [WORDS];

  always_comb begin
    udp_port = '0;
    tunnel_flags = '0;
    tunnel_protocol = '0;
    tunnel_vni = '0;
    inner_base = '0;
    strip_plain = '0;
    strip_options = '0;
    multicast_plain = 1'b0;
    multicast_options = 1'b0;
    for (int w = 0; w < WORDS; w++) begin
      option_len[w] = '0;
      option_critical[w] = 1'b0;
    end
    for (int k = 0; k < PLACES; k++) begin
      if (first_place[k]) begin
        udp_port = udp_port | {win[UDP_AT[k] + 2], win[UDP_AT[k] + 3]};
        tunnel_flags = tunnel_flags | flags_at[k];
        tunnel_protocol = tunnel_protocol | {win[UDP_AT[k] + 10], win[UDP_AT[k] + 11]};
        tunnel_vni = tunnel_vni | {win[UDP_AT[k] + 12], win[UDP_AT[k] + 13], win[UDP_AT[k] + 14]};
        inner_base = inner_base | 9'(UDP_AT[k] + 16 + 14);
        strip_plain = strip_plain | 7'(UDP_AT[k] + 16);
        strip_options = strip_options | strip_at[k];
        multicast_plain = multicast_plain | win[UDP_AT[k] + 16][0];
        multicast_options = multicast_options | multicast_at[k];
        for (int w = 0; w < WORDS; w++) begin
          option_len[w] = option_len[w] | win[UDP_AT[k] + 16 + 4*w + 3][4:0];
          option_critical[w] = option_critical[w] | win[UDP_AT[k] + 16 + 4*w + 2][7];
        end
      end
    end
  end

  // outer checks for the early fields
  logic ipv4_bad;
  logic ipv6_bad;
  logic ip_ok;
  logic exc_ip;
  logic udp_on;
  logic vxlan;
  logic geneve;
  logic geneve_ok;

  always_comb begin
    ipv4_bad = (ip_byte0[7:4] != 4'd4) | (ip_byte9 != 8'd17) | ip_byte6[5] | ({ip_byte6[4:0], ip_byte7} != 13'd0);
    ipv6_bad = ip_byte0[7:4] != 4'd6;
    ip_ok = (first_ipv4 & ~ipv4_bad) | (first_ipv6 & ~ipv6_bad);
    if (first_ipv4) begin
      exc_ip = ip_ok & (ip_byte0[3:0] != 4'd5);
    end else begin
      exc_ip = ip_ok & (ip_byte6 != 8'd17);
    end
    udp_on = ip_ok & ~exc_ip;
    vxlan = udp_port == cfg.vxlan_port;
    geneve = ~vxlan & (udp_port == cfg.geneve_port);
    geneve_ok = udp_on & geneve & (tunnel_flags[7:6] == 2'd0);
  end

  // inner parse for encapsulation
  logic inner_v4;
  logic inner_v6;
  logic [15:0] hash_base;
  logic [15:0] hash_v4;
  logic [15:0] hash_v6;
  logic [15:0] entropy;
  logic [1:0] ecn;

  always_comb begin
    inner_v4 = first_ipv4 & (ip_byte0[7:4] == 4'd4);
    inner_v6 = first_ipv6 & (ip_byte0[7:4] == 4'd6);
    hash_base = first_ethertype;
    for (int n = 0; n < 6; n++) begin
      hash_base = hash_base ^ {win[2*n], win[2*n + 1]};
    end
    hash_v4 = ipv4_source[31:16] ^ ipv4_source[15:0] ^
              ipv4_destination[31:16] ^ ipv4_destination[15:0] ^
              {8'd0, ip_byte9};
    if ((ip_byte0[3:0] == 4'd5) & ((ip_byte9 == 8'd6) | (ip_byte9 == 8'd17))) begin
      hash_v4 = hash_v4 ^ ipv4_ports[31:16] ^ ipv4_ports[15:0];
    end
    hash_v6 = {8'd0, ip_byte6};
    for (int n = 0; n < 8; n++) begin
      hash_v6 = hash_v6 ^ ipv6_source[16*n +: 16] ^ ipv6_destination[16*n +: 16];
    end
    if ((ip_byte6 == 8'd6) | (ip_byte6 == 8'd17)) begin
      hash_v6 = hash_v6 ^ ipv6_ports[31:16] ^ ipv6_ports[15:0];
    end
    entropy = hash_base;
    ecn = 2'd0;
    if (inner_v4) begin
      entropy = entropy ^ hash_v4;
      ecn = ip_byte1[1:0];
    end
    if (inner_v6) begin
      entropy = entropy ^ hash_v6;
      ecn = ip_byte1[5:4];
    end
  end

  // early information
  always_ff @(posedge clk) begin
    if (rst) begin
      early_valid <= 1'b0;
    end else begin
      early_valid <= fire;
    end
  end

  logic early_clk;

  vgw_clock_gate u_early_gate (
    .clk(clk),
    .enable(fire),
    .test_enable(scan_en),
    .gclk(early_clk)
  );

  always_ff @(posedge early_clk) begin
    early.desc <= first_desc;
    early.geneve <= geneve;
    early.vni <= tunnel_vni;
    if (first_ipv4) begin
      early.src_addr <= {80'd0, 16'hFFFF, ipv4_source};
    end else begin
      early.src_addr <= ipv6_source;
    end
    if (geneve_ok) begin
      early.strip_len <= strip_options;
      early.inner_mcast <= multicast_options;
    end else begin
      early.strip_len <= strip_plain;
      early.inner_mcast <= multicast_plain;
    end
  end

  // The late checks have until edge 6, so the header bits behind them are
  // registered with the early fields and judged over the next two cycles.
  typedef struct packed {
    logic bad;
    logic exc_ip;
    logic udp_on;
    logic vxlan;
    logic geneve;
    logic protocol_ok;
    logic [7:0] flags;
    logic [8:0] inner_base;
    logic [13:0] len;
  } outer_t;

  typedef struct packed {
    logic bad;
    logic exc_ip;
    logic exc_tunnel;
    logic options_long;
    logic parsed;
    logic walk_on;
    logic [8:0] inner_end;
    logic [13:0] len;
  } check_t;

  typedef struct packed {
    logic bad;
    logic exc_ip;
    logic exc_tunnel;
    logic exc_options;
    logic walk_on;
  } verdict_t;

  outer_t outer;

  always_ff @(posedge early_clk) begin
    outer.bad <= ~(first_ipv4 | first_ipv6) | (first_ipv4 & ipv4_bad) | (first_ipv6 & ipv6_bad);
    outer.exc_ip <= exc_ip;
    outer.udp_on <= udp_on;
    outer.vxlan <= vxlan;
    outer.geneve <= geneve;
    outer.protocol_ok <= tunnel_protocol == 16'h6558;
    outer.flags <= tunnel_flags;
    outer.inner_base <= inner_base;
    outer.len <= first_desc.len;
  end

  // The stages after the early fields have no load condition of their own.
  // Each loads with the valid flag of the stage before, and what it holds
  // between packets is never read, because late is taken only with late_valid.
  logic walk_valid [WALK_STAGES];
  logic [WALK_STAGES-1:1] stage_clk;

  for (genvar s = 1; s < WALK_STAGES; s++) begin : gen_stage
    vgw_clock_gate u_stage_gate (
      .clk(clk),
      .enable(walk_valid[s - 1]),
      .test_enable(scan_en),
      .gclk(stage_clk[s])
    );
  end

  // tunnel and option length checks
  logic outer_vxlan;
  logic outer_geneve;
  logic outer_geneve_ok;
  logic [5:0] option_words;
  logic options_long;
  check_t check;

  always_comb begin
    outer_vxlan = outer.udp_on & outer.vxlan;
    outer_geneve = outer.udp_on & outer.geneve;
    outer_geneve_ok = outer_geneve & (outer.flags[7:6] == 2'd0);
    if (outer_geneve_ok) begin
      option_words = outer.flags[5:0];
    end else begin
      option_words = 6'd0;
    end
    options_long = option_words > 6'(WORDS);
  end

  always_ff @(posedge stage_clk[1]) begin
    check.bad <= outer.bad |
                 (outer_vxlan & ~outer.flags[3]) |
                 (outer_geneve_ok & ~outer.protocol_ok);
    check.exc_ip <= outer.exc_ip;
    check.exc_tunnel <= (outer.udp_on & ~outer.vxlan & ~outer.geneve) | (outer_geneve & ~outer_geneve_ok);
    check.options_long <= outer_geneve_ok & options_long;
    check.parsed <= outer_vxlan | (outer_geneve_ok & ~options_long);
    check.walk_on <= outer_geneve_ok & ~options_long & (option_words != 6'd0);
    check.inner_end <= outer.inner_base + {1'b0, option_words, 2'b00};
    check.len <= outer.len;
  end

  // inner frame against the packet length and the window
  verdict_t verdict;
  verdict_t final_verdict;

  always_ff @(posedge stage_clk[2]) begin
    verdict.bad <= check.bad | (check.parsed & ({5'd0, check.inner_end} > check.len));
    verdict.exc_ip <= check.exc_ip;
    verdict.exc_tunnel <= check.exc_tunnel;
    verdict.exc_options <= check.options_long | (check.parsed & (check.inner_end > 9'(WINDOW_BYTES)));
    verdict.walk_on <= check.walk_on;
  end

  always_ff @(posedge stage_clk[3]) begin
    final_verdict <= verdict;
  end

  // Option walk, a quarter of the words per cycle. It runs on the raw
  // option length of every packet, and its result counts only with walk_on.
  typedef struct packed {
    logic dir;
    logic bad;
    logic critical;
    logic [15:0] entropy;
    logic inner_ip;
    logic [1:0] inner_ecn;
    logic [5:0] words;
    logic [WORDS-1:0] next;
  } walk_t;

  walk_t walk [WALK_STAGES];
  logic [4:0] walk_len [WALK_STAGES][WORDS];
  logic walk_critical [WALK_STAGES][WORDS];
  walk_t walk_next [WALK_STAGES];

  always_comb begin
    for (int s = 0; s < WALK_STAGES; s++) begin
      walk_next[s] = walk[s];
      for (int w = s * STEP; w < (s + 1) * STEP; w++) begin
        if (w < WORDS) begin
          if (walk_next[s].next[w]) begin
            if ({1'b0, 6'(w)} + 7'd1 + {2'b00, walk_len[s][w]} > {1'b0, walk[s].words}) begin
              walk_next[s].bad = 1'b1;
            end
            if (walk_critical[s][w]) begin
              walk_next[s].critical = 1'b1;
            end
            for (int t = w + 1; t < WORDS; t++) begin
              if ((walk_len[s][w] == 5'(t - w - 1)) & (6'(t) < walk[s].words)) begin
                walk_next[s].next[t] = 1'b1;
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < WALK_STAGES; s++) begin
        walk_valid[s] <= 1'b0;
      end
      late_valid <= 1'b0;
    end else begin
      walk_valid[0] <= fire;
      for (int s = 1; s < WALK_STAGES; s++) begin
        walk_valid[s] <= walk_valid[s - 1];
      end
      late_valid <= walk_valid[WALK_STAGES - 1];
    end
  end

  // stage registers, each stage on its own clock
  walk_t walk_first;
  logic [4:0] walk_first_len [WORDS];
  logic walk_first_critical [WORDS];

  always_ff @(posedge early_clk) begin
    walk_first.dir <= first_desc.dir;
    walk_first.bad <= 1'b0;
    walk_first.critical <= 1'b0;
    walk_first.entropy <= entropy;
    walk_first.inner_ip <= inner_v4 | inner_v6;
    walk_first.inner_ecn <= ecn;
    walk_first.words <= tunnel_flags[5:0];
    walk_first.next <= WORDS'(1);
    walk_first_len <= option_len;
    walk_first_critical <= option_critical;
  end

  assign walk[0] = walk_first;
  assign walk_len[0] = walk_first_len;
  assign walk_critical[0] = walk_first_critical;

  for (genvar s = 1; s < WALK_STAGES; s++) begin : gen_walk
    walk_t walk_stage;
    logic [4:0] walk_stage_len [WORDS];
    logic walk_stage_critical [WORDS];

    always_ff @(posedge stage_clk[s]) begin
      walk_stage <= walk_next[s - 1];
      walk_stage_len <= walk_len[s - 1];
      walk_stage_critical <= walk_critical[s - 1];
    end

    assign walk[s] = walk_stage;
    assign walk_len[s] = walk_stage_len;
    assign walk_critical[s] = walk_stage_critical;
  end

  // late information, one reason in the order ip, tunnel, options, critical
  walk_t last;
  logic last_bad;
  logic last_critical;

  assign last = walk_next[WALK_STAGES - 1];

  always_comb begin
    last_bad = final_verdict.bad | (final_verdict.walk_on & last.bad);
    last_critical = final_verdict.walk_on & last.critical;
  end

  logic late_clk;

  vgw_clock_gate u_late_gate (
    .clk(clk),
    .enable(walk_valid[WALK_STAGES - 1]),
    .test_enable(scan_en),
    .gclk(late_clk)
  );

  always_ff @(posedge late_clk) begin
    late.entropy <= last.entropy;
    late.inner_ip <= last.inner_ip;
    late.inner_ecn <= last.inner_ecn;
    late.malformed <= last.dir & last_bad;
    if (~last.dir | last_bad) begin
      late.exception <= EXC_NONE;
    end else if (final_verdict.exc_ip) begin
      late.exception <= EXC_IP;
    end else if (final_verdict.exc_tunnel) begin
      late.exception <= EXC_TUNNEL;
    end else if (final_verdict.exc_options) begin
      late.exception <= EXC_OPTIONS;
    end else if (last_critical) begin
      late.exception <= EXC_CRITICAL;
    end else begin
      late.exception <= EXC_NONE;
    end
  end

endmodule
