module vgw_mbist
  import vgw_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,

  // WS_MBIST held in the instruction register (wrck domain)
  input logic test_mbist,

  // command to the collars
  output logic bist_mode,
  output logic bist_valid,
  output logic bist_we,
  output logic [10:0] bist_addr,
  output logic bist_data,
  input logic [MACROS-1:0] bist_fail,

  // result, static once done
  output logic done,
  output logic fail,
  output logic [3:0] fail_macro,
  output logic [10:0] fail_addr
);

  // cycles from the command register to the fail register here
  localparam int LATENCY = 4;

  logic mode_sync;
  logic start;
  logic running;
  logic [2:0] element;
  logic phase;
  logic [10:0] count;
  logic down;
  logic single;
  logic last_op;
  logic last_addr;
  logic [MACROS-1:0] fail_seen;
  logic [10:0] addr_pipe [LATENCY];
  logic [3:0] first_macro;
  logic first_fail;
  logic [2:0] drain;
  logic sequence_clk;
  logic command_clk;
  logic fail_clk;

  // instruction into the clk domain
  vgw_sync u_mode_sync (
    .clk(clk),
    .d(test_mbist),
    .q(mode_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_mode <= 1'b0;
    end else begin
      bist_mode <= mode_sync;
    end
  end

  assign start = mode_sync & ~bist_mode;

  // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign down = (element == 3'd3) || (element == 3'd4);
  assign single = (element == 3'd0) || (element == 3'd5);
  assign last_op = single | phase;
  assign last_addr = &count;

  // sequencer state
  vgw_clock_gate u_sequence_gate (
    .clk(clk),
    .enable(rst || start || running),
    .test_enable(scan_en),
    .gclk(sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (!bist_mode || (last_op && last_addr && element == 3'd5)) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // one up counter, complemented as the address of a descending element
  always_ff @(posedge sequence_clk) begin
    if (rst || start) begin
      element <= 3'd0;
      phase <= 1'b0;
      count <= '0;
    end else begin
      if (!last_op) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        count <= count + 11'd1;
        if (last_addr) begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // command register
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_valid <= 1'b0;
    end else begin
      bist_valid <= running & bist_mode;
    end
  end

  // The command fields and the address pipeline hold while bist_mode is low.
  // The collars take the fields only with bist_valid, and the result register
  // shows the address only once done, which a run reaches with bist_mode high
  // throughout.
  vgw_clock_gate u_command_gate (
    .clk(clk),
    .enable(bist_mode),
    .test_enable(scan_en),
    .gclk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    bist_we <= phase || (element == 3'd0);
    bist_addr <= down ? ~count : count;
    if (phase) begin
      bist_data <= (element == 3'd1) || (element == 3'd3);
    end else begin
      bist_data <= (element == 3'd2) || (element == 3'd4);
    end
  end

  // address of the read that a fail answers
  always_ff @(posedge command_clk) begin
    addr_pipe[0] <= bist_addr;
    for (int i = 1; i < LATENCY; i++) begin
      addr_pipe[i] <= addr_pipe[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fail_seen <= '0;
    end else begin
      fail_seen <= bist_fail;
    end
  end

  // lowest failing macro index
  always_comb begin
    first_macro = '0;
    for (int i = MACROS - 1; i >= 0; i--) begin
      if (fail_seen[i]) begin
        first_macro = 4'(i);
      end
    end
  end

  // first failure in time
  assign first_fail = |fail_seen && !fail;

  vgw_clock_gate u_fail_gate (
    .clk(clk),
    .enable(rst || start || first_fail),
    .test_enable(scan_en),
    .gclk(fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    if (rst || start) begin
      fail <= 1'b0;
      fail_macro <= '0;
      fail_addr <= '0;
    end else begin
      fail <= 1'b1;
      fail_macro <= first_macro;
      fail_addr <= addr_pipe[LATENCY-1];
    end
  end

  // done once the last read has been compared
  always_ff @(posedge clk) begin
    if (rst || start) begin
      done <= 1'b0;
      drain <= '0;
    end else if (bist_mode && !running && !done) begin
      drain <= drain + 3'd1;
      if (drain == 3'(LATENCY + 1)) begin
        done <= 1'b1;
      end
    end
  end

endmodule
