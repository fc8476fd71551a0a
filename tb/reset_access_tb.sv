`timescale 1ns/1ps

module reset_access_tb;

  localparam realtime CLK_PERIOD = 0.943;
  localparam realtime CLK_HIGH = 0.471;
  localparam realtime CLK_LOW = 0.472;
  localparam int APB_WAIT_LIMIT = 200;
  localparam int STATUS_POLLS = 40;

  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_UDP_PORTS = 12'h030;
  localparam logic [11:0] ADDR_DROP_CNT3 = 12'h04c;
  localparam logic [11:0] ADDR_STAGE = 12'h100;
  localparam logic [11:0] ADDR_TABLE_CMD = 12'h120;
  localparam logic [31:0] UDP_PORTS_RESET = 32'h17c1_12b5;

  // attribute table, row 90
  localparam int ROW_TABLE = 4;
  localparam int ROW_INDEX = 90;
  localparam logic [127:0] OLD_ROW = 128'h0123_4567_89ab_cdef_f0e1_d2c3_b4a5_9687;
  localparam logic [127:0] NEW_ROW = 128'h5a5a_0f0f_3c3c_9999_a5a5_f0f0_c3c3_6666;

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

  // wrapper, held in WS_BYPASS
  logic wrck = 1'b0;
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

  // clk takes a longer low phase once when clk_stretch is set, which moves its phase against pclk
  realtime clk_stretch = 0.0;

  initial begin
    forever begin
      #(CLK_LOW + clk_stretch);
      clk_stretch = 0.0;
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #5 pclk = ~pclk;
    end
  end

  initial begin
    forever begin
      #10 wrck = ~wrck;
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

  // apb master: the setup phase starts 1 ns after the pclk edge at which the task is called
  localparam int APB_OKAY = 0;
  localparam int APB_ERROR = 1;
  localparam int APB_TIMEOUT = 2;
  localparam int APB_UNKNOWN = 3;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output int status,
                              output realtime end_time);
    int waited;
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : '0;
    apb_pstrb = write ? strobe : '0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    status = APB_TIMEOUT;
    read_data = 'x;
    while (waited < APB_WAIT_LIMIT) begin
      @(negedge pclk);
      if (apb_pready !== 1'b0) begin
        if (apb_pready !== 1'b1 || (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)) begin
          status = APB_UNKNOWN;
        end else begin
          status = apb_pslverr ? APB_ERROR : APB_OKAY;
        end
        read_data = apb_prdata;
        break;
      end
      waited++;
    end
    @(posedge pclk);
    end_time = $realtime;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pstrb = '0;
  endtask

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                     output logic [31:0] read_data, output int status);
    realtime end_time;
    @(posedge pclk);
    apb_transfer(write, address, data, strobe, read_data, status, end_time);
  endtask

  function automatic string status_name(int status);
    case (status)
      APB_OKAY: return "okay";
      APB_ERROR: return "pslverr";
      APB_TIMEOUT: return "no pready";
      default: return "unknown pready or pslverr";
    endcase
  endfunction

  function automatic logic [31:0] table_command(int table_number, int index, bit write);
    logic [31:0] command;
    command = '0;
    command[3:0] = 4'(table_number);
    command[14:4] = 11'(index);
    command[24] = write;
    return command;
  endfunction

  // case record
  int failed_cases = 0;
  string problems;

  function automatic void problem(string text);
    if (problems.len() > 0) problems = {problems, "; "};
    problems = {problems, text};
  endfunction

  // Monitor of the clk side, hierarchical and read only: the clk-domain reset at u_table_access, the ce_in and
  // we_in pins of the nine macro models, drop_clear at u_counters and the configuration word cfg of
  // u_table_access. Once that reset has been high at two clk edges, nothing may be written until the case ends,
  // because the bench issues no write after the pulse.
  bit watch = 1'b0;
  int reset_edges = 0;
  bit config_known = 1'b0;
  vgw_pkg::config_t config_last;
  string late_writes;
  realtime setup_time;

  function automatic void late_write(string what);
    if (late_writes.len() == 0) begin
      late_writes = $sformatf("%s %0.1f ns after the setup edge", what, $realtime - setup_time);
    end
  endfunction

  always @(posedge dut.clk_core) begin
    if (!watch) begin
      reset_edges = 0;
      config_known = 1'b0;
    end else begin
      if (reset_edges >= 2) begin
        if ((dut.u_vni0.u_ram.ce_in & dut.u_vni0.u_ram.we_in) !== 1'b0) late_write("vni0 macro write");
        if ((dut.u_vni1.u_ram.ce_in & dut.u_vni1.u_ram.we_in) !== 1'b0) late_write("vni1 macro write");
        if ((dut.u_ep0.u_ram.ce_in & dut.u_ep0.u_ram.we_in) !== 1'b0) late_write("ep0 macro write");
        if ((dut.u_ep1.u_ram.ce_in & dut.u_ep1.u_ram.we_in) !== 1'b0) late_write("ep1 macro write");
        if ((dut.u_attr.u_ram.ce_in & dut.u_attr.u_ram.we_in) !== 1'b0) late_write("attr macro write");
        if ((dut.u_bmap.u_ram.ce_in & dut.u_bmap.u_ram.we_in) !== 1'b0) late_write("bmap macro write");
        if ((dut.u_nh0.u_ram.ce_in & dut.u_nh0.u_ram.we_in) !== 1'b0) late_write("nh0 macro write");
        if ((dut.u_nh1.u_ram.ce_in & dut.u_nh1.u_ram.we_in) !== 1'b0) late_write("nh1 macro write");
        if ((dut.u_tmpl.u_ram.ce_in & dut.u_tmpl.u_ram.we_in) !== 1'b0) late_write("tmpl macro write");
        if (dut.u_counters.drop_clear !== '0) late_write("drop counter clear");
        if (config_known && dut.u_table_access.cfg !== config_last) late_write("configuration write");
        config_last = dut.u_table_access.cfg;
        config_known = 1'b1;
      end
      if (dut.u_table_access.rst === 1'b1) reset_edges++;
    end
  end

  task automatic wait_core_ready();
    logic [31:0] read_data;
    int status;
    int polls;
    polls = 0;
    do begin
      apb(1'b0, ADDR_STATUS, '0, '0, read_data, status);
      polls++;
    end while ((status != APB_OKAY || read_data[0] !== 1'b0) && polls < STATUS_POLLS);
    if (status != APB_OKAY || read_data[0] !== 1'b0) begin
      problem($sformatf("STATUS still reads %h (%s) after %0d polls", read_data, status_name(status), polls));
    end
  endtask

  // every reset low with the clocks running, then released as at power-up
  task automatic power_up();
    @(posedge pclk);
    #2;
    rst_n = 1'b0;
    presetn = 1'b0;
    wrstn = 1'b0;
    repeat (5) @(posedge pclk);
    #3;
    wrstn = 1'b1;
    presetn = 1'b1;
    rst_n = 1'b1;
    wait_core_ready();
  endtask

  task automatic write_row(logic [127:0] row, bit command);
    logic [31:0] read_data;
    int status;
    for (int w = 0; w < 4; w++) begin
      apb(1'b1, ADDR_STAGE + 12'(4 * w), row[32*w +: 32], 4'hf, read_data, status);
      if (status != APB_OKAY) problem($sformatf("STAGE%0d write ended %s", w, status_name(status)));
    end
    if (command) begin
      apb(1'b1, ADDR_TABLE_CMD, table_command(ROW_TABLE, ROW_INDEX, 1'b1), 4'hf, read_data, status);
      if (status != APB_OKAY) problem($sformatf("write of the old row ended %s", status_name(status)));
    end
  endtask

  // case kinds
  localparam int KIND_CONFIG = 0;
  localparam int KIND_TABLE = 1;
  localparam int KIND_CLEAR = 2;

  function automatic string kind_name(int kind);
    case (kind)
      KIND_CONFIG: return "UDP_PORTS write";
      KIND_TABLE: return "table write";
      default: return "counter clear";
    endcase
  endfunction

  // one access met by an rst_n pulse of width clk cycles that falls start ns after the setup edge, with clk
  // rising phase ns after that edge
  task automatic run_case(int kind, int start, int width, realtime phase);
    logic [31:0] read_data;
    logic [31:0] command_before;
    logic [127:0] row_seen;
    int status;
    int read_status;
    realtime fall_time;
    realtime end_time;
    bit during;

    problems = "";
    late_writes = "";
    power_up();
    if (kind == KIND_TABLE) begin
      write_row(OLD_ROW, 1'b1);
      write_row(NEW_ROW, 1'b0);
    end
    apb(1'b0, ADDR_TABLE_CMD, '0, '0, command_before, read_status);

    // setup edge two pclk cycles ahead
    @(posedge pclk);
    setup_time = $realtime + 20.0;
    align_clk(setup_time + phase);
    @(posedge pclk);
    @(posedge pclk);

    watch = 1'b1;
    fork
      begin
        #(start);
        fall_time = $realtime;
        rst_n = 1'b0;
        #(width * CLK_PERIOD);
        rst_n = 1'b1;
      end
      begin
        case (kind)
          KIND_CONFIG: apb_transfer(1'b1, ADDR_UDP_PORTS, 32'haaaa_5548, 4'b0001, read_data, status, end_time);
          KIND_TABLE: apb_transfer(1'b1, ADDR_TABLE_CMD, table_command(ROW_TABLE, ROW_INDEX, 1'b1), 4'hf,
                                   read_data, status, end_time);
          default: apb_transfer(1'b1, ADDR_DROP_CNT3, 32'hffff_ffff, 4'b0001, read_data, status, end_time);
        endcase
      end
    join

    // rst_n fell during the access unless pready came first
    during = fall_time < end_time;
    if (status == APB_TIMEOUT || status == APB_UNKNOWN) begin
      problem($sformatf("access ended with %s", status_name(status)));
    end else if (during && status != APB_ERROR) begin
      problem($sformatf("access ended %s at %0.1f ns although rst_n fell at %0.1f ns", status_name(status),
                        end_time - setup_time, fall_time - setup_time));
    end

    repeat (2) @(posedge pclk);
    wait_core_ready();

    case (kind)
      KIND_CONFIG: begin
        apb(1'b0, ADDR_UDP_PORTS, '0, '0, read_data, read_status);
        if (read_status != APB_OKAY || read_data !== UDP_PORTS_RESET) begin
          problem($sformatf("UDP_PORTS reads %h (%s), expected %h", read_data, status_name(read_status),
                            UDP_PORTS_RESET));
        end
      end
      KIND_TABLE: begin
        logic [31:0] command_expected;
        apb(1'b0, ADDR_TABLE_CMD, '0, '0, read_data, read_status);
        command_expected = status == APB_OKAY ? table_command(ROW_TABLE, ROW_INDEX, 1'b1) : command_before;
        if (read_status != APB_OKAY || read_data !== command_expected) begin
          problem($sformatf("TABLE_CMD reads %h after an access that ended %s, expected %h", read_data,
                            status_name(status), command_expected));
        end
        for (int w = 0; w < 4; w++) begin
          apb(1'b0, ADDR_STAGE + 12'(4 * w), '0, '0, read_data, read_status);
          row_seen[32*w +: 32] = read_data;
        end
        if (row_seen !== NEW_ROW) problem($sformatf("staging registers read %h, expected %h", row_seen, NEW_ROW));
        apb(1'b1, ADDR_TABLE_CMD, table_command(ROW_TABLE, ROW_INDEX, 1'b0), 4'hf, read_data, read_status);
        if (read_status != APB_OKAY) begin
          problem($sformatf("row read after the reset ended %s", status_name(read_status)));
        end
        for (int w = 0; w < 4; w++) begin
          apb(1'b0, ADDR_STAGE + 12'(4 * w), '0, '0, read_data, read_status);
          row_seen[32*w +: 32] = read_data;
        end
        if (row_seen !== OLD_ROW && row_seen !== NEW_ROW) begin
          problem($sformatf("row reads %h, neither the old nor the new row", row_seen));
        end
      end
      default: begin
        apb(1'b0, ADDR_DROP_CNT3, '0, '0, read_data, read_status);
        if (read_status != APB_OKAY || read_data !== '0) begin
          problem($sformatf("DROP_CNT3 reads %h (%s), expected 0", read_data, status_name(read_status)));
        end
      end
    endcase
    watch = 1'b0;

    if (late_writes.len() > 0) problem({late_writes, ", after the reset, for a request from before it"});
    if (problems.len() > 0) begin
      failed_cases++;
      $error("FAIL %s, rst_n low %0d ns after the setup edge for %0d clk cycles, clk phase %0.3f ns: %s",
             kind_name(kind), start, width, phase, problems);
    end
  endtask

  int widths[8] = '{4, 5, 6, 8, 10, 12, 20, 40};
  realtime phases[3] = '{0.11, 0.42, 0.77};

  initial begin
    int cases;
    cases = 0;
    foreach (phases[p]) begin
      foreach (widths[w]) begin
        for (int start = 15; start <= 35; start++) begin
          run_case(KIND_CONFIG, start, widths[w], phases[p]);
          cases++;
        end
      end
    end
    foreach (widths[w]) begin
      for (int start = 15; start <= 35; start++) begin
        run_case(KIND_TABLE, start, widths[w], phases[(start + w) % 3]);
        run_case(KIND_CLEAR, start, widths[w], phases[(start + w + 1) % 3]);
        cases += 2;
      end
    end
    $display("%0d cases, %0d failed", cases, failed_cases);
    if (failed_cases == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d cases", failed_cases);
    end
    $finish;
  end

endmodule
