module vgw_sram_256x128 (
  input logic clk,
  input logic rst,
  input logic scan_en,

  // functional side
  input logic ce,
  input logic we,
  input logic [7:0] addr,
  input logic [127:0] wd,
  output logic [127:0] rd,

  // memory test side
  input logic bist_mode,
  input logic bist_valid,
  input logic bist_we,
  input logic [10:0] bist_addr,
  input logic bist_data,
  output logic bist_fail
);

  logic collar_ce;
  logic collar_we;
  logic [7:0] collar_addr;
  logic [127:0] collar_wd;
  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [127:0] ram_wd;

  vgw_mbist_collar #(
    .WIDTH(128),
    .DEPTH(256),
    .ADDR_WIDTH(8)
  ) u_collar (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .bist_valid(bist_valid),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail),
    .mem_ce(collar_ce),
    .mem_we(collar_we),
    .mem_addr(collar_addr),
    .mem_wd(collar_wd),
    .mem_rd(rd)
  );

  // test multiplexer
  assign ram_ce = bist_mode ? collar_ce : ce;
  assign ram_we = bist_mode ? collar_we : we;
  assign ram_addr = bist_mode ? collar_addr : addr;
  assign ram_wd = bist_mode ? collar_wd : wd;

  fakeram_256x128 u_ram (
    .clk(clk),
    .ce_in(ram_ce),
    .we_in(ram_we),
    .addr_in(ram_addr),
    .wd_in(ram_wd),
    .rd_out(rd)
  );

endmodule
