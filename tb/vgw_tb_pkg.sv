`timescale 1ns/1ps

package vgw_tb_pkg;

  // control step of a case file
  typedef struct {
    string kind;
    string target;
    int wait_packets;
    int line;
    int count;
    logic [255:0] value [6];
  } step_t;

  // ingress packet of a case file
  typedef struct {
    int wait_steps;
    int flags;
    int gap;
    int segment;
    logic dir;
    logic [13:0] len;
    logic [5:0] port;
    logic [9:0] bd;
    logic [9:0] dest;
    int first_beat;
    int beats;
  } packet_t;

  // expected output of one packet, with its acceptable versions
  typedef struct {
    int segment;
    int id;
    int versions;
    int first_version;
  } expect_t;

  typedef struct {
    logic dir;
    logic [13:0] len;
    logic [5:0] port;
    logic [9:0] bd;
    logic [9:0] dest;
    logic [2:0] exception;
    logic [1:0] color;
    int first_beat;
    int beats;
  } egress_version_t;

  typedef struct {
    logic [63:0] bitmap;
    logic [9:0] bd;
    logic [5:0] port;
    logic [13:0] len;
    logic dir;
  } rep_version_t;

  typedef struct {
    int segment;
    int id;
    logic [9:0] bd;
    logic [13:0] len;
    logic dir;
    int color;
  } meter_t;

  // packet flags
  localparam int FLAG_IDLE = 1;
  localparam int FLAG_WINDOW = 2;

  // meter answer that leaves mtr_rsp_valid low
  localparam int COLOR_SILENT = 4;

  // expected error of an access
  localparam int ERR_NONE = 0;
  localparam int ERR_ERROR = 1;
  localparam int ERR_EITHER = 2;
  localparam int ERR_RETRY = 3;
  localparam int ERR_ANY = 4;

  // access status
  localparam int APB_OKAY = 0;
  localparam int APB_ERROR = 1;
  localparam int APB_ABANDONED = 2;
  localparam int APB_TIMEOUT = 3;

  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_STAGE = 12'h100;
  localparam logic [11:0] ADDR_TABLE_CMD = 12'h120;

  localparam int MBIST_BITS = 17;

  function automatic int beats_of(int len);
    return (len + 63) / 64;
  endfunction

  function automatic int end_bytes(int len);
    return ((len - 1) % 64) + 1;
  endfunction

  // 32-bit words of a table row
  function automatic int row_words(int table_number);
    case (table_number)
      0, 1: return 2;
      2, 3, 4: return 4;
      5, 8: return 8;
      6, 7: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int row_width(int table_number);
    case (table_number)
      0, 1: return 39;
      2, 3, 4: return 128;
      5, 8: return 256;
      6, 7: return 64;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] table_command(int table_number, int index, int length, bit write);
    logic [31:0] command;
    command = '0;
    command[3:0] = 4'(table_number);
    command[14:4] = 11'(index);
    command[19:16] = 4'(length);
    command[24] = write;
    return command;
  endfunction

  // first byte that differs between two beats, -1 when equal
  function automatic int first_byte_difference(logic [511:0] expected, logic [511:0] seen);
    for (int i = 0; i < 64; i++) begin
      if (expected[8*i +: 8] !== seen[8*i +: 8]) return i;
    end
    return -1;
  endfunction

endpackage
