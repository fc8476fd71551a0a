`timescale 1ns/1ps

package clock_gate_check_pkg;

  // public, so that Verilator keeps assignments that only other modules read
  bit armed /* verilator public */;
  bit shift /* verilator public */;

endpackage

// checks start once every reset has been asserted and released
module clock_gate_arm (
  input logic rst_n,
  input logic presetn,
  input logic wrstn
);

  bit [2:0] seen_low;

  always @(rst_n or presetn or wrstn) begin
    seen_low = seen_low | {!rst_n, !presetn, !wrstn};
    if (!clock_gate_check_pkg::armed && &seen_low && rst_n && presetn && wrstn) begin
      clock_gate_check_pkg::armed = 1'b1;
      $display("CLOCK GATE ARMED %m %0.3f", $realtime);
    end
  end

endmodule

// the chains shift in the serial scan instructions with shiftwr and in the parallel ones with wpc_shift
module clock_gate_mode
  import vgw_pkg::*;
(
  input logic [2:0] instruction,
  input logic shiftwr,
  input logic wpc_shift
);

  logic serial_scan;
  logic parallel_scan;

  assign serial_scan = (instruction == WS_EXTEST) || (instruction == WS_INTEST_SCAN);
  assign parallel_scan = (instruction == WP_INTEST) || (instruction == WP_EXTEST);

  always_comb begin
    clock_gate_check_pkg::shift = (serial_scan && shiftwr) || (parallel_scan && wpc_shift);
  end

endmodule

module clock_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gclk
);

  localparam int SHOWN = 4;

  string path;
  bit sampled;
  bit expected;
  int rises;
  int clk_edges;
  int passed;
  int enabled;
  int shift_edges;
  int test_edges;
  int errors;

  initial begin
    path = $sformatf("%m");
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN) begin
      $display("CLOCK GATE ERROR %s %0.3f %s", path, $realtime, message);
    end
  endfunction

  // outside a shift the latch must hold the functional enable alone
  always @(posedge clk) begin
    if (clock_gate_check_pkg::armed) begin
      clk_edges++;
      if (test_enable && !clock_gate_check_pkg::shift) begin
        fail("test_enable high outside a scan shift");
      end
      if (clock_gate_check_pkg::shift) begin
        shift_edges++;
        test_edges += int'(test_enable);
      end
      expected = enable || (clock_gate_check_pkg::shift && test_enable);
      enabled += int'(expected);
      sampled = 1'b1;
    end
  end

  always @(posedge gclk) begin
    if (clock_gate_check_pkg::armed) begin
      if (!clk) begin
        fail("gclk rises while clk is low");
      end
      rises++;
      passed++;
    end
  end

  // the gclk pulses of one high phase against the enable latched at its start
  always @(negedge clk) begin
    if (sampled) begin
      if (rises > int'(expected)) begin
        fail($sformatf("%0d gclk pulses with the latched enable %0d", rises, expected));
      end else if (rises < int'(expected)) begin
        fail("no gclk pulse with the latched enable high");
      end
    end
    rises = 0;
  end

  final begin
    $display("CLOCK GATE %s clk %0d passed %0d enabled %0d shift %0d test %0d errors %0d", path, clk_edges, passed,
             enabled, shift_edges, test_edges, errors);
  end

endmodule

bind vgw_slice clock_gate_arm u_clock_gate_arm (
  .rst_n(rst_n),
  .presetn(presetn),
  .wrstn(wrstn)
);

bind vgw_wrapper_ctrl clock_gate_mode u_clock_gate_mode (
  .instruction(instruction),
  .shiftwr(shiftwr),
  .wpc_shift(wpc_shift)
);

bind vgw_clock_gate clock_gate_check u_clock_gate_check (
  .clk(clk),
  .enable(enable),
  .test_enable(test_enable),
  .gclk(gclk)
);
