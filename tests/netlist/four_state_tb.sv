`timescale 1ns / 100fs

module four_state_tb;

  `include "slice_harness.svh"
  `include "probes.svh"

  localparam logic [31:0] ID = 32'h5647_0100;
  localparam int REPORTS = 4;

  bit checking = 1'b0;
  bit wso_defined = 1'b0;
  int output_checks = 0;
  int probe_checks = 0;
  int wso_checks = 0;
  int reports [string];

  task automatic flag(string name, string value);
    if (!reports.exists(name)) begin
      reports[name] = 0;
    end
    if (reports[name] < REPORTS) begin
      error($sformatf("%s is %s", name, value));
    end else begin
      errors++;
    end
    reports[name]++;
  endtask

  // the wrapper instruction, its shift register and the clock mux selects and gate enables
  task automatic check_probes(string when);
    probe_checks++;
    for (int index = 0; index < PROBES; index++) begin
      if (probe[index] !== PROBE_VALUES[index]) begin
        flag($sformatf("%s (%s)", PROBE_NAMES[index], when), $sformatf("%b", probe[index]));
      end
    end
  endtask

  task automatic check_outputs();
    output_checks++;
    wso_checks += wso_defined;
    if ($isunknown(ing_ready)) flag("ing_ready", $sformatf("%b", ing_ready));
    if ($isunknown(egr_valid)) flag("egr_valid", $sformatf("%b", egr_valid));
    if ($isunknown(egr_sop)) flag("egr_sop", $sformatf("%b", egr_sop));
    if ($isunknown(egr_eop)) flag("egr_eop", $sformatf("%b", egr_eop));
    if ($isunknown(rep_valid)) flag("rep_valid", $sformatf("%b", rep_valid));
    if ($isunknown(mtr_req_valid)) flag("mtr_req_valid", $sformatf("%b", mtr_req_valid));
    if ($isunknown(apb_pready)) flag("apb_pready", $sformatf("%b", apb_pready));
    if ($isunknown(apb_pslverr)) flag("apb_pslverr", $sformatf("%b", apb_pslverr));
    if ($isunknown(wpo)) flag("wpo", $sformatf("%b", wpo));
    if (wso_defined && $isunknown(wso)) flag("wso", $sformatf("%b", wso));
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_outputs();
      if (wrstn === 1'b0) begin
        check_probes("wrstn low");
      end
    end
  end

  initial begin
    logic out;
    int waited;

    // data and sideband unknown while their valid is low, resets unknown at power-up, every clock stopped
    idle_inputs(1'bx);
    wsi = 1'bx;
    $assertoff(0, dut);
    #2;

    // the wrapper reset alone clears the instruction, without any clock edge
    wrstn = 1'b0;
    #2;
    check_probes("wrstn low, no clock edge yet");
    if ($isunknown(wpo)) flag("wpo", $sformatf("%b", wpo));
    selectwir = 1'b1;
    #1;
    if ($isunknown(wso)) flag("wso with selectwir high", $sformatf("%b", wso));
    selectwir = 1'b0;

    // core and apb resets with clk and pclk running, wrck still stopped
    rst_n = 1'b0;
    presetn = 1'b0;
    clk_run = 1'b1;
    pclk_run = 1'b1;
    repeat (4) @(posedge pclk);
    $asserton(0, dut);
    checking = 1'b1;
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (200) @(posedge clk);

    // an apb read of the identification register
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h000;
    apb_pstrb = 4'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 50);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || apb_prdata !== ID) begin
      error($sformatf("ID read: pready %b pslverr %b prdata %h", apb_pready, apb_pslverr, apb_prdata));
    end
    @(negedge pclk);
    idle_inputs(1'bx);
    repeat (20) @(posedge clk);

    // wrapper out of reset; wso is defined once WBY has captured
    wrstn = 1'b1;
    wrck_run = 1'b1;
    wrapper_align();
    wrapper_step(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, out);
    wso_defined = 1'b1;
    repeat (4) wrapper_step(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, out);
    repeat (4) wrapper_step(1'b0, 1'b1, 1'b0, 1'b0, 1'b1, out);
    repeat (50) @(posedge clk);

    $display("instruction, flags, clock mux selects and gate enables checked %0d times while wrstn was low", probe_checks);
    $display("control outputs checked at %0d clk edges after reset, wso at %0d", output_checks, wso_checks);
    foreach (reports[name]) begin
      $display("%s wrong or unknown at %0d checks", name, reports[name]);
    end
    if (errors == 0) begin
      $display("four-state simulation PASS");
    end else begin
      $display("four-state simulation FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #100us;
    $display("four-state simulation FAIL: watchdog");
    $fatal(1);
  end

endmodule
