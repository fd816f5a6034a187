// Tag SRAM wrapper

module tag_sram
  import humenne_l1d_pkg::*;
(
  input  logic                      clk,
  input  logic                      ce,
  input  logic                      we,
  input  logic [SET_BITS-1:0]       addr,
  input  logic [TAG_WORD_WIDTH-1:0] wdata,
  output logic [TAG_WORD_WIDTH-1:0] rdata
);

  // Check the word width against the macro
  // Four banks give a 48-bit tag word, which the 46-bit macro cannot hold.
  if (TAG_WORD_WIDTH != 46 || NUM_SETS != 32) begin : g_bad_size
    $fatal(1, "tag word of %0d bits over %0d sets does not fit fakeram_32x46", TAG_WORD_WIDTH, NUM_SETS);
  end

  logic macro_clock;

  // Clock the macro only when it is enabled
  // The macro draws its clock power on every edge, enabled or not, and a
  // bank enables it in about half of the cycles. The macro is on no scan
  // chain, so shift does not need its clock and the test enable is tied low.
  clock_gate u_gate (
    .clk     (clk),
    .enable  (ce),
    .test_en (1'b0),
    .gclk    (macro_clock)
  );

  fakeram_32x46 u_macro (
    .clk     (macro_clock),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
