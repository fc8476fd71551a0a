`timescale 1ns / 100fs

module mbist_tb;

  `include "slice_harness.svh"

  localparam logic [2:0] WS_MBIST = 3'b101;
  localparam int POLL_LIMIT = 30000;

  // macro index as the result register reports it
  localparam string MACRO_NAMES [9] = '{"u_vni0", "u_vni1", "u_ep0", "u_ep1", "u_attr", "u_bmap", "u_nh0", "u_nh1",
                                        "u_tmpl"};

  int cycle_limit = 22000;
  string stuck_macro = "";
  int stuck_addr = 0;
  int expected_macro = -1;

  // capture edge, then the result's bits from wso, bit 0 first
  task automatic read_result(output logic [16:0] result);
    logic out;
    wrapper_step(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, out);
    for (int position = 0; position < 17; position++) begin
      wrapper_step(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, out);
      result[position] = out;
    end
  endtask

  initial begin
    logic [2:0] previous;
    logic [16:0] result;
    logic out;
    longint start;
    longint finish;
    longint elapsed;

    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
      void'($value$plusargs("stuck_addr=%d", stuck_addr));
      foreach (MACRO_NAMES[index]) begin
        if (MACRO_NAMES[index] == stuck_macro) begin
          expected_macro = index;
        end
      end
      if (expected_macro < 0) begin
        $fatal(1, "no macro named %s", stuck_macro);
      end
    end

    idle_inputs(1'b0);
    reset_slice();
    repeat (100) @(posedge clk);

    // the update edge starts the run; done is polled with a capture on every wrck edge, bit 0 on wso
    load_instruction(WS_MBIST, previous);
    start = wrck_edge_cycles;
    finish = -1;
    wrapper_step(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, out);
    for (int poll = 0; poll < POLL_LIMIT / 20 && finish < 0; poll++) begin
      elapsed = wrck_edge_cycles;
      wrapper_step(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, out);
      if (out === 1'b1) begin
        finish = elapsed;
      end
    end
    read_result(result);

    if (finish < 0) begin
      error($sformatf("done not seen within %0d clk cycles", clk_cycles - start));
    end else begin
      $display("done seen %0d clk cycles after the update edge (limit %0d)", finish - start, cycle_limit);
      if (finish - start > cycle_limit) begin
        error("memory test too slow");
      end
    end
    $display("result register %017b: done %b fail %b macro %0d address %0d", result, result[0], result[1], result[5:2],
             result[16:6]);
    if (result[0] !== 1'b1) begin
      error("done bit not set");
    end
    if (expected_macro < 0) begin
      if (result[1] !== 1'b0) begin
        error("failure reported with no fault injected");
      end
    end else begin
      if (result[1] !== 1'b1 || result[5:2] !== 4'(expected_macro) || result[16:6] !== 11'(stuck_addr)) begin
        error($sformatf("expected fail 1, macro %0d (%s), address %0d", expected_macro, stuck_macro, stuck_addr));
      end else begin
        $display("stuck bit in %s named: macro %0d, address %0d", stuck_macro, expected_macro, stuck_addr);
      end
    end

    if (errors == 0) begin
      $display("memory test simulation PASS");
    end else begin
      $display("memory test simulation FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("memory test simulation FAIL: watchdog");
    $fatal(1);
  end

endmodule
