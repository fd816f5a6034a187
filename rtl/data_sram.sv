// Data SRAM wrapper

module data_sram
  import humenne_l1d_pkg::*;
(
  input  logic                       clk,
  input  logic                       ce,
  input  logic                       we,
  input  logic [DATA_ADDR_WIDTH-1:0] addr,
  input  logic [ROW_WIDTH-1:0]       wdata,
  output logic [ROW_WIDTH-1:0]       rdata
);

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

  fakeram_256x128 u_macro (
    .clk     (macro_clock),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
