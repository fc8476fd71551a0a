module vgw_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter bit HEAD_GATE = 1'b0
) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic push,
  input logic [WIDTH-1:0] push_data,
  input logic pop,
  output logic not_empty,
  output logic [WIDTH-1:0] head
);

  // The head entry is a register of its own, so the consumer sees flops and
  // the storage behind it holds the other DEPTH - 1 entries.
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] stored;
  logic head_free;
  logic head_arrival;
  logic store_push;
  logic store_pop;
  logic [STORE-1:0] write_enable;
  logic [WIDTH-1:0] entry_read [STORE];
  logic [WIDTH-1:0] stored_head;

  assign head_free = !not_empty || pop;
  assign head_arrival = stored != '0 || push;
  assign store_pop = head_free && stored != '0;
  assign store_push = push && !(head_free && stored == '0);

  // A push that goes straight to the head also writes the entry at the write
  // pointer. That entry is not counted as stored and the next stored push
  // writes it again, so the write is unseen and pop stays off the enables.
  always_comb begin
    for (int i = 0; i < STORE; i++) begin
      write_enable[i] = push && write_pointer == POINTER_BITS'(i);
    end
  end

  // storage, each entry on its own gated clock
  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry;

    vgw_clock_gate u_gate (
      .clk(clk),
      .enable(write_enable[i]),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entry_read[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (store_push) begin
        write_pointer <= write_pointer == POINTER_BITS'(STORE - 1) ? '0 : write_pointer + 1'b1;
      end
      if (store_pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(STORE - 1) ? '0 : read_pointer + 1'b1;
      end
      if (store_push && !store_pop) begin
        stored <= stored + 1'b1;
      end else if (store_pop && !store_push) begin
        stored <= stored - 1'b1;
      end
    end
  end

  always_comb begin
    stored_head = '0;
    for (int i = 0; i < STORE; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        stored_head = entry_read[i];
      end
    end
  end

  // head register
  always_ff @(posedge clk) begin
    if (rst) begin
      not_empty <= 1'b0;
    end else if (head_free) begin
      not_empty <= head_arrival;
    end
  end

  // A gated head loads only when an entry arrives and keeps its old value
  // while not_empty is low, so HEAD_GATE is set only where the consumer
  // ignores head in that state.
  if (HEAD_GATE) begin : g_head_gate
    logic head_clk;

    vgw_clock_gate u_gate (
      .clk(clk),
      .enable(head_free && head_arrival),
      .test_enable(scan_en),
      .gclk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= stored != '0 ? stored_head : push_data;
    end
  end else begin : g_head
    always_ff @(posedge clk) begin
      if (head_free) begin
        head <= stored != '0 ? stored_head : push_data;
      end
    end
  end

  // credits keep the queue from overflowing
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(store_push && !store_pop && stored == (POINTER_BITS + 1)'(STORE)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pop && !not_empty));

endmodule
