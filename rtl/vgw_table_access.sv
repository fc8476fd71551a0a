module vgw_table_access
  import vgw_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic core_reset_apb,

  input logic access_req,
  input logic access_table,
  input logic access_write,
  input logic [4:0] access_register,
  input logic [3:0] access_strobe,
  input logic [31:0] access_wdata,
  input logic [3:0] access_table_id,
  input logic [10:0] access_index,
  input logic [3:0] access_template_length,
  input logic [255:0] access_row,
  output logic access_ack,
  output logic access_error,
  output logic [255:0] access_rdata,
  output logic [3:0] access_rlength,

  output config_t cfg,
  input logic [DROP_REASONS-1:0][31:0] drop_count,
  output logic [DROP_REASONS-1:0] drop_clear,
  input logic mbist_active,

  input logic [MACROS-1:0] lookup_next,
  input logic [MACROS-1:0] lookup_ce,
  input logic [10:0] lookup_vni0_addr,
  input logic [10:0] lookup_vni1_addr,
  input logic [7:0] lookup_set_addr,
  input logic [7:0] lookup_domain_addr,
  input logic [5:0] lookup_tmpl_addr,
  output logic [3:0] tmpl_length,

  output logic vni0_ce,
  output logic vni0_we,
  output logic [10:0] vni0_addr,
  output logic [38:0] vni0_wd,
  input logic [38:0] vni0_rd,
  output logic vni1_ce,
  output logic vni1_we,
  output logic [10:0] vni1_addr,
  output logic [38:0] vni1_wd,
  input logic [38:0] vni1_rd,
  output logic ep0_ce,
  output logic ep0_we,
  output logic [7:0] ep0_addr,
  output logic [127:0] ep0_wd,
  input logic [127:0] ep0_rd,
  output logic ep1_ce,
  output logic ep1_we,
  output logic [7:0] ep1_addr,
  output logic [127:0] ep1_wd,
  input logic [127:0] ep1_rd,
  output logic attr_ce,
  output logic attr_we,
  output logic [7:0] attr_addr,
  output logic [127:0] attr_wd,
  input logic [127:0] attr_rd,
  output logic bmap_ce,
  output logic bmap_we,
  output logic [7:0] bmap_addr,
  output logic [255:0] bmap_wd,
  input logic [255:0] bmap_rd,
  output logic nh0_ce,
  output logic nh0_we,
  output logic [7:0] nh0_addr,
  output logic [63:0] nh0_wd,
  input logic [63:0] nh0_rd,
  output logic nh1_ce,
  output logic nh1_we,
  output logic [7:0] nh1_addr,
  output logic [63:0] nh1_wd,
  input logic [63:0] nh1_rd,
  output logic tmpl_ce,
  output logic tmpl_we,
  output logic [5:0] tmpl_addr,
  output logic [255:0] tmpl_wd,
  input logic [255:0] tmpl_rd
);

  // register word addresses (byte address bits 6:2)
  localparam logic [4:0] REG_SRC_MAC_HI = 5'd4;
  localparam logic [4:0] REG_SRC_MAC_LO = 5'd5;
  localparam logic [4:0] REG_SRC_IPV4 = 5'd6;
  localparam logic [4:0] REG_SRC_IPV6_0 = 5'd8;
  localparam logic [4:0] REG_SRC_IPV6_1 = 5'd9;
  localparam logic [4:0] REG_SRC_IPV6_2 = 5'd10;
  localparam logic [4:0] REG_SRC_IPV6_3 = 5'd11;
  localparam logic [4:0] REG_UDP_PORTS = 5'd12;
  localparam logic [4:0] REG_FABRIC_MASK_LO = 5'd13;
  localparam logic [4:0] REG_FABRIC_MASK_HI = 5'd14;
  localparam logic [4:0] REG_TUNNEL_CTRL = 5'd15;
  localparam logic [4:0] REG_DROP_CNT0 = 5'd16;

  typedef enum logic [2:0] {
    ARM,
    IDLE,
    EXECUTE,
    ISSUE,
    CAPTURE,
    DONE
  } state_t;

  state_t state;
  logic request_seen;
  logic apb_reset_seen;
  logic apb_reset_pending;

  vgw_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d(access_req),
    .q(request_seen)
  );

  // The pclk side can learn of rst_n up to three pclk edges after this side has left it, and until then it can
  // still raise the request of an access from before the reset. After its own reset this side therefore waits
  // until it has seen the pclk side's reset come and go, and then for the request to be low.
  vgw_sync #(
    .WIDTH(1)
  ) u_apb_reset_sync (
    .clk(clk),
    .d(core_reset_apb),
    .q(apb_reset_seen)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      apb_reset_pending <= 1'b1;
    end else if (apb_reset_seen) begin
      apb_reset_pending <= 1'b0;
    end
  end

  // captured request
  logic table_op;
  logic write_op;
  logic [4:0] register_index;
  logic [3:0] strobe;
  logic [3:0] table_id;
  logic [MACROS-1:0] table_select;
  logic [10:0] index;
  logic [3:0] template_length;
  logic [255:0] row;
  logic request_capture;
  logic row_load;
  logic request_clk;
  logic row_clk;

  assign access_rdata = row;

  // register view
  logic [31:0] register_read;
  logic [31:0] register_merged;
  logic [2:0] counter_index;
  logic [7:0][31:0] counter_read;

  assign counter_index = register_index[2:0];
  assign counter_read = {32'd0, drop_count};

  always_comb begin
    register_read = '0;
    case (register_index)
      REG_SRC_MAC_HI: register_read = {16'd0, cfg.src_mac[47:32]};
      REG_SRC_MAC_LO: register_read = cfg.src_mac[31:0];
      REG_SRC_IPV4: register_read = cfg.src_ipv4;
      REG_SRC_IPV6_0: register_read = cfg.src_ipv6[127:96];
      REG_SRC_IPV6_1: register_read = cfg.src_ipv6[95:64];
      REG_SRC_IPV6_2: register_read = cfg.src_ipv6[63:32];
      REG_SRC_IPV6_3: register_read = cfg.src_ipv6[31:0];
      REG_UDP_PORTS: register_read = {cfg.geneve_port, cfg.vxlan_port};
      REG_FABRIC_MASK_LO: register_read = cfg.fabric_mask[31:0];
      REG_FABRIC_MASK_HI: register_read = cfg.fabric_mask[63:32];
      REG_TUNNEL_CTRL: register_read = {23'd0, cfg.meter_encap, cfg.hop_limit};
      default: begin
        if (register_index[4]) begin
          register_read = counter_read[counter_index];
        end
      end
    endcase
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      register_merged[8*b +: 8] = strobe[b] ? row[8*b +: 8] : register_read[8*b +: 8];
    end
  end

  // table slot
  logic granted;
  logic table_waiting;
  logic [MACROS-1:0] table_ce;
  logic table_we;
  logic [10:0] table_addr;
  logic [3:0] template_length_array [64];
  logic template_write;
  logic template_clk;
  logic [255:0] table_read;

  assign granted = (table_select & ~lookup_next) != '0;
  assign table_waiting = state == EXECUTE && table_op && !mbist_active && !granted;

  always_comb begin
    table_read = '0;
    case (table_id)
      TABLE_VNI0: table_read[38:0] = vni0_rd;
      TABLE_VNI1: table_read[38:0] = vni1_rd;
      TABLE_EP0: table_read[127:0] = ep0_rd;
      TABLE_EP1: table_read[127:0] = ep1_rd;
      TABLE_ATTR: table_read[127:0] = attr_rd;
      TABLE_BMAP: table_read = bmap_rd;
      TABLE_NH0: table_read[63:0] = nh0_rd;
      TABLE_NH1: table_read[63:0] = nh1_rd;
      default: table_read = tmpl_rd;
    endcase
  end

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ARM;
      access_ack <= 1'b0;
      access_error <= 1'b0;
      table_ce <= '0;
      drop_clear <= '0;
    end else begin
      table_ce <= '0;
      drop_clear <= '0;
      case (state)
        ARM: begin
          if (!apb_reset_pending && !apb_reset_seen && !request_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_seen) begin
            access_error <= 1'b0;
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (!table_op) begin
            if (write_op && register_index[4]) begin
              drop_clear[counter_index] <= 1'b1;
            end
            access_ack <= 1'b1;
            state <= DONE;
          end else if (mbist_active) begin
            access_error <= 1'b1;
            access_ack <= 1'b1;
            state <= DONE;
          end else if (granted) begin
            table_ce <= table_select;
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (write_op) begin
            access_ack <= 1'b1;
            state <= DONE;
          end else begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          access_ack <= 1'b1;
          state <= DONE;
        end
        default: begin
          if (!request_seen) begin
            access_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request fields are stable while the request is high
  assign request_capture = state == IDLE && request_seen;

  vgw_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_capture),
    .test_enable(scan_en),
    .gclk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    table_op <= access_table;
    write_op <= access_write;
    register_index <= access_register;
    strobe <= access_strobe;
    table_id <= access_table_id;
    table_select <= MACROS'(1) << access_table_id;
    index <= access_index;
    template_length <= access_template_length;
  end

  // write data, register read or table read
  assign row_load = request_capture || (state == EXECUTE && !table_op && !write_op) || state == CAPTURE;

  vgw_clock_gate u_row_gate (
    .clk(clk),
    .enable(row_load),
    .test_enable(scan_en),
    .gclk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (state == IDLE) begin
      row <= access_table ? access_row : {224'd0, access_wdata};
    end else if (state == EXECUTE) begin
      row <= {224'd0, register_read};
    end else begin
      row <= table_read;
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE && granted) begin
      table_we <= write_op;
      table_addr <= index;
    end
  end

  // template lengths change on the edge at which the macro takes the row
  assign template_write = state == ISSUE && write_op && table_select[TABLE_TMPL];

  vgw_clock_gate u_template_gate (
    .clk(clk),
    .enable(template_write),
    .test_enable(scan_en),
    .gclk(template_clk)
  );

  always_ff @(posedge template_clk) begin
    template_length_array[index[5:0]] <= template_length;
  end

  always_ff @(posedge clk) begin
    if (state == ISSUE) begin
      access_rlength <= template_length_array[index[5:0]];
    end
  end

  assign tmpl_length = template_length_array[lookup_tmpl_addr];

  // configuration registers, one gated clock per register word
  logic config_write;
  logic [15:0] src_mac_high;
  logic [31:0] src_mac_low;
  logic [31:0] src_ipv4;
  logic [31:0] src_ipv6_0;
  logic [31:0] src_ipv6_1;
  logic [31:0] src_ipv6_2;
  logic [31:0] src_ipv6_3;
  logic [15:0] vxlan_port;
  logic [15:0] geneve_port;
  logic [31:0] fabric_mask_low;
  logic [31:0] fabric_mask_high;
  logic [7:0] hop_limit;
  logic meter_encap;
  logic src_mac_high_clk;
  logic src_mac_low_clk;
  logic src_ipv4_clk;
  logic src_ipv6_0_clk;
  logic src_ipv6_1_clk;
  logic src_ipv6_2_clk;
  logic src_ipv6_3_clk;
  logic udp_ports_clk;
  logic fabric_mask_low_clk;
  logic fabric_mask_high_clk;

  assign config_write = state == EXECUTE && !table_op && write_op;

  vgw_clock_gate u_src_mac_high_gate (
    .clk(clk),
    .enable(rst || (config_write && register_index == REG_SRC_MAC_HI)),
    .test_enable(scan_en),
    .gclk(src_mac_high_clk)
  );

  always_ff @(posedge src_mac_high_clk) begin
    if (rst) begin
      src_mac_high <= '0;
    end else begin
      src_mac_high <= register_merged[15:0];
    end
  end

  vgw_clock_gate u_src_mac_low_gate (
    .clk(clk),
    .enable(rst || (config_write && register_index == REG_SRC_MAC_LO)),
    .test_enable(scan_en),
    .gclk(src_mac_low_clk)
  );

  always_ff @(posedge src_mac_low_clk) begin
    if (rst) begin
      src_mac_low <= '0;
    end else begin
      src_mac_low <= register_merged;
    end
  end

  vgw_clock_gate u_src_ipv4_gate (
    .clk(clk),
    .enable(rst || (config_write && register_index == REG_SRC_IPV4)),
    .test_enable(scan_en),
    .gclk(src_ipv4_clk)
  );

  always_ff @(posedge src_ipv4_clk) begin
    if (rst) begin
      src_ipv4 <= '0;
    end else begin
      src_ipv4 <= register_merged;
    end
  end

  vgw_clock_gate u_src_ipv6_0_gate (
    .clk(clk),
    .enable(rst || (config_write && register_index == REG_SRC_IPV6_0)),
    .test_enable(scan_en),
    .gclk(src_ipv6_0_clk)
  );

  always_ff @(posedge src_ipv6_0_clk) begin
    if (rst) begin
      src_ipv6_0 <= '0;
    end else begin
      src_ipv6_0 <= register_merged;
    end
  end

  vgw_clock_gate u_src_ipv6_1_gate (
    .clk(clk),
    .enable(rst || (config_write && register_index == REG_SRC_IPV6_1)),
    .test_enable(scan_en),
    .gclk(src_ipv6_1_clk)
  );

  always_ff @(posedge src_ipv6_1_clk) begin
    if (rst) begin
      src_ipv6_1 <= '0;
    end else begin
      src_ipv6_1 <= register_merged;
    end
  end

  vgw_clock_gate u_src_ipv6_2_gate (
    .clk(clk),
    .enable(rst || (config_write && register_index == REG_SRC_IPV6_2)),
    .test_enable(scan_en),
    .gclk(src_ipv6_2_clk)
  );

  always_ff @(posedge src_ipv6_2_clk) begin
    if (rst) begin
      src_ipv6_2 <= '0;
    end else begin
      src_ipv6_2 <= register_merged;
    end
  end

  vgw_clock_gate u_src_ipv6_3_gate (
    .clk(clk),
    .enable(rst || (config_write && register_index == REG_SRC_IPV6_3)),
    .test_enable(scan_en),
    .gclk(src_ipv6_3_clk)
  );

  always_ff @(posedge src_ipv6_3_clk) begin
    if (rst) begin
      src_ipv6_3 <= '0;
    end else begin
      src_ipv6_3 <= register_merged;
    end
  end

  vgw_clock_gate u_udp_ports_gate (
    .clk(clk),
    .enable(rst || (config_write && register_index == REG_UDP_PORTS)),
    .test_enable(scan_en),
    .gclk(udp_ports_clk)
  );

  always_ff @(posedge udp_ports_clk) begin
    if (rst) begin
      vxlan_port <= 16'd4789;
      geneve_port <= 16'd6081;
    end else begin
      vxlan_port <= register_merged[15:0];
      geneve_port <= register_merged[31:16];
    end
  end

  vgw_clock_gate u_fabric_mask_low_gate (
    .clk(clk),
    .enable(rst || (config_write && register_index == REG_FABRIC_MASK_LO)),
    .test_enable(scan_en),
    .gclk(fabric_mask_low_clk)
  );

  always_ff @(posedge fabric_mask_low_clk) begin
    if (rst) begin
      fabric_mask_low <= '0;
    end else begin
      fabric_mask_low <= register_merged;
    end
  end

  vgw_clock_gate u_fabric_mask_high_gate (
    .clk(clk),
    .enable(rst || (config_write && register_index == REG_FABRIC_MASK_HI)),
    .test_enable(scan_en),
    .gclk(fabric_mask_high_clk)
  );

  always_ff @(posedge fabric_mask_high_clk) begin
    if (rst) begin
      fabric_mask_high <= '0;
    end else begin
      fabric_mask_high <= register_merged;
    end
  end

  // nine bits, too few for a gate of their own
  always_ff @(posedge clk) begin
    if (rst) begin
      hop_limit <= 8'd64;
      meter_encap <= 1'b0;
    end else if (config_write && register_index == REG_TUNNEL_CTRL) begin
      hop_limit <= register_merged[7:0];
      meter_encap <= register_merged[8];
    end
  end

  always_comb begin
    cfg.src_mac = {src_mac_high, src_mac_low};
    cfg.src_ipv4 = src_ipv4;
    cfg.src_ipv6 = {src_ipv6_0, src_ipv6_1, src_ipv6_2, src_ipv6_3};
    cfg.vxlan_port = vxlan_port;
    cfg.geneve_port = geneve_port;
    cfg.fabric_mask = {fabric_mask_high, fabric_mask_low};
    cfg.hop_limit = hop_limit;
    cfg.meter_encap = meter_encap;
  end

  // macro pins: the lookup owns a macro in the cycles it announced
  assign vni0_ce = lookup_ce[TABLE_VNI0] || table_ce[TABLE_VNI0];
  assign vni0_we = table_ce[TABLE_VNI0] && table_we;
  assign vni0_addr = lookup_ce[TABLE_VNI0] ? lookup_vni0_addr : table_addr;
  assign vni0_wd = row[38:0];

  assign vni1_ce = lookup_ce[TABLE_VNI1] || table_ce[TABLE_VNI1];
  assign vni1_we = table_ce[TABLE_VNI1] && table_we;
  assign vni1_addr = lookup_ce[TABLE_VNI1] ? lookup_vni1_addr : table_addr;
  assign vni1_wd = row[38:0];

  assign ep0_ce = lookup_ce[TABLE_EP0] || table_ce[TABLE_EP0];
  assign ep0_we = table_ce[TABLE_EP0] && table_we;
  assign ep0_addr = lookup_ce[TABLE_EP0] ? lookup_set_addr : table_addr[7:0];
  assign ep0_wd = row[127:0];

  assign ep1_ce = lookup_ce[TABLE_EP1] || table_ce[TABLE_EP1];
  assign ep1_we = table_ce[TABLE_EP1] && table_we;
  assign ep1_addr = lookup_ce[TABLE_EP1] ? lookup_set_addr : table_addr[7:0];
  assign ep1_wd = row[127:0];

  assign attr_ce = lookup_ce[TABLE_ATTR] || table_ce[TABLE_ATTR];
  assign attr_we = table_ce[TABLE_ATTR] && table_we;
  assign attr_addr = lookup_ce[TABLE_ATTR] ? lookup_domain_addr : table_addr[7:0];
  assign attr_wd = row[127:0];

  assign bmap_ce = lookup_ce[TABLE_BMAP] || table_ce[TABLE_BMAP];
  assign bmap_we = table_ce[TABLE_BMAP] && table_we;
  assign bmap_addr = lookup_ce[TABLE_BMAP] ? lookup_domain_addr : table_addr[7:0];
  assign bmap_wd = row;

  assign nh0_ce = lookup_ce[TABLE_NH0] || table_ce[TABLE_NH0];
  assign nh0_we = table_ce[TABLE_NH0] && table_we;
  assign nh0_addr = lookup_ce[TABLE_NH0] ? lookup_set_addr : table_addr[7:0];
  assign nh0_wd = row[63:0];

  assign nh1_ce = lookup_ce[TABLE_NH1] || table_ce[TABLE_NH1];
  assign nh1_we = table_ce[TABLE_NH1] && table_we;
  assign nh1_addr = lookup_ce[TABLE_NH1] ? lookup_set_addr : table_addr[7:0];
  assign nh1_wd = row[63:0];

  assign tmpl_ce = lookup_ce[TABLE_TMPL] || table_ce[TABLE_TMPL];
  assign tmpl_we = table_ce[TABLE_TMPL] && table_we;
  assign tmpl_addr = lookup_ce[TABLE_TMPL] ? lookup_tmpl_addr : table_addr[5:0];
  assign tmpl_wd = row;

  // slot checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (lookup_ce & table_ce) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) table_waiting |=> !table_waiting);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) state == EXECUTE && table_op |-> table_select != '0);

endmodule
