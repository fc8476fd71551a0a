module vgw_reset_sync (
  input logic clk,
  input logic arst_n,
  output logic rst
);

  logic [1:0] release_n;
  logic stage;

  // asynchronous assertion, two-flop release
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      release_n <= 2'b00;
    end else begin
      release_n <= {release_n[0], 1'b1};
    end
  end

  // ordinary flops, so rst moves only on clock edges
  always_ff @(posedge clk) begin
    stage <= ~release_n[1];
    rst <= stage;
  end

endmodule
