`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 128;
  localparam int DEPTH = 32768;
  localparam logic [2:0] WS_EXTEST = 3'b001;
  localparam logic [2:0] WS_INTEST_SCAN = 3'b010;
  localparam logic [2:0] WP_INTEST = 3'b011;
  localparam logic [2:0] WP_EXTEST = 3'b100;

  logic clk = 0;
  logic rst_n = 1;
  logic pclk = 0;
  logic presetn = 1;
  logic [511:0] ing_data = '0;
  logic ing_valid = 0;
  logic ing_ready;
  logic ing_sop = 0;
  logic ing_eop = 0;
  logic [6:0] ing_bytes = '0;
  logic ing_dir = 0;
  logic [13:0] ing_len = '0;
  logic [5:0] ing_port = '0;
  logic [9:0] ing_bd = '0;
  logic [9:0] ing_dest = '0;
  logic [511:0] egr_data;
  logic egr_valid;
  logic egr_ready = 1;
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
  logic rep_valid;
  logic rep_ready = 1;
  logic [63:0] rep_bitmap;
  logic [9:0] rep_bd;
  logic [5:0] rep_port;
  logic [13:0] rep_len;
  logic rep_dir;
  logic mtr_req_valid;
  logic [9:0] mtr_req_id;
  logic [13:0] mtr_req_len;
  logic mtr_req_dir;
  logic mtr_rsp_valid = 0;
  logic [1:0] mtr_rsp_color = '0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic wrck = 0;
  logic wrstn = 0;
  logic selectwir = 0;
  logic shiftwr = 0;
  logic capturewr = 0;
  logic updatewr = 0;
  logic wsi = 0;
  logic wso;
  logic [15:0] wpi = '0;
  logic wpc_shift = 0;
  logic [15:0] wpo;

  vgw_slice dut (.*);

  // outputs of the chain cells in scan order, read by instance name
  `include "order.svh"

  // expected lengths and inversions from the chain description
  logic [31:0] expected [0:4 * CHAINS + 3];
  int failures = 0;
  bit shifted_in [CHAINS][DEPTH];
  bit shifted_out [CHAINS][DEPTH];
  int shifts;

  task automatic wrck_cycle();
    #10 wrck = 1;
    #10 wrck = 0;
  endtask

  // instruction through the serial port, bit 0 first, updated on the following rising edge
  task automatic load_instruction(input logic [2:0] code);
    selectwir = 1;
    shiftwr = 1;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      wsi = code[bit_index];
      wrck_cycle();
    end
    shiftwr = 0;
    updatewr = 1;
    wrck_cycle();
    updatewr = 0;
    selectwir = 0;
    wrck_cycle();
  endtask

  // bits of a cell's code, its chain above its position
  function automatic int code_bits(int cycles);
    return $clog2(cycles) + $clog2(CHAINS);
  endfunction

  // one shift on the scan clock (clk and pclk) or on wrck; outputs are read before each rising edge
  task automatic shift_parallel(input int cycles, input int pattern = -1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][cycle] = wpo[chain];
        if (pattern < 0) begin
          shifted_in[chain][cycle] = 1'($urandom);
        end else begin
          shifted_in[chain][cycle] = (pattern == code_bits(cycles)) ? 1'b1
                                     : 1'(((chain << $clog2(cycles)) | (cycles - 1 - cycle)) >> pattern);
        end
        wpi[chain] = shifted_in[chain][cycle];
      end
      #10 clk = 1;
      pclk = 1;
      #10 clk = 0;
      pclk = 0;
    end
    shifts = cycles;
  endtask

  task automatic shift_serial(input int cycles);
    shiftwr = 1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shifted_out[0][cycle] = wso;
      shifted_in[0][cycle] = 1'($urandom);
      wsi = shifted_in[0][cycle];
      wrck_cycle();
    end
    shiftwr = 0;
  endtask

  // the delay at which the output repeats the input, and whether it comes back inverted
  function automatic bit follows(int chain, int cycles, int length, bit inverted);
    for (int cycle = length; cycle < cycles; cycle++) begin
      if (shifted_out[chain][cycle] != (shifted_in[chain][cycle - length] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check(string instruction, int chain, int cycles, int length, bit inverted);
    int found_length = -1;
    bit found_inverted = 1'b0;
    for (int candidate = 1; candidate <= cycles - MARGIN && found_length < 0; candidate++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (found_length < 0 && follows(chain, cycles, candidate, 1'(polarity))) begin
          found_length = candidate;
          found_inverted = 1'(polarity);
        end
      end
    end
    if (found_length == length && found_inverted == inverted) begin
      $display("scan %s  chain %2d  length %5d  inverted %0d  ok", instruction, chain, found_length, found_inverted);
    end else begin
      $display("scan %s  chain %2d  length %5d  inverted %0d  expected %5d inverted %0d  FAIL", instruction, chain,
               found_length, found_inverted, length, inverted);
      failures++;
    end
  endtask

  // every cell against the bit that the last shift left at its position
  task automatic order_test(string file, string pattern);
    int list = $fopen(file, "r");
    int chain;
    int position;
    int inverted;
    string name;
    int mismatches = 0;
    if (list == 0) begin
      $fatal(1, "cannot open %s", file);
    end

    // wait for the lockup latches, which open on the falling edge that ends the shift
    #10;
    for (int index = 0; index < CELLS; index++) begin
      if ($fscanf(list, "%d %d %d %s", chain, position, inverted, name) != 4) begin
        $fatal(1, "%s ends at cell %0d of %0d", file, index, CELLS);
      end
      if (stored[index] !== (shifted_in[chain][shifts - 1 - position] ^ 1'(inverted))) begin
        $display("scan order %s  chain %2d  position %4d  %s  read %b expected %b  FAIL", pattern, chain, position,
                 name, stored[index], shifted_in[chain][shifts - 1 - position] ^ 1'(inverted));
        mismatches++;
      end
    end
    $fclose(list);
    $display("scan order %s  %0d cells  %0d mismatches", pattern, CELLS, mismatches);
    failures += mismatches;
  endtask

  // pattern k holds bit k of each cell's chain and position and the last pattern holds ones, so every two
  // cells differ in some pattern and every cell is read at both values
  task automatic coded_test(string file, int cycles);
    for (int pattern = 0; pattern <= code_bits(cycles); pattern++) begin
      wpc_shift = 1;
      shift_parallel(cycles, pattern);
      wpc_shift = 0;
      order_test(file, $sformatf("pattern %0d", pattern));
    end
  endtask

  function automatic int longest(int offset);
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = (int'(expected[offset + chain]) > length) ? int'(expected[offset + chain]) : length;
    end
    return length;
  endfunction

  task automatic parallel_test(string instruction, logic [2:0] code, int offset);
    int cycles = longest(offset) + MARGIN;
    load_instruction(code);
    wpc_shift = 1;
    shift_parallel(cycles);
    wpc_shift = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      check(instruction, chain, cycles, int'(expected[offset + chain]), expected[offset + CHAINS + chain][0]);
    end
  endtask

  task automatic serial_test(string instruction, logic [2:0] code, int offset);
    int length = int'(expected[offset]);
    load_instruction(code);
    shift_serial(length + MARGIN);
    check(instruction, 0, length + MARGIN, length, expected[offset + 1][0]);
  endtask

  initial begin
    string file;
    string order;
    if (!$value$plusargs("expected=%s", file) || !$value$plusargs("order=%s", order)) begin
      $fatal(1, "no +expected or +order file");
    end
    $readmemh(file, expected);

    // wrapper reset, then the instructions in turn
    wrck_cycle();
    wrstn = 1;
    wrck_cycle();
    parallel_test("WP_INTEST", WP_INTEST, 2 * CHAINS);
    order_test(order, "random");
    coded_test(order, longest(2 * CHAINS));
    parallel_test("WP_EXTEST", WP_EXTEST, 0);
    serial_test("WS_EXTEST", WS_EXTEST, 4 * CHAINS);
    serial_test("WS_INTEST_SCAN", WS_INTEST_SCAN, 4 * CHAINS + 2);

    if (failures != 0) begin
      $display("scan shift FAIL: %0d mismatches", failures);
      $fatal(1);
    end
    $display("scan shift PASS");
    $finish;
  end

endmodule
