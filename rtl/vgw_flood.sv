module vgw_flood
  import vgw_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic [63:0] fabric_mask,

  input logic [255:0] bmap_rd,
  input logic prune_valid,
  input logic [1:0] prune_word,
  input logic [5:0] prune_port,
  input logic prune_decap,
  output logic flood_empty,

  input logic rep_push,
  input logic [9:0] rep_push_bd,
  input logic [5:0] rep_push_port,
  input logic [13:0] rep_push_len,
  input logic rep_push_dir,
  output logic rep_credit_sent,

  output logic rep_valid,
  input logic rep_ready,
  output logic [63:0] rep_bitmap,
  output logic [9:0] rep_bd,
  output logic [5:0] rep_port,
  output logic [13:0] rep_len,
  output logic rep_dir
);

  // pruning
  logic [63:0] domain_bitmap;
  logic [63:0] port_bit;
  logic [63:0] pruned7;
  logic [63:0] pruned9;
  logic pruned_valid7;
  logic pruned_valid8;
  logic prune_clk;
  logic decision_clk;

  assign domain_bitmap = bmap_rd[64*prune_word +: 64];
  assign port_bit = 64'd1 << prune_port;

  vgw_clock_gate u_prune_gate (
    .clk(clk),
    .enable(prune_valid),
    .test_enable(scan_en),
    .gclk(prune_clk)
  );

  always_ff @(posedge prune_clk) begin
    pruned7 <= domain_bitmap & ~port_bit & ~(prune_decap ? fabric_mask : 64'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pruned_valid7 <= 1'b0;
      pruned_valid8 <= 1'b0;
    end else begin
      pruned_valid7 <= prune_valid;
      pruned_valid8 <= pruned_valid7;
    end
  end

  // held for the decision two cycles later
  vgw_clock_gate u_decision_gate (
    .clk(clk),
    .enable(pruned_valid8),
    .test_enable(scan_en),
    .gclk(decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    pruned9 <= pruned7;
    flood_empty <= pruned7 == '0;
  end

  // descriptor queue
  rep_desc_t push_desc;
  rep_desc_t head;
  rep_desc_t skid;
  logic queued;
  logic take;
  logic skid_valid;
  logic skid_clk;
  logic load_output;

  assign push_desc.bitmap = pruned9;
  assign push_desc.bd = rep_push_bd;
  assign push_desc.port = rep_push_port;
  assign push_desc.len = rep_push_len;
  assign push_desc.dir = rep_push_dir;

  vgw_queue #(
    .WIDTH($bits(rep_desc_t)),
    .DEPTH(8)
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(rep_push),
    .push_data(push_desc),
    .pop(take),
    .not_empty(queued),
    .head(head)
  );

  // The skid register is empty whenever a descriptor is taken from the
  // queue, so the queue side sees only registered state and rep_ready drives
  // nothing but the valid flags and the output registers' hold enable.
  assign take = queued && !skid_valid;
  assign load_output = rep_ready || !rep_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      rep_valid <= 1'b0;
      skid_valid <= 1'b0;
      rep_credit_sent <= 1'b0;
    end else begin
      rep_credit_sent <= take;
      if (load_output) begin
        rep_valid <= skid_valid || take;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // The skid register takes every descriptor taken from the queue. Its
  // content counts only while skid_valid is set, which happens on a take
  // without load_output, so its enable needs no rep_ready and it can sit on
  // a gated clock, unlike the port registers below.
  vgw_clock_gate u_skid_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gclk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= head;
  end

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      rep_bitmap <= '0;
      rep_bd <= '0;
      rep_port <= '0;
      rep_len <= '0;
      rep_dir <= 1'b0;
    end else if (load_output) begin
      if (skid_valid) begin
        {rep_bitmap, rep_bd, rep_port, rep_len, rep_dir} <= skid;
      end else begin
        {rep_bitmap, rep_bd, rep_port, rep_len, rep_dir} <= head;
      end
    end
  end

endmodule
