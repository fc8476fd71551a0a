module vgw_egress
  import vgw_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic in_valid,
  input  logic in_sop,
  input  logic in_eop,
  input  logic [6:0] in_bytes,
  input  egr_desc_t in_desc,
  input  logic [BEAT_BITS-1:0] in_data,
  output logic in_stall,

  output logic [BEAT_BITS-1:0] egr_data,
  output logic egr_valid,
  input  logic egr_ready,
  output logic egr_sop,
  output logic egr_eop,
  output logic [6:0] egr_bytes,
  output logic egr_dir,
  output logic [13:0] egr_len,
  output logic [5:0] egr_port,
  output logic [9:0] egr_bd,
  output logic [9:0] egr_dest,
  output logic [2:0] egr_exception,
  output logic [1:0] egr_color
);

  logic take;
  logic out_load;
  logic skid_load;
  logic skid_valid;
  logic skid_valid_next;
  logic skid_sop;
  logic skid_eop;
  logic [6:0] skid_bytes;
  egr_desc_t skid_desc;
  logic [BEAT_BITS-1:0] skid_data;
  egr_desc_t out_desc;

  // egr_ready reaches both hold enables through one gate, so a low ready
  // holds the presented beat in the same cycle
  always_comb begin
    take = in_valid & ~in_stall;
    out_load = egr_ready | ~egr_valid;
    skid_load = ~egr_ready & ~skid_valid;
    if (skid_valid) begin
      skid_valid_next = ~egr_ready;
    end else begin
      skid_valid_next = ~egr_ready & egr_valid & take;
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      in_stall <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      in_stall <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_sop <= in_sop;
      skid_eop <= in_eop;
      skid_bytes <= in_bytes;
      skid_desc <= in_desc;
      skid_data <= in_data;
    end
  end

  // output port register
  always_ff @(posedge clk) begin
    if (rst) begin
      egr_valid <= 1'b0;
      egr_sop <= 1'b0;
      egr_eop <= 1'b0;
      egr_bytes <= 7'd0;
      out_desc <= '0;
    end else if (out_load) begin
      if (skid_valid) begin
        egr_valid <= 1'b1;
        egr_sop <= skid_sop;
        egr_eop <= skid_eop;
        egr_bytes <= skid_bytes;
        out_desc <= skid_desc;
      end else begin
        egr_valid <= take;
        egr_sop <= take & in_sop;
        egr_eop <= take & in_eop;
        egr_bytes <= take ? in_bytes : 7'd0;
        out_desc <= take ? in_desc : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (skid_valid) begin
        egr_data <= skid_data;
      end else begin
        egr_data <= in_data;
      end
    end
  end

  assign egr_dir = out_desc.dir;
  assign egr_len = out_desc.len;
  assign egr_port = out_desc.port;
  assign egr_bd = out_desc.bd;
  assign egr_dest = out_desc.dest;
  assign egr_exception = out_desc.exception;
  assign egr_color = out_desc.color;

endmodule
