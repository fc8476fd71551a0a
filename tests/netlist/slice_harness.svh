  localparam realtime CLK_PERIOD = 0.943;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime WRCK_PERIOD = 20.0;

  // clocks and resets
  logic clk = 1'b0;
  logic rst_n;
  logic pclk = 1'b0;
  logic presetn;

  // ingress
  logic [511:0] ing_data;
  logic ing_valid;
  logic ing_ready;
  logic ing_sop;
  logic ing_eop;
  logic [6:0] ing_bytes;
  logic ing_dir;
  logic [13:0] ing_len;
  logic [5:0] ing_port;
  logic [9:0] ing_bd;
  logic [9:0] ing_dest;

  // egress
  logic [511:0] egr_data;
  logic egr_valid;
  logic egr_ready;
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
  logic rep_ready;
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
  logic mtr_rsp_valid;
  logic [1:0] mtr_rsp_color;

  // apb
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // wrapper serial and parallel ports
  logic wrck = 1'b0;
  logic wrstn;
  logic selectwir;
  logic shiftwr;
  logic capturewr;
  logic updatewr;
  logic wsi;
  logic wso;
  logic [15:0] wpi;
  logic wpc_shift;
  logic [15:0] wpo;

  vgw_slice dut (.*);

  // clocks stop low when disabled
  bit clk_run = 1'b0;
  bit pclk_run = 1'b0;
  bit wrck_run = 1'b0;

  always #(CLK_PERIOD / 2) if (clk_run || clk) clk = ~clk;
  always #(PCLK_PERIOD / 2) if (pclk_run || pclk) pclk = ~pclk;
  always #(WRCK_PERIOD / 2) if (wrck_run || wrck) wrck = ~wrck;

  // clk cycles, also as counted at each wrck edge
  longint clk_cycles = 0;
  longint wrck_edge_cycles = 0;
  always @(posedge clk) clk_cycles++;
  always @(posedge wrck) wrck_edge_cycles = clk_cycles;

  int errors = 0;

  initial $timeformat(-9, 3, " ns", 14);

  task automatic error(string text);
    errors++;
    $display("%t  ERROR %s", $realtime, text);
  endtask

  // functional inputs idle; data and sideband known or unknown
  task automatic idle_inputs(logic fill);
    ing_data = {512{fill}};
    ing_valid = 1'b0;
    ing_sop = fill;
    ing_eop = fill;
    ing_bytes = {7{fill}};
    ing_dir = fill;
    ing_len = {14{fill}};
    ing_port = {6{fill}};
    ing_bd = {10{fill}};
    ing_dest = {10{fill}};
    egr_ready = 1'b1;
    rep_ready = 1'b1;
    mtr_rsp_valid = 1'b0;
    mtr_rsp_color = {2{fill}};
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = fill;
    apb_paddr = {12{fill}};
    apb_pwdata = {32{fill}};
    apb_pstrb = {4{fill}};
    selectwir = 1'b0;
    shiftwr = 1'b0;
    capturewr = 1'b0;
    updatewr = 1'b0;
    wsi = 1'b0;
    wpi = '0;
    wpc_shift = 1'b0;
  endtask

  // resets from unknown to asserted, clk and pclk running, wrck stopped; the RTL's assertions wait for the reset
  task automatic reset_slice();
    $assertoff(0, dut);
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    wrstn = 1'b0;
    clk_run = 1'b1;
    pclk_run = 1'b1;
    repeat (4) @(posedge pclk);
    $asserton(0, dut);
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (40) @(posedge clk);
    wrstn = 1'b1;
    wrck_run = 1'b1;
    wrapper_align();
  endtask

  // the controller changes its inputs a fifth of a period after the rising edge
  task automatic wrapper_align();
    @(posedge wrck);
    #(WRCK_PERIOD / 5);
  endtask

  // one wrck cycle; wso is sampled just before the rising edge that acts on the inputs
  task automatic wrapper_step(bit select, bit shift, bit capture, bit update, logic data, output logic out);
    selectwir = select;
    shiftwr = shift;
    capturewr = capture;
    updatewr = update;
    wsi = data;
    #(WRCK_PERIOD * 3 / 4);
    out = wso;
    @(posedge wrck);
    #(WRCK_PERIOD / 5);
  endtask

  // instruction bit 0 first; returns what the shift register held before
  task automatic load_instruction(logic [2:0] code, output logic [2:0] previous);
    logic out;
    for (int position = 0; position < 3; position++) begin
      wrapper_step(1'b1, 1'b1, 1'b0, 1'b0, code[position], out);
      previous[position] = out;
    end
    wrapper_step(1'b1, 1'b0, 1'b0, 1'b1, 1'b0, out);
    selectwir = 1'b0;
    updatewr = 1'b0;
  endtask
