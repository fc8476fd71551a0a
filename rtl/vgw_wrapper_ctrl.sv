module vgw_wrapper_ctrl
  import vgw_pkg::*;
(
  // serial port
  input logic wrck,
  input logic wrstn,
  input logic selectwir,
  input logic shiftwr,
  input logic capturewr,
  input logic updatewr,
  input logic wsi,
  output logic wso,

  // parallel port
  input logic [CHAINS-1:0] wpi,
  input logic wpc_shift,
  output logic [CHAINS-1:0] wpo,

  // chain segments
  output logic [CHAINS-1:0] bnd_si,
  input logic [CHAINS-1:0] bnd_so,
  output logic [CHAINS-1:0] core_si,
  input logic [CHAINS-1:0] core_so,

  // memory test result (clk domain)
  input logic mbist_done,
  input logic mbist_fail,
  input logic [3:0] mbist_macro,
  input logic [10:0] mbist_addr,

  // mode controls
  output logic test_mode,
  output logic memory_test,
  output logic clock_select,
  output logic clock_enable,
  output logic scan_enable,
  output logic internal_test
);

  logic [2:0] instruction_shift;
  logic [2:0] instruction;
  logic [2:0] next_instruction;
  logic extest_serial;
  logic intest_serial;
  logic mbist_selected;
  logic parallel_select;
  logic clock_select_next;
  logic clock_select_seen;
  logic clock_switching;
  logic wp_intest;
  logic bypass_selected;
  logic bypass;
  logic [1:0] result_sync;
  logic [16:0] result;
  logic serial_out;

  // unknown codes decode as WS_BYPASS
  always_comb begin
    next_instruction = instruction_shift;
    if (instruction_shift == 3'b110 || instruction_shift == 3'b111) begin
      next_instruction = WS_BYPASS;
    end
  end

  // instruction register, cleared by wrstn without a wrck edge
  always_ff @(posedge wrck or negedge wrstn) begin
    if (!wrstn) begin
      instruction_shift <= WS_BYPASS;
    end else if (selectwir && shiftwr) begin
      instruction_shift <= {wsi, instruction_shift[2:1]};
    end
  end

  // the update stage also holds the flags that leave the wrck domain or select clocks
  always_ff @(posedge wrck or negedge wrstn) begin
    if (!wrstn) begin
      instruction <= WS_BYPASS;
      test_mode <= 1'b0;
      memory_test <= 1'b0;
      parallel_select <= 1'b0;
      clock_select_next <= 1'b0;
    end else if (selectwir && updatewr) begin
      instruction <= next_instruction;
      test_mode <= (next_instruction != WS_BYPASS);
      memory_test <= (next_instruction == WS_MBIST);
      parallel_select <= (next_instruction == WP_INTEST) || (next_instruction == WP_EXTEST);
      clock_select_next <= (next_instruction == WS_EXTEST) || (next_instruction == WS_INTEST_SCAN);
    end
  end

  // The clock muxes switch only behind closed gates. The gates close at the update edge, the select follows at
  // the falling edge after it, while wrck is low, and on the way back to clk and pclk the gates open one rising
  // edge later.
  always_ff @(negedge wrck or negedge wrstn) begin
    if (!wrstn) begin
      clock_select <= 1'b0;
    end else begin
      clock_select <= clock_select_next;
    end
  end

  always_ff @(posedge wrck or negedge wrstn) begin
    if (!wrstn) begin
      clock_select_seen <= 1'b0;
    end else begin
      clock_select_seen <= clock_select;
    end
  end

  assign clock_switching = (clock_select_next != clock_select) || (!clock_select && clock_select_seen);

  // decode
  assign extest_serial = (instruction == WS_EXTEST);
  assign intest_serial = (instruction == WS_INTEST_SCAN);
  assign mbist_selected = (instruction == WS_MBIST);
  assign wp_intest = (instruction == WP_INTEST);
  assign bypass_selected = !extest_serial && !intest_serial && !mbist_selected;
  assign internal_test = wp_intest || intest_serial;

  // clock gate and scan enable; while selectwir is high only the WIR operates, so wrck reaches neither tree
  always_comb begin
    clock_enable = !clock_switching;
    scan_enable = 1'b0;
    if (clock_select) begin
      clock_enable = !clock_switching && !selectwir && (shiftwr || capturewr);
      scan_enable = shiftwr;
    end else if (parallel_select) begin
      scan_enable = wpc_shift;
    end
  end

  // bypass register
  always_ff @(posedge wrck) begin
    if (!selectwir && bypass_selected) begin
      if (capturewr) begin
        bypass <= 1'b0;
      end else if (shiftwr) begin
        bypass <= wsi;
      end
    end
  end

  // memory test result register
  vgw_sync #(
    .WIDTH(2)
  ) u_result_sync (
    .clk(wrck),
    .d({mbist_fail, mbist_done}),
    .q(result_sync)
  );

  // macro and address are static while the synchronized done is high
  always_ff @(posedge wrck) begin
    if (!selectwir && mbist_selected) begin
      if (capturewr) begin
        if (result_sync[0]) begin
          result <= {mbist_addr, mbist_macro, result_sync};
        end else begin
          result <= {15'd0, result_sync};
        end
      end else if (shiftwr) begin
        result <= {wsi, result[16:1]};
      end
    end
  end

  // chain configuration
  assign core_si = bnd_so;

  always_comb begin
    bnd_si = '0;
    wpo = '0;
    if (parallel_select) begin
      bnd_si = wpi;
      wpo = wp_intest ? core_so : bnd_so;
    end else if (extest_serial) begin
      bnd_si = {bnd_so[CHAINS-2:0], wsi};
    end else if (intest_serial) begin
      bnd_si = {core_so[CHAINS-2:0], wsi};
    end
  end

  // serial output
  always_comb begin
    serial_out = bypass;
    if (extest_serial) begin
      serial_out = bnd_so[CHAINS-1];
    end else if (intest_serial) begin
      serial_out = core_so[CHAINS-1];
    end else if (mbist_selected) begin
      serial_out = result[0];
    end
  end

  assign wso = selectwir ? instruction_shift[0] : serial_out;

endmodule
