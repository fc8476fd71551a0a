module vgw_encap
  import vgw_pkg::*;
#(
  parameter int OPT_BYTES = 16
) (
  input  config_t cfg,
  input  result_t result,
  output logic [2*BEAT_BITS-1:0] header
);

  localparam int HEADER_BYTES = 2 * BEAT_BYTES;
  localparam int TEMPLATE_BYTES = 32;
  localparam int INLINE_BYTES = (OPT_BYTES < TEMPLATE_BYTES) ? OPT_BYTES : TEMPLATE_BYTES;
  localparam int TAIL_BYTES = 16 + TEMPLATE_BYTES;
  localparam int L3_BYTES = 40 + TAIL_BYTES;

  // udp, tunnel header and options
  logic [7:0] tail [TAIL_BYTES];

  always_comb begin
    tail[0] = result.sport[15:8];
    tail[1] = result.sport[7:0];
    if (result.geneve) begin
      tail[2] = cfg.geneve_port[15:8];
      tail[3] = cfg.geneve_port[7:0];
    end else begin
      tail[2] = cfg.vxlan_port[15:8];
      tail[3] = cfg.vxlan_port[7:0];
    end
    tail[4] = result.udp_len[15:8];
    tail[5] = result.udp_len[7:0];
    tail[6] = 8'h00;
    tail[7] = 8'h00;
    if (result.geneve) begin
      tail[8] = {4'h0, result.opt_words};
      tail[9] = 8'h00;
      tail[10] = 8'h65;
      tail[11] = 8'h58;
    end else begin
      tail[8] = 8'h08;
      tail[9] = 8'h00;
      tail[10] = 8'h00;
      tail[11] = 8'h00;
    end
    tail[12] = result.vni[23:16];
    tail[13] = result.vni[15:8];
    tail[14] = result.vni[7:0];
    tail[15] = 8'h00;
    for (int n = 0; n < TEMPLATE_BYTES; n++) begin
      if (n < INLINE_BYTES) begin
        tail[16 + n] = result.options[8*n +: 8];
      end else begin
        tail[16 + n] = 8'h00;
      end
    end
  end

  // ip header ahead of the tail
  logic [7:0] l3 [L3_BYTES];

  always_comb begin
    for (int n = 0; n < L3_BYTES; n++) begin
      l3[n] = 8'h00;
    end
    if (result.ipv6) begin
      l3[0] = 8'h60;
      l3[1] = {2'b00, result.ecn, 4'h0};
      l3[4] = result.udp_len[15:8];
      l3[5] = result.udp_len[7:0];
      l3[6] = 8'd17;
      l3[7] = result.hop_limit;
      for (int n = 0; n < 16; n++) begin
        l3[8 + n] = cfg.src_ipv6[127 - 8*n -: 8];
        l3[24 + n] = result.dst_addr[127 - 8*n -: 8];
      end
      for (int n = 0; n < TAIL_BYTES; n++) begin
        l3[40 + n] = tail[n];
      end
    end else begin
      l3[0] = 8'h45;
      l3[1] = {6'd0, result.ecn};
      l3[2] = result.ip_len[15:8];
      l3[3] = result.ip_len[7:0];
      l3[6] = {1'b0, result.df, 6'd0};
      l3[8] = result.hop_limit;
      l3[9] = 8'd17;
      l3[10] = result.checksum[15:8];
      l3[11] = result.checksum[7:0];
      for (int n = 0; n < 4; n++) begin
        l3[12 + n] = result.src_ipv4[31 - 8*n -: 8];
        l3[16 + n] = result.dst_addr[31 - 8*n -: 8];
      end
      for (int n = 0; n < TAIL_BYTES; n++) begin
        l3[20 + n] = tail[n];
      end
    end
  end

  // ethernet header with optional tag
  logic [7:0] bytes [HEADER_BYTES];
  logic [15:0] ethertype;

  always_comb begin
    if (result.ipv6) begin
      ethertype = 16'h86DD;
    end else begin
      ethertype = 16'h0800;
    end
    for (int n = 0; n < HEADER_BYTES; n++) begin
      bytes[n] = 8'h00;
    end
    for (int n = 0; n < 6; n++) begin
      bytes[n] = result.dmac[47 - 8*n -: 8];
      bytes[6 + n] = cfg.src_mac[47 - 8*n -: 8];
    end
    if (result.vlan_present) begin
      bytes[12] = 8'h81;
      bytes[13] = 8'h00;
      bytes[14] = {4'h0, result.vlan_id[11:8]};
      bytes[15] = result.vlan_id[7:0];
      bytes[16] = ethertype[15:8];
      bytes[17] = ethertype[7:0];
      for (int n = 0; n < L3_BYTES; n++) begin
        bytes[18 + n] = l3[n];
      end
    end else begin
      bytes[12] = ethertype[15:8];
      bytes[13] = ethertype[7:0];
      for (int n = 0; n < L3_BYTES; n++) begin
        bytes[14 + n] = l3[n];
      end
    end
  end

  always_comb begin
    for (int n = 0; n < HEADER_BYTES; n++) begin
      header[8*n +: 8] = bytes[n];
    end
  end

endmodule
