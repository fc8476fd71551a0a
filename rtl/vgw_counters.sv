module vgw_counters
  import vgw_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic [DROP_REASONS-1:0] drop_pulse,
  input logic [DROP_REASONS-1:0] drop_clear,
  output logic [DROP_REASONS-1:0][31:0] drop_count
);

  logic [31:0] count_read [DROP_REASONS];

  // each counter on its own gated clock
  for (genvar i = 0; i < DROP_REASONS; i++) begin : g_counter
    logic count_clk;
    logic [31:0] count;

    vgw_clock_gate u_gate (
      .clk(clk),
      .enable(rst || drop_clear[i] || drop_pulse[i]),
      .test_enable(scan_en),
      .gclk(count_clk)
    );

    // a clear in the same cycle as an increment leaves 1
    always_ff @(posedge count_clk) begin
      if (rst) begin
        count <= '0;
      end else if (drop_clear[i]) begin
        count <= {31'd0, drop_pulse[i]};
      end else begin
        count <= count + 32'd1;
      end
    end

    assign count_read[i] = count;
  end

  always_comb begin
    for (int i = 0; i < DROP_REASONS; i++) begin
      drop_count[i] = count_read[i];
    end
  end

endmodule
