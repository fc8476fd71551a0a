`timescale 1ns/1ps

// NAMES lists the enables from the top bit down, and a name with [N] stands for N bits with name0 at the bottom.
// SIZE is the width of one entry where a register array is flattened in the netlist.
module enable_count #(
  parameter int N = 1,
  parameter string NAMES = "",
  parameter int SIZE = 0
) (
  input logic clk,
  input logic [N-1:0] enable
);

  real from_ns;
  real to_ns;
  logic [N-1:0] trace [$];

  initial begin
    if (!$value$plusargs("activity_from_ns=%f", from_ns)) begin
      $fatal(1, "enable_count: no +activity_from_ns");
    end
    if (!$value$plusargs("activity_to_ns=%f", to_ns)) begin
      $fatal(1, "enable_count: no +activity_to_ns");
    end
  end

  // the enables as the registers take them at the edge
  always @(posedge clk) begin
    if ($realtime > from_ns && $realtime <= to_ns) begin
      trace.push_back(enable);
    end
  end

  final begin
    $display("ENABLE %m edges %0d size %0d names %s", trace.size(), SIZE, NAMES);
    foreach (trace[i]) begin
      $display("ENABLE %m edge %0d %h", i, trace[i]);
    end
  end

endmodule

// core clock edges
bind vgw_slice enable_count #(
  .N(1),
  .NAMES("clock")
) u_enable_count (
  .clk(clk_core),
  .enable(1'b1)
);

bind vgw_parser enable_count #(
  .N(3),
  .NAMES("first_beat first_wait fire")
) u_enable_count (
  .clk(clk),
  .enable({first_beat,
           rst || first_beat || fire,
           fire})
);

bind vgw_lookup enable_count #(
  .N(9),
  .NAMES("early_valid valid3 valid4 valid5 valid6 meter_request valid7 valid8 valid9")
) u_enable_count (
  .clk(clk),
  .enable({early_valid,
           valid3,
           valid4,
           valid5,
           valid6,
           rst || valid6,
           valid7,
           valid8,
           valid9})
);

bind vgw_queue enable_count #(
  .N(STORE + 5),
  .NAMES("entry[7] head not_empty write_pointer read_pointer stored"),
  .SIZE(WIDTH)
) u_enable_count (
  .clk(clk),
  .enable({(STORE'(1) << write_pointer) & {STORE{store_push}},
           head_free,
           rst || head_free,
           rst || store_push,
           rst || store_pop,
           rst || (store_push != store_pop)})
);

bind vgw_packet_buffer enable_count #(
  .N(DEPTH + 2),
  .NAMES("entry[16] write_ptr read_ptr"),
  .SIZE(ENTRY_BITS)
) u_enable_count (
  .clk(clk),
  .enable({write_enable,
           rst || wr_valid,
           rst || pop})
);

bind vgw_realign enable_count #(
  .N(9),
  .NAMES("advance_or_reset ahead ahead_dir packet header shift head_pop advance step_valid")
) u_enable_count (
  .clk(clk),
  .enable({rst || advance,
           rst || (advance && (ahead_after_flush || ahead_idle || start)),
           advance && (ahead_after_flush || (ahead_idle && ahead_count == 2'd0)),
           advance && cur_valid,
           result_pop && result.insert,
           advance && shift,
           head_pop,
           advance,
           advance && step_valid})
);

bind vgw_flood enable_count #(
  .N(5),
  .NAMES("prune_valid pruned_valid8 take skid_valid load_output")
) u_enable_count (
  .clk(clk),
  .enable({prune_valid,
           pruned_valid8,
           take,
           rst || load_output || take,
           rst || load_output})
);

bind vgw_egress enable_count #(
  .N(3),
  .NAMES("skid_load out_load_or_reset out_load")
) u_enable_count (
  .clk(clk),
  .enable({skid_load,
           rst || out_load,
           out_load})
);

bind vgw_counters enable_count #(
  .N(DROP_REASONS),
  .NAMES("counter[7]"),
  .SIZE(32)
) u_enable_count (
  .clk(clk),
  .enable({DROP_REASONS{rst}} | drop_clear | drop_pulse)
);

// The default arm of the sequence covers DONE and the two unused codes.
bind vgw_table_access enable_count #(
  .N(71),
  .NAMES("request row grant issue config template[64] state ack error")
) u_enable_count (
  .clk(clk),
  .enable({state == IDLE && request_seen,
           (state == IDLE && request_seen) || (state == EXECUTE && !table_op && !write_op) || state == CAPTURE,
           state == EXECUTE && granted,
           state == ISSUE,
           rst || (state == EXECUTE && !table_op && write_op),
           {64{state == ISSUE && write_op && table_select[TABLE_TMPL]}} & (64'd1 << index[5:0]),
           rst || (state == ARM && !request_seen) || (state == IDLE && request_seen)
             || (state == EXECUTE && (!table_op || mbist_active || granted)) || state == ISSUE || state == CAPTURE
             || (state != ARM && state != IDLE && state != EXECUTE && state != ISSUE && state != CAPTURE && !request_seen),
           rst || (state == EXECUTE && (!table_op || mbist_active)) || (state == ISSUE && write_op) || state == CAPTURE
             || (state != ARM && state != IDLE && state != EXECUTE && state != ISSUE && state != CAPTURE && !request_seen),
           rst || (state == IDLE && request_seen) || (state == EXECUTE && table_op && mbist_active)})
);

// Forwarded accesses and valid commands leave for the core, every other access is answered locally.
bind vgw_apb enable_count #(
  .N(14),
  .NAMES("access phase done request reply command stage[8]"),
  .SIZE(32)
) u_enable_count (
  .clk(pclk),
  .enable({access_on,
           prst || (access_on && !core_reset && (is_forwarded || (is_command && pwrite_q && command_valid)))
             || (phase == WAIT_ACK_LOW && (core_reset || !ack_seen)) || (phase == WAIT_ACK && (core_reset || ack_seen)),
           prst || !penable_q
             || (access_on && !(!core_reset && (is_forwarded || (is_command && pwrite_q && command_valid))))
             || (phase == WAIT_ACK_LOW && core_reset) || (phase == WAIT_ACK && (core_reset || ack_seen)),
           prst || (phase == WAIT_ACK_LOW && !core_reset && !ack_seen) || (phase == WAIT_ACK && (core_reset || ack_seen)),
           prst || (access_on && !(!core_reset && (is_forwarded || (is_command && pwrite_q && command_valid))))
             || (phase == WAIT_ACK_LOW && core_reset) || (phase == WAIT_ACK && (core_reset || ack_seen)),
           prst || (phase == WAIT_ACK && ack_seen && !core_reset && !access_error && access_table),
           {8{prst || (phase == WAIT_ACK && ack_seen && !core_reset && !access_error && access_table && !access_write)}}
             | ({8{access_on && !(!core_reset && (is_forwarded || (is_command && pwrite_q && command_valid)))
                   && pwrite_q && is_stage}} & (8'd1 << word[2:0]))})
);

bind vgw_mbist enable_count #(
  .N(7),
  .NAMES("running element phase count fail drain done")
) u_enable_count (
  .clk(clk),
  .enable({rst || start || !bist_mode || (last_op && last_addr && element == 3'd5),
           rst || start || (running && last_op && last_addr),
           rst || start || running,
           rst || start || (running && last_op),
           rst || start || (|fail_seen && !fail),
           rst || start || (bist_mode && !running && !done),
           rst || start || (bist_mode && !running && !done && drain == 3'(LATENCY + 1))})
);

bind vgw_wrapper_ctrl enable_count #(
  .N(4),
  .NAMES("shift update bypass result")
) u_enable_count (
  .clk(wrck),
  .enable({selectwir && shiftwr,
           selectwir && updatewr,
           !selectwir && bypass_selected && (capturewr || shiftwr),
           !selectwir && mbist_selected && (capturewr || shiftwr)})
);
