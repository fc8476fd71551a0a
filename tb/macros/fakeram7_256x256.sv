module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input logic [7:0] addr_in,
  input logic we_in,
  input logic [255:0] wd_in,
  input logic clk,
  input logic ce_in
);

  logic [255:0] mem [0:255];

  // stuck-at fault, off unless +stuck_macro names this instance
  bit stuck_enable;
  int unsigned stuck_addr;
  int unsigned stuck_bit;
  bit stuck_value;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string name;
    int unsigned value;
    stuck_enable = 1'b0;
    stuck_addr = 0;
    stuck_bit = 0;
    stuck_value = 1'b0;
    if ($value$plusargs("stuck_macro=%s", name) && name.len() > 0 && contains($sformatf("%m"), name)) begin
      if ($value$plusargs("stuck_addr=%d", value)) begin
        stuck_addr = value;
      end
      if ($value$plusargs("stuck_bit=%d", value)) begin
        stuck_bit = value;
      end
      if ($value$plusargs("stuck_value=%d", value)) begin
        stuck_value = value[0];
      end
      stuck_enable = 1'b1;
      $display("%m: bit %0d of word %0d stuck at %0d", stuck_bit, stuck_addr, stuck_value);
    end
  end

  function automatic logic [255:0] read_word(logic [7:0] index);
    logic [255:0] word;
    word = mem[index];
    if (stuck_enable && index == stuck_addr[7:0] && stuck_addr < 256 && stuck_bit < 256) begin
      word[stuck_bit] = stuck_value;
    end
    return word;
  endfunction

  // a write leaves rd_out as it was, and rd_out holds while ce_in is low
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
      end else if (we_in === 1'b0) begin
        rd_out <= read_word(addr_in);
      end else begin
        rd_out <= 'x;
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

endmodule
