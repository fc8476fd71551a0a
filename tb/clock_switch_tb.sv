`timescale 1ns/1ps

module clock_switch_tb;

  localparam realtime CLK_PERIOD = 0.943;
  localparam realtime CLK_HIGH = 0.471;
  localparam realtime CLK_LOW = 0.472;
  localparam realtime PCLK_PERIOD = 10.0;

  // shortest high or low phase of each root clock, a little under half its functional period
  localparam realtime CLK_CORE_MIN_PHASE = 0.45;
  localparam realtime PCLK_CORE_MIN_PHASE = 4.5;

  // update edges at this many pclk phases and clk phases per pair of instructions
  localparam int PHASES = 24;
  localparam int RESUME_WRCK_CYCLES = 4;

  localparam logic [2:0] WS_BYPASS = 3'b000;
  localparam logic [2:0] WS_EXTEST = 3'b001;
  localparam logic [2:0] WS_INTEST_SCAN = 3'b010;
  localparam logic [2:0] WP_INTEST = 3'b011;
  localparam logic [2:0] WP_EXTEST = 3'b100;

  // clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;

  // ingress
  logic [511:0] ing_data = '0;
  logic ing_valid = 1'b0;
  logic ing_ready;
  logic ing_sop = 1'b0;
  logic ing_eop = 1'b0;
  logic [6:0] ing_bytes = '0;
  logic ing_dir = 1'b0;
  logic [13:0] ing_len = '0;
  logic [5:0] ing_port = '0;
  logic [9:0] ing_bd = '0;
  logic [9:0] ing_dest = '0;

  // egress
  logic [511:0] egr_data;
  logic egr_valid;
  logic egr_ready = 1'b1;
  logic egr_sop;
  logic egr_eop;
  logic [6:0] egr_bytes;
  logic egr_dir;
  logic [13:0] egr_len;
  logic [5:0] egr_port;
  logic [9:0] egr_bd;
  logic [9:0] egr_dest;
  logic [2:0] egr_exception;
  logic [1:0] egr_color;

  // replication descriptor
  logic rep_valid;
  logic rep_ready = 1'b1;
  logic [63:0] rep_bitmap;
  logic [9:0] rep_bd;
  logic [5:0] rep_port;
  logic [13:0] rep_len;
  logic rep_dir;

  // metering
  logic mtr_req_valid;
  logic [9:0] mtr_req_id;
  logic [13:0] mtr_req_len;
  logic mtr_req_dir;
  logic mtr_rsp_valid = 1'b0;
  logic [1:0] mtr_rsp_color = '0;

  // apb
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // wrapper serial and parallel ports
  logic wrck = 1'b1;
  logic wrstn = 1'b0;
  logic selectwir = 1'b0;
  logic shiftwr = 1'b0;
  logic capturewr = 1'b0;
  logic updatewr = 1'b0;
  logic wsi = 1'b0;
  logic wso;
  logic [15:0] wpi = '0;
  logic wpc_shift = 1'b0;
  logic [15:0] wpo;

  vgw_slice dut (.*);

  // functional clocks, which note the time of each rising edge before making it
  realtime clk_stretch = 0.0;
  realtime clk_rise = -1.0;
  realtime pclk_rise = -1.0;

  initial begin
    forever begin
      #(CLK_LOW + clk_stretch);
      clk_stretch = 0.0;
      clk_rise = $realtime;
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(PCLK_PERIOD / 2) pclk = 1'b0;
      #(PCLK_PERIOD / 2);
      pclk_rise = $realtime;
      pclk = 1'b1;
    end
  end

  // next clk rising edges at target plus whole periods
  task automatic align_clk(realtime target);
    realtime stretch;
    @(posedge clk);
    stretch = target - $realtime - CLK_PERIOD;
    stretch = stretch - CLK_PERIOD * $floor(stretch / CLK_PERIOD);
    clk_stretch = stretch;
  endtask

  // the interval that a case is in, switched just before the wrck edge that starts it
  localparam int FUNCTIONAL = 0;
  localparam int HOLD = 1;
  localparam int SERIAL = 2;

  bit watch = 1'b0;
  int interval = FUNCTIONAL;
  realtime wrck_rise = -1.0;
  bit wrck_serial_edge = 1'b0;
  realtime update_time = -1.0;
  realtime last_update = -1.0;
  realtime edge_clk_phase;
  realtime edge_pclk_phase;

  // one wrck period, called 2 ns after a rising edge: the inputs change, and the next rising edge acts on them
  task automatic wrck_cycle(bit select, bit shift, bit capture, bit update, bit data, int next_interval = -1);
    selectwir = select;
    shiftwr = shift;
    capturewr = capture;
    updatewr = update;
    wsi = data;
    #8 wrck = 1'b0;
    #10;
    if (interval == HOLD && next_interval >= 0) hold_end();
    if (next_interval >= 0) interval = next_interval;
    if (next_interval == HOLD) hold_start();
    wrck_serial_edge = !select && (shift || capture);
    wrck_rise = $realtime;
    edge_clk_phase = $realtime - clk_rise;
    edge_pclk_phase = $realtime - pclk_rise;
    wrck = 1'b1;
    #2;
  endtask

  task automatic wrck_idle(int count);
    repeat (count) wrck_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  // case record
  int failed_cases = 0;
  int problem_count = 0;
  string problems;

  function automatic void problem(string text);
    problem_count++;
    if (problem_count > 6) return;
    if (problems.len() > 0) problems = {problems, "; "};
    problems = {problems, text};
  endfunction

  // functional output pins
  localparam int PIN_COUNT = 26;
  localparam string PIN_NAME[PIN_COUNT] = '{"ing_ready", "egr_data", "egr_valid", "egr_sop", "egr_eop", "egr_bytes",
    "egr_dir", "egr_len", "egr_port", "egr_bd", "egr_dest", "egr_exception", "egr_color", "rep_valid", "rep_bitmap",
    "rep_bd", "rep_port", "rep_len", "rep_dir", "mtr_req_valid", "mtr_req_id", "mtr_req_len", "mtr_req_dir",
    "apb_prdata", "apb_pready", "apb_pslverr"};
  localparam int PIN_WIDTH[PIN_COUNT] = '{1, 512, 1, 1, 1, 7, 1, 14, 6, 10, 10, 3, 2, 1, 64, 10, 6, 14, 1, 1, 10, 14,
    1, 32, 1, 1};
  localparam int PIN_BITS = 746;

  logic [PIN_BITS-1:0] pins;
  logic [PIN_BITS-1:0] pins_held;

  assign pins = {ing_ready, egr_data, egr_valid, egr_sop, egr_eop, egr_bytes, egr_dir, egr_len, egr_port, egr_bd,
                 egr_dest, egr_exception, egr_color, rep_valid, rep_bitmap, rep_bd, rep_port, rep_len, rep_dir,
                 mtr_req_valid, mtr_req_id, mtr_req_len, mtr_req_dir, apb_prdata, apb_pready, apb_pslverr};

  function automatic string changed_pins();
    string names;
    int top;
    names = "";
    top = PIN_BITS;
    for (int i = 0; i < PIN_COUNT; i++) begin
      logic [511:0] now_value;
      logic [511:0] held_value;
      now_value = '0;
      held_value = '0;
      for (int b = 0; b < PIN_WIDTH[i]; b++) begin
        now_value[b] = pins[top - PIN_WIDTH[i] + b];
        held_value[b] = pins_held[top - PIN_WIDTH[i] + b];
      end
      if (now_value !== held_value) begin
        if (names.len() > 0) names = {names, ", "};
        if (PIN_WIDTH[i] <= 32) begin
          names = {names, $sformatf("%s %0h to %0h", PIN_NAME[i], held_value[31:0], now_value[31:0])};
        end else begin
          names = {names, PIN_NAME[i]};
        end
      end
      top -= PIN_WIDTH[i];
    end
    return names;
  endfunction

  realtime hold_time;
  realtime pins_moved;

  function automatic void hold_start();
    hold_time = $realtime;
    pins_held = pins;
    pins_moved = -1.0;
  endfunction

  // output pins hold from the update edge to the first shift or capture edge
  always @(pins) begin
    if (watch && interval == HOLD && pins_moved < 0.0 && pins !== pins_held) pins_moved = $realtime;
  end

  function automatic void hold_end();
    string names;
    if (pins_moved >= 0.0) begin
      names = changed_pins();
      problem($sformatf("output pins moved %0.3f ns after the update edge%s", pins_moved - hold_time,
                        names.len() > 0 ? {": ", names} : " and came back"));
    end
  endfunction

  // A rising edge of a root gated clock must come from its functional clock, or in a serial instruction from a
  // wrck edge with selectwir low and shiftwr or capturewr high. None may come from an update edge.
  int clk_core_edges = 0;
  int pclk_core_edges = 0;
  int serial_edges = 0;

  function automatic void root_edge(string name, realtime functional_rise);
    if (!watch) return;
    if (interval == HOLD) begin
      problem($sformatf("%s rose %0.3f ns after the update edge, before any shift or capture edge", name, $realtime - hold_time));
    end else if ($realtime == update_time) begin
      problem($sformatf("%s rose at the update edge that left the serial instruction", name));
    end else if (interval == SERIAL) begin
      if (!($realtime == wrck_rise && wrck_serial_edge)) begin
        problem($sformatf("%s rose at %0.3f ns in the serial instruction, not at a shift or capture edge", name,
                          $realtime - hold_time));
      end
    end else if ($realtime != functional_rise) begin
      problem($sformatf("%s rose %0.3f ns after the last update edge, not with its functional clock", name,
                        $realtime - last_update));
    end
  endfunction

  always @(posedge dut.clk_core) begin
    clk_core_edges++;
    root_edge("clk_core", clk_rise);
  end

  always @(posedge dut.pclk_core) begin
    pclk_core_edges++;
    root_edge("pclk_core", pclk_rise);
  end

  always @(posedge wrck) begin
    if (wrck_serial_edge) serial_edges++;
  end

  // no runt pulse and no unknown level on either root clock
  realtime clk_core_change = 0.0;
  realtime pclk_core_change = 0.0;

  function automatic void root_level(string name, logic level, realtime minimum, ref realtime last_change);
    if (watch) begin
      if (level !== 1'b0 && level !== 1'b1) begin
        problem($sformatf("%s is unknown", name));
      end else if ($realtime - last_change < minimum) begin
        problem($sformatf("%s was %s for only %0.3f ns", name, level ? "low" : "high", $realtime - last_change));
      end
    end
    last_change = $realtime;
  endfunction

  always @(dut.clk_core) root_level("clk_core", dut.clk_core, CLK_CORE_MIN_PHASE, clk_core_change);
  always @(dut.pclk_core) root_level("pclk_core", dut.pclk_core, PCLK_CORE_MIN_PHASE, pclk_core_change);

  // The mux select moves only while the enable held in both gates' latches is 0, and neither latch may change in
  // the same instant, whatever order the simulator takes the events of that instant in.
  realtime clk_gate_change = -1.0;
  realtime pclk_gate_change = -1.0;

  always @(dut.u_clk_gate.u_icg.enable) clk_gate_change = $realtime;
  always @(dut.u_pclk_gate.u_icg.enable) pclk_gate_change = $realtime;

  task automatic select_change();
    realtime change;
    change = $realtime;
    #0.001;
    if (dut.u_clk_gate.u_icg.enable !== 1'b0 || dut.u_pclk_gate.u_icg.enable !== 1'b0 || clk_gate_change == change
        || pclk_gate_change == change) begin
      problem($sformatf("clock_select became %b %0.3f ns after the update edge, gate enables then %b and %b%s",
                        dut.clock_select, change - last_update, dut.u_clk_gate.u_icg.enable,
                        dut.u_pclk_gate.u_icg.enable,
                        clk_gate_change == change || pclk_gate_change == change ? ", one changing with it" : ""));
    end
  endtask

  always @(dut.clock_select) begin
    if (watch) begin
      fork
        select_change();
      join_none
    end
  end

  // The shift and capture constraints take the parallel flag for the decode of WP_INTEST and WP_EXTEST, and
  // declare the chains' paths to wso false on it.
  int flag_mismatches = 0;

  always @(negedge wrck) begin
    if (wrstn === 1'b1 && dut.u_wrapper_ctrl.parallel_select !== (dut.u_wrapper_ctrl.instruction == WP_INTEST
        || dut.u_wrapper_ctrl.instruction == WP_EXTEST)) begin
      flag_mismatches++;
      if (flag_mismatches <= 6) begin
        $error("parallel flag %b with instruction %b", dut.u_wrapper_ctrl.parallel_select,
               dut.u_wrapper_ctrl.instruction);
      end
    end
  end

  // every reset low, then released, and the slice idle in WS_BYPASS with ing_ready high
  task automatic reset_slice();
    int waited;
    rst_n = 1'b0;
    presetn = 1'b0;
    wrstn = 1'b0;
    wpc_shift = 1'b0;
    wrck_idle(3);
    rst_n = 1'b1;
    presetn = 1'b1;
    wrstn = 1'b1;
    waited = 0;
    while (ing_ready !== 1'b1 && waited < 10) begin
      wrck_idle(1);
      waited++;
    end
    if (ing_ready !== 1'b1) problem("ing_ready stays low after the resets");
  endtask

  // the update edge lands pclk_phase after a pclk rising edge and clk_phase after a clk rising edge
  task automatic load_instruction(logic [2:0] code, bit aligned, realtime pclk_phase, realtime clk_phase,
                                  int after_update);
    realtime update;
    if (aligned) begin
      @(posedge clk);
      update = $realtime + 80.0;
      update = pclk_rise + pclk_phase + PCLK_PERIOD * $ceil((update - pclk_rise - pclk_phase) / PCLK_PERIOD);
      align_clk(update - clk_phase);
      #(update - 78.0 - $realtime);
    end
    for (int i = 0; i < 3; i++) begin
      wrck_cycle(1'b1, 1'b1, 1'b0, 1'b0, code[i]);
    end
    last_update = $realtime + 18.0;
    if (aligned && after_update == FUNCTIONAL) update_time = last_update;
    wrck_cycle(1'b1, 1'b0, 1'b0, 1'b1, 1'b0, after_update);
    if (aligned && (edge_clk_phase - clk_phase > 0.002 || clk_phase - edge_clk_phase > 0.002
                    || edge_pclk_phase - pclk_phase > 0.002 || pclk_phase - edge_pclk_phase > 0.002)) begin
      problem($sformatf("update edge came at clk phase %0.3f ns and pclk phase %0.3f ns, not where the bench put it",
                        edge_clk_phase, edge_pclk_phase));
    end
  endtask

  function automatic string instruction_name(logic [2:0] code);
    case (code)
      WS_BYPASS: return "WS_BYPASS";
      WS_EXTEST: return "WS_EXTEST";
      WS_INTEST_SCAN: return "WS_INTEST_SCAN";
      WP_INTEST: return "WP_INTEST";
      WP_EXTEST: return "WP_EXTEST";
      default: return $sformatf("%03b", code);
    endcase
  endfunction

  function automatic string phase_text(realtime pclk_phase, realtime clk_phase);
    return $sformatf("clk phase %0.3f ns (%s), pclk phase %0.3f ns (%s)", clk_phase,
                     clk_phase < CLK_HIGH ? "high" : "low", pclk_phase, pclk_phase < PCLK_PERIOD / 2 ? "high" : "low");
  endfunction

  task automatic run_case(logic [2:0] from, logic [2:0] serial, logic [2:0] exit, realtime enter_pclk,
                          realtime enter_clk, realtime leave_pclk, realtime leave_clk);
    int serial_start;
    int clk_core_start;
    int pclk_core_start;

    problems = "";
    problem_count = 0;
    watch = 1'b0;
    interval = FUNCTIONAL;
    update_time = -1.0;
    reset_slice();
    watch = 1'b1;

    if (from != WS_BYPASS) begin
      load_instruction(from, 1'b0, 0.0, 0.0, FUNCTIONAL);
      wrck_idle(2);
    end

    // enter, then idle edges and a WIR capture edge, all of which leave the core alone
    load_instruction(serial, 1'b1, enter_pclk, enter_clk, HOLD);
    wrck_idle(2);
    wrck_cycle(1'b1, 1'b0, 1'b1, 1'b0, 1'b0);
    wrck_idle(1);

    // capture and a few shifts, each one edge of both root clocks
    serial_start = serial_edges;
    clk_core_start = clk_core_edges;
    pclk_core_start = pclk_core_edges;
    wrck_cycle(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, SERIAL);
    for (int i = 0; i < 4; i++) begin
      wrck_cycle(1'b0, 1'b1, 1'b0, 1'b0, 1'(i));
    end
    wrck_idle(1);
    if (clk_core_edges - clk_core_start != serial_edges - serial_start
        || pclk_core_edges - pclk_core_start != serial_edges - serial_start) begin
      problem($sformatf("%0d shift and capture edges gave %0d clk_core and %0d pclk_core edges",
                        serial_edges - serial_start, clk_core_edges - clk_core_start,
                        pclk_core_edges - pclk_core_start));
    end

    // leave, and the functional clocks come back
    load_instruction(exit, 1'b1, leave_pclk, leave_clk, FUNCTIONAL);
    clk_core_start = clk_core_edges;
    pclk_core_start = pclk_core_edges;
    wrck_idle(RESUME_WRCK_CYCLES);
    if (clk_core_edges == clk_core_start || pclk_core_edges == pclk_core_start) begin
      problem($sformatf("%0d clk_core and %0d pclk_core edges in the %0d wrck cycles after leaving",
                        clk_core_edges - clk_core_start, pclk_core_edges - pclk_core_start, RESUME_WRCK_CYCLES));
    end
    watch = 1'b0;

    if (problem_count > 0) begin
      failed_cases++;
      $error("FAIL %s to %s at %s, then to %s at %s: %s%s", instruction_name(from), instruction_name(serial),
             phase_text(enter_pclk, enter_clk), instruction_name(exit), phase_text(leave_pclk, leave_clk),
             problems, problem_count > 6 ? $sformatf(" (%0d in all)", problem_count) : "");
    end
  endtask

  logic [2:0] starts[3] = '{WS_BYPASS, WP_INTEST, WP_EXTEST};
  logic [2:0] serials[2] = '{WS_EXTEST, WS_INTEST_SCAN};

  initial begin
    int cases;
    cases = 0;
    #2;
    foreach (starts[s]) begin
      foreach (serials[t]) begin
        for (int k = 0; k < PHASES; k++) begin
          run_case(starts[s], serials[t], starts[(k + s + t) % 3], (k + 0.5) * PCLK_PERIOD / PHASES,
                   ((k * 5) % PHASES + 0.5) * CLK_PERIOD / PHASES, ((k * 7) % PHASES + 0.25) * PCLK_PERIOD / PHASES,
                   ((k * 11) % PHASES + 0.75) * CLK_PERIOD / PHASES);
          cases++;
        end
      end
    end
    $display("%0d cases, %0d failed, %0d parallel flag mismatches", cases, failed_cases, flag_mismatches);
    if (failed_cases == 0 && flag_mismatches == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d cases, %0d parallel flag mismatches", failed_cases, flag_mismatches);
    end
    $finish;
  end

endmodule
