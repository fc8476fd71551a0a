`timescale 1ns / 100fs

module wrapper_tb;

  `include "slice_harness.svh"
  `include "probes.svh"

  localparam int MARGIN = 64;
  localparam int DEPTH = 1 << 16;
  localparam int IDLE_STEPS = 16;

  localparam logic [2:0] WS_BYPASS = 3'b000;
  localparam logic [2:0] WS_EXTEST = 3'b001;
  localparam logic [2:0] WS_INTEST_SCAN = 3'b010;
  localparam logic [2:0] WP_INTEST = 3'b011;
  localparam logic [2:0] WP_EXTEST = 3'b100;
  localparam logic [2:0] WS_MBIST = 3'b101;

  // serial stream of the selected data register, one entry a shift edge
  logic shifted_in [DEPTH];
  logic shifted_out [DEPTH];
  int shifts;

  // pulses on the clk and pclk trees behind the clock gates
  int clk_tree_pulses = 0;
  int pclk_tree_pulses = 0;
  always @(posedge clk_tree) clk_tree_pulses++;
  always @(posedge pclk_tree) pclk_tree_pulses++;

  logic [2:0] loaded = WS_BYPASS;

  function automatic bit follows(int length, bit inverted);
    for (int cycle = length; cycle < shifts; cycle++) begin
      if (shifted_out[cycle] !== (shifted_in[cycle-length] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic shift(int count);
    for (int cycle = 0; cycle < count; cycle++) begin
      shifted_in[shifts] = 1'($urandom);
      wrapper_step(1'b0, 1'b1, 1'b0, 1'b0, shifted_in[shifts], shifted_out[shifts]);
      shifts++;
    end
  endtask

  // capture, then shift until a delay is found at which wso repeats wsi over at least MARGIN bits
  task automatic measure(int expected, output int length, output bit inverted, output logic captured);
    logic out;
    int target;
    wrapper_step(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, out);
    shifts = 0;
    length = -1;
    inverted = 1'b0;
    target = (expected >= 0) ? expected + MARGIN : 4 * MARGIN;
    while (length < 0 && target <= DEPTH) begin
      shift(target - shifts);
      for (int candidate = 0; candidate + MARGIN <= shifts && length < 0; candidate++) begin
        for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
          if (follows(candidate, 1'(polarity))) begin
            length = candidate;
            inverted = 1'(polarity);
          end
        end
      end
      target = 2 * target;
    end
    captured = shifted_out[0];
  endtask

  task automatic load(string name, logic [2:0] code);
    logic [2:0] previous;
    load_instruction(code, previous);
    if (previous !== loaded) begin
      error($sformatf("%s: the instruction register shifted out %b, expected %b", name, previous, loaded));
    end
    loaded = code;
  endtask

  // the data register between wsi and wso, and ing_ready in the instruction
  task automatic check_register(string name, logic [2:0] code, int expected, bit expected_inverted, int ready);
    int length;
    bit inverted;
    logic captured;
    load(name, code);
    measure(expected, length, inverted, captured);
    if (length < 0) begin
      error($sformatf("%s: wso does not follow wsi at any delay up to %0d", name, shifts - MARGIN));
    end else if (expected >= 0 && (length != expected || inverted != expected_inverted)) begin
      error($sformatf("%s: register of %0d bits%s, expected %0d%s", name, length, inverted ? " inverted" : "",
                      expected, expected_inverted ? " inverted" : ""));
    end else begin
      $display("%s %03b: register of %0d bits%s", name, code, length, inverted ? ", inverted" : "");
    end
    if ((expected == 1 || expected == 17) && captured !== 1'b0) begin
      error($sformatf("%s: first bit after capture %b, expected 0", name, captured));
    end
    if (ready >= 0 && ing_ready !== 1'(ready)) begin
      error($sformatf("%s: ing_ready %b, expected %0d", name, ing_ready, ready));
    end
  endtask

  // the boundary register keeps a shifted pattern while wrck runs through update and idle
  task automatic check_hold(int length, bit inverted);
    logic out;
    logic [1023:0] outputs;
    int clk_pulses;
    int pclk_pulses;
    int shifted;

    shift(length);
    shifted = shifts;
    clk_pulses = clk_tree_pulses;
    pclk_pulses = pclk_tree_pulses;
    outputs = observed_outputs();
    wrapper_step(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, out);
    wrapper_step(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, out);
    for (int step = 0; step < IDLE_STEPS; step++) begin
      wrapper_step(1'b0, 1'b0, 1'b0, 1'b0, 1'(step), out);
      if (observed_outputs() !== outputs) begin
        error($sformatf("WS_EXTEST: outputs changed in idle step %0d", step));
      end
    end
    if (clk_tree_pulses != clk_pulses || pclk_tree_pulses != pclk_pulses) begin
      error($sformatf("WS_EXTEST: %0d clk and %0d pclk tree pulses in update and idle", clk_tree_pulses - clk_pulses,
                      pclk_tree_pulses - pclk_pulses));
    end

    clk_pulses = clk_tree_pulses;
    shift(length + MARGIN);
    if (clk_tree_pulses - clk_pulses != length + MARGIN) begin
      error($sformatf("WS_EXTEST: %0d clk tree pulses in %0d shifts", clk_tree_pulses - clk_pulses, length + MARGIN));
    end
    if (!follows(length, inverted)) begin
      error($sformatf("WS_EXTEST: pattern of %0d bits lost through update and %0d idle steps", length, IDLE_STEPS));
    end else begin
      $display("WS_EXTEST: %0d bits held through update and %0d idle steps, outputs unchanged, no tree pulse", length,
               IDLE_STEPS);
    end
  endtask

  function automatic logic [1023:0] observed_outputs();
    return 1024'({ing_ready, egr_data, egr_valid, egr_sop, egr_eop, egr_bytes, egr_dir, egr_len, egr_port, egr_bd, egr_dest,
                  egr_exception, egr_color, rep_valid, rep_bitmap, rep_bd, rep_port, rep_len, rep_dir, mtr_req_valid,
                  mtr_req_id, mtr_req_len, mtr_req_dir, apb_prdata, apb_pready, apb_pslverr});
  endfunction

  initial begin
    int extest_length;
    int intest_length;
    int extest_inverted;
    int intest_inverted;
    int length;
    bit inverted;
    logic captured;

    extest_length = -1;
    intest_length = -1;
    extest_inverted = 0;
    intest_inverted = 0;
    void'($value$plusargs("extest_length=%d", extest_length));
    void'($value$plusargs("extest_inverted=%d", extest_inverted));
    void'($value$plusargs("intest_length=%d", intest_length));
    void'($value$plusargs("intest_inverted=%d", intest_inverted));

    idle_inputs(1'b0);
    reset_slice();
    repeat (100) @(posedge clk);

    // functional and bypass instructions first, since the scan instructions leave every flop undefined
    check_register("WS_BYPASS", WS_BYPASS, 1, 0, 1);
    check_register("undefined", 3'b110, 1, 0, 1);
    check_register("undefined", 3'b111, 1, 0, 1);
    check_register("WP_INTEST", WP_INTEST, 1, 0, 0);
    check_register("WP_EXTEST", WP_EXTEST, 1, 0, 0);
    check_register("WS_MBIST", WS_MBIST, 17, 0, 0);

    // boundary register and whole chain, with lengths from the chain description when it is given
    load("WS_EXTEST", WS_EXTEST);
    measure(extest_length, length, inverted, captured);
    if (length < 0) begin
      error($sformatf("WS_EXTEST: wso does not follow wsi at any delay up to %0d", shifts - MARGIN));
    end else begin
      if (extest_length >= 0 && (length != extest_length || inverted != 1'(extest_inverted))) begin
        error($sformatf("WS_EXTEST: register of %0d bits%s, expected %0d%s", length, inverted ? " inverted" : "",
                        extest_length, extest_inverted ? " inverted" : ""));
      end
      $display("WS_EXTEST %03b: register of %0d bits%s", WS_EXTEST, length, inverted ? ", inverted" : "");
      check_hold(length, inverted);
    end
    check_register("WS_INTEST_SCAN", WS_INTEST_SCAN, intest_length, 1'(intest_inverted), -1);
    check_register("WS_BYPASS", WS_BYPASS, 1, 0, -1);

    if (errors == 0) begin
      $display("wrapper simulation PASS");
    end else begin
      $display("wrapper simulation FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("wrapper simulation FAIL: watchdog");
    $fatal(1);
  end

endmodule
