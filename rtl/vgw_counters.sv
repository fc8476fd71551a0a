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

  // a clear in the same cycle as an increment leaves 1
  always_ff @(posedge clk) begin
    for (int i = 0; i < DROP_REASONS; i++) begin
      if (rst) begin
        drop_count[i] <= '0;
      end else if (drop_clear[i]) begin
        drop_count[i] <= {31'd0, drop_pulse[i]};
      end else if (drop_pulse[i]) begin
        drop_count[i] <= drop_count[i] + 32'd1;
      end
    end
  end

endmodule
