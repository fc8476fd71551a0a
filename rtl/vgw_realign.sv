module vgw_realign
  import vgw_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic head_valid,
  input  logic head_eop,
  input  logic head_dir,
  input  logic [BEAT_BITS-1:0] head_data,
  output logic head_pop,

  input  logic result_valid,
  input  result_t result,
  output logic result_pop,

  input  logic [2*BEAT_BITS-1:0] header,

  input  logic out_stall,
  output logic out_valid,
  output logic out_sop,
  output logic out_eop,
  output logic [6:0] out_bytes,
  output egr_desc_t out_desc,
  output logic [BEAT_BITS-1:0] out_data
);

  localparam int LANES = 8;
  localparam int LANE_BYTES = BEAT_BYTES / LANES;
  localparam int MID_BYTES = BEAT_BYTES + 6;

  logic advance;

  assign advance = ~out_stall;

  // packet being emitted
  logic pkt_active;
  logic pkt_drop;
  logic pkt_insert;
  logic pkt_eop;
  logic signed [3:0] pkt_need;
  logic [8:0] pkt_left;
  logic [1:0] pkt_index;
  logic [4:0] pkt_offset;
  logic [6:0] pkt_hdr_len;
  logic [6:0] pkt_end_bytes;
  egr_desc_t pkt_desc;

  // Beats of the following packet are read before its result arrives, one
  // for encapsulation and two for decapsulation, which never inserts. This
  // keeps a strip of 64 bytes or more from adding a cycle of latency.
  logic [1:0] ahead_count;
  logic ahead_eop;
  logic ahead_dir;

  // parameters of a packet whose result is taken now
  logic new_hdr_short;
  logic [4:0] new_offset;
  logic [1:0] new_first_window;
  logic signed [3:0] new_need;
  logic [8:0] new_left;
  logic [6:0] new_end_bytes;

  always_comb begin
    new_hdr_short = ~result.hdr_len[6] | (result.hdr_len[5:0] == 6'd0);
    if (result.insert) begin
      new_offset = 5'd0 - result.hdr_len[5:1];
      new_first_window = {1'b0, new_hdr_short};
    end else begin
      new_offset = result.strip_len[5:1];
      new_first_window = {1'b1, result.strip_len[6]};
    end
    new_need = signed'({2'b00, new_first_window}) - signed'({2'b00, ahead_count});
    new_left = {1'b0, result.desc.len[13:6]} + {8'd0, |result.desc.len[5:0]};
    if (result.desc.len[5:0] == 6'd0) begin
      new_end_bytes = 7'd64;
    end else begin
      new_end_bytes = {1'b0, result.desc.len[5:0]};
    end
  end

  // step control
  logic start;
  logic cur_valid;
  logic cur_drop;
  logic cur_insert;
  logic cur_eop;
  logic signed [3:0] cur_need;
  logic [8:0] cur_left;
  logic [1:0] cur_index;
  logic [4:0] cur_offset;
  logic [6:0] cur_hdr_len;
  logic [6:0] cur_end_bytes;
  egr_desc_t cur_desc;
  logic take;
  logic flush;
  logic ahead_after_flush;
  logic ahead_idle;
  logic shift;
  logic signed [3:0] need_after;
  logic emit;
  logic last;
  logic done;

  always_comb begin
    start = ~pkt_active & result_valid;
    cur_valid = pkt_active | result_valid;
    if (pkt_active) begin
      cur_drop = pkt_drop;
      cur_insert = pkt_insert;
      cur_eop = pkt_eop;
      cur_need = pkt_need;
      cur_left = pkt_left;
      cur_index = pkt_index;
      cur_offset = pkt_offset;
      cur_hdr_len = pkt_hdr_len;
      cur_end_bytes = pkt_end_bytes;
      cur_desc = pkt_desc;
    end else begin
      cur_drop = result.drop;
      cur_insert = result.insert;
      cur_eop = ahead_eop;
      cur_need = new_need;
      cur_left = new_left;
      cur_index = 2'd0;
      cur_offset = new_offset;
      cur_hdr_len = result.hdr_len;
      cur_end_bytes = new_end_bytes;
      cur_desc = result.desc;
    end

    take = cur_valid & ~cur_eop & head_valid & (cur_drop | (cur_need > 4'sd0));
    flush = cur_valid & ~cur_drop & cur_eop & (cur_need == 4'sd1);
    ahead_after_flush = flush & head_valid;
    ahead_idle = ~cur_valid & head_valid & ~ahead_eop & ((ahead_count == 2'd0) | ((ahead_count == 2'd1) & ahead_dir));
    shift = take | flush | ahead_idle;
    need_after = cur_need - signed'({3'b000, take | flush});
    emit = cur_valid & ~cur_drop & (need_after <= 4'sd0);
    last = cur_left == 9'd1;
    if (cur_drop) begin
      done = cur_valid & (cur_eop | (take & head_eop));
    end else begin
      done = emit & last;
    end

    head_pop = advance & (take | ahead_after_flush | ahead_idle);
    result_pop = advance & start;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_active <= 1'b0;
      ahead_count <= 2'd0;
      ahead_eop <= 1'b0;
    end else if (advance) begin
      pkt_active <= cur_valid & ~done;
      if (ahead_after_flush) begin
        ahead_count <= 2'd1;
        ahead_eop <= head_eop;
      end else if (ahead_idle) begin
        ahead_count <= ahead_count + 2'd1;
        ahead_eop <= head_eop;
      end else if (start) begin
        ahead_count <= 2'd0;
        ahead_eop <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance & (ahead_after_flush | (ahead_idle & (ahead_count == 2'd0)))) begin
      ahead_dir <= head_dir;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & cur_valid) begin
      pkt_eop <= cur_eop | (take & head_eop);
      pkt_need <= need_after + signed'({3'b000, emit});
      pkt_left <= cur_left - {8'd0, emit};
      if (emit & (cur_index != 2'd2)) begin
        pkt_index <= cur_index + 2'd1;
      end else begin
        pkt_index <= cur_index;
      end
    end
  end

  // Fields that are fixed for a packet load only when its result is taken.
  // While the packet is active they would load their own value, and the lane
  // offsets are read only with a valid step, which always follows the take.
  logic [4:0] step_offset [LANES];
  logic packet_clk;

  vgw_clock_gate u_packet_gate (
    .clk(clk),
    .enable(result_pop),
    .test_enable(scan_en),
    .gclk(packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    pkt_drop <= cur_drop;
    pkt_insert <= cur_insert;
    pkt_offset <= cur_offset;
    pkt_hdr_len <= cur_hdr_len;
    pkt_end_bytes <= cur_end_bytes;
    pkt_desc <= cur_desc;
    for (int g = 0; g < LANES; g++) begin
      step_offset[g] <= cur_offset;
    end
  end

  // header of the packet taken, held for its beats
  logic [2*BEAT_BITS-1:0] header_q;
  logic header_load;
  logic header_clk;

  assign header_load = result_pop & result.insert;

  vgw_clock_gate u_header_gate (
    .clk(clk),
    .enable(header_load),
    .test_enable(scan_en),
    .gclk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_q <= header;
  end

  // two-beat window
  logic [BEAT_BITS-1:0] window_prev;
  logic [BEAT_BITS-1:0] window_cur;

  always_ff @(posedge clk) begin
    if (advance & shift) begin
      window_prev <= window_cur;
    end
    if (head_pop) begin
      window_cur <= head_data;
    end
  end

  // emitted beat control
  logic [6:0] hdr_count;

  always_comb begin
    hdr_count = 7'd0;
    if (cur_insert) begin
      if (cur_index == 2'd0) begin
        if (cur_hdr_len > 7'd64) begin
          hdr_count = 7'd64;
        end else begin
          hdr_count = cur_hdr_len;
        end
      end else if ((cur_index == 2'd1) & (cur_hdr_len > 7'd64)) begin
        hdr_count = cur_hdr_len - 7'd64;
      end
    end
  end

  logic step_valid;
  logic step_sop;
  logic step_eop;
  logic [6:0] step_bytes;
  egr_desc_t step_desc;
  logic [6:0] step_hdr_count;
  logic step_hdr_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else if (advance) begin
      step_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      step_sop <= cur_index == 2'd0;
      step_eop <= last;
      if (last) begin
        step_bytes <= cur_end_bytes;
      end else begin
        step_bytes <= 7'd64;
      end
      if (cur_index == 2'd0) begin
        step_desc <= cur_desc;
      end else begin
        step_desc <= '0;
      end
      step_hdr_count <= hdr_count;
      step_hdr_beat <= cur_index == 2'd1;
    end
  end

  // coarse shift by 8-byte steps
  logic [7:0] window_byte [2*BEAT_BYTES];
  logic [7:0] mid_next [MID_BYTES];

  always_comb begin
    for (int i = 0; i < BEAT_BYTES; i++) begin
      window_byte[i] = window_prev[8*i +: 8];
      window_byte[BEAT_BYTES + i] = window_cur[8*i +: 8];
    end
    for (int j = 0; j < MID_BYTES; j++) begin
      mid_next[j] = window_byte[8*step_offset[(j < BEAT_BYTES) ? j / LANE_BYTES : LANES - 1][4:2] + j];
    end
  end

  logic r1_valid;
  logic r1_sop;
  logic r1_eop;
  logic [6:0] r1_bytes;
  egr_desc_t r1_desc;
  logic [7:0] r1_mid [MID_BYTES];
  logic [BEAT_BITS-1:0] r1_header;
  logic [BEAT_BYTES-1:0] r1_hdr_mask;
  logic [BEAT_BYTES-1:0] r1_end_mask;
  logic [1:0] r1_fine [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else if (advance) begin
      r1_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      r1_sop <= step_valid & step_sop;
      r1_eop <= step_valid & step_eop;
      if (step_valid) begin
        r1_bytes <= step_bytes;
        r1_desc <= step_desc;
      end else begin
        r1_bytes <= 7'd0;
        r1_desc <= '0;
      end
      r1_mid <= mid_next;
      for (int b = 0; b < BEAT_BYTES; b++) begin
        r1_hdr_mask[b] <= step_valid & (7'(b) < step_hdr_count);
        r1_end_mask[b] <= step_valid & (7'(b) < step_bytes);
      end
    end
  end

  // The header and the fine offsets load on the first two beats of a packet
  // only. Later beats have a clear header mask, and the first beat brings the
  // packet's offsets, so what these hold then is never used.
  logic header_beat_load;
  logic header_beat_clk;

  assign header_beat_load = advance & step_valid & (step_sop | step_hdr_beat);

  vgw_clock_gate u_header_beat_gate (
    .clk(clk),
    .enable(header_beat_load),
    .test_enable(scan_en),
    .gclk(header_beat_clk)
  );

  always_ff @(posedge header_beat_clk) begin
    if (step_hdr_beat) begin
      r1_header <= header_q[BEAT_BITS +: BEAT_BITS];
    end else begin
      r1_header <= header_q[0 +: BEAT_BITS];
    end
    for (int g = 0; g < LANES; g++) begin
      r1_fine[g] <= step_offset[g][1:0];
    end
  end

  // fine shift by 2-byte steps, header merge, end zeroing
  logic [BEAT_BITS-1:0] data_next;

  always_comb begin
    for (int b = 0; b < BEAT_BYTES; b++) begin
      if (r1_hdr_mask[b]) begin
        data_next[8*b +: 8] = r1_header[8*b +: 8];
      end else if (r1_end_mask[b]) begin
        data_next[8*b +: 8] = r1_mid[2*r1_fine[b / LANE_BYTES] + b];
      end else begin
        data_next[8*b +: 8] = 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_sop <= r1_sop;
      out_eop <= r1_eop;
      out_bytes <= r1_bytes;
      out_desc <= r1_desc;
      out_data <= data_next;
    end
  end

  // a packet never waits for a beat beyond its end
  window_reached : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(cur_valid & ~cur_drop & cur_eop & (cur_need > 4'sd1)));

endmodule
