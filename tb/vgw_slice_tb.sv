`timescale 1ns/1ps

module vgw_slice_tb;
  import vgw_tb_pkg::*;

  localparam int QUIET_CYCLES = 40;
  localparam int IDLE_CYCLES = 24;
  localparam int DRAIN_CYCLES = 5000;
  localparam int APB_WAIT_LIMIT = 3000;
  localparam int RESET_SETTLE = 6;
  localparam int MAX_ERRORS = 20;
  localparam int EGRESS_WIDTH = 512 + 1 + 1 + 1 + 7 + 1 + 14 + 6 + 10 + 10 + 3 + 2;
  localparam int REP_WIDTH = 1 + 64 + 10 + 6 + 14 + 1;

  // clocks and resets
  logic clk;
  logic rst_n = 1'b1;
  logic pclk;
  logic presetn = 1'b1;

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
  logic egr_ready = 1'b0;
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
  logic rep_ready = 1'b0;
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
  logic wrck = 1'b0;
  logic wrstn = 1'b1;
  logic selectwir = 1'b0;
  logic shiftwr = 1'b0;
  logic capturewr = 1'b0;
  logic updatewr = 1'b0;
  logic wsi = 1'b0;
  logic wso;
  logic [15:0] wpi = '0;
  logic wpc_shift = 1'b0;
  logic [15:0] wpo;

  vgw_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .ing_data(ing_data),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_sop(ing_sop),
    .ing_eop(ing_eop),
    .ing_bytes(ing_bytes),
    .ing_dir(ing_dir),
    .ing_len(ing_len),
    .ing_port(ing_port),
    .ing_bd(ing_bd),
    .ing_dest(ing_dest),
    .egr_data(egr_data),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_sop(egr_sop),
    .egr_eop(egr_eop),
    .egr_bytes(egr_bytes),
    .egr_dir(egr_dir),
    .egr_len(egr_len),
    .egr_port(egr_port),
    .egr_bd(egr_bd),
    .egr_dest(egr_dest),
    .egr_exception(egr_exception),
    .egr_color(egr_color),
    .rep_valid(rep_valid),
    .rep_ready(rep_ready),
    .rep_bitmap(rep_bitmap),
    .rep_bd(rep_bd),
    .rep_port(rep_port),
    .rep_len(rep_len),
    .rep_dir(rep_dir),
    .mtr_req_valid(mtr_req_valid),
    .mtr_req_id(mtr_req_id),
    .mtr_req_len(mtr_req_len),
    .mtr_req_dir(mtr_req_dir),
    .mtr_rsp_valid(mtr_rsp_valid),
    .mtr_rsp_color(mtr_rsp_color),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .wrck(wrck),
    .wrstn(wrstn),
    .selectwir(selectwir),
    .shiftwr(shiftwr),
    .capturewr(capturewr),
    .updatewr(updatewr),
    .wsi(wsi),
    .wso(wso),
    .wpi(wpi),
    .wpc_shift(wpc_shift),
    .wpo(wpo)
  );

  // run state
  string test_name;
  string case_dir;
  int errors = 0;
  int cycle = 0;
  int segment = 0;
  int steps_done = 0;
  bit reset_step = 1'b0;
  bit verbose = 1'b0;

  // case contents
  step_t steps[$];
  packet_t packets[$];
  logic [511:0] ingress_beats[$];
  expect_t egress_expect[$];
  egress_version_t egress_versions[$];
  logic [511:0] egress_beats[$];
  expect_t rep_expect[$];
  rep_version_t rep_versions[$];
  meter_t meter_expect[$];
  int first_in_cycle[];

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors in run %s", errors, test_name);
      $finish;
    end
  endfunction

  // clocks, or one scan clock on both clk and pclk
  real clk_high = 0.471;
  real clk_low = 0.472;
  bit wrck_enable = 1'b1;
  logic clk_free = 1'b0;
  logic pclk_free = 1'b0;
  bit scan_clock = 1'b0;
  logic scan_clk = 1'b0;

  assign clk = scan_clock ? scan_clk : clk_free;
  assign pclk = scan_clock ? scan_clk : pclk_free;

  initial begin
    real period_ns;
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    period_ps = int'(period_ns * 1000.0);
    clk_high = (period_ps / 2) / 1000.0;
    clk_low = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low) clk_free = 1'b1;
      #(clk_high) clk_free = 1'b0;
    end
  end

  initial begin
    #2.5;
    forever begin
      #5 pclk_free = ~pclk_free;
    end
  end

  // wrck stops low when disabled
  initial begin
    #7;
    forever begin
      #10;
      if (wrck_enable || wrck) begin
        wrck = ~wrck;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  realtime last_wrck_rise = 0;

  always @(posedge wrck) begin
    last_wrck_rise = $realtime;
  end

  initial begin
    #200us;
    $display("BENCH FAIL: watchdog expired in run %s", test_name);
    $finish;
  end

  // case files

  // $sscanf counts are not portable when the line ends before the format does
  function automatic int token_count(string line);
    int tokens;
    bit in_token;
    tokens = 0;
    in_token = 1'b0;
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        in_token = 1'b0;
      end else if (!in_token) begin
        in_token = 1'b1;
        tokens++;
      end
    end
    return tokens;
  endfunction

  function automatic void parse_step(string line, int line_number);
    step_t step;
    string tag;
    string kind;
    string target;
    int wait_packets;
    int count;
    logic [255:0] v0;
    logic [255:0] v1;
    logic [255:0] v2;
    logic [255:0] v3;
    logic [255:0] v4;
    logic [255:0] v5;
    v0 = '0;
    v1 = '0;
    v2 = '0;
    v3 = '0;
    v4 = '0;
    v5 = '0;
    target = "";
    count = $sscanf(line, "%s %s %d", tag, kind, wait_packets);
    if (count != 3) begin
      fail($sformatf("case line %0d cannot be read: %s", line_number, line));
      return;
    end
    if (kind == "rst" || kind == "wait" || kind == "ready" || kind == "stall" || kind == "clock"
        || kind == "figure") begin
      void'($sscanf(line, "%s %s %d %s %h %h %h", tag, kind, wait_packets, target, v0, v1, v2));
      count = token_count(line) - 4;
    end else begin
      void'($sscanf(line, "%s %s %d %h %h %h %h %h %h", tag, kind, wait_packets, v0, v1, v2, v3, v4, v5));
      count = token_count(line) - 3;
    end
    step.kind = kind;
    step.target = target;
    step.wait_packets = wait_packets;
    step.line = line_number;
    step.value[0] = v0;
    step.value[1] = v1;
    step.value[2] = v2;
    step.value[3] = v3;
    step.value[4] = v4;
    step.value[5] = v5;
    step.count = count;
    steps.push_back(step);
  endfunction

  task automatic load_inputs(string name);
    int fd;
    int line_number;
    string line;
    string tag;
    logic [511:0] beat;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", name));
      $finish;
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (line.len() < 2 || line[0] == "#") continue;
      void'($sscanf(line, "%s", tag));
      if (tag == "b") begin
        void'($sscanf(line, "%s %h", tag, beat));
        ingress_beats.push_back(beat);
        packets[packets.size() - 1].beats++;
      end else if (tag == "pkt") begin
        packet_t packet;
        int wait_steps;
        int flags;
        int gap;
        int packet_segment;
        int dir;
        int len;
        int port;
        int bd;
        int dest;
        if ($sscanf(line, "%s %d %d %d %d %d %d %d %d %d", tag, wait_steps, flags, gap, packet_segment, dir,
                    len, port, bd, dest) != 10) begin
          fail($sformatf("%s line %0d cannot be read", name, line_number));
        end
        packet.wait_steps = wait_steps;
        packet.flags = flags;
        packet.gap = gap;
        packet.segment = packet_segment;
        packet.dir = 1'(dir);
        packet.len = 14'(len);
        packet.port = 6'(port);
        packet.bd = 10'(bd);
        packet.dest = 10'(dest);
        packet.first_beat = ingress_beats.size();
        packet.beats = 0;
        packets.push_back(packet);
      end else if (tag == "op") begin
        parse_step(line, line_number);
      end else begin
        fail($sformatf("%s line %0d has an unknown record %s", name, line_number, tag));
      end
    end
    $fclose(fd);
    foreach (packets[i]) begin
      if (packets[i].beats != beats_of(packets[i].len)) begin
        fail($sformatf("case packet %0d has %0d beats for length %0d", i, packets[i].beats, packets[i].len));
      end
    end
  endtask

  task automatic load_outputs(string name);
    int fd;
    int line_number;
    string line;
    string tag;
    logic [511:0] beat;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", name));
      $finish;
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      int a;
      int b;
      int c;
      int d;
      int e;
      int f;
      int g;
      logic [63:0] bitmap;
      line_number++;
      if (line.len() < 2 || line[0] == "#") continue;
      void'($sscanf(line, "%s", tag));
      if (tag == "b") begin
        void'($sscanf(line, "%s %h", tag, beat));
        egress_beats.push_back(beat);
        egress_versions[egress_versions.size() - 1].beats++;
      end else if (tag == "e" || tag == "r") begin
        expect_t entry;
        void'($sscanf(line, "%s %d %d %d", tag, a, b, c));
        entry.segment = a;
        entry.id = b;
        entry.versions = c;
        if (tag == "e") begin
          entry.first_version = egress_versions.size();
          egress_expect.push_back(entry);
        end else begin
          entry.first_version = rep_versions.size();
          rep_expect.push_back(entry);
        end
      end else if (tag == "ev") begin
        egress_version_t version;
        void'($sscanf(line, "%s %d %d %d %d %d %d %d", tag, a, b, c, d, e, f, g));
        version.dir = 1'(a);
        version.len = 14'(b);
        version.port = 6'(c);
        version.bd = 10'(d);
        version.dest = 10'(e);
        version.exception = 3'(f);
        version.color = 2'(g);
        version.first_beat = egress_beats.size();
        version.beats = 0;
        egress_versions.push_back(version);
      end else if (tag == "rv") begin
        rep_version_t version;
        void'($sscanf(line, "%s %h %d %d %d %d", tag, bitmap, a, b, c, d));
        version.bitmap = bitmap;
        version.bd = 10'(a);
        version.port = 6'(b);
        version.len = 14'(c);
        version.dir = 1'(d);
        rep_versions.push_back(version);
      end else if (tag == "m") begin
        meter_t request;
        void'($sscanf(line, "%s %d %d %d %d %d %d", tag, a, b, c, d, e, f));
        request.segment = a;
        request.id = b;
        request.bd = 10'(c);
        request.len = 14'(d);
        request.dir = 1'(e);
        request.color = f;
        meter_expect.push_back(request);
      end else begin
        fail($sformatf("%s line %0d has an unknown record %s", name, line_number, tag));
      end
    end
    $fclose(fd);
    foreach (egress_versions[i]) begin
      if (egress_versions[i].beats != beats_of(egress_versions[i].len)) begin
        fail($sformatf("expected egress version %0d has %0d beats for length %0d", i, egress_versions[i].beats,
                       egress_versions[i].len));
      end
    end
  endtask

  // expectation pointers, advanced past earlier segments

  int egress_next = 0;
  int rep_next = 0;
  int meter_next = 0;

  function automatic string pick(bit condition, string when_true, string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  function automatic int next_egress();
    while (egress_next < egress_expect.size() && egress_expect[egress_next].segment < segment) begin
      egress_next++;
    end
    if (egress_next < egress_expect.size() && egress_expect[egress_next].segment == segment) return egress_next;
    return -1;
  endfunction

  function automatic int next_rep();
    while (rep_next < rep_expect.size() && rep_expect[rep_next].segment < segment) begin
      rep_next++;
    end
    if (rep_next < rep_expect.size() && rep_expect[rep_next].segment == segment) return rep_next;
    return -1;
  endfunction

  function automatic int next_meter();
    while (meter_next < meter_expect.size() && meter_expect[meter_next].segment < segment) begin
      meter_next++;
    end
    if (meter_next < meter_expect.size() && meter_expect[meter_next].segment == segment) return meter_next;
    return -1;
  endfunction

  // core reset tracking

  // after a test instruction every flop is undefined until rst_n and presetn have been pulsed
  bit core_tainted = 1'b0;
  bit apb_tainted = 1'b0;

  int reset_cycles = 0;
  bit scoring = 1'b0;

  // nothing is judged before the start-up resets have acted: a netlist starts from any state
  bit started = 1'b0;
  int quiet_cycles = 0;

  function automatic void track_core_reset();
    bit was_reset;
    was_reset = (reset_cycles > 0);
    if (!rst_n) begin
      reset_cycles++;
    end else begin
      reset_cycles = 0;
    end
    scoring = started && rst_n && !was_reset && !core_tainted;
    if (started && reset_cycles > RESET_SETTLE && !core_tainted) begin
      if (ing_ready) fail("ing_ready high while rst_n is low");
      if (egr_valid) fail("egr_valid high while rst_n is low");
      if (rep_valid) fail("rep_valid high while rst_n is low");
      if (mtr_req_valid) fail("mtr_req_valid high while rst_n is low");
    end
  endfunction

  // metering block: sees the request one edge after it is loaded and answers for the third edge

  int meter_slot[4] = '{-1, -1, -1, -1};
  int meter_count = 0;
  int meter_last_request = -10;
  int meter_requests = 0;
  int spurious_percent = 0;

  function automatic void serve_meter();
    int slot;
    int index;
    slot = meter_count % 4;
    if (meter_slot[slot] >= 0 && meter_slot[slot] != COLOR_SILENT) begin
      mtr_rsp_valid = 1'b1;
      mtr_rsp_color = 2'(meter_slot[slot]);
    end else if (meter_slot[slot] < 0 && spurious_percent > 0 && $urandom_range(99) < spurious_percent) begin
      mtr_rsp_valid = 1'b1;
      mtr_rsp_color = 2'($urandom);
    end else begin
      mtr_rsp_valid = 1'b0;
      mtr_rsp_color = 2'($urandom);
    end
    meter_slot[slot] = -1;
    if (!rst_n) begin
      meter_slot = '{-1, -1, -1, -1};
    end
    if (scoring && mtr_req_valid) begin
      if (meter_count - meter_last_request < 2) begin
        fail($sformatf("meter requests %0d cycles apart", meter_count - meter_last_request));
      end
      meter_last_request = meter_count;
      index = next_meter();
      if (index < 0) begin
        fail($sformatf("unexpected meter request %0d: id %0d len %0d dir %0d", meter_requests, mtr_req_id,
                       mtr_req_len, mtr_req_dir));
      end else begin
        meter_t request;
        request = meter_expect[index];
        if (mtr_req_id !== request.bd || mtr_req_len !== request.len || mtr_req_dir !== request.dir) begin
          fail($sformatf("meter request %0d (ingress packet %0d): expected id %0d len %0d dir %0d, seen id %0d len %0d dir %0d",
                         meter_requests, request.id, request.bd, request.len, request.dir, mtr_req_id,
                         mtr_req_len, mtr_req_dir));
        end
        if (verbose && first_in_cycle[request.id] >= 0) begin
          $display("meter request of ingress packet %0d loaded %0d edges after its first beat", request.id,
                   cycle - first_in_cycle[request.id]);
        end
        meter_slot[(meter_count + 2) % 4] = request.color;
        meter_next = index + 1;
      end
      meter_requests++;
    end
    meter_count++;
  endfunction

  // egress receiver and scoreboard

  int egress_ready_percent = 100;
  int egress_stall_until = 0;
  bit egress_held = 1'b0;
  logic [EGRESS_WIDTH-1:0] egress_last = '0;
  bit egress_collecting = 1'b0;
  logic [511:0] egress_seen[$];
  logic egress_seen_dir;
  logic [13:0] egress_seen_len;
  logic [5:0] egress_seen_port;
  logic [9:0] egress_seen_bd;
  logic [9:0] egress_seen_dest;
  logic [2:0] egress_seen_exception;
  logic [1:0] egress_seen_color;
  logic [6:0] egress_seen_end_bytes;
  int egress_packets = 0;
  int egress_appear_cycle = 0;
  int egress_packet_id = -1;

  // figures
  int window_first_cycle = -1;
  int window_last_cycle = -1;
  longint window_bytes = 0;
  int window_first_sop = -1;
  int window_last_sop = -1;
  int window_packets = 0;
  realtime window_start_time = 0;
  realtime window_end_time = 0;
  int latency_max = -1;
  int latency_count = 0;

  function automatic logic pick_ready(int percent, int stall_until);
    if (cycle < stall_until) return 1'b0;
    if (percent >= 100) return 1'b1;
    return $urandom_range(99) < percent;
  endfunction

  function automatic bit egress_matches(int version_index);
    egress_version_t version;
    version = egress_versions[version_index];
    if (egress_seen_dir !== version.dir || egress_seen_len !== version.len || egress_seen_port !== version.port
        || egress_seen_bd !== version.bd || egress_seen_dest !== version.dest
        || egress_seen_exception !== version.exception || egress_seen_color !== version.color) return 1'b0;
    if (egress_seen.size() != version.beats) return 1'b0;
    if (egress_seen_end_bytes !== 7'(end_bytes(version.len))) return 1'b0;
    for (int i = 0; i < version.beats; i++) begin
      if (egress_seen[i] !== egress_beats[version.first_beat + i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string egress_difference(int version_index, output int beat, output int position);
    egress_version_t version;
    version = egress_versions[version_index];
    beat = -1;
    position = -1;
    if (egress_seen_len !== version.len) begin
      return $sformatf("egr_len expected %0d seen %0d", version.len, egress_seen_len);
    end
    if (egress_seen.size() != version.beats) begin
      return $sformatf("%0d beats expected, %0d seen", version.beats, egress_seen.size());
    end
    if (egress_seen_dir !== version.dir) return $sformatf("egr_dir expected %0d seen %0d", version.dir, egress_seen_dir);
    if (egress_seen_port !== version.port) begin
      return $sformatf("egr_port expected %0d seen %0d", version.port, egress_seen_port);
    end
    if (egress_seen_bd !== version.bd) return $sformatf("egr_bd expected %0d seen %0d", version.bd, egress_seen_bd);
    if (egress_seen_dest !== version.dest) begin
      return $sformatf("egr_dest expected %0d seen %0d", version.dest, egress_seen_dest);
    end
    if (egress_seen_exception !== version.exception) begin
      return $sformatf("egr_exception expected %0d seen %0d", version.exception, egress_seen_exception);
    end
    if (egress_seen_color !== version.color) begin
      return $sformatf("egr_color expected %0d seen %0d", version.color, egress_seen_color);
    end
    if (egress_seen_end_bytes !== 7'(end_bytes(version.len))) begin
      return $sformatf("egr_bytes of the end beat expected %0d seen %0d", end_bytes(version.len),
                       egress_seen_end_bytes);
    end
    for (int i = 0; i < version.beats; i++) begin
      logic [511:0] expected_beat;
      int found;
      expected_beat = egress_beats[version.first_beat + i];
      found = first_byte_difference(expected_beat, egress_seen[i]);
      if (found >= 0) begin
        int last;
        beat = i;
        position = found;
        last = found;
        for (int k = 63; k > found; k--) begin
          if (expected_beat[8*k +: 8] !== egress_seen[i][8*k +: 8]) begin
            last = k;
            break;
          end
        end
        return $sformatf("beat %0d bytes %0d to %0d differ, first at packet byte %0d: expected %02h seen %02h", i,
                         found, last, 64 * i + found, expected_beat[8*found +: 8], egress_seen[i][8*found +: 8]);
      end
    end
    return "";
  endfunction

  function automatic void report_egress(int expect_index);
    expect_t entry;
    int beat;
    int position;
    string prefix;
    entry = egress_expect[expect_index];
    prefix = $sformatf("egress packet %0d (ingress packet %0d)", egress_packets, entry.id);
    if (entry.versions == 1) begin
      fail($sformatf("%s: %s", prefix, egress_difference(entry.first_version, beat, position)));
    end else begin
      fail($sformatf("%s matches none of its %0d versions", prefix, entry.versions));
    end
    for (int v = 0; v < entry.versions; v++) begin
      string difference;
      difference = egress_difference(entry.first_version + v, beat, position);
      if (entry.versions > 1) $display("  version %0d: %s", v, difference);
      if (beat >= 0) begin
        $display("  expected beat %0d: %h", beat, egress_beats[egress_versions[entry.first_version + v].first_beat + beat]);
        $display("  seen beat %0d:     %h", beat, egress_seen[beat]);
      end
    end
  endfunction

  function automatic void finish_egress_packet();
    int index;
    bit matched;
    expect_t entry;
    index = next_egress();
    if (index < 0) begin
      fail($sformatf("unexpected egress packet %0d: len %0d dir %0d port %0d bd %0d dest %0d exception %0d",
                     egress_packets, egress_seen_len, egress_seen_dir, egress_seen_port, egress_seen_bd,
                     egress_seen_dest, egress_seen_exception));
      egress_packets++;
      return;
    end
    entry = egress_expect[index];
    matched = 1'b0;
    for (int v = 0; v < entry.versions; v++) begin
      if (egress_matches(entry.first_version + v)) matched = 1'b1;
    end
    if (!matched) report_egress(index);
    egress_next = index + 1;
    egress_packets++;
  endfunction

  function automatic void take_egress_beat();
    int index;
    int beat_bytes;
    if (egr_sop) begin
      if (egress_collecting) begin
        fail($sformatf("egress packet %0d: egr_sop after %0d beats without egr_eop", egress_packets,
                       egress_seen.size()));
      end
      egress_collecting = 1'b1;
      egress_seen.delete();
      egress_seen_dir = egr_dir;
      egress_seen_len = egr_len;
      egress_seen_port = egr_port;
      egress_seen_bd = egr_bd;
      egress_seen_dest = egr_dest;
      egress_seen_exception = egr_exception;
      egress_seen_color = egr_color;
      index = next_egress();
      egress_packet_id = index >= 0 ? egress_expect[index].id : -1;
      // latency counts clk edges from the edge that takes the first beat at ingress (ing_valid and
      // ing_ready high, so the beat is in the port register) to the edge that first shows
      // egr_valid with egr_sop
      if (egress_packet_id >= 0 && (packets[egress_packet_id].flags & FLAG_IDLE) != 0
          && first_in_cycle[egress_packet_id] >= 0) begin
        int latency;
        latency = egress_appear_cycle - first_in_cycle[egress_packet_id];
        if (verbose) $display("latency of ingress packet %0d: %0d cycles", egress_packet_id, latency);
        if (latency > latency_max) latency_max = latency;
        latency_count++;
      end
      if (egress_packet_id >= 0 && (packets[egress_packet_id].flags & FLAG_WINDOW) != 0) begin
        if (window_first_sop < 0) window_first_sop = cycle + 1;
        window_last_sop = cycle + 1;
        window_packets++;
      end
    end else if (!egress_collecting) begin
      fail($sformatf("egress beat without egr_sop after packet %0d", egress_packets));
      return;
    end else if ({egr_dir, egr_len, egr_port, egr_bd, egr_dest, egr_exception, egr_color} != '0) begin
      fail($sformatf("egress packet %0d beat %0d: descriptor not zero after the first beat", egress_packets,
                     egress_seen.size()));
    end
    egress_seen.push_back(egr_data);
    beat_bytes = egr_eop ? int'(egr_bytes) : 64;
    if (egress_packet_id >= 0 && (packets[egress_packet_id].flags & FLAG_WINDOW) != 0) begin
      if (window_first_cycle < 0) begin
        window_first_cycle = cycle + 1;
        window_start_time = $realtime;
      end
      window_last_cycle = cycle + 1;
      window_end_time = $realtime;
      window_bytes += beat_bytes;
    end
    if (egr_eop) begin
      egress_seen_end_bytes = egr_bytes;
      finish_egress_packet();
      egress_collecting = 1'b0;
    end else if (egress_seen.size() > 300) begin
      fail($sformatf("egress packet %0d: no egr_eop after 300 beats", egress_packets));
      egress_collecting = 1'b0;
    end
  endfunction

  function automatic logic [EGRESS_WIDTH-1:0] egress_pins();
    return {egr_valid, egr_sop, egr_eop, egr_bytes, egr_dir, egr_len, egr_port, egr_bd, egr_dest, egr_exception,
            egr_color, egr_data};
  endfunction

  function automatic void watch_egress();
    logic ready;
    logic [EGRESS_WIDTH-1:0] now;
    ready = pick_ready(egress_ready_percent, egress_stall_until);
    now = egress_pins();
    if (!scoring) begin
      egress_collecting = 1'b0;
    end else begin
      if (egress_held && now !== egress_last) begin
        fail($sformatf("egress beat changed while egr_ready was low (packet %0d, beat %0d): valid %0d->%0d sop %0d->%0d eop %0d->%0d len %0d->%0d data %s",
                       egress_packets, egress_seen.size(), egress_last[EGRESS_WIDTH-1], egr_valid,
                       egress_last[EGRESS_WIDTH-2], egr_sop, egress_last[EGRESS_WIDTH-3], egr_eop,
                       egress_last[512+2+10+10+6 +: 14], egr_len,
                       pick(egress_last[511:0] === egr_data, "held", "changed")));
      end
      if (egr_valid && egr_sop && !egress_held) egress_appear_cycle = cycle;
      if (egr_valid && ready) take_egress_beat();
    end
    egress_held = scoring && egr_valid && !ready;
    egress_last = now;
    egr_ready = ready;
  endfunction

  // replication receiver and scoreboard

  int rep_ready_percent = 100;
  int rep_stall_until = 0;
  bit rep_held = 1'b0;
  logic [REP_WIDTH-1:0] rep_last = '0;
  int rep_descriptors = 0;

  function automatic void take_descriptor();
    int index;
    bit matched;
    expect_t entry;
    rep_version_t version;
    index = next_rep();
    if (index < 0) begin
      fail($sformatf("unexpected replication descriptor %0d: bitmap %h bd %0d port %0d len %0d dir %0d",
                     rep_descriptors, rep_bitmap, rep_bd, rep_port, rep_len, rep_dir));
      rep_descriptors++;
      return;
    end
    entry = rep_expect[index];
    matched = 1'b0;
    for (int v = 0; v < entry.versions; v++) begin
      version = rep_versions[entry.first_version + v];
      if (rep_bitmap === version.bitmap && rep_bd === version.bd && rep_port === version.port
          && rep_len === version.len && rep_dir === version.dir) matched = 1'b1;
    end
    if (!matched) begin
      version = rep_versions[entry.first_version];
      fail($sformatf("replication descriptor %0d (ingress packet %0d): expected bitmap %h bd %0d port %0d len %0d dir %0d, seen bitmap %h bd %0d port %0d len %0d dir %0d",
                     rep_descriptors, entry.id, version.bitmap, version.bd, version.port, version.len,
                     version.dir, rep_bitmap, rep_bd, rep_port, rep_len, rep_dir));
    end
    rep_next = index + 1;
    rep_descriptors++;
  endfunction

  function automatic void watch_replication();
    logic ready;
    logic [REP_WIDTH-1:0] now;
    ready = pick_ready(rep_ready_percent, rep_stall_until);
    now = {rep_valid, rep_bitmap, rep_bd, rep_port, rep_len, rep_dir};
    if (scoring) begin
      if (rep_held && now !== rep_last) begin
        fail($sformatf("replication descriptor %0d changed while rep_ready was low: %h -> %h", rep_descriptors,
                       rep_last, now));
      end
      if (rep_valid && ready) take_descriptor();
    end
    rep_held = scoring && rep_valid && !ready;
    rep_last = now;
    rep_ready = ready;
  endfunction

  // ingress source

  int ingress_packet = 0;
  int ingress_beat = 0;
  bit ingress_active = 1'b0;
  int ingress_wait = -1;
  bit ingress_ready_seen = 1'b0;
  int ingress_gap_percent = 0;
  int last_first_beat = -100;
  int ingress_blocked = 0;
  int packets_started = 0;
  logic [511:0] junk = '0;

  function automatic bit outputs_done_before(int id);
    int index;
    index = next_egress();
    if (index >= 0 && egress_expect[index].id < id) return 1'b0;
    index = next_rep();
    if (index >= 0 && rep_expect[index].id < id) return 1'b0;
    index = next_meter();
    if (index >= 0 && meter_expect[index].id < id) return 1'b0;
    return !egress_collecting && quiet_cycles >= IDLE_CYCLES;
  endfunction

  function automatic bit packet_eligible(int id);
    packet_t packet;
    packet = packets[id];
    if (packet.segment != segment) return 1'b0;
    if (steps_done < packet.wait_steps) return 1'b0;
    if ((packet.flags & FLAG_IDLE) != 0 && !outputs_done_before(id)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void offer_beat();
    packet_t packet;
    logic [511:0] data;
    logic [511:0] mask;
    bit last;
    int valid_bytes;
    packet = packets[ingress_packet];
    data = ingress_beats[packet.first_beat + ingress_beat];
    last = (ingress_beat == packet.beats - 1);
    valid_bytes = last ? end_bytes(packet.len) : 64;
    // bytes past the end are don't-care at the pins
    mask = valid_bytes == 64 ? {512{1'b1}} : ({512{1'b1}} >> (8 * (64 - valid_bytes)));
    ing_data = (data & mask) | (junk & ~mask);
    ing_valid = 1'b1;
    ing_sop = (ingress_beat == 0);
    ing_eop = last;
    ing_bytes = 7'(valid_bytes);
    if (ingress_beat == 0) begin
      ing_dir = packet.dir;
      ing_len = packet.len;
      ing_port = packet.port;
      ing_bd = packet.bd;
      ing_dest = packet.dest;
    end else begin
      ing_dir = 1'($urandom);
      ing_len = 14'($urandom);
      ing_port = 6'($urandom);
      ing_bd = 10'($urandom);
      ing_dest = 10'($urandom);
    end
  endfunction

  bit ingress_taken = 1'b0;

  function automatic void record_ingress();
    ingress_taken = rst_n && ing_valid && ingress_ready_seen;
    if (!ingress_taken) return;
    if (ing_sop) begin
      if (cycle - last_first_beat < 2) begin
        fail($sformatf("first beats of ingress packets %0d and %0d taken %0d cycles apart", ingress_packet - 1,
                       ingress_packet, cycle - last_first_beat));
      end
      last_first_beat = cycle;
      first_in_cycle[ingress_packet] = cycle;
      packets_started++;
    end
    if (ing_sop && ing_eop && ing_ready) begin
      fail($sformatf("ing_ready high in the cycle after one-beat ingress packet %0d was taken", ingress_packet));
    end
    ingress_beat++;
    if (ing_eop) begin
      ingress_packet++;
      ingress_beat = 0;
      ingress_active = 1'b0;
      ingress_wait = -1;
    end
  endfunction

  function automatic void drive_ingress();
    if (!rst_n) begin
      // a core reset loses the packet on offer and the rest of its segment
      ingress_active = 1'b0;
      ingress_beat = 0;
      ingress_wait = -1;
      while (reset_step && ingress_packet < packets.size() && packets[ingress_packet].segment <= segment) begin
        ingress_packet++;
      end
      ing_valid = 1'b0;
      ingress_ready_seen = 1'b0;
      return;
    end
    if (!(ing_valid && !ingress_taken)) begin
      ing_valid = 1'b0;
      ing_sop = 1'($urandom);
      ing_eop = 1'($urandom);
      if (ingress_active) begin
        if (ingress_gap_percent == 0 || $urandom_range(99) >= ingress_gap_percent) offer_beat();
      end else begin
        while (ingress_packet < packets.size() && packets[ingress_packet].segment < segment) begin
          ingress_packet++;
        end
        if (ingress_packet < packets.size() && packet_eligible(ingress_packet)) begin
          if (ingress_wait < 0) ingress_wait = packets[ingress_packet].gap;
          if (ingress_wait > 0) begin
            ingress_wait--;
          end else begin
            ingress_active = 1'b1;
            offer_beat();
          end
        end
      end
    end
    ingress_ready_seen = ing_ready;
    if (ing_valid && !ing_ready) ingress_blocked++;
  endfunction

  function automatic bit ingress_idle();
    if (ingress_active || ing_valid) return 1'b0;
    if (ingress_packet >= packets.size()) return 1'b1;
    if (packets[ingress_packet].segment > segment) return 1'b1;
    return packets[ingress_packet].wait_steps > steps_done;
  endfunction

  // test port in functional mode
  logic [2:0] instruction = 3'b000;
  int mbist_start = 0;

  // window of the first memory test for the power figure: the second march element reads and writes addresses 0
  // to 63 of all nine macros in its first 128 cycles, which begin 2048 cycles and a start-up of under 10 cycles
  // after the update; macros of fewer rows are idle over the rest of each element
  localparam int MBIST_WINDOW_FIRST = 2060;
  localparam int MBIST_WINDOW_LAST = 2170;
  bit mbist_window_shown = 1'b0;

  always @(negedge clk) begin
    if (instruction == 3'b101 && !mbist_window_shown && cycle - mbist_start == MBIST_WINDOW_FIRST) begin
      $display("FIGURE mbist_window_start_ns %0.1f", $realtime);
    end
    if (instruction == 3'b101 && !mbist_window_shown && cycle - mbist_start == MBIST_WINDOW_LAST) begin
      $display("FIGURE mbist_window_end_ns %0.1f", $realtime);
      mbist_window_shown = 1'b1;
    end
  end

  bit chain_test = 1'b0;
  bit parallel_loading = 1'b0;

  // the bench's instruction follows the update edge by 2 ns, so that edge is not checked. Before wrstn has
  // cleared the WIR at start-up, the instruction of a netlist is whatever its flops powered up with.
  function automatic void watch_test_port();
    bit parallel;
    if (chain_test || !started) return;
    parallel = (instruction == 3'b011 || instruction == 3'b100);
    if (!parallel && !updatewr && wpo !== '0) begin
      fail($sformatf("wpo %h not zero outside the parallel test instructions (instruction %03b)", wpo,
                     instruction));
    end
    wpi = 16'($urandom);
    if (parallel_loading) begin
      wpc_shift = 1'b0;
    end else if (!parallel) begin
      wpc_shift = 1'($urandom);
    end
  endfunction

  always @(negedge clk) begin
    track_core_reset();
    record_ingress();
    serve_meter();
    watch_egress();
    watch_replication();
    drive_ingress();
    watch_test_port();
    if (egr_valid || rep_valid || mtr_req_valid || egress_collecting || !rst_n) begin
      quiet_cycles = 0;
    end else begin
      quiet_cycles++;
    end
  end

  // apb master

  bit apb_busy = 1'b0;
  int apb_accesses = 0;

  always @(negedge pclk) begin
    if (started && presetn && !apb_tainted && apb_pready && !(apb_psel && apb_penable)) begin
      fail("apb_pready high outside an access phase");
    end
  end

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pstrb = '0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output int status);
    int waited;
    read_data = '0;
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    if (!presetn) begin
      status = APB_ABANDONED;
      apb_busy = 1'b0;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'($urandom);
    apb_pstrb = write ? strobe : 4'b0000;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      if (!presetn) begin
        // the access under way is abandoned
        apb_idle();
        status = APB_ABANDONED;
        apb_busy = 1'b0;
        return;
      end
      if (apb_pready) break;
      if (waited >= APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s of %03h did not end within %0d pclk cycles", pick(write, "write", "read"), address,
                       APB_WAIT_LIMIT));
        apb_idle();
        status = APB_TIMEOUT;
        apb_busy = 1'b0;
        return;
      end
      @(negedge pclk);
      waited++;
    end
    read_data = apb_prdata;
    status = apb_pslverr ? APB_ERROR : APB_OKAY;
    @(posedge pclk);
    #1;
    apb_idle();
    apb_accesses++;
    apb_busy = 1'b0;
  endtask

  function automatic string status_name(int status);
    case (status)
      APB_OKAY: return "okay";
      APB_ERROR: return "pslverr";
      APB_ABANDONED: return "abandoned";
      default: return "timeout";
    endcase
  endfunction

  function automatic void check_status(int status, int expected, string what, int line);
    bit good;
    case (expected)
      ERR_NONE: good = (status == APB_OKAY);
      ERR_ERROR: good = (status == APB_ERROR);
      ERR_EITHER: good = (status == APB_OKAY || status == APB_ERROR);
      ERR_RETRY: good = (status == APB_OKAY);
      ERR_ANY: good = 1'b1;
      default: good = 1'b0;
    endcase
    if (!good) begin
      fail($sformatf("%s (step at case line %0d) ended %s, expected %s", what, line, status_name(status),
                     pick(expected == ERR_ERROR, "pslverr", pick(expected == ERR_EITHER, "okay or pslverr", "okay"))));
    end
  endfunction

  task automatic apb_write_checked(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int expected,
                                   int line, output int status);
    logic [31:0] read_data;
    int tries;
    tries = 0;
    forever begin
      apb_access(1'b1, address, data, strobe, read_data, status);
      tries++;
      if (expected == ERR_RETRY && status == APB_ERROR && tries < 100) continue;
      break;
    end
    if (address >= ADDR_STAGE && address < ADDR_TABLE_CMD) begin
      int w;
      w = int'(address[4:2]);
      for (int k = 0; k < 4; k++) begin
        if (strobe[k]) stage_value[w][8*k +: 8] = data[8*k +: 8];
      end
      if (status != APB_OKAY) stage_known[w] = 1'b0;
    end
    if (verbose || tries > 1) begin
      $display("APB write %03h = %08h: %s after %0d tries", address, data, status_name(status), tries);
    end
    check_status(status, expected, $sformatf("APB write of %08h to %03h", data, address), line);
  endtask

  task automatic apb_read_checked(logic [11:0] address, logic [31:0] data, logic [31:0] mask, int expected,
                                  int line);
    logic [31:0] read_data;
    int status;
    int tries;
    tries = 0;
    forever begin
      apb_access(1'b0, address, '0, '0, read_data, status);
      tries++;
      if (expected == ERR_RETRY && status == APB_ERROR && tries < 100) continue;
      break;
    end
    check_status(status, expected, $sformatf("APB read of %03h", address), line);
    if (status == APB_OKAY && (expected == ERR_NONE || expected == ERR_RETRY || expected == ERR_EITHER)
        && (read_data & mask) !== (data & mask)) begin
      fail($sformatf("APB read of %03h (case line %0d): expected %08h seen %08h under mask %08h", address, line,
                     data & mask, read_data & mask, mask));
    end
  endtask

  // staging registers as last written
  logic [31:0] stage_value[8];
  bit stage_known[8];

  task automatic table_write(int table_number, int index, int length, logic [255:0] row, int expected, int line);
    int status;
    for (int w = 0; w < row_words(table_number); w++) begin
      if (!stage_known[w] || stage_value[w] !== row[32*w +: 32]) begin
        apb_write_checked(ADDR_STAGE + 12'(4 * w), row[32*w +: 32], 4'hf, ERR_NONE, line, status);
      end
    end
    apb_write_checked(ADDR_TABLE_CMD, table_command(table_number, index, length, 1'b1), 4'hf, expected, line,
                      status);
  endtask

  task automatic table_read(int table_number, int index, int line, logic [255:0] row, int length, bit alternative,
                            logic [255:0] other_row, int other_length);
    logic [31:0] read_data;
    logic [255:0] seen;
    int seen_length;
    int status;
    apb_write_checked(ADDR_TABLE_CMD, table_command(table_number, index, 0, 1'b0), 4'hf, ERR_NONE, line, status);
    for (int w = 0; w < 8; w++) begin
      stage_known[w] = 1'b0;
    end
    if (status != APB_OKAY) return;
    for (int w = 0; w < 8; w++) begin
      apb_access(1'b0, ADDR_STAGE + 12'(4 * w), '0, '0, read_data, status);
      check_status(status, ERR_NONE, $sformatf("APB read of STAGE%0d", w), line);
      seen[32*w +: 32] = read_data;
      stage_value[w] = read_data;
      stage_known[w] = (status == APB_OKAY);
    end
    seen_length = length;
    if (table_number == 8) begin
      apb_access(1'b0, ADDR_TABLE_CMD, '0, '0, read_data, status);
      check_status(status, ERR_NONE, "APB read of TABLE_CMD", line);
      seen_length = int'(read_data[19:16]);
    end
    if (!(seen === row && seen_length == length)
        && !(alternative && seen === other_row && seen_length == other_length)) begin
      fail($sformatf("table %0d row %0d (case line %0d) read back length %0d row %h, expected length %0d row %h%s",
                     table_number, index, line, seen_length, seen, length, row,
                     pick(alternative, $sformatf(" or length %0d row %h", other_length, other_row), "")));
    end
  endtask

  // wrapper serial port

  task automatic wrapper_align();
    if ($realtime - last_wrck_rise > 6.0) begin
      @(posedge wrck);
      #2;
    end
  endtask

  // inputs change just after a rising edge; wso is sampled just ahead of the edge that acts on them
  task automatic wrapper_cycle(bit select, bit shift, bit capture, bit update, bit data, output bit out);
    selectwir = select;
    shiftwr = shift;
    capturewr = capture;
    updatewr = update;
    wsi = data;
    @(negedge wrck);
    #8;
    out = wso;
    @(posedge wrck);
    #2;
  endtask

  task automatic shift_instruction(logic [2:0] code, bit update, int expected_old, int line);
    logic [2:0] old;
    bit out;
    wrapper_align();
    for (int i = 0; i < 3; i++) begin
      wrapper_cycle(1'b1, 1'b1, 1'b0, 1'b0, code[i], out);
      old[i] = out;
    end
    if (update) begin
      // scan enable is low when a parallel instruction takes effect and rises only in the wp and chains
      // steps, because ing_ready is a scan cell in the layout and would otherwise shift under the blocked check
      parallel_loading = (code == 3'b011 || code == 3'b100);
      wrapper_cycle(1'b1, 1'b0, 1'b0, 1'b1, 1'b0, out);
      instruction = code;
      parallel_loading = 1'b0;
      if (code == 3'b101) mbist_start = cycle;
      if (code >= 3'b001 && code <= 3'b100) begin
        core_tainted = 1'b1;
        apb_tainted = 1'b1;
      end
    end
    wrapper_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, out);
    if (expected_old >= 0 && expected_old < 8 && old !== 3'(expected_old)) begin
      fail($sformatf("WIR shift register held %03b before the load of %03b (case line %0d), expected %03b", old,
                     code, line, 3'(expected_old)));
    end
  endtask

  // held < 0: capture first; else WBY must still hold that bit
  task automatic check_bypass(int line, int held);
    logic [8:0] pattern;
    logic [8:0] seen;
    logic [8:0] expected;
    bit out;
    wrapper_align();
    pattern = 9'b1_0110_0101;
    if (held < 0) begin
      wrapper_cycle(1'b0, 1'b0, 1'b1, 1'b0, 1'b1, out);
    end
    for (int i = 0; i < 9; i++) begin
      wrapper_cycle(1'b0, 1'b1, 1'b0, 1'b0, pattern[i], out);
      seen[i] = out;
    end
    wrapper_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, out);
    expected = {pattern[7:0], held > 0};
    if (seen !== expected) begin
      fail($sformatf("WBY shifted out %09b for %09b %s (case line %0d), expected %09b", seen, pattern,
                     pick(held < 0, "after a capture", "without a capture"), line, expected));
    end
  endtask

  // fill < 0: random serial input
  task automatic shift_data(int count, int fill);
    bit out;
    wrapper_align();
    wrapper_cycle(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, out);
    for (int i = 0; i < count; i++) begin
      wrapper_cycle(1'b0, 1'b1, 1'b0, 1'b0, fill < 0 ? 1'($urandom) : 1'(fill), out);
    end
    wrapper_cycle(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, out);
    wrapper_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, out);
  endtask

  task automatic parallel_shift(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      wpc_shift = (i % 8) != 7;
    end
    @(negedge clk);
    wpc_shift = 1'b0;
  endtask

  // The chains are empty in the RTL and stitched in the netlist, so each chain's length is found
  // as the delay, up to the bound, at which wpo repeats wpi. Scan cells drive the chain from QN,
  // so a chain of odd length inverts.
  task automatic check_chains(int bound, int window, int line);
    logic [15:0] sent[$];
    logic [15:0] seen[$];
    int total;
    int shortest;
    int longest;
    total = bound + window;
    chain_test = 1'b1;
    @(negedge pclk_free);
    @(negedge clk_free);

    // switch while both clocks are low
    scan_clk = 1'b0;
    scan_clock = 1'b1;
    wpc_shift = 1'b1;
    for (int k = 0; k < total; k++) begin
      wpi = 16'($urandom);
      sent.push_back(wpi);
      #4;
      seen.push_back(wpo);
      #1;
      scan_clk = 1'b1;
      #5;
      scan_clk = 1'b0;
    end
    wpc_shift = 1'b0;
    @(negedge pclk_free);
    @(negedge clk_free);
    scan_clock = 1'b0;
    chain_test = 1'b0;
    shortest = bound + 1;
    longest = -1;
    for (int i = 0; i < 16; i++) begin
      int found;
      found = -1;
      for (int length = 0; length <= bound && found < 0; length++) begin
        bit match;
        match = 1'b1;
        for (int k = length; k < total; k++) begin
          if (seen[k][i] !== (sent[k - length][i] ^ 1'(length))) begin
            match = 1'b0;
            break;
          end
        end
        if (match) found = length;
      end
      if (found < 0) begin
        fail($sformatf("chain %0d (case line %0d): the pattern at wpi did not reach wpo within %0d cycles",
                       i, line, bound));
      end else begin
        if (found < shortest) shortest = found;
        if (found > longest) longest = found;
      end
    end
    $display("scan chains of instruction %03b: %0d to %0d cells", instruction, shortest, longest);
  endtask

  // a stuck bit that the macro models take from the command line (+stuck_macro, +stuck_addr) must be the
  // first failure of a finished run, so it replaces the case's expectation of a clean run
  localparam string MACRO_NAMES [9] = '{"u_vni0", "u_vni1", "u_ep0", "u_ep1", "u_attr", "u_bmap", "u_nh0", "u_nh1",
                                        "u_tmpl"};

  function automatic int stuck_macro();
    string name;
    if (!$value$plusargs("stuck_macro=%s", name) || name.len() == 0) return -1;
    foreach (MACRO_NAMES[i]) begin
      if (MACRO_NAMES[i] == name) return i;
    end
    fail($sformatf("+stuck_macro=%s names no macro", name));
    return -1;
  endfunction

  task automatic read_mbist(logic [16:0] expected, logic [16:0] mask, int line);
    logic [16:0] result;
    bit out;
    int macro;
    int unsigned address;
    macro = stuck_macro();
    if (macro >= 0 && expected[0] && mask[0]) begin
      if (!$value$plusargs("stuck_addr=%d", address)) address = 0;
      expected = {11'(address), 4'(macro), 2'b11};
      mask = '1;
    end
    wrapper_align();
    wrapper_cycle(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, out);
    for (int i = 0; i < MBIST_BITS; i++) begin
      wrapper_cycle(1'b0, 1'b1, 1'b0, 1'b0, 1'($urandom), out);
      result[i] = out;
    end
    wrapper_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, out);
    $display("memory test result %05h: done %0d fail %0d macro %0d address %0d (cycle %0d)", result, result[0],
             result[1], result[5:2], result[16:6], cycle);
    if ((result & mask) !== (expected & mask)) begin
      fail($sformatf("memory test result %05h, expected %05h under mask %05h (case line %0d)", result, expected,
                     mask, line));
    end
  endtask

  // control steps

  task automatic apply_reset(string which, bit level);
    case (which)
      "core": begin
        @(posedge clk);
        #0.2;
        rst_n = level;
        reset_step = !level;
        if (level) begin
          segment++;
          core_tainted = 1'b0;
        end
      end
      "apb": begin
        @(posedge pclk);
        #3.3;
        presetn = level;
        if (level) apb_tainted = 1'b0;
        if (!level) begin
          for (int w = 0; w < 8; w++) begin
            stage_value[w] = '0;
            stage_known[w] = 1'b1;
          end
        end
      end
      "wrap": begin
        if (wrck_enable) begin
          @(posedge wrck);
        end
        #4.1;
        wrstn = level;
        if (!level) instruction = 3'b000;
      end
      default: fail($sformatf("unknown reset %s", which));
    endcase
    $display("%s reset %s at cycle %0d", which, pick(level, "released", "asserted"), cycle);
  endtask

  task automatic wait_cycles(string which, int count);
    case (which)
      "clk": repeat (count) @(negedge clk);
      "pclk": repeat (count) @(negedge pclk);
      "wrck": repeat (count) @(negedge wrck);
      "mbist": while (cycle - mbist_start < count) @(negedge clk);
      default: fail($sformatf("unknown clock %s", which));
    endcase
  endtask

  task automatic drain(int line);
    int waited;
    int progress;
    int last_progress;
    waited = 0;
    last_progress = -1;
    forever begin
      @(negedge clk);
      progress = packets_started + egress_packets + rep_descriptors + meter_requests + egress_seen.size();
      if (progress != last_progress) waited = 0;
      last_progress = progress;
      waited++;
      if (ingress_idle() && outputs_done_before(ingress_packet) && quiet_cycles >= QUIET_CYCLES) break;
      if (waited > DRAIN_CYCLES) begin
        int e;
        int r;
        int m;
        e = next_egress();
        r = next_rep();
        m = next_meter();
        fail($sformatf("outputs stalled for %0d cycles (case line %0d): next ingress packet %0d of %0d%s, next egress packet %0d, next descriptor %0d, next meter request %0d",
                       DRAIN_CYCLES, line, ingress_packet, packets.size(), pick(ing_valid, " on offer", ""),
                       e >= 0 ? egress_expect[e].id : -1, r >= 0 ? rep_expect[r].id : -1,
                       m >= 0 ? meter_expect[m].id : -1));
        $display("  ing_ready %0d egr_valid %0d rep_valid %0d", ing_ready, egr_valid, rep_valid);
        $display("BENCH FAIL: run %s stopped", test_name);
        $finish;
      end
    end
  endtask

  task automatic wait_packets(int count, int line);
    int waited;
    int last;
    waited = 0;
    last = packets_started;
    while (packets_started < count) begin
      @(negedge clk);
      if (packets_started != last) waited = 0;
      last = packets_started;
      waited++;
      if (waited > DRAIN_CYCLES) begin
        fail($sformatf("ingress stalled for %0d cycles before packet %0d (case line %0d), ing_ready %0d",
                       DRAIN_CYCLES, count, line, ing_ready));
        $display("BENCH FAIL: run %s stopped", test_name);
        $finish;
      end
    end
  endtask

  task automatic stall(string which, int count, int min_blocked, int line);
    int start;
    int blocked;
    start = ingress_blocked;
    if (which == "rep") begin
      rep_stall_until = cycle + count;
    end else begin
      egress_stall_until = cycle + count;
    end
    repeat (count) @(negedge clk);
    blocked = ingress_blocked - start;
    $display("%s ready held low for %0d cycles: ingress held back in %0d of them", which, count, blocked);
    if (blocked < min_blocked) begin
      fail($sformatf("ingress held back in %0d cycles of the %s stall (case line %0d), expected at least %0d",
                     blocked, which, line, min_blocked));
    end
  endtask

  task automatic check_blocked(int count, int line);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      if (ing_ready) begin
        fail($sformatf("ing_ready high %0d cycles into a test instruction (case line %0d)", i, line));
        break;
      end
    end
  endtask

  task automatic wait_unblocked(int count, int line);
    int i;
    for (i = 0; i < count; i++) begin
      @(negedge clk);
      if (ing_ready) break;
    end
    if (i == count) begin
      fail($sformatf("ing_ready still low after %0d cycles (case line %0d)", count, line));
    end else begin
      $display("ing_ready high after %0d cycles", i);
    end
  endtask

  // the beat is judged by its pins alone, because the scoreboard is off once a test instruction is loaded
  task automatic check_taken(int count, int line);
    logic [EGRESS_WIDTH-1:0] held;
    int i;
    @(negedge clk);
    if (egr_valid !== 1'b1 || egr_ready !== 1'b0) begin
      fail($sformatf("no egress beat held with egr_ready low at the taken check (case line %0d): egr_valid %b egr_ready %b",
                     line, egr_valid, egr_ready));
      return;
    end
    held = egress_pins();
    egress_ready_percent = 100;
    for (i = 0; i < count; i++) begin
      @(negedge clk);
      if (egress_pins() !== held) break;
    end
    if (i == count) begin
      fail($sformatf("egress beat still held %0d cycles after egr_ready rose under instruction %03b (case line %0d)",
                     count, instruction, line));
    end else begin
      $display("held egress beat taken %0d cycles after egr_ready rose under instruction %03b", i + 1, instruction);
    end
  endtask

  task automatic print_figure(string name);
    case (name)
      "bytes_per_cycle": begin
        if (window_first_cycle < 0) begin
          fail("no egress in the measurement window");
        end else begin
          $display("FIGURE bytes_per_cycle %0.2f",
                   real'(window_bytes) / real'(window_last_cycle - window_first_cycle + 1));
          $display("FIGURE window_start_ns %0.1f", window_start_time);
          $display("FIGURE window_end_ns %0.1f", window_end_time);
        end
      end
      "cycles_per_packet": begin
        if (window_packets < 2) begin
          fail("fewer than two packets in the measurement window");
        end else begin
          $display("FIGURE cycles_per_packet %0.3f",
                   real'(window_last_sop - window_first_sop) / real'(window_packets - 1));
        end
      end
      "latency_cycles": begin
        if (latency_count == 0) begin
          fail("no packet measured for latency");
        end else begin
          $display("FIGURE latency_cycles %0d", latency_max);
        end
      end
      default: fail($sformatf("unknown figure %s", name));
    endcase
  endtask

  task automatic run_step(step_t step);
    int status;
    if (verbose) $display("step at line %0d: %s %s (cycle %0d)", step.line, step.kind, step.target, cycle);
    case (step.kind)
      "w": apb_write_checked(12'(step.value[0]), 32'(step.value[1]), 4'(step.value[2]), int'(step.value[3]),
                             step.line, status);
      "r": apb_read_checked(12'(step.value[0]), 32'(step.value[1]), 32'(step.value[2]), int'(step.value[3]),
                            step.line);
      "wbg": begin
        fork
          begin
            int background_status;
            apb_write_checked(12'(step.value[0]), 32'(step.value[1]), 4'(step.value[2]), int'(step.value[3]),
                              step.line, background_status);
            $display("background APB write of %03h ended %s", 12'(step.value[0]), status_name(background_status));
          end
        join_none
        // let the access reach its access phase
        @(negedge pclk);
        @(negedge pclk);
      end
      "tw": table_write(int'(step.value[0]), int'(step.value[1]), int'(step.value[2]), step.value[4],
                        int'(step.value[3]), step.line);
      "tr": table_read(int'(step.value[0]), int'(step.value[1]), step.line, step.value[3], int'(step.value[2]),
                       step.count >= 6, step.value[5], int'(step.value[4]));
      "rst": apply_reset(step.target, step.value[0][0]);
      "wait": wait_cycles(step.target, int'(step.value[0]));
      "drain": drain(step.line);
      "ready": begin
        if (step.target == "rep") begin
          rep_ready_percent = int'(step.value[0]);
        end else begin
          egress_ready_percent = int'(step.value[0]);
        end
      end
      "gap": ingress_gap_percent = int'(step.value[0]);
      "spurious": spurious_percent = int'(step.value[0]);
      "stall": stall(step.target, int'(step.value[0]), int'(step.value[1]), step.line);
      "clock": begin
        wrck_enable = step.value[0][0];
        $display("wrck %s at cycle %0d", pick(wrck_enable, "running", "stopped"), cycle);
      end
      "wir": shift_instruction(3'(step.value[0]), 1'b1, int'(step.value[1]), step.line);
      "wirshift": shift_instruction(3'(step.value[0]), 1'b0, int'(step.value[1]), step.line);
      "wby": check_bypass(step.line, step.count >= 1 ? int'(step.value[0]) : -1);
      "dr": shift_data(int'(step.value[0]), step.count >= 2 ? int'(step.value[1]) : -1);
      "chains": check_chains(int'(step.value[0]), int'(step.value[1]), step.line);
      "wp": parallel_shift(int'(step.value[0]));
      "mbist": read_mbist(17'(step.value[0]), 17'(step.value[1]), step.line);
      "blocked": check_blocked(int'(step.value[0]), step.line);
      "unblocked": wait_unblocked(int'(step.value[0]), step.line);
      "taken": check_taken(int'(step.value[0]), step.line);
      "figure": print_figure(step.target);
      default: fail($sformatf("unknown step %s at case line %0d", step.kind, step.line));
    endcase
  endtask

  task automatic start_up();
    logic [31:0] read_data;
    int status;
    int polls;

    // each reset falls once, so asynchronous clears act from any start state
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    wrstn = 1'b0;
    repeat (4) @(posedge pclk);
    started = 1'b1;
    #1.3;
    presetn = 1'b1;
    @(posedge wrck);
    #2.1;
    wrstn = 1'b1;
    repeat (3) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    polls = 0;
    do begin
      apb_access(1'b0, ADDR_STATUS, '0, '0, read_data, status);
      polls++;
    end while ((status != APB_OKAY || read_data[0]) && polls < 50);
    if (status != APB_OKAY || read_data[0]) begin
      fail($sformatf("STATUS reads %08h (%s) after reset", read_data, status_name(status)));
    end
    for (int w = 0; w < 8; w++) begin
      stage_value[w] = '0;
      stage_known[w] = 1'b1;
    end
  endtask

  function automatic void final_checks();
    int skipped;
    skipped = 0;
    if (ingress_packet < packets.size()) begin
      fail($sformatf("ingress packets %0d to %0d were never offered", ingress_packet, packets.size() - 1));
    end
    if (next_egress() >= 0 || next_rep() >= 0 || next_meter() >= 0) begin
      fail("expected outputs left over at the end of the run");
    end
    foreach (packets[i]) begin
      if (first_in_cycle[i] < 0) skipped++;
    end
    for (int i = egress_next; i < egress_expect.size(); i++) begin
      if (egress_expect[i].segment > segment) begin
        fail($sformatf("expected egress of ingress packet %0d never checked", egress_expect[i].id));
        break;
      end
    end
    $display("run %s: %0d packets offered, %0d lost to resets, %0d egress packets, %0d descriptors, %0d meter requests, %0d APB accesses, %0d cycles",
             test_name, packets.size(), skipped, egress_packets, rep_descriptors, meter_requests, apb_accesses,
             cycle);
  endfunction

  initial begin : control
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    verbose = $test$plusargs("verbose");
    junk = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
            $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    load_inputs({case_dir, "/", test_name, ".in"});
    load_outputs({case_dir, "/", test_name, ".out"});
    first_in_cycle = new[packets.size()];
    foreach (first_in_cycle[i]) first_in_cycle[i] = -1;
    $display("run %s: %0d steps, %0d packets, %0d egress, %0d descriptors and %0d meter requests expected",
             test_name, steps.size(), packets.size(), egress_expect.size(), rep_expect.size(), meter_expect.size());
    start_up();
    foreach (steps[i]) begin
      wait_packets(steps[i].wait_packets, steps[i].line);
      run_step(steps[i]);
      steps_done = i + 1;
    end
    drain(0);
    final_checks();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  end

endmodule
