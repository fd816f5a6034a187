// Model of fakeram_256x128

module fakeram_256x128 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  localparam int DEPTH = 256;
  localparam int WIDTH = 128;

  logic [WIDTH-1:0] mem [DEPTH];

`ifdef VERILATOR
  // Draw unknown values at random because there is no X here
  function automatic logic [WIDTH-1:0] unknown_word();
    logic [WIDTH-1:0] word = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index += 32) begin
      word = (word << 32) | WIDTH'($urandom());
    end
    return word;
  endfunction
`else
  function automatic logic [WIDTH-1:0] unknown_word();
    return 'x;
  endfunction
`endif

  // Power up unknown
  initial begin
    for (int row = 0; row < DEPTH; row++) begin
      mem[row] = unknown_word();
    end
    rd_out = unknown_word();
  end

  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      // Corrupt the whole memory on an unknown control pin
      for (int row = 0; row < DEPTH; row++) begin
        mem[row] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      // Write without reading
      mem[addr_in] <= wd_in;
      rd_out <= unknown_word();
    end else if (ce_in) begin
      // Read, valid in the next cycle only
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= unknown_word();
    end
  end

endmodule
