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

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
