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
  logic collar_clk;

  // only addresses below the depth
  if (ADDR_WIDTH < BIST_ADDR_WIDTH) begin : g_range
    assign in_range = ~|bist_addr[BIST_ADDR_WIDTH-1:ADDR_WIDTH];
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // Every register here holds while no command or compare is in flight. In
  // that state the held values equal the reset values or are not read, since
  // the macro ignores them with mem_ce low.
  vgw_clock_gate u_gate (
    .clk(clk),
    .enable(rst || bist_valid || mem_ce || read_pending || bist_fail),
    .test_enable(scan_en),
    .gclk(collar_clk)
  );

  // command register at the macro
  always_ff @(posedge collar_clk) begin
    if (rst) begin
      mem_ce <= 1'b0;
    end else begin
      mem_ce <= bist_valid & in_range;
    end
  end

  always_ff @(posedge collar_clk) begin
    mem_we <= bist_we;
    mem_addr <= bist_addr[ADDR_WIDTH-1:0];
    data <= bist_data;
  end

  assign mem_wd = {WIDTH{data}};

  // compare against the background
  always_ff @(posedge collar_clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      read_pending <= mem_ce & ~mem_we;
      bist_fail <= read_pending & (mem_rd != {WIDTH{expect_data}});
    end
  end

  always_ff @(posedge collar_clk) begin
    expect_data <= data;
  end

endmodule
