module vgw_slice
  import vgw_pkg::*;
#(
  parameter int OPT_BYTES = 16
) (
  input logic clk,
  input logic rst_n,
  input logic pclk,
  input logic presetn,

  // ingress, west
  input logic [511:0] ing_data,
  input logic ing_valid,
  output logic ing_ready,
  input logic ing_sop,
  input logic ing_eop,
  input logic [6:0] ing_bytes,
  input logic ing_dir,
  input logic [13:0] ing_len,
  input logic [5:0] ing_port,
  input logic [9:0] ing_bd,
  input logic [9:0] ing_dest,

  // egress, south
  output logic [511:0] egr_data,
  output logic egr_valid,
  input logic egr_ready,
  output logic egr_sop,
  output logic egr_eop,
  output logic [6:0] egr_bytes,
  output logic egr_dir,
  output logic [13:0] egr_len,
  output logic [5:0] egr_port,
  output logic [9:0] egr_bd,
  output logic [9:0] egr_dest,
  output logic [2:0] egr_exception,
  output logic [1:0] egr_color,

  // replication descriptor, east
  output logic rep_valid,
  input logic rep_ready,
  output logic [63:0] rep_bitmap,
  output logic [9:0] rep_bd,
  output logic [5:0] rep_port,
  output logic [13:0] rep_len,
  output logic rep_dir,

  // metering, notch
  output logic mtr_req_valid,
  output logic [9:0] mtr_req_id,
  output logic [13:0] mtr_req_len,
  output logic mtr_req_dir,
  input logic mtr_rsp_valid,
  input logic [1:0] mtr_rsp_color,

  // apb, north
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic [3:0] apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // ieee 1500 serial port
  input logic wrck,
  input logic wrstn,
  input logic selectwir,
  input logic shiftwr,
  input logic capturewr,
  input logic updatewr,
  input logic wsi,
  output logic wso,

  // ieee 1500 parallel port
  input logic [15:0] wpi,
  input logic wpc_shift,
  output logic [15:0] wpo
);

  // wrapper control
  logic [CHAINS-1:0] bnd_si;
  logic [CHAINS-1:0] bnd_so;
  logic [CHAINS-1:0] core_si;
  logic [CHAINS-1:0] core_so;
  logic test_mode;
  logic memory_test;
  logic clock_select;
  logic clock_enable;
  logic scan_enable;
  logic internal_test;
  logic mbist_done;
  logic mbist_fail;
  logic [3:0] mbist_macro;
  logic [10:0] mbist_addr;

  vgw_wrapper_ctrl u_wrapper_ctrl (
    .wrck(wrck),
    .wrstn(wrstn),
    .selectwir(selectwir),
    .shiftwr(shiftwr),
    .capturewr(capturewr),
    .updatewr(updatewr),
    .wsi(wsi),
    .wso(wso),
    .wpi(wpi),
    .wpc_shift(wpc_shift),
    .wpo(wpo),
    .bnd_si(bnd_si),
    .bnd_so(bnd_so),
    .core_si(core_si),
    .core_so(core_so),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .mbist_macro(mbist_macro),
    .mbist_addr(mbist_addr),
    .test_mode(test_mode),
    .memory_test(memory_test),
    .clock_select(clock_select),
    .clock_enable(clock_enable),
    .scan_enable(scan_enable),
    .internal_test(internal_test)
  );

  // scan segment ends, stitched in the layout
  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
    vgw_keep_buffer u_bnd_end (
      .a(bnd_si[chain]),
      .y(bnd_so[chain])
    );
    vgw_keep_buffer u_core_end (
      .a(core_si[chain]),
      .y(core_so[chain])
    );
  end

  // clock trees: wrck replaces clk and pclk in the serial instructions
  logic clk_mux;
  logic pclk_mux;
  logic clk_core;
  logic pclk_core;

  vgw_clock_mux u_clk_mux (
    .clk0(clk),
    .clk1(wrck),
    .select(clock_select),
    .clk_out(clk_mux)
  );

  vgw_clock_gate u_clk_gate (
    .clk(clk_mux),
    .enable(clock_enable),
    .test_enable(1'b0),
    .gclk(clk_core)
  );

  vgw_clock_mux u_pclk_mux (
    .clk0(pclk),
    .clk1(wrck),
    .select(clock_select),
    .clk_out(pclk_mux)
  );

  vgw_clock_gate u_pclk_gate (
    .clk(pclk_mux),
    .enable(clock_enable),
    .test_enable(1'b0),
    .gclk(pclk_core)
  );

  // reset synchronizers
  logic rst;
  logic prst;
  logic core_reset_p;

  vgw_reset_sync u_rst_sync (
    .clk(clk_core),
    .arst_n(rst_n),
    .rst(rst)
  );

  vgw_reset_sync u_prst_sync (
    .clk(pclk_core),
    .arst_n(presetn),
    .rst(prst)
  );

  vgw_reset_sync u_core_reset_sync (
    .clk(pclk_core),
    .arst_n(rst_n),
    .rst(core_reset_p)
  );

  // test instruction into the core clock
  logic test_mode_core;
  logic block_ingress;

  vgw_sync u_test_mode_sync (
    .clk(clk_core),
    .d(test_mode),
    .q(test_mode_core)
  );

  // the internal test instructions block ingress from the WIR itself, because the synchronized flag is a scan
  // cell, and ing_ready's cell would otherwise capture a value that depends on the ingress pins
  assign block_ingress = test_mode_core || internal_test;

  // boundary cells of the two ready pins, which reach the output hold enables without a register. In the
  // internal test instructions the enables take the cell instead of the pin, whose state is unknown then.
  (* keep = "true" *) logic egr_ready_observe;
  (* keep = "true" *) logic rep_ready_observe;
  logic egr_ready_core;
  logic rep_ready_core;

  always_ff @(posedge clk_core) begin
    egr_ready_observe <= egr_ready;
    rep_ready_observe <= rep_ready;
  end

  assign egr_ready_core = internal_test ? egr_ready_observe : egr_ready;
  assign rep_ready_core = internal_test ? rep_ready_observe : rep_ready;

  // ingress
  logic buffer_pop;
  logic result_pop;
  logic rep_credit_unused;
  logic rep_credit_sent;
  logic beat_valid;
  logic beat_sop;
  logic beat_eop;
  logic [6:0] beat_bytes;
  ing_desc_t beat_desc;
  logic [BEAT_BITS-1:0] beat_data;

  vgw_ingress u_ingress (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_enable),
    .ing_data(ing_data),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_sop(ing_sop),
    .ing_eop(ing_eop),
    .ing_bytes(ing_bytes),
    .ing_dir(ing_dir),
    .ing_len(ing_len),
    .ing_port(ing_port),
    .ing_bd(ing_bd),
    .ing_dest(ing_dest),
    .block_ingress(block_ingress),
    .buffer_pop(buffer_pop),
    .result_pop(result_pop),
    .rep_credit_unused(rep_credit_unused),
    .rep_credit_sent(rep_credit_sent),
    .beat_valid(beat_valid),
    .beat_sop(beat_sop),
    .beat_eop(beat_eop),
    .beat_bytes(beat_bytes),
    .beat_desc(beat_desc),
    .beat_data(beat_data)
  );

  // parser
  config_t cfg;
  logic early_valid;
  pkt_early_t early;
  logic late_valid;
  pkt_late_t late;

  vgw_parser #(
    .OPT_BYTES(OPT_BYTES)
  ) u_parser (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_enable),
    .cfg(cfg),
    .beat_valid(beat_valid),
    .beat_sop(beat_sop),
    .beat_eop(beat_eop),
    .beat_bytes(beat_bytes),
    .beat_desc(beat_desc),
    .beat_data(beat_data),
    .early_valid(early_valid),
    .early(early),
    .late_valid(late_valid),
    .late(late)
  );

  // packet buffer
  logic head_valid;
  logic head_sop;
  logic head_eop;
  logic head_dir;
  logic [BEAT_BITS-1:0] head_data;

  vgw_packet_buffer u_buffer (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_enable),
    .wr_valid(beat_valid),
    .wr_sop(beat_sop),
    .wr_eop(beat_eop),
    .wr_dir(beat_desc.dir),
    .wr_data(beat_data),
    .head_valid(head_valid),
    .head_sop(head_sop),
    .head_eop(head_eop),
    .head_dir(head_dir),
    .head_data(head_data),
    .pop(buffer_pop)
  );

  // header assembly and realignment
  logic result_valid;
  result_t result;
  logic [2*BEAT_BITS-1:0] header;
  logic out_stall;
  logic out_valid;
  logic out_sop;
  logic out_eop;
  logic [6:0] out_bytes;
  egr_desc_t out_desc;
  logic [BEAT_BITS-1:0] out_data;

  vgw_encap #(
    .OPT_BYTES(OPT_BYTES)
  ) u_encap (
    .result(result),
    .cfg(cfg),
    .header(header)
  );

  vgw_realign u_realign (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_enable),
    .head_valid(head_valid),
    .head_eop(head_eop),
    .head_dir(head_dir),
    .head_data(head_data),
    .head_pop(buffer_pop),
    .result_valid(result_valid),
    .result(result),
    .result_pop(result_pop),
    .header(header),
    .out_stall(out_stall),
    .out_valid(out_valid),
    .out_sop(out_sop),
    .out_eop(out_eop),
    .out_bytes(out_bytes),
    .out_desc(out_desc),
    .out_data(out_data)
  );

  // egress port
  vgw_egress u_egress (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_enable),
    .in_valid(out_valid),
    .in_sop(out_sop),
    .in_eop(out_eop),
    .in_bytes(out_bytes),
    .in_desc(out_desc),
    .in_data(out_data),
    .in_stall(out_stall),
    .egr_data(egr_data),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready_core),
    .egr_sop(egr_sop),
    .egr_eop(egr_eop),
    .egr_bytes(egr_bytes),
    .egr_dir(egr_dir),
    .egr_len(egr_len),
    .egr_port(egr_port),
    .egr_bd(egr_bd),
    .egr_dest(egr_dest),
    .egr_exception(egr_exception),
    .egr_color(egr_color)
  );

  // memories, functional side
  logic vni0_ce;
  logic vni0_we;
  logic [10:0] vni0_addr;
  logic [38:0] vni0_wd;
  logic [38:0] vni0_rd;
  logic vni1_ce;
  logic vni1_we;
  logic [10:0] vni1_addr;
  logic [38:0] vni1_wd;
  logic [38:0] vni1_rd;
  logic ep0_ce;
  logic ep0_we;
  logic [7:0] ep0_addr;
  logic [127:0] ep0_wd;
  logic [127:0] ep0_rd;
  logic ep1_ce;
  logic ep1_we;
  logic [7:0] ep1_addr;
  logic [127:0] ep1_wd;
  logic [127:0] ep1_rd;
  logic attr_ce;
  logic attr_we;
  logic [7:0] attr_addr;
  logic [127:0] attr_wd;
  logic [127:0] attr_rd;
  logic bmap_ce;
  logic bmap_we;
  logic [7:0] bmap_addr;
  logic [255:0] bmap_wd;
  logic [255:0] bmap_rd;
  logic nh0_ce;
  logic nh0_we;
  logic [7:0] nh0_addr;
  logic [63:0] nh0_wd;
  logic [63:0] nh0_rd;
  logic nh1_ce;
  logic nh1_we;
  logic [7:0] nh1_addr;
  logic [63:0] nh1_wd;
  logic [63:0] nh1_rd;
  logic tmpl_ce;
  logic tmpl_we;
  logic [5:0] tmpl_addr;
  logic [255:0] tmpl_wd;
  logic [255:0] tmpl_rd;

  // lookup
  logic [MACROS-1:0] lookup_next;
  logic [MACROS-1:0] lookup_ce;
  logic [10:0] lookup_vni0_addr;
  logic [10:0] lookup_vni1_addr;
  logic [7:0] lookup_set_addr;
  logic [7:0] lookup_domain_addr;
  logic [5:0] lookup_tmpl_addr;
  logic [3:0] tmpl_length;
  logic prune_valid;
  logic [1:0] prune_word;
  logic [5:0] prune_port;
  logic prune_decap;
  logic flood_empty;
  logic rep_push;
  logic [9:0] rep_push_bd;
  logic [5:0] rep_push_port;
  logic [13:0] rep_push_len;
  logic rep_push_dir;
  logic [DROP_REASONS-1:0] drop_pulse;
  logic [DROP_REASONS-1:0] drop_clear;
  logic [DROP_REASONS-1:0][31:0] drop_count;

  vgw_lookup #(
    .OPT_BYTES(OPT_BYTES)
  ) u_lookup (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_enable),
    .cfg(cfg),
    .early_valid(early_valid),
    .early(early),
    .late_valid(late_valid),
    .late(late),
    .vni0_rd(vni0_rd),
    .vni1_rd(vni1_rd),
    .ep0_rd(ep0_rd),
    .ep1_rd(ep1_rd),
    .nh0_rd(nh0_rd),
    .nh1_rd(nh1_rd),
    .attr_rd(attr_rd),
    .tmpl_rd(tmpl_rd),
    .lookup_next(lookup_next),
    .lookup_ce(lookup_ce),
    .lookup_vni0_addr(lookup_vni0_addr),
    .lookup_vni1_addr(lookup_vni1_addr),
    .lookup_set_addr(lookup_set_addr),
    .lookup_domain_addr(lookup_domain_addr),
    .lookup_tmpl_addr(lookup_tmpl_addr),
    .tmpl_length(tmpl_length),
    .prune_valid(prune_valid),
    .prune_word(prune_word),
    .prune_port(prune_port),
    .prune_decap(prune_decap),
    .flood_empty(flood_empty),
    .rep_push(rep_push),
    .rep_push_bd(rep_push_bd),
    .rep_push_port(rep_push_port),
    .rep_push_len(rep_push_len),
    .rep_push_dir(rep_push_dir),
    .rep_credit_unused(rep_credit_unused),
    .drop_pulse(drop_pulse),
    .mtr_req_valid(mtr_req_valid),
    .mtr_req_id(mtr_req_id),
    .mtr_req_len(mtr_req_len),
    .mtr_req_dir(mtr_req_dir),
    .mtr_rsp_valid(mtr_rsp_valid),
    .mtr_rsp_color(mtr_rsp_color),
    .result_valid(result_valid),
    .result(result),
    .result_pop(result_pop)
  );

  // flood pruning and replication port
  vgw_flood u_flood (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_enable),
    .fabric_mask(cfg.fabric_mask),
    .bmap_rd(bmap_rd),
    .prune_valid(prune_valid),
    .prune_word(prune_word),
    .prune_port(prune_port),
    .prune_decap(prune_decap),
    .flood_empty(flood_empty),
    .rep_push(rep_push),
    .rep_push_bd(rep_push_bd),
    .rep_push_port(rep_push_port),
    .rep_push_len(rep_push_len),
    .rep_push_dir(rep_push_dir),
    .rep_credit_sent(rep_credit_sent),
    .rep_valid(rep_valid),
    .rep_ready(rep_ready_core),
    .rep_bitmap(rep_bitmap),
    .rep_bd(rep_bd),
    .rep_port(rep_port),
    .rep_len(rep_len),
    .rep_dir(rep_dir)
  );

  // drop counters
  vgw_counters u_counters (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_enable),
    .drop_pulse(drop_pulse),
    .drop_clear(drop_clear),
    .drop_count(drop_count)
  );

  // apb and the table access handshake
  logic access_req;
  logic access_table;
  logic access_write;
  logic [4:0] access_register;
  logic [3:0] access_strobe;
  logic [31:0] access_wdata;
  logic [3:0] access_table_id;
  logic [10:0] access_index;
  logic [3:0] access_template_length;
  logic [255:0] access_row;
  logic access_ack;
  logic access_error;
  logic [255:0] access_rdata;
  logic [3:0] access_rlength;
  logic bist_mode;

  vgw_apb u_apb (
    .pclk(pclk_core),
    .prst(prst),
    .core_reset(core_reset_p),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .access_req(access_req),
    .access_table(access_table),
    .access_write(access_write),
    .access_register(access_register),
    .access_strobe(access_strobe),
    .access_wdata(access_wdata),
    .access_table_id(access_table_id),
    .access_index(access_index),
    .access_template_length(access_template_length),
    .access_row(access_row),
    .access_ack(access_ack),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .access_rlength(access_rlength)
  );

  vgw_table_access u_table_access (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_enable),
    .core_reset_apb(core_reset_p),
    .access_req(access_req),
    .access_table(access_table),
    .access_write(access_write),
    .access_register(access_register),
    .access_strobe(access_strobe),
    .access_wdata(access_wdata),
    .access_table_id(access_table_id),
    .access_index(access_index),
    .access_template_length(access_template_length),
    .access_row(access_row),
    .access_ack(access_ack),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .access_rlength(access_rlength),
    .cfg(cfg),
    .drop_count(drop_count),
    .drop_clear(drop_clear),
    .mbist_active(bist_mode),
    .lookup_next(lookup_next),
    .lookup_ce(lookup_ce),
    .lookup_vni0_addr(lookup_vni0_addr),
    .lookup_vni1_addr(lookup_vni1_addr),
    .lookup_set_addr(lookup_set_addr),
    .lookup_domain_addr(lookup_domain_addr),
    .lookup_tmpl_addr(lookup_tmpl_addr),
    .tmpl_length(tmpl_length),
    .vni0_ce(vni0_ce),
    .vni0_we(vni0_we),
    .vni0_addr(vni0_addr),
    .vni0_wd(vni0_wd),
    .vni0_rd(vni0_rd),
    .vni1_ce(vni1_ce),
    .vni1_we(vni1_we),
    .vni1_addr(vni1_addr),
    .vni1_wd(vni1_wd),
    .vni1_rd(vni1_rd),
    .ep0_ce(ep0_ce),
    .ep0_we(ep0_we),
    .ep0_addr(ep0_addr),
    .ep0_wd(ep0_wd),
    .ep0_rd(ep0_rd),
    .ep1_ce(ep1_ce),
    .ep1_we(ep1_we),
    .ep1_addr(ep1_addr),
    .ep1_wd(ep1_wd),
    .ep1_rd(ep1_rd),
    .attr_ce(attr_ce),
    .attr_we(attr_we),
    .attr_addr(attr_addr),
    .attr_wd(attr_wd),
    .attr_rd(attr_rd),
    .bmap_ce(bmap_ce),
    .bmap_we(bmap_we),
    .bmap_addr(bmap_addr),
    .bmap_wd(bmap_wd),
    .bmap_rd(bmap_rd),
    .nh0_ce(nh0_ce),
    .nh0_we(nh0_we),
    .nh0_addr(nh0_addr),
    .nh0_wd(nh0_wd),
    .nh0_rd(nh0_rd),
    .nh1_ce(nh1_ce),
    .nh1_we(nh1_we),
    .nh1_addr(nh1_addr),
    .nh1_wd(nh1_wd),
    .nh1_rd(nh1_rd),
    .tmpl_ce(tmpl_ce),
    .tmpl_we(tmpl_we),
    .tmpl_addr(tmpl_addr),
    .tmpl_wd(tmpl_wd),
    .tmpl_rd(tmpl_rd)
  );

  // memory test
  logic bist_valid;
  logic bist_we;
  logic [10:0] bist_addr;
  logic bist_data;
  logic [MACROS-1:0] bist_fail;

  vgw_mbist u_mbist (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_enable),
    .test_mbist(memory_test),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail),
    .done(mbist_done),
    .fail(mbist_fail),
    .fail_macro(mbist_macro),
    .fail_addr(mbist_addr)
  );

  // macros
  vgw_sram_2048x39 u_vni0 (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_enable),
    .ce(vni0_ce),
    .we(vni0_we),
    .addr(vni0_addr),
    .wd(vni0_wd),
    .rd(vni0_rd),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[0])
  );

  vgw_sram_2048x39 u_vni1 (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_enable),
    .ce(vni1_ce),
    .we(vni1_we),
    .addr(vni1_addr),
    .wd(vni1_wd),
    .rd(vni1_rd),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[1])
  );

  vgw_sram_256x128 u_ep0 (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_enable),
    .ce(ep0_ce),
    .we(ep0_we),
    .addr(ep0_addr),
    .wd(ep0_wd),
    .rd(ep0_rd),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[2])
  );

  vgw_sram_256x128 u_ep1 (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_enable),
    .ce(ep1_ce),
    .we(ep1_we),
    .addr(ep1_addr),
    .wd(ep1_wd),
    .rd(ep1_rd),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[3])
  );

  vgw_sram_256x128 u_attr (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_enable),
    .ce(attr_ce),
    .we(attr_we),
    .addr(attr_addr),
    .wd(attr_wd),
    .rd(attr_rd),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[4])
  );

  vgw_sram_256x256 u_bmap (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_enable),
    .ce(bmap_ce),
    .we(bmap_we),
    .addr(bmap_addr),
    .wd(bmap_wd),
    .rd(bmap_rd),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[5])
  );

  vgw_sram_256x64 u_nh0 (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_enable),
    .ce(nh0_ce),
    .we(nh0_we),
    .addr(nh0_addr),
    .wd(nh0_wd),
    .rd(nh0_rd),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[6])
  );

  vgw_sram_256x64 u_nh1 (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_enable),
    .ce(nh1_ce),
    .we(nh1_we),
    .addr(nh1_addr),
    .wd(nh1_wd),
    .rd(nh1_rd),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[7])
  );

  vgw_sram_64x256 u_tmpl (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_enable),
    .ce(tmpl_ce),
    .we(tmpl_we),
    .addr(tmpl_addr),
    .wd(tmpl_wd),
    .rd(tmpl_rd),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[8])
  );

endmodule
