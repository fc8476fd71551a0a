module vgw_packet_buffer
  import vgw_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic wr_valid,
  input  logic wr_sop,
  input  logic wr_eop,
  input  logic wr_dir,
  input  logic [BEAT_BITS-1:0] wr_data,

  output logic head_valid,
  output logic head_sop,
  output logic head_eop,
  output logic head_dir,
  output logic [BEAT_BITS-1:0] head_data,
  input  logic pop
);

  localparam int ENTRY_BITS = BEAT_BITS + 3;

  logic [DEPTH-1:0] write_ptr;
  logic [DEPTH-1:0] read_ptr;
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] write_enable;
  logic [DEPTH-1:0] entry_clk;
  logic [ENTRY_BITS-1:0] entry_read [DEPTH];

  // one-hot pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= DEPTH'(1);
      read_ptr <= DEPTH'(1);
      filled <= '0;
    end else begin
      if (wr_valid) begin
        write_ptr <= {write_ptr[DEPTH-2:0], write_ptr[DEPTH-1]};
      end
      if (pop) begin
        read_ptr <= {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]};
      end
      filled <= (filled & ~(read_ptr & {DEPTH{pop}})) | write_enable;
    end
  end

  assign write_enable = write_ptr & {DEPTH{wr_valid}};

  // entries, each on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    vgw_clock_gate u_gate (
      .clk(clk),
      .enable(write_enable[i]),
      .test_enable(scan_en),
      .gclk(entry_clk[i])
    );

    logic [ENTRY_BITS-1:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= {wr_dir, wr_eop, wr_sop, wr_data};
    end

    assign entry_read[i] = entry & {ENTRY_BITS{read_ptr[i]}};
  end

  // head read
  logic [ENTRY_BITS-1:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | entry_read[i];
    end
  end

  assign head_valid = |(filled & read_ptr);
  assign head_data = head_entry[BEAT_BITS-1:0];
  assign head_sop = head_entry[BEAT_BITS];
  assign head_eop = head_entry[BEAT_BITS+1];
  assign head_dir = head_entry[BEAT_BITS+2];

  no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(wr_valid & |(filled & write_ptr)));

  no_underflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(pop & ~head_valid));

endmodule
