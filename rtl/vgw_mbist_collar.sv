module vgw_mbist_collar #(
  parameter int WIDTH = 39,
  parameter int DEPTH = 2048,
  parameter int ADDR_WIDTH = $clog2(DEPTH),
  parameter int BIST_ADDR_WIDTH = 11
) (
  input logic clk,
  input logic rst,
  input logic scan_en,

  // sequencer command
  input logic bist_valid,
  input logic bist_we,
  input logic [BIST_ADDR_WIDTH-1:0] bist_addr,
  input logic bist_data,
  output logic bist_fail,

  // macro side
  output logic mem_ce,
  output logic mem_we,
  output logic [ADDR_WIDTH-1:0] mem_addr,
  output logic [WIDTH-1:0] mem_wd,
  input logic [WIDTH-1:0] mem_rd
);

  logic in_range;
  logic data;
  logic expect_data;
  logic read_pending;

  // only addresses below the depth
  if (ADDR_WIDTH < BIST_ADDR_WIDTH) begin : g_range
    assign in_range = ~|bist_addr[BIST_ADDR_WIDTH-1:ADDR_WIDTH];
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // command register at the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce <= 1'b0;
    end else begin
      mem_ce <= bist_valid & in_range;
    end
  end

  always_ff @(posedge clk) begin
    mem_we <= bist_we;
    mem_addr <= bist_addr[ADDR_WIDTH-1:0];
    data <= bist_data;
  end

  assign mem_wd = {WIDTH{data}};

  // compare against the background
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      read_pending <= mem_ce & ~mem_we;
      bist_fail <= read_pending & (mem_rd != {WIDTH{expect_data}});
    end
  end

  always_ff @(posedge clk) begin
    expect_data <= data;
  end

endmodule
