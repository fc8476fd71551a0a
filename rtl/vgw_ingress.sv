module vgw_ingress
  import vgw_pkg::*;
#(
  parameter int BUFFER_BEATS = 16,
  parameter int RESULT_CREDITS = 8,
  parameter int REPLICATION_CREDITS = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [BEAT_BITS-1:0] ing_data,
  input  logic ing_valid,
  output logic ing_ready,
  input  logic ing_sop,
  input  logic ing_eop,
  input  logic [6:0] ing_bytes,
  input  logic ing_dir,
  input  logic [13:0] ing_len,
  input  logic [5:0] ing_port,
  input  logic [9:0] ing_bd,
  input  logic [9:0] ing_dest,

  input  logic block_ingress,
  input  logic buffer_pop,
  input  logic result_pop,
  input  logic rep_credit_unused,
  input  logic rep_credit_sent,

  output logic beat_valid,
  output logic beat_sop,
  output logic beat_eop,
  output logic [6:0] beat_bytes,
  output ing_desc_t beat_desc,
  output logic [BEAT_BITS-1:0] beat_data
);

  // port registers
  logic valid_q;
  logic taken_q;

  always_ff @(posedge clk) begin
    beat_data <= ing_data;
    beat_sop <= ing_sop;
    beat_eop <= ing_eop;
    beat_bytes <= ing_bytes;
    beat_desc.dir <= ing_dir;
    beat_desc.len <= ing_len;
    beat_desc.port <= ing_port;
    beat_desc.bd <= ing_bd;
    beat_desc.dest <= ing_dest;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      valid_q <= ing_valid;
      taken_q <= ing_ready;
    end
  end

  assign beat_valid = valid_q & taken_q;

  logic first_beat;
  logic may_flood;

  assign first_beat = beat_valid & beat_sop;
  assign may_flood = beat_desc.dir | (beat_desc.dest == 10'd1023);

  // credit counters
  logic [4:0] beats_used;
  logic [3:0] results_used;
  logic [3:0] replications_used;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_used <= 5'd0;
      results_used <= 4'd0;
      replications_used <= 4'd0;
    end else begin
      beats_used <= beats_used + {4'd0, beat_valid} - {4'd0, buffer_pop};
      results_used <= results_used + {3'd0, first_beat} - {3'd0, result_pop};
      replications_used <= replications_used + {3'd0, first_beat & may_flood}
                           - {3'd0, rep_credit_unused} - {3'd0, rep_credit_sent};
    end
  end

  // Beats count the registered ing_ready as a possible beat in the current
  // cycle. Packets need no such margin: a first beat in the current cycle
  // either continues into the next cycle or is a one-beat packet, which
  // drops ing_ready, so at most one new packet arrives in the two cycles.
  logic [5:0] beats_claim;
  logic [4:0] results_claim;
  logic [4:0] replications_claim;
  logic space;
  logic one_beat_packet;

  always_comb begin
    beats_claim = {1'b0, beats_used} + {5'd0, beat_valid} + {5'd0, ing_ready};
    results_claim = {1'b0, results_used} + {4'd0, first_beat};
    replications_claim = {1'b0, replications_used} + {4'd0, first_beat & may_flood};
    space = (beats_claim < 6'(BUFFER_BEATS)) &
            (results_claim < 5'(RESULT_CREDITS)) &
            (replications_claim < 5'(REPLICATION_CREDITS));
    one_beat_packet = ing_valid & ing_ready & ing_sop & ing_eop;
  end

  // ing_ready is low in the cycle after a one-beat packet, which keeps
  // first beats two cycles apart; this takes the pins directly
  always_ff @(posedge clk) begin
    if (rst) begin
      ing_ready <= 1'b0;
    end else begin
      ing_ready <= space & ~block_ingress & ~one_beat_packet;
    end
  end

  no_beat_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    beats_used <= 5'(BUFFER_BEATS));

  no_result_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    results_used <= 4'(RESULT_CREDITS));

  no_replication_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    replications_used <= 4'(REPLICATION_CREDITS));

endmodule
