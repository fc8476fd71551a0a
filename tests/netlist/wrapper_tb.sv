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

  // functional output pins, ing_ready in the top bit
  localparam int OUTPUT_PORTS = 26;
  localparam string OUTPUT_NAMES [OUTPUT_PORTS] = '{"ing_ready", "egr_data", "egr_valid", "egr_sop", "egr_eop",
    "egr_bytes", "egr_dir", "egr_len", "egr_port", "egr_bd", "egr_dest", "egr_exception", "egr_color", "rep_valid",
    "rep_bitmap", "rep_bd", "rep_port", "rep_len", "rep_dir", "mtr_req_valid", "mtr_req_id", "mtr_req_len",
    "mtr_req_dir", "apb_prdata", "apb_pready", "apb_pslverr"};
  localparam int OUTPUT_WIDTHS [OUTPUT_PORTS] = '{1, 512, 1, 1, 1, 7, 1, 14, 6, 10, 10, 3, 2, 1, 64, 10, 6, 14, 1, 1, 10,
    14, 1, 32, 1, 1};

  wire [1023:0] outputs_now = 1024'({ing_ready, egr_data, egr_valid, egr_sop, egr_eop, egr_bytes, egr_dir, egr_len,
                                    egr_port, egr_bd, egr_dest, egr_exception, egr_color, rep_valid, rep_bitmap, rep_bd,
                                    rep_port, rep_len, rep_dir, mtr_req_valid, mtr_req_id, mtr_req_len, mtr_req_dir,
                                    apb_prdata, apb_pready, apb_pslverr});

  // output pins that change while watched, against their values when watching began
  bit watching = 1'b0;
  logic [1023:0] held_outputs;
  logic [1023:0] moved_outputs;
  realtime first_move;
  always @(outputs_now) begin
    if (watching) begin
      if (moved_outputs === '0) begin
        first_move = $realtime;
      end
      for (int index = 0; index < 1024; index++) begin
        if (outputs_now[index] !== held_outputs[index]) begin
          moved_outputs[index] = 1'b1;
        end
      end
    end
  end

  function automatic string output_name(int index);
    for (int port = OUTPUT_PORTS - 1; port >= 0; port--) begin
      if (index < OUTPUT_WIDTHS[port]) begin
        return (OUTPUT_WIDTHS[port] == 1) ? OUTPUT_NAMES[port] : $sformatf("%s[%0d]", OUTPUT_NAMES[port], index);
      end
      index -= OUTPUT_WIDTHS[port];
    end
    return "none";
  endfunction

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
  task automatic check_register(string name, logic [2:0] code, int expected, bit expected_inverted, int ready,
                                output int length);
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

  // the whole pattern through wsi, so the register keeps its end
  task automatic fill(logic pattern []);
    logic out;
    foreach (pattern[index]) begin
      wrapper_step(1'b0, 1'b1, 1'b0, 1'b0, pattern[index], out);
    end
  endtask

  task automatic capture_unload(int length, output logic unloaded []);
    logic out;
    unloaded = new[length];
    wrapper_step(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, out);
    foreach (unloaded[index]) begin
      wrapper_step(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, unloaded[index]);
    end
  endtask

  // an instruction load in WS_EXTEST moves neither the boundary register nor the output pins. The output cells
  // capture the core's next value, so the prediction is the capture of the same pattern without the reload, with
  // a pattern long enough to set every scan flop and the same number of wrck edges in place of the reload.
  task automatic check_reload(int length, int total);
    logic out;
    logic pattern [];
    logic predicted [];
    logic unloaded [];
    int clk_pulses;
    int pclk_pulses;
    int moved = 0;
    int mismatches = 0;

    pattern = new[length + total];
    foreach (pattern[index]) begin
      pattern[index] = 1'($urandom);
    end

    // prediction
    fill(pattern);
    wrapper_step(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, out);
    repeat (5) wrapper_step(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, out);
    capture_unload(length, predicted);

    // the same pattern, then the WIR captured, shifted and updated with WS_EXTEST
    fill(pattern);
    wrapper_step(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, out);
    clk_pulses = clk_tree_pulses;
    pclk_pulses = pclk_tree_pulses;
    held_outputs = outputs_now;
    moved_outputs = '0;
    watching = 1'b1;
    wrapper_step(1'b1, 1'b0, 1'b1, 1'b0, 1'b0, out);
    for (int position = 0; position < 3; position++) begin
      wrapper_step(1'b1, 1'b1, 1'b0, 1'b0, WS_EXTEST[position], out);
    end
    wrapper_step(1'b1, 1'b0, 1'b0, 1'b1, 1'b0, out);
    watching = 1'b0;
    selectwir = 1'b0;
    updatewr = 1'b0;

    for (int index = 0; index < 1024; index++) begin
      if (moved_outputs[index] === 1'b1) begin
        moved++;
        if (moved <= 8) begin
          $display("WS_EXTEST reload: %s changed, %b before the reload and %b after it", output_name(index),
                   held_outputs[index], outputs_now[index]);
        end
      end
    end
    if (moved > 0) begin
      string ports = "";
      int index = 0;
      for (int port = OUTPUT_PORTS - 1; port >= 0; port--) begin
        int count = 0;
        for (int position = 0; position < OUTPUT_WIDTHS[port]; position++) begin
          count += (moved_outputs[index + position] === 1'b1);
        end
        if (count > 0) begin
          ports = $sformatf(" %s %0d/%0d%s", OUTPUT_NAMES[port], count, OUTPUT_WIDTHS[port], ports);
        end
        index += OUTPUT_WIDTHS[port];
      end
      $display("WS_EXTEST reload: pins moved by port:%s", ports);
      error($sformatf("WS_EXTEST reload: %0d output pins moved, the first at %t", moved, first_move));
    end
    if (clk_tree_pulses != clk_pulses || pclk_tree_pulses != pclk_pulses) begin
      error($sformatf("WS_EXTEST reload: %0d clk and %0d pclk tree pulses", clk_tree_pulses - clk_pulses,
                      pclk_tree_pulses - pclk_pulses));
    end

    capture_unload(length, unloaded);
    foreach (unloaded[index]) begin
      if (unloaded[index] !== predicted[index]) begin
        mismatches++;
      end
    end
    if (mismatches > 0) begin
      error($sformatf("WS_EXTEST reload: %0d of %0d bits captured after the reload differ from the prediction",
                      mismatches, length));
    end else if (moved == 0) begin
      $display("WS_EXTEST reload: output pins held, no tree pulse, %0d captured bits as predicted", length);
    end
  endtask

  function automatic logic [1023:0] observed_outputs();
    return outputs_now;
  endfunction

  initial begin
    int extest_length;
    int intest_length;
    int extest_inverted;
    int intest_inverted;
    int length;
    int boundary_length;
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
    check_register("WS_BYPASS", WS_BYPASS, 1, 0, 1, length);
    check_register("undefined", 3'b110, 1, 0, 1, length);
    check_register("undefined", 3'b111, 1, 0, 1, length);
    check_register("WP_INTEST", WP_INTEST, 1, 0, 0, length);
    check_register("WP_EXTEST", WP_EXTEST, 1, 0, 0, length);
    check_register("WS_MBIST", WS_MBIST, 17, 0, 0, length);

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
    boundary_length = length;
    check_register("WS_INTEST_SCAN", WS_INTEST_SCAN, intest_length, 1'(intest_inverted), -1, length);

    // a WIR reload in WS_EXTEST, with a pattern as long as both registers together
    if (boundary_length > 0 && length > 0) begin
      load("WS_EXTEST", WS_EXTEST);
      check_reload(boundary_length, length);
    end else begin
      error("WS_EXTEST reload not checked, since a register length is unknown");
    end
    check_register("WS_BYPASS", WS_BYPASS, 1, 0, -1, length);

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
